Kiviuq-ROB specification
========================

Kiviuq-ROB is the read reorder buffer of one HBM3 channel. It hands out 256 slots in issue order, takes the two pseudo-channels' 256-bit sectors as they return out of order, and releases whole 64-byte lines to the partition crossbar in order within each ordering stream. It is one flat hardened level in ASAP7, clocked at 850 MHz, with about 79,000 standard cells and nine SRAM macros as placed (the first estimate was 52,000, see Stream count). The chip carries 96 copies, one per channel, so area and idle power are weighed 96 times.

What is seen at the ports and registers is specified in the interface document, which also gives the latency, the reset behaviour and the outcome wherever requests meet. This document covers how the block is built, and derives its sizes and margins.

Units
-----

Each unit is one module in one file. Macros, clock gates and synchronizers sit behind the wrappers ``rob_sram_data``, ``rob_sram_header``, ``rob_clock_gate``, ``rob_sync`` and ``rob_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - ``rob_order``
     - per-slot state, per-stream pending masks with oldest and next pointers, the oldest-ready grant and its clear, the return check
   * - ``rob_return``
     - two return input registers, three staging entries per port, write issue against release reads, ``ret0_ready`` and ``ret1_ready``
   * - ``rob_bank`` (four)
     - two data macros, write bus select, memory BIST multiplexers, comparators, parity test points
   * - ``rob_release``
     - read issue from the grant, bank multiplexer, output queue with credits, head register loaded by ``rel_ready``
   * - ``rob_alloc``
     - request input register, allocation pointer, stream lookup, header macro and its write queue, drain counter
   * - ``rob_regs``
     - four-phase register handshake into ``clk``, stream map, control, status and counters
   * - ``rob_mbist``
     - one March C- controller for all nine macros
   * - ``rob_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST data registers

Memories
--------

Line data is held in four banks, each of two ``fakeram7_64x256`` single-port macros. Half 0 holds sector 0 and half 1 holds sector 1, so the 8 macros of 64 words hold 256 lines. A slot's word is ``slot[7:2]``, and its bank is ``slot[1:0]`` XORed with an offset that a 16-entry table gives for ``slot[5:2]`` and with ``slot[6]`` (the table is in the port and register specification). The scheduler returns row-hit runs from interleaved requesters, whose slots are evenly spaced, and a line's release read takes both macros of its bank. When several lines of a run in a row share a bank, each read blocks the next lines' writes, the staging fills and the return ports stall. With the bank taken from ``slot[1:0]`` a run with a spacing of four lands entirely in one bank. An XOR of the four 2-bit fields spreads spacings that are powers of two but puts slots 0, 5, 10, 15 and 20 in one bank, and five interleaved requesters then released 48.4 GB/s. No mapping to four banks keeps every pair of slots at spacings 1 to 12 apart, since any 13 consecutive slots hold at least 15 pairs that share a bank. The table was chosen instead so that no four slots in a row at any spacing from 1 to 16 share a bank. Three in a row still do at spacings 4, 5, 8, 9, 11, 13 and 15, and pairs at every spacing (112 of the 256 pairs of slots 8 apart). At full port rate with sector n on port n the staging entries absorb them. At the channel's rate with each sector on a random port they did not while port 0 always wrote its oldest free sector: port 1 then lost about twice as many cycles as port 0, half of them to port 0's write of the macro that all of its free sectors needed, and 5, 8 and 9 requesters held requests back. The write issue therefore lets port 0 leave port 1 that macro when port 0 has another sector to write (see Return staging).

The headers live in one ``fakeregfile_128x64`` macro (one read and one write port), two slots per word. The word is ``slot[7:1]`` and ``wmask`` selects the half. No macro is shrunk.

Ordering
--------

Each slot holds busy, two seen bits (sector accepted into staging), two sector-in bits (write issued), a bypass bit and a stream number. Each stream holds a 256-bit pending mask and registered oldest and next pointers, each a valid bit and 8 bits.

A line is releasable when its slot is busy, both sector-in bits are set, and it carries bypass or is its stream's oldest. The grant is one circular find-first over the 256 releasable bits, starting at the allocation pointer so that the search runs in age order, and it is taken only with a credit of the output queue. At the grant edge the slot's mask bit, sector-in bits and bypass bit are cleared, so it cannot be granted twice. Its seen bits are cleared with busy. The slot stays busy one more cycle, until its data and header reads have been issued, so a new allocation can never write the header being read.

When a stream's oldest is granted, next moves into oldest and a new next is found by a find-first over the stream's mask from the allocation pointer, leaving out the old oldest and next. This search works from registered state, in parallel with the grant, so the select-and-clear loop holds only one 256-bit priority select. Whether a stream's oldest is granted is not taken from the one-hot grant but from the same age search split into 16 groups of 16 slots. Each stream's OR inside a group then runs beside the prefix across the groups, and only a 16-wide select follows it. The split is a restructuring of combinational logic, proved equal to the flat form with every register cut. The slot allocated to the stream in the same cycle is the stream's youngest, and it is a candidate too. It fills whichever pointer is empty after the shift, which a stream with one or two pending slots meets every few cycles.

The return check accepts a sector only when its slot is busy and has not seen that sector. The seen bits are kept until the slot is freed, one cycle after the grant, so a copy checked in the read cycle is dropped as a duplicate and never enters a slot that is about to be freed.

Queues and staging
------------------

Every queue depth follows from a loop in the pipeline.

Return staging
   Each port has four entries, the input register and three staging entries. ``retN_ready`` is decided one cycle ahead, so when it falls one sector can sit in the input register and another be transferring. Two entries therefore cover the turn-around, and the other two give the write issue a choice. The choice is needed because each release read takes one bank of four for a cycle. An in-order queue would find its head blocked by the read bank a quarter of the time and fall below one sector per cycle. With out-of-order issue over the waiting entries, a port stalls only when all of them wait for blocked macros. Port 1 gives way to port 0's write of a macro, and port 0 takes its oldest free entry that leaves port 1 a free entry of another macro, else its oldest free entry. Port 1's pick is worked out for each of port 0's four possible picks beside port 0's own, so that port 0's pick only selects one; the pick stays inside the read cases that the late read bank selects. In the long paced runs from 5, 8 and 9 requesters (``make port-loss-sim``, in the run record of the pick pass) this cut port 1's write cycles lost to port 0 by about 70%, and its cycles with ``ret1_ready`` low by about 40%.

Output queue and credit loop
   A grant registered at the end of cycle n reads in cycle n+1, writes the queue at the end of n+2 and can transfer at the end of n+3. The credit returns at that edge and is usable for a grant in n+4. Four grants are therefore in flight at full rate, so four entries, the head register included, sustain one line per cycle. Every stage added to the loop needs one more entry.

Header write queue
   Two entries. A header write is held when its word is the one being read in that cycle. The next read is of a different word, because the two slots of a word cannot be read in consecutive cycles while one of them has just been allocated, so a held write is issued in the next cycle. Under back-to-back requests the queue empties only in a cycle without a request. The second entry covers a second hold before that, and ``req_ready`` falls for a cycle when the queue could otherwise overflow.

Drain window
   ``DRAIN_CYCLES`` is a parameter of 512 cycles, 602 ns at 850 MHz. We take it as longer than the HBM controller's longest return latency, an assumption to be confirmed by the controller's owners. Returns issued before a reset land on free slots in the window and are dropped.

Clocks and clock gating
-----------------------

The three clocks enter on the west edge and are asynchronous to each other. The ``clk`` tree is balanced to 80 ps of skew in ``func`` and in ``shift``. Macro clock pins hang on the register tree after clock tree synthesis.

Clock gates (``rob_clock_gate`` around ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) sit near the root, one per group. Each enable is a registered signal of the stage that feeds its group, ORed with the domain's synchronized reset so that gated registers see their reset. No enable comes from a port or from the grant directly, because those arrive too late in the cycle for a gate near the root.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - group
     - flops (estimate)
     - enable
   * - ordering array
     - 4,350
     - registered ordering-work flag from the request input register, the return input registers, staging and any waiting releasable line
   * - return staging
     - 1,600
     - input register valids and staging occupancy
   * - release queue
     - 1,630
     - grant valid, read-stage valid and queue occupancy
   * - memory BIST
     - 150
     - synchronized start and run in progress
   * - registers and counters
     - 450
     - registered counter events and the synchronized register request

After the tree is built, every tree buffer that drives five loads or more and stands more than 60 um from the median of its loads is moved to that median, before the macros' clock pins are hung on the tree. The clean pass moved two such buffers, 102 and 117 um, which had made the south-edge return registers the latest sinks. A chain of delay buffers at the ``cfg_clk`` port brings the mean ``cfg_clk`` insertion to within a few picoseconds of ``clk``'s, because the scan modes time the two clocks together.

The port input registers (about 580 flops), the output head register, the allocation pointer, the handshake outputs and the synchronizers stay on the free-running branch. A gate enabled by an input register's own valid would drop the first transfer after idle. When idle, with ``clk`` running and no traffic, about 1,400 of 10,000 flops still see the clock. The idle limit is 15% of full-load standard-cell power, and the idle power script measures it. A watch on the five gates' outputs under the testbench checks, on the RTL and on the final netlist, that each gate passes no edge while the block is idle and passes edges when its group has work (``make clock-gate-sim`` and ``make clock-gate-netsim``).

Resets and crossings
--------------------

``rst_n`` and ``cfg_rst_n`` go through ``rob_reset_sync`` (two flops, asynchronous assertion, synchronous release, bypassed in ``scan_mode``). Control registers take a synchronous reset from the synchronizer output, because no ASAP7 scan flop has an asynchronous reset. Datapath registers (port data, staging, queue data and the register port's held address, data and read data) take no reset. Each handshake output is a flop ANDed with the domain's asynchronously asserted internal reset, so it falls at once.

During a memory BIST run the logic reset of the allocation, ordering, return and release units is ``core_rst_n``, the synchronized ``rst_n`` with the run's hold signal, so the registers, the counters and the register port keep their state.

``trst_n`` resets the TAP flops directly. It is released on a falling ``tck`` edge, and the constraints give it an input delay against ``tck``, so recovery and removal are timed like a synchronous input. An earlier plan put a ``tck`` synchronizer on ``trst_n``. It held the TAP in reset for two edges after the release and missed ``tms`` at the first one.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - signal
     - from
     - to
     - method
   * - register request
     - ``cfg_clk``
     - ``clk``
     - ``rob_sync``
   * - register acknowledge
     - ``clk``
     - ``cfg_clk``
     - ``rob_sync``
   * - held address, write data, read data
     - either
     - either
     - stable while qualified by the handshake
   * - memory BIST start (level)
     - ``tck``
     - ``clk``
     - ``rob_sync``
   * - memory BIST done and active
     - ``clk``
     - ``tck``
     - ``rob_sync``, one bit changing at a time
   * - memory BIST fail bits
     - ``clk``
     - ``tck``
     - held, qualified by done
   * - ``rst_n``, ``cfg_rst_n``
     - port
     - own clock
     - ``rob_reset_sync``

Each crossing has ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and ``set_false_path -hold``.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 10 54

   * - mode
     - ``clk`` (ns)
     - ``cfg_clk`` (ns)
     - ``tck`` (ns)
     - case analysis
   * - ``func``
     - 1.176
     - 5
     - 20
     - ``scan_mode`` 0, ``scan_en`` 0, memory BIST select 0
   * - ``mbist``
     - 1.176
     - 5
     - 20
     - ``scan_mode`` 0, ``scan_en`` 0, memory BIST select 1
   * - ``tap``
     - 1.176
     - 5
     - 20
     - ``scan_mode`` 0, ``scan_en`` 0, TAP out of reset with its data registers timed
   * - ``shift``
     - 10
     - 10
     - 20
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - 10
     - 10
     - 20
     - ``scan_mode`` 1, ``scan_en`` 0

In ``shift`` and ``capture`` the tester drives ``clk`` and ``cfg_clk`` at 10 ns, and the two are timed together.

Floorplan
---------

Die size
   The macros take 8 x 33.25 x 46.8 = 12,449 um\ :sup:`2` for the data and 8.36 x 33.6 = 281 um\ :sup:`2` for the header, 12,730 um\ :sup:`2` in all. We estimate the cells at 7,400 um\ :sup:`2`. About 10,000 flops at 0.36 um\ :sup:`2` (``SDFHx1``) give 3,600 um\ :sup:`2`, and about 42,000 other cells at an average of 0.09 um\ :sup:`2` give 3,800 um\ :sup:`2`. At 54% utilization, counting macros and cells over the core, 20,130 um\ :sup:`2` needs 37,280 um\ :sup:`2`. With the width 1.5 times the height this gives 237 um by 158 um, which we round to a die 240 um wide and 160 um high. The die is resized at RTL freeze from the measured cell area. On the clock tree database of the RTL of 4f8a68a the cells took 10,852 um\ :sup:`2` and the taps 165 um\ :sup:`2`, so 54% asks for a die 173.0 um high, and the frozen design uses 260.0 um by 173.34 um (642 rows).

Data flow
   Requests and returns enter on the south edge and lines leave on the north edge, so the die is laid out in three bands. The south band (34 um) holds the return staging of port 0 on the west, the request and allocation logic in the centre and the staging of port 1 on the east. The macro band (94 um) holds the macros and the ordering logic. The north band (32 um) holds each half's bank multiplexer and output queue above its own macro group, with the release pins above them.

Macro groups
   The macros are grouped by half, not by bank. The west group holds every half 0 and the east group every half 1, so each half's 4:1 bank multiplexer and output queue sit directly above its group and no read bit crosses the die. The two 256-bit write buses cross the south band instead.

Columns and channels
   The ``fakeram7_64x256`` pins are all on one side, on M4. Each group is two columns of two macros, with the pin sides facing a channel of 20 um. The west column of a group is mirrored (``MY``, pins on its east side) and the east column is unrotated (``R0``, pins on its west side). The channel holds the write bus selects, the memory BIST multiplexers and comparators, the parity trees and the hold buffers, about 600 um\ :sup:`2` of cells in 1,870 um\ :sup:`2`, so its width is set by routing. At the top row a group's channel would have to carry 512 write wires and 1,024 read wires upward, against 416 M5 and 312 M7 tracks in 20 um. The read buses therefore run over the macros on M5 and M7, which the macros leave free (their obstructions stop at M4), giving 692 M5 and 519 M7 tracks per macro width.

Centre
   ``rob_order`` is compact in the centre between the groups, because its loop spans all 256 slots. The header macro (``R0``) sits at the bottom of the centre column, under the ordering logic and next to the allocation logic that writes it.

West edge
   Clocks, resets, the register port, the TAP and the scan ports enter on the west edge beside the bands, not beside the macro columns. ``rob_regs``, ``rob_tap`` and ``rob_mbist`` are placed in the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 32

   * - macros
     - orientation
     - lower-left corner (um)
     - note
   * - bank 0 half 0, bank 2 half 0
     - ``MY``
     - (6.0, 34.0), (6.0, 80.8)
     - west group, west column
   * - bank 1 half 0, bank 3 half 0
     - ``R0``
     - (59.25, 34.0), (59.25, 80.8)
     - west group, east column
   * - bank 0 half 1, bank 2 half 1
     - ``MY``
     - (147.5, 34.0), (147.5, 80.8)
     - east group, west column
   * - bank 1 half 1, bank 3 half 1
     - ``R0``
     - (200.75, 34.0), (200.75, 80.8)
     - east group, east column
   * - header
     - ``R0``
     - (115.8, 34.0)
     - centre, below ``rob_order``

The west channel runs from x = 39.25 to 59.25 um and the east channel from 180.75 to 200.75 um. The centre between the groups is 55 um wide.

Power grid and IR drop
----------------------

Signals use M1 to M7. M8 and M9 carry the supplies, and a macro grid joins the macros' M4 supply pins through M5 straps.

We model the bumps as follows, an assumption that the chip's package plan must confirm. The bumps sit at 50 um pitch over the block, alternating VDD and VSS in a checkerboard, so each rail has one bump per 5,000 um\ :sup:`2` and no point inside the array is more than 50 um from a bump of either rail. Over the released die of 260.01 x 173.34 um the array has 20 sites in 5 columns and 4 rows, 10 of each rail. Each rail's M9 straps run through all of its bumps. A bump's landing pad is taken as 16 um, and the feed points of the IR analysis are the points of the rail's M9 straps under that pad. A single feed point per bump reads about 3.5% on this grid, which is why the feed is spread over the pad.

The limit is a static drop of 3% per rail at 1.25 times the power of the full-bandwidth workload. Static drop is linear in current, so the check runs at the workload's own power against 2.4%.

Macro power at every-cycle access is estimated at 2.5 mW per data macro and 1.5 mW for the header. The macros' Liberty already charges 1.345 pJ per clock edge, which at 850 MHz is 2.29 mW per data macro and 4.57 mW for the header with its two clocks. Sign-off therefore adds only the difference, 0.21 mW per data macro and nothing for the header, 1.7 mW in all on top of the Liberty's 22.9 mW. The standard-cell power comes from the activity of the sustained workload run. These figures rest on the macros' abstract model and are estimates.

The block is one flat level, and the whole 3% belongs to its own grid, from the feed points down. The drop in the package, the bumps and any chip metal above the block's M9 adds to it, so the chip's budget must hold that drop outside the block's share. There is no hierarchy inside the block to time flat.

Timing budgets
--------------

The ``clk`` period is 1,176 ps. Setup uncertainty takes 35 ps and leaves 1,141 ps, and the 5% OCV derate is charged on the data path. The macros have only one timing view, so their timing carries a 10% derate.

Select-and-clear loop
   The loop runs from the ordering state registers, through the grant, back to the same registers, and it must close in one cycle so that a line can leave every cycle. The budget below is an estimate for the slow corner, to be checked at the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - budget (ps)
   * - clock to output of the state registers
     - 60
   * - releasable qualification (oldest pointer decode, sector-in and bypass bits, OR over streams)
     - 170
   * - circular find-first over 256 bits from the allocation pointer
     - 400
   * - one-hot grant buffered back over the array and the stream pointers
     - 180
   * - next-state logic and setup
     - 90
   * - total
     - 900
   * - with 5% OCV
     - 945
   * - left of 1,141
     - 196

The 196 ps left cover the wires across the 55 um centre and what routing adds. Placed slack at the slow corner is held within 5% of the period (59 ps) before routing.

Macro read path
   The data macro's read takes 218 ps, 240 ps with the derate. That leaves 900 ps for the scan-mode replacement, the 4:1 bank multiplexer and the wire of up to 95 um from the lower macro row to the output queue in the north band.

Port budgets
   Every data port is registered at the boundary, because the external budgets leave about half of the period inside. The time left inside is the period less the external budget and the setup uncertainty. For ``tdo``, launched on the falling edge, and for ``trst_n``, released on it, it is half the period less the budget and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 32

   * - interface
     - edge
     - external (ns)
     - left inside (ns)
     - inside path
   * - return ports, in and out
     - south
     - 0.470
     - 0.671
     - pin to input register, ready flop to pin
   * - request port, in and out
     - south
     - 0.530
     - 0.611
     - ``req_valid`` to the pointer increment, pointer flop to ``req_slot``
   * - release port, in and out
     - north
     - 0.590
     - 0.551
     - ``rel_ready`` buffered to the load enable of 544 head register flops, head register to pins
   * - register port
     - west
     - 2.0
     - 2.965
     - pin to cfg-side register
   * - TAP ``tms``, ``tdi``
     - west
     - 8.0
     - 11.965
     - pin to TAP flops
   * - TAP ``trst_n``, released on the falling edge
     - west
     - 8.0
     - 1.965
     - pin to every TAP flop's reset, recovery and removal
   * - TAP ``tdo``
     - west
     - 8.0
     - 1.965
     - falling-edge flop to pin
   * - scan
     - west
     - 4.0
     - 5.965
     - pin to first chain flop, last flop to pin

The release port is the tightest, because ``rel_ready`` must reach 544 enable pins in 551 ps. The head register is placed against the north edge, beside the release pins, to keep the ``rel_ready`` buffer tree short. Hold at the port registers, with a minimum external delay of 0, is met with hold buffers at the fast corner.

Hold repair
   Hold is repaired by the flow's own script (``flow/hold.tcl``), not by ``repair_timing -hold``, which on this block weighed every path through the shared reset and scan enable nets, stalled, and undid whole passes while the ordering loop missed setup. Each endpoint short of hold gets a delay cell (``HB1xp67`` to ``HB4xp67``, chosen by the deficit at FF) in front of its pin, mode by mode: shift, capture and mbist first, func last, because the SDCs accumulate in one session and func cuts the ``SI`` paths that shift times. A cell's delay at SS (27 to 65 ps with the derate) is paid from the func setup slack of the pin it goes in front of, which a session of its own measures first (``flow/setup_slack.tcl``), because the test modes run the clocks at 100 MHz and cannot tell what a cell costs at speed. At least 40 ps of that slack must remain. Where the endpoint cannot pay, the cell goes further back on the short path, on the gate input with the least hold slack, up to four gates back. At a return port's input register this is the data branch, away from the valid's fan-out to the 256 load enables, whose setup slack is small. The hold stage before global routing repairs on placement estimates with a 10 ps margin. A second stage after global routing (``flow/grt_hold.tcl``) routes again and repairs on global-route estimates with the same margins, paid from the func setup slack that the global-route stage measured on its own estimates, in a session of its own so that the SDCs are read in the same order. A routed ECO that repaired what remained on extracted parasitics failed in detailed routing (``runs/eco-pass.rst``), so the ECO stage adds no cell.

Timing repair
   ``repair_timing`` re-times the paths after every move, and with clock reconvergence pessimism removal each update took 4 to 6 s on the clock tree database (0.17 s without it). Setup repair therefore runs with the removal switched off. That overstates each miss by about 25 ps, so the repair works with that much margin, and sign-off times with the removal.

   Setup is repaired twice, never by new buffers: after global routing on its parasitics by sizing, threshold swaps and pin swaps, and in the ECO on the extracted routed wires by threshold swaps alone, which keep every cell's outline and pins and so every routed wire. The ECO repairs mbist as well as func, with the case analysis on the MBIST controller's running flop lifted, since with it the MBIST clock gate's enable is constant and OpenSTA times none of the MBIST registers. Scan flops (``SDFHx1`` to ``SDFHx4``) may be sized. Placement repairs only the worst 5% of the failing endpoints, because a full repair there ran for over half an hour.

   The ECO uses the same swaps for the clock tree, the macros' clocks and the last slew and hold misses on the extracted wires. A clock tree cell whose sinks all arrive more than 68 ps (with the 5% derate, 71.4 ps of late arrival) after the earliest sink of ``clk`` moves to a faster flavour, and then a tree cell whose sinks all arrive more than that before the latest sink moves to a slower one. On the close pass's routed database the first step moved 608 cells and the second the MBIST controller's branch (its clock gate's delay buffers and its buffers, 8 cells), and the late arrivals went from 313.1 to 437.9 ps to 345.6 to 413.2 ps (``runs/close-pass.rst``). Each data macro's clock buffer then moves to a slower flavour, one step at a time, while that raises the worst setup slack over all the macro's pins, read paths included, and the macro's clock stays within 74 ps of the earliest sink (77.7 ps of late arrival); the macros had come out early against the registers that feed their write data. Hold buffers on func paths that still miss setup after the threshold repair move one flavour faster while their own hold slack stays above 3 ps. The resizer's threshold swap also turns a cell into another kind of the same outline (a ``BUFx2`` into the hold cell ``HB2xp67``), which slowed the paths it meant to speed, so every such swap is undone after each repair and the swap list refuses any. A driver whose net has a pin within 20 ps of the 320 ps slew limit at SS also moves one flavour faster a round, and the hold swaps leave it alone. Scan hold in shift and capture is repaired in a session of its own for each mode (``flow/eco_scan_hold.tcl``), by slower flavours only on cells that drive nothing but scan inputs, so no functional path changes.

Slew on the routed wires
   Detailed routing adds detours and vias that global-route estimates do not see: on long nets of many loads the routed and extracted slew read 1.45 to 2 times the estimate (``runs/pick-pass.rst``). The design repair after the hold buffers (``flow/grt_repair.tcl``) therefore aims 50% under the 320 ps limit, at 160 ps on the estimates, and runs twice, since the incremental global route after the first pass moves some nets. A stage between detailed routing and the ECO (``flow/slew_spef.tcl``, ``flow/slew_repair.tcl``, ``flow/slew_route.tcl``) then reads the extracted wires and repairs what is still over the limit, aiming 8% under it: the fillers and decaps are taken out, every placed cell is held, ``repair_design`` adds buffers and sizes drivers, the legalizer places only the new cells, the fill goes back, and the detailed router routes every net again from its global route in a session of its own (with the other nets' wires kept, its first pass on this block found violations away from the changed nets and stopped on a pin without an access point). Extraction changes the wires of the database that it reads, so it runs in a session of its own that never writes the database, and the repair reads its parasitics from a file. Up to three rounds run, each on the last one's extracted wires, until one finds nothing to repair; a round that finds nothing costs one extraction and changes nothing. The ECO's swaps then see the final wires.

Test
----

Scan
   Every ``clk`` and ``cfg_clk`` flop is scanned except the reset synchronizers. The TAP flops are not scanned. At the released 6 streams this is 8,991 flops including the 9 test-point flops, in 15 chains of 562 flops and one of 561 (``runs/clean-pass.rst``). At the tester's 100 MHz a chain load takes 5.6 us. A ``DLLx1`` lockup latch goes at every change of clock domain or of root clock-gate branch along a chain.

   The flow swaps each flop for its ``SDFH`` twin before global placement and stitches the chains after placement (``flow/scan.tcl``). The flops are grouped by clock branch (the port and the clock gate nearest it), each group is ordered in a serpentine over 5.4 um rows, and the ``cfg_clk`` group comes first, so that every chain ends on a ``clk`` flop and ``scan_out``, timed against ``clk``, crosses no domain. The sequence is cut into 16 chains whose lengths differ by one flop at most, and a lockup latch clocked by the launching flop's clock goes in wherever the branch changes. A chain that would end on a synchronizer's first stage swaps its last two flops. ``SDFH`` has only ``QN``, so each flop inverts the shifted bit. ``make scan-chains`` traces the chains from the final database into the hand-off's chain file (chain, position, instance, flop or lockup, clock port, clock gate, inversion from ``scan_in``), and fails on a flop on no chain, a branch change without a latch, a chain ending on a synchronizer's first stage or lengths more than 8 flops apart.

   In ``func``, ``mbist`` and ``tap`` the paths into ``SI`` are cut, since ``scan_en`` holds every ``SE`` low there and the scan flop's Liberty puts no condition on its ``SI`` checks. The cut holds only if every ``SE`` follows ``scan_en``, and ``make scan-enable-proof`` traces each scan flop's ``SE`` back through buffers and inverters to the port, failing on any other source or an odd number of inversions. The flow puts hold buffers on the short scan paths in ``shift``, with ``scan_en`` left free so that OpenSTA passes the clock through the gates (``flow/hold.tcl``).

   The same modes cut the paths into the test-point flops, whose outputs reach only the scan-mode read-data multiplexers and the next ``SI``. Synthesis merged the multiplexer into the MBIST comparator, so in ``mbist`` the case analysis on ``scan_mode`` leaves timing paths from those flops to the fail flags, and no timing search can show them unobserved. ``make test-point-proof`` proves it on the final netlist instead. Every flop, latch, clock gate and macro is cut, with its outputs taken as free inputs and its inputs compared, and the cells take their functions from the slow-corner Liberty. Two copies of the logic in between, with ``scan_mode`` and ``scan_en`` tied to 0, share every input except the outputs of the 9 test-point flops. The proof shows that they agree on the next state and clock of every other flop and latch, on every clock gate and macro input and on every output port, for all values of the ports and of the other registers. The MBIST running flop is left free, so the one proof covers ``func``, ``mbist`` and ``tap``. It also confirms that ``scan_en`` at 0 masks ``SI`` in the ``SDFH`` model, since each test point drives the next flop's ``SI``. On the final netlist of the closure pass it cut 9,058 flops, 6 latches, 5 clock gates and 9 macros and compared 18,240 signals. Merging the identical cells of the two copies left a cone of 54,726 cells that reaches 2,056 of those signals, ABC proved the two copies equal in 0.1 s, and the whole run took 114 s. The ``mbist`` cut of the paths into the test-point flops rests on this proof. ``make test-point-proof-fails`` shows the proof failing on a copy of the netlist in which one added gate feeds a test point into an MBIST fail flag, naming that flag, and on the final netlist with ``scan_mode`` at 1.

Test points
   A parity (XOR) tree over each macro's inputs (chip enable, write enable, address, write data, and the write mask for the header) feeds one scan flop per macro. This makes the write and address logic that only reaches a macro observable. In ``scan_mode`` each macro's read data is replaced, ahead of the bank multiplexer and the header half select, by that macro's parity flop repeated over every bit. No unknown value then reaches a scan flop, and the read path behind the macros is controllable from the chains.

Memory BIST
   One March C- controller in the ``clk`` domain runs all nine macros in parallel at 850 MHz, with a solid and a checkerboard background, 64 words for the data macros and 128 for the header. Each macro has a sticky fail bit. The run is started and read through the TAP, and it must pass all nine macros in simulation of the routed netlist and fail the header macro's model with one stuck bit. The registers are in the interface document, section Test access port.

   The opcodes, register lengths, fields and status codes are kept in one table (``flow/tap_registers.tcl``). A generator checks the table against the RTL and writes from it the test team's ICL and PDL and the constants with which the memory BIST testbench drives the TAP, so that the delivered description is the one the simulation of the routed netlist has exercised. The testbench also reads ``IDCODE`` and shifts through ``BYPASS``.

Stream count
------------

``NUM_STREAMS`` is planned at 8 and accepted from 6 to 12. Every value in that range is correct, because merging requesters onto one stream only adds ordering. Each stream costs a 256-bit pending mask with its set and clear logic, its share of the oldest and next vectors and a next-oldest search. The first synthesis measured about 2,700 cells a stream.

The value is set once, after the first synthesis, to the value in range that brings the as-placed count nearest 52,000 cells. It is not moved afterwards to chase a figure.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - cells at the first synthesis, 6 streams
     - 71,987
   * - cells at the first synthesis, 8 streams
     - 76,727
   * - cells at the first synthesis, 10 streams
     - 82,598
   * - cells at the first synthesis, 12 streams
     - 88,957
   * - ``NUM_STREAMS`` chosen
     - 6

Every value in range gives more than 52,000 cells, so the smallest, 6, comes nearest. The counts are Yosys's, ties and buffers included, from the first synthesis script (default ABC script, before any timing change). The ordering unit alone is about 38,000 cells at 8 streams, against the few thousand flops the plan counted for its state, because the grant's prefix trees, the per-stream next-oldest searches and the per-slot set and clear logic are all 256 bits wide. It stays inside the specification's limit of 104,000 cells.

The planned 52,000 cells was an estimate made before any synthesis. We correct it to the counts measured on the frozen RTL at 6 streams with the closing synthesis script, with no function added or removed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - cells
   * - synthesized (clean pass; closure pass)
     - 75,352; 75,361
   * - as placed, with port buffers and design repair, taps not counted (closure pass)
     - 78,744
   * - taps (closure pass)
     - 6,111

The corrected estimate of the block's size is therefore about 79,000 standard cells as placed, and the final count grows further with the clock tree and the hold buffers. The runs are recorded in the run table.

Protocol model check
--------------------

The ordering rules were model-checked in Murphi before ``rob_order`` was written. ``make model`` builds both models with rumur, compiles the generated C with ``-O2 -mcx16`` and runs each verifier on four threads with a five-minute time-out. It runs outside continuous integration. Idle fields (a free slot's state, an empty stage's payload) are cleared so that equal states compare equal.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 12 14

   * - model
     - size
     - states
     - time
     - result
   * - message model
     - 3 slots, 2 streams, 2 return ports, one message in flight and one staged write per port, one extra copy per run
     - 4,279,544
     - 118 s
     - no error
   * - pipeline model
     - 3 slots, 2 streams, 2 header words, 2 banks, 2 credits, input register and one staging entry per port
     - 1,524,826
     - 83 to 99 s
     - no error

The message model has the request, the two sector returns and the release as messages. A return that a slot does not expect (a free slot, a second copy) must be dropped, and the model checks ownership, data, stream order and that every pending line can still drain (a liveness property). The pipeline model steps the select-and-clear pipeline one cycle at a time, with the per-slot state, the pending masks, the oldest and next vectors, the allocation pointer, the grant and read stages, the header word pairs with the header write queue, the staging entries and the output credits. It checks that no slot is allocated while busy and none is granted twice, that a line leaves with its own sectors and header, stream order, that oldest and next are always the stream's two oldest pending slots, that the header macro is never written and read on one word in one cycle, and that no queue overflows. It includes the collision of a stream's only pending slot being granted in the cycle a new slot of that stream is allocated, and the header word case.

What the models leave out:

- The message model has no clock, credits, bank conflicts, reset, drain window or register port, and it lets the grant pick any releasable line, which is more general than the age-ordered search.
- At 4 slots the pipeline model did not finish in five minutes, so it runs at 3. Word 1 of its header macro then holds one slot, the bank hash folds to two banks, each port has one staging entry and the queue two, bypass is always enabled, and there is no reset or MBIST. Its deadlock check is rumur's stuttering check only, because the liveness pass did not finish.

Each model was seen to fail on a planted fault: the allocation-cycle fill removed (pointer invariant fails after 5 cycles), the header write not held (6 cycles), one credit too many (queue overflow), release ignoring the oldest pointer, a return to a free slot accepted, and the seen bits cleared at the grant.

The last of these was first a rule of the plan. The slot stays busy through its read cycle, so a second copy of a sector checked in that cycle found busy set and seen cleared and was accepted without being counted. Its write could then land after the slot was freed or reallocated. The seen bits are now cleared when busy clears, one cycle after the grant, and such a copy is dropped as a duplicate.

Points the models settled:

- Of two copies of one sector the first to reach a return input register is kept, port 0 first in the same cycle.
- A copy still in flight when its slot is taken again cannot be told from the new line's sector, so the controller must not reuse a slot with a return outstanding. The drain window gives this after a reset or an MBIST run.
- Age order counts from the live allocation pointer, which already points past the slot in the request input register. That slot is the stream's youngest and not yet in any mask, so the order is right.
- ``req_ready`` for the next cycle requires the slot under the next pointer to be free and the header write queue entries after the edge, plus a valid request input register, to be at most one. With this rule the two-entry queue cannot overflow. A looser rule was not checked.

Each counterexample is a directed bench case. The cases are the duplicate in the read cycle, the allocation-cycle fill with one and two pending slots, the header word collision with and without back-to-back requests, five lines against four credits with ``rel_ready`` low, stream order against bypass, a return before any allocation, and a stray copy in the cycle its slot is taken again.

RTL freeze
----------

The RTL is frozen at commit 1ca93a2, merged to the main line as c064f58. Later RTL changes need a reason from a report, a review or a failing test.

The full pass called for one RTL change, in the ordering unit. After global routing of the RTL of 4f8a68a the func setup slack at SS was -123 ps on the stream-pointer loop (``order.next_oldest``) and -129 ps on the grant's clearing of the sector-in bits (``order.in1``). Since 1ca93a2 the grant's per-stream select is split into 16-slot groups, proved equal to the flat select, which gained about 30 ps at placement. The rest came from the flow. Scan flops had been kept from sizing, and the worst paths after global routing started at ``SDFHx1`` flops driving 16 fF with 200 ps of slew. With the scan flops sizable and a setup repair by sizing after global routing, the frozen RTL reached -34.4 ps with a TNS of -0.06 ns before detailed routing (``runs/freeze-pass.rst``). The full pass called for no change in scan, reset or crossings. The scan chains, lockup latches, clock trees, the ``cfg_clk`` tree latency and the hold repair are settled in the flow, and the crossings are those the RTL already had.

Since the freeze the layout has closed further through the flow alone, with the RTL unchanged. The global-route stage repairs design rules with a 20% slew margin, hold is repaired a second time on global-route estimates, the clock tree moves far branch buffers to their loads, and the ECO stage swaps threshold flavours on the routed database without touching a wire. The clean pass (``runs/clean-pass.rst``) met setup in every mode and corner (func +5.8 ps at SS). It leaves hold at FF (-18.2 ps on 10 macro write-data endpoints), slew, clock skew and two unbounded crossings open, and the integration notes list them with their figures. The closure pass and the release run of 1.0 closed them in the flow, the constraints and the ECO, and release 1.0 passed sign-off (``runs/release-1.0.rst``).
