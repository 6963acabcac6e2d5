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

The delivered timing models carry each clock's insertion delay as ``max_clock_tree_path`` and ``min_clock_tree_path`` of its clock pin, the latest with the block's late derate and the earliest with its early derate, checked against the final database by ``make handoff``. A chip clock tree that balances the block against other sinks must use these values, not an estimate from a clock-tree database. The block's own skew within ``clk`` is 72.0 ps at SS, inside its limit of 80 ps.

Timing models
-------------

The block has Liberty models of three modes at each corner. Each is a pair, a late library read for setup and an early library read for hold (in OpenSTA, ``read_liberty -max`` and ``-min``), and the cell is ``kiviuq_rob`` in all of them, so a chip run of one mode reads that mode's pair.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - libraries at SS (``_fast`` at FF, ``_typical`` at TT)
     - timed as
   * - func
     - ``kiviuq_rob_slow.lib``, ``kiviuq_rob_slow_early.lib``
     - ``clk`` 1.176 ns, ``cfg_clk`` 5 ns, ``tck`` 20 ns, port budgets of the specification
   * - shift
     - ``kiviuq_rob_shift_slow.lib``, ``kiviuq_rob_shift_slow_early.lib``
     - ``clk`` and ``cfg_clk`` at the tester's 10 ns in phase, every port at 4.0 ns against the tester
   * - tap
     - ``kiviuq_rob_tap_slow.lib``, ``kiviuq_rob_tap_slow_early.lib``
     - as func, with the TAP out of Test-Logic-Reset and its data registers timed on ``tck``

Scan capture and memory BIST have no model. The chip times them, if it must, with the delivered netlist and SPEF.

The models hold the block's own variation, the SDC's 5% on cells and wires and 10% on the SRAM macros. An input's setup check against one clock edge is the largest, over the registers that the edge captures, of the late-derated data delay less the early-derated clock insertion plus the setup time. The hold check is the late-derated insertion less the early-derated data delay plus the hold time. Both libraries carry the same checks. The late library's output arcs are the latest arrival with the late derate and the early library's the earliest with the early derate, as tables in the load outside the block's pin from 1.44 to 184.32 fF, with the block's own wire to the pin inside them. ``max_clock_tree_path`` is the latest insertion with the late derate and ``min_clock_tree_path`` the earliest with the early derate, so they lie 5% outside the nominal insertion. OpenSTA does not add a clock tree path into a check, so these values serve the chip's clock tree and latency reports only.

The chip must not derate the block's instances. A global ``set_timing_derate`` in OpenSTA also scales the arcs of a model instance, which would count the block's variation twice, so after its own derates the chip sets every block instance back to 1.0:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells $rob_instances]
   set_timing_derate -late 1.0 -cell_delay [get_cells $rob_instances]

The same is needed with ``-cell_check`` if the chip derates checks. The wires between the block's pins and its neighbours belong to the chip and keep its derate. A chip that derates the instances anyway reads the block up to 44.8 ps pessimistic at SS and 26.7 ps at FF (the check's run below).

In shift ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` reaches ``req_ready``, ``ret0_ready``, ``ret1_ready`` and ``rel_valid``, and ``cfg_rst_n`` reaches ``reg_ack``, without a register between. The shift models carry these as combinational arcs, with the latest and earliest derated delay. In func and tap the reset assertion reaches the outputs through the synchronizers' preset pins, which neither sign-off nor the models time, so neighbours must not rely on the block's outputs while ``rst_n`` or ``cfg_rst_n`` is asserted.

The block's func and tap SDCs bound the reset inputs and the scan input of the first ``cfg_clk`` register with delays that ignore clock latency (1,176 ps). A model arc holds the register's clock insertion, so in the models these are ordinary recovery and setup checks against the clock ports, exact as such.

``make check-model`` times each model of SS and FF in a wrapper with the ports of the delivered netlist, read with no derate, against the flat database timed with the SDC's derates. Every port's setup and hold slack and every clock's earliest and latest insertion must agree within 10 ps. The wrapper is also timed as a chip reads it, with the SDC's derates on everything and the instance set back to 1.0, and must agree in the same way. ``make -j3 check-model check-model-fails ODB=build/flow/6_final.odb`` on 2026-12-24, on the final database that the flow of release 1.0 rebuilt on 2026-12-23, gave these figures. The database's clock insertion without derates at FF equals that of the release database (``clk`` 169.5 to 235.3 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - comparison
     - func
     - shift
     - tap
   * - port arcs compared, SS and FF
     - 2,441
     - 2,424
     - 2,441
   * - over 10 ps, SS and FF
     - 0
     - 0
     - 0
   * - largest difference, SS and FF
     - 0.3 ps (``rel_data[277]``, ``rel_data[280]``)
     - 0.3 ps
     - 0.3 ps
   * - clock insertion, SS
     - equal at 0.1 ps: ``clk`` 259.1 to 404.6, ``cfg_clk`` 360.5 to 456.6, ``tck`` 65.5 to 109.1 ps
     - equal, ``clk`` from 264.4 ps
     - as func
   * - clock insertion, FF
     - equal: ``clk`` 161.0 to 247.1, ``cfg_clk`` 202.2 to 239.2, ``tck`` 45.6 to 69.8 ps
     - equal, ``clk`` from 163.8 ps
     - as func
   * - model against the flat timing without derates
     - 42.7 ps setup, 34.8 ps hold at SS; 25.5 and 19.8 ps at FF
     - 42.1 and 34.8 ps at SS; 25.1 and 19.8 ps at FF
     - as func

The chip's reading (derates on, instance at 1.0) gave the same figures. With the committed shift SDC, ``scan_en`` is held at 1, and OpenSTA then drops the rising ``CLK`` to ``GCLK`` arc of the root clock gates (``ICGx*``, test enable on ``scan_en``). The registers behind the gates launch and capture nothing in shift, so 50 port arcs, ``scan_out[15:3]`` among them, are untimed in the flat design and in the shift models alike. The shift SDC of the coming release leaves ``scan_en`` free and times them. Applied to a copy of the constraints (``make -j2 check-model MODEL_MODES=shift CONSTRAINTS=...`` on the same database), it gave shift models that agree on all 2,474 port arcs within 0.3 ps at SS and FF, none untimed, with every clock insertion equal.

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

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` and ``scan_mode`` common to all. ``kiviuq_rob_scan_chains.tsv`` lists every element of every chain in shift order, lockup latches included, with its clock and whether the bit is inverted from ``scan_in``, and ``kiviuq_rob_scan_summary.tsv`` gives one line a chain. Every scan flop has only an inverted output, so a chain of an odd number of flops inverts its data. At the tester's 100 MHz one load takes 5.6 us. The chip's test plan must decide how the 1,536 chains of the 96 blocks reach the tester. The output ports carry no transition limit in Liberty or the SDC, and on the signed-off layout ``scan_out[7]`` reaches 326.8 ps at its port into the SDC's 10 fF load (``scan_out[14]`` 275.2 ps), more than the 320 ps that Liberty allows at a cell input, so the chip's scan routing should buffer it near the block (``runs/margin-pass.rst``).

The chip's test controller drives ``scan_en`` against ``clk`` like the other scan inputs. A change of ``scan_en`` between shift and capture must arrive at the block's pin no later than 4.0 ns after the ``clk`` edge at the pin (40% of the 10 ns shift period) and no earlier than that edge, with ``clk`` and ``cfg_clk`` in phase at the pins. From release 1.1 on, the block's shift constraints time ``scan_en`` as data into every ``SE`` pin and clock gate test enable at SS and FF. The chip must time its own ``scan_en`` tree to the 96 blocks against that window, so that no block sees the change before the edge.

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
