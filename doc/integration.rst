Kiviuq-ROB integration notes
============================

Kiviuq-ROB is delivered as one flat hardened block, ``kiviuq_rob``, placed 96 times on the chip, once per HBM3 channel. It takes read requests and out-of-order returns from the HBM controller on its south edge and releases whole lines to the partition crossbar on its north edge. The ports and registers are specified in the interface document, and the block's construction in the specification. The block is signed off (SIGNOFF PASS in the release run of 1.0), and every check of its hand-off views passes on that run's database.

``make handoff`` writes every view into ``build/handoff/`` from the final database, checks them and lists them with their checksums in ``MANIFEST``. The views and their checks are described in the hand-off document.

Figures of release 1.0
----------------------

Figures that depend on the layout are given once, here, from the release run (``runs/release-1.0.rst``, frozen RTL 1ca93a2, commit cbedea7).

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - figure
     - value
     - from
   * - die
     - 260.01 x 173.34 um
     - final database
   * - ``clk`` insertion at the registers, SS
     - 338.9 to 410.8 ps
     - ``make clock-skew``
   * - ``clk`` insertion at the macros' clock pins, SS
     - 345.5 to 387.7 ps
     - ``make clock-skew``
   * - ``clk`` insertion at the registers and macros, FF
     - 193.9 to 242.1 ps
     - ``make clock-skew``
   * - ``cfg_clk`` mean insertion against ``clk``'s, SS
     - within 3.4 ps (placement estimates)
     - clock tree stage
   * - ``tck`` insertion, SS
     - 68.9 to 103.9 ps
     - ``make handoff``, timing model check
   * - worst setup slack, func, SS
     - +5.7 ps
     - sign-off
   * - worst hold slack, every mode, FF
     - +1.0 ps (shift and capture), +4.4 ps (func)
     - sign-off
   * - scan chains
     - 16 chains, 15 of 562 flops and one of 561
     - ``make scan-chains``
   * - static IR drop per rail at the workload's power
     - VDD 2.15%, VSS 2.06% (limit 2.4%)
     - sign-off ``ir``
   * - standard-cell area, macro area
     - 11,149.1 um\ :sup:`2`, 12,729.7 um\ :sup:`2`
     - ``make area-report``

Outline and pins
----------------

The block is a rectangle of 260.01 by 173.34 um, 642 rows of the ASAP7 7.5-track site. Signal pins are on three edges, and the east edge has none.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - edge
     - pins
     - layer
     - ports
   * - south
     - 576
     - M5
     - ``ret0_*`` on the western third, ``req_*`` in the middle, ``ret1_*`` on the eastern third. ``ret0_data`` and ``ret1_data`` run in bit order.
   * - north
     - 546
     - M5
     - ``rel_data[255:0]`` over the western macro group and ``rel_data[511:256]`` over the eastern one, both in bit order, and the release control (``rel_valid``, ``rel_ready``, ``rel_requester``, ``rel_txn``, ``rel_bypass``) in the middle
   * - west
     - 118
     - M4
     - ``clk``, ``cfg_clk`` and ``tck`` at mid-height (within 8 um of y = 86.7 um), resets, the register port, the TAP and the scan ports

Signals use M1 to M7 inside the block, and the abstract obstructs M1 to M7 over the whole outline. The block's only shapes on M8 and M9 are its supply straps, which are pins, so the abstract has no obstruction on those two layers.

Supply and bumps
----------------

``VDD`` and ``VSS`` are pins on M9 (vertical straps, 1.6 um wide, 10 per net) and on M8 (horizontal straps, 1.6 um wide, 8 per net). The straps run in groups of four along every bump column (M9) and row (M8), VDD 6 um and VSS 2 um either side of the centre line, so that every bump has two straps of its own rail under its pad.

The grid was designed for package bumps at 50 um pitch over the block, alternating VDD and VSS in a checkerboard, with a 16 um landing pad. On this outline that is 20 bump sites, 5 columns at x = 30.0 to 230.0 um and 4 rows at y = 11.67 to 161.67 um (block coordinates), 10 of each rail. The sites are delivered as ``kiviuq_rob_bumps.csv`` and ``make handoff`` checks that each one lies over an M9 pin of its own net. This is an assumption that the package plan must confirm: the pitch, the pad size, the checkerboard and the position of the array relative to the block's origin. If the chip's bump array does not line up with the block, or a site of one rail falls where the block has the other, the M8 and M9 straps must be moved before the block is placed.

The static drop limit is 3% per rail at 1.25 times the power of the full-bandwidth workload, 2.4% at the workload's power. The block's own grid takes the whole 3%, measured from the feed points under the bump pads down to the cells. The drop in the package, the bumps and any chip-level metal between the bumps and the block's M9 adds to it, so the chip's budget must allow for it outside the block's share. The release run measured 2.15% on VDD and 2.06% on VSS at the workload's power, from 80 feed points a rail, which is 2.69% and 2.58% at 1.25 times that power, inside the 3%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - relation
   * - ``clk``
     - 1.176 ns
     - asynchronous to the other two in every functional mode
   * - ``cfg_clk``
     - 5 ns
     - asynchronous to ``clk`` in function, every crossing is synchronized. In scan shift and capture the tester drives ``clk`` and ``cfg_clk`` at 10 ns in phase, and paths between them are timed.
   * - ``tck``
     - 20 ns
     - asynchronous to both; the TAP is not scanned

The chip must deliver ``clk`` and ``cfg_clk`` to the block in phase, within the scan capture margin, whenever ``scan_mode`` is set. The block adds delay buffers at its ``cfg_clk`` port so that its own mean ``cfg_clk`` insertion equals its ``clk`` insertion, and the chip must not add skew between the two ports in scan modes. In function the relation between them is free.

The delivered timing models carry each clock's insertion delay as ``max_clock_tree_path`` and ``min_clock_tree_path`` of its clock pin, checked against the final database by ``make handoff``. A chip clock tree that balances the block against other sinks must use these values, not an estimate from a clock-tree database. The block's own skew within ``clk`` is 72.0 ps at SS, inside its limit of 80 ps.

Timing models
-------------

Each corner has two Liberty models of the func mode: ``kiviuq_rob_slow.lib`` with the latest clock-to-output delays, read for setup, and ``kiviuq_rob_slow_early.lib`` with the earliest, read for hold (in OpenSTA, ``read_liberty -max`` and ``-min``), and likewise at FF and TT. Both hold every port's setup and hold checks and each clock's insertion delay. The output arcs are tables in the load outside the block's pin, from 1.44 to 184.32 fF, and the block's own wire to the pin is inside them. On the release database the models agree with the flat timing within 0.3 ps on all 2,441 port arcs at SS and FF, and on every clock insertion within 0.1 ps (hand-off document, section Results).

The models carry no derate. With the chip level's 5% derate on the block's arcs, the clock insertion inside an input check is not derated, and the data inputs read up to 42.1 ps (setup) and 26.1 ps (hold) optimistic at SS, and 25.1 and 15.5 ps at FF. The chip level must keep that margin at the block's inputs, or time the block flat with the delivered netlist and SPEF.

The block's SDC bounds the reset inputs and the scan input of its first ``cfg_clk`` register with delays that ignore clock latency (1,176 ps). A model arc holds the register's clock insertion, so in the models these are ordinary recovery and setup checks against the clock ports, exact as such. Reset assertion reaches the outputs asynchronously, through the reset synchronizers' preset pins, which neither sign-off nor the models time, so neighbours must not rely on the block's outputs while ``rst_n`` or ``cfg_rst_n`` is asserted.

Resets
------

``rst_n``, ``cfg_rst_n`` and ``trst_n`` are asserted asynchronously, active low, and at power-up all three are asserted together with the clocks running. Each must be held for at least 4 cycles of its own clock. They are independent, and no order of release is required. ``trst_n`` must be released on a falling ``tck`` edge, because its recovery and removal are timed against that edge.

After ``rst_n`` is released the logic leaves reset two or three ``clk`` edges later, and ``ret0_ready`` and ``ret1_ready`` rise one cycle after that. ``req_ready`` then stays low for the drain window of 512 ``clk`` cycles (602 ns), which must be longer than the HBM controller's longest return latency. That is an assumption of the specification that the controller's owners must confirm. Sectors of requests issued before the reset arrive inside the window and are dropped and counted. The same window follows every memory BIST run.

Port budgets
------------

The neighbours must meet these external delays, counted from the mean ``clk`` (or ``cfg_clk``, ``tck``) arrival at the block's port registers. Every data port is registered at the block's edge, with the handshake inputs ``rel_ready`` and ``req_valid`` as the exceptions that act in their own cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 34

   * - interface
     - edge
     - external delay, in and out
     - minimum external delay (hold)
   * - return ports (``ret0_*``, ``ret1_*``)
     - south
     - 470 ps
     - 0
   * - request port (``req_*``)
     - south
     - 530 ps
     - 0
   * - release port (``rel_*``)
     - north
     - 590 ps
     - 0
   * - register port (``reg_*``), on ``cfg_clk``
     - west
     - 2.0 ns
     - 0
   * - TAP (``tms``, ``tdi``, ``tdo``), on ``tck``
     - west
     - 8.0 ns; ``trst_n`` against the falling edge
     - 0
   * - scan ports, at the 10 ns shift clock
     - west
     - 4.0 ns
     - 0

Sign-off times the block with ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output. The timing models are written without the driving cell, because it would be counted into every arc, so the chip level adds its own drivers. The output arcs are tables in load.

Test access port
----------------

The chip's test controller daisy-chains the 96 TAPs, ``tdo`` of one to ``tdi`` of the next, with ``tck``, ``tms`` and ``trst_n`` common. Each block adds a 4-bit instruction register (Capture-IR loads 0001) and, in ``BYPASS``, one bit to the chain. ``tdo`` changes on the falling ``tck`` edge, so the next TAP samples it half a period later. The instructions, data registers and memory BIST status codes are in the interface document, section Test access port, and the delivered ``kiviuq_rob.icl`` and ``kiviuq_rob.pdl`` describe them for the test team's tools.

A memory BIST run is started with ``MBIST_CONTROL`` = 1 and read from ``MBIST_STATUS``. A passing run reads 0x005, and a failing one reads 0x004 plus the fail bits shifted left by 3 (0x804 with the header macro failing). A run ends within 6,000 ``clk`` cycles, so the PDL waits 360 ``tck`` cycles before it reads. A run holds the block's traffic logic in reset and is followed by the drain window.

Scan
----

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` and ``scan_mode`` common to all. ``kiviuq_rob_scan_chains.tsv`` lists every element of every chain in shift order, lockup latches included, with its clock and whether the bit is inverted from ``scan_in``, and ``kiviuq_rob_scan_summary.tsv`` gives one line a chain. Every scan flop has only an inverted output, so a chain of an odd number of flops inverts its data. At the tester's 100 MHz one load takes 5.6 us. The chip's test plan must decide how the 1,536 chains of the 96 blocks reach the tester.

Macro models
------------

The nine SRAM macros (``fakeram7_64x256`` and ``fakeregfile_128x64``) have an abstract layout and one typical timing view. These figures therefore rest on an estimate:

- every macro timing arc at SS and FF, which is the typical view with a 10% derate, so the block's Liberty models at SS and FF and their arcs through the macros' clock and read paths are estimates,
- macro power, taken as the specification's 2.5 mW per data macro and 1.5 mW for the header at every-cycle access,
- the static IR drop, which rests on that power,
- the macros' pin positions and obstructions, taken from their LEF.

Open items
----------

The block passed sign-off in the release run, and ``make handoff`` on its database passes every check of the views. Nothing stays in the open list.
