Design review
=============

Before design work the specification was reviewed against the requirements by readers who had no part in it. They worked concrete cases through it, recomputed its budgets and reported only faults they could show. We fixed the specification for every finding below except the one marked as not adopted. When later work changed the architecture, the changed parts were reviewed again in the same way, and those cases are in the second table.

Each row names the bench run, model or flow run that covers it. Bench runs are named by their plusargs (``test=workload`` and so on), the Murphi models run with ``make model``, and the flow runs are the sign-off checks and the CI scripts. Each entry says whether it passes or is still planned. Bench results are from the twelve runs on the RTL at the landing that records them, and the Murphi results from ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With ``rel_ready`` only registered, a line held ready for several cycles is shown twice and taken twice, or ``rel_valid`` must drop every other cycle and the release rate halves to 27.2 GB/s. ``req_slot`` has the same fault on back-to-back requests.
     - serious
     - ``rel_ready`` loads the output head register directly and ``req_valid`` with ``req_ready`` advances the allocation pointer, so ``req_slot`` names the slot of this cycle's transfer. The output queue holds 4 credits for the four-cycle loop.
     - ``test=backpressure`` (ready high, toggling and low, no line lost or repeated), ``test=order`` (back-to-back requests check ``req_slot``), ``release_gbps`` from ``test=workload``. Passes, 52.39 GB/s.
   * - R2
     - A stream holds one or two pending slots and its oldest is granted in the cycle a new slot is allocated to it. The next-pointer search misses the new slot because its mask bit is set at that edge, so it is never released and allocation stops one lap later.
     - serious
     - The slot allocated in that cycle is a candidate for the oldest and next pointers and fills whichever is empty after the shift.
     - pipeline model with this collision, directed case in ``test=order``, reference model on every run. Model and bench pass.
   * - R3
     - A granted bypass slot keeps its sector-in and bypass bits and is granted again in the next cycle. A reused slot becomes releasable before its new data arrives.
     - serious
     - The mask bit, both sector-in bits and the bypass bit are cleared at the grant edge, and the seen bits when the slot is freed one cycle later.
     - scoreboard of every bench run (each line released once with its own data and header), message model's data and order properties. Pass.
   * - R4
     - With every slot busy, a slot is freed at its grant and a new request writes its header into the word being read in the next cycle. The header macro defines no read-during-write result, so the old line can leave with the new transaction ID.
     - serious
     - A slot stays busy until its header and data reads have been issued.
     - ``test=full`` (drain at full occupancy), pipeline model with the macro's read and write timing. Pass.
   * - R5
     - Root clock gates enabled only by registered activity see no edge during reset, so state keeps random values. A gate enabled by an input register's own valid drops the first sector after idle, and a queue gated by occupancy drops the first line.
     - serious
     - The synchronized reset is ORed into every enable, the port input registers stay on the free-running clock, and each gate is enabled by the stage that feeds its group.
     - ``test=idle`` (traffic after idle) passes. Gate-level runs from random starts, the four-state Icarus run and the idle power script are planned.
   * - R6
     - ``rst_n`` alone in mid-traffic. An HBM read for slot 0 is in flight, the first request after reset takes slot 0 and the old sectors fill it, so the new line leaves with old data.
     - serious
     - ``req_ready`` stays low for a drain window longer than the controller's longest return latency, and returns to free slots are dropped and counted.
     - ``test=reset_rst`` with returns in flight across the reset. Passes.
   * - R7
     - A register read is acknowledged on the ``clk`` side and ``rst_n`` falls half a nanosecond later. The reset clears the held read data before the ``cfg_clk`` side raises ``reg_ack``, so the host reads 0 from a counter that held 5.
     - serious
     - The held address, write data and read data take no reset, and the ``clk`` side lowers its acknowledge only after the synchronized request falls.
     - ``test=reset_rst`` and ``test=reset_cfg`` (each reset in mid-access, and an access in the first cycle after it). Pass.
   * - R8
     - Adding the specification's macro power on top of the Liberty's own clock-edge energy nearly doubles macro power, and the static drop reads about 3.6%. A single feed point per bump reads about 3.5% even without that.
     - serious
     - Sign-off adds only the difference to the Liberty (0.21 mW per data macro, none for the header), and the feed points are spread under each bump's landing pad on straps that run through every bump of the rail.
     - ``signoff ir`` at the workload's power. Planned.
   * - R9
     - The handshake outputs come from synchronously reset flops, so when ``rst_n`` falls between edges ``req_ready`` stays high to the next edge and a request is accepted in reset.
     - minor
     - Each handshake output is ANDed with its domain's asynchronously asserted internal reset.
     - ``test=reset_rst`` and ``test=reset_cfg`` (reset asserted between edges). Pass.
   * - R10
     - A stream-map write of 10 with 8 streams puts the requester's next line in a stream that has no mask, and it is never released.
     - minor
     - The field is refused, keeps its value and sets ``STATUS.map_refused``.
     - ``test=regs``. Passes.
   * - R11
     - ``trst_n`` wired straight to every TAP flop fails the crossing check's reset scheme. A chain ordered by location can end on a synchronizer's first stage next to the west scan pins.
     - minor
     - ``trst_n`` through a ``tck`` reset synchronizer, and the stitch script never ends a chain on a first stage. The synchronizer was later reversed (case S5).
     - ``signoff crossings`` after layout, CI scan check. Planned.
   * - R12
     - A synchronous reset on every register adds about 5,300 gates on datapath flops that need none.
     - minor
     - Only control registers take a reset.
     - cell count of the first synthesis, recorded in the specification.
   * - not adopted
     - Choosing ``NUM_STREAMS`` from the first synthesis count lets an estimate set the function.
     - none
     - Not a fault. Every value from 6 to 12 is correct, since merging requesters onto one stream only adds ordering. The value is set once from the first count and not moved afterwards.
     - cell count of the first synthesis, recorded in the specification.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Slots 40 and 41 share header word 20. Slot 40 is read in the cycle slot 41's header is written, and the macro defines no result for a read of the word being written, even with the other half masked.
     - serious
     - The header write is held in a two-entry queue and issued in a later cycle, in order. ``req_ready`` counts the queue's space, so a write waits at most two cycles and is issued before its slot's header can first be read.
     - ``test=full`` and the header-word sweep of ``test=order``, which compare every released header with its request, and the pipeline model. Pass.
   * - S2
     - With the bank taken from ``slot[1:0]``, the scheduler's row-hit runs from interleaved requesters return slots four apart, so a whole run lands in one bank and the writes queue behind each other and behind the reads. The release rate falls below 51.2 GB/s.
     - serious
     - The bank is ``slot[1:0]`` XORed with a table offset for ``slot[5:2]`` and with ``slot[6]``, so that no four slots in a row at any stride from 1 to 16 share a bank. The first fix, an XOR of the four 2-bit fields, put slots 0, 5, 10, 15 and 20 in one bank, and row-hit runs from 5 interleaved requesters released 48.4 GB/s. The table still puts three slots in a row in one bank at strides 4, 5, 8, 9, 11, 13 and 15, and pairs at every stride. At the channel's rate with each sector on a random port, 5, 8 and 9 requesters then held requests back, because port 0 always wrote its oldest free sector and port 1 lost about twice as many write cycles, half of them to port 0's write of the one macro that all its free sectors needed. Port 0 now leaves port 1 that macro when it has another sector to write.
     - ``test=workload``: interleaved row-hit runs, mixed streams, row-hit blocks from 3, 5 and 6 requesters fully loaded and at the channel's rate, and from 8 and 9 as well at 12 streams (``make streams-workload-sim``); at the channel's rate no request may wait for a slot. ``release_gbps`` is the lowest fully loaded phase. ``make paced-blocks-sim``: paced phases of 244,800 cycles from 5 requesters at 6 streams and 5, 8 and 9 at 12, which fail on the RTL before the write issue's change. The figures are in the run record of the pick pass.
   * - S3
     - Macro read data is blocked in scan mode, so the bank multiplexer, the header half select and the output queue's inputs are neither controllable nor observable by scan, and the macros' read ports are covered by memory BIST only.
     - serious
     - In scan mode each macro's read data is replaced, ahead of the bank multiplexer and the header half select, by its own parity test-point flop repeated over all bits.
     - CI scan check, scan shift simulation through every chain. Planned: the chains are not stitched yet, and no bench run drives ``scan_mode``.
   * - S4
     - Memory BIST is started with lines outstanding. It overwrites the macros, so those lines later leave with test patterns, and returns arriving during the run contend with the BIST for the macros.
     - serious
     - While a run owns the macros the allocation, ordering, return and release logic are held in their ``rst_n`` state, and the drain window follows the run.
     - ``test=tap`` (run started with lines outstanding). Passes.
   * - S5
     - With ``trst_n`` through a ``tck`` synchronizer (R11) the TAP stays in reset for two rising edges after the release, so ``tms`` low at the first edge is missed and the TAP falls out of step with the rest of the daisy chain.
     - serious
     - ``trst_n`` resets the TAP flops directly and is released on a falling ``tck`` edge. This reverses the synchronizer of R11. The constraints give ``trst_n`` an input delay against ``tck``, so recovery and removal are timed like any synchronous input and the crossing check no longer treats it as an asynchronous reset.
     - ``test=reset_trst`` (TMS 0, 1, 0, 0 after the release reaches Shift-DR and reads IDCODE) and ``test=tap`` pass. ``signoff crossings`` and recovery and removal in sign-off timing are planned.
   * - S6
     - The macros' clock pins hang on the register tree beside the nearest ungated leaf buffer. Their own buffer and wire then clock them after most registers (381 to 416 ps at SS against 330 to 400 ps in the clean pass), which breaks the 80 ps skew limit and leaves the data macros' write data short of hold at FF.
     - serious
     - Each macro's clock buffer is fed from the tree level, up to two above the leaf, whose arrival comes nearest the registers' mean.
     - ``make clock-skew`` in ``make signoff``: macros 345.5 to 387.7 ps, inside the registers' 338.9 to 425.8 ps. Hold passes in every mode (sign-off's slack). The skew limit is still missed by the MBIST controller's registers (87.0 ps).
   * - S7
     - In mbist the test-point flops were cut as unobserved, but their outputs reach the MBIST fail flags through gates that the case analysis on ``scan_mode`` does not resolve, so the cut has no proof.
     - moderate
     - mbist cuts the paths into the test-point flops again, as func and tap do. The cut rests on a formal proof on the final netlist. With ``scan_mode`` and ``scan_en`` at 0, no flop, latch, clock gate, macro input or port depends on the outputs of the 9 test-point flops, for every value of the other inputs and registers.
     - ``make test-point-proof`` passes on the final netlist of the closure pass (114 s). ``make test-point-proof-fails`` shows it failing on a copy with one XOR from a test point into a ``bist_fail`` flop, naming that flop, and with ``scan_mode`` at 1. With the cut, the release run of 1.0 met mbist setup at SS by +7.2 ps and its own proof passed again on that run's final netlist (``runs/release-1.0.rst``), where the closure pass had timed these paths and missed by 0.393 ns on 8 test-point endpoints.
   * - S8
     - Sign-off held ``scan_en`` at 1 in shift and at 0 in every other mode, so no ``SE`` pin was timed. Timed as data within the scan port budget (40% of the shift period, minimum input delay 0), the release 1.0 database missed hold on the ``SE`` pins of the 30 register port flops that the first ``scan_en`` buffer drives: -35.2 ps at SS and -18.0 ps at FF (``registers.held_addr[5]_reg``). Their ``cfg_clk`` arrives through the port delay chain at 420.6 ps, while ``scan_en`` leaves the port at the mean ``clk`` arrival (347.8 ps) and reaches them through one buffer. A change of ``scan_en`` at the edge could reach these flops before they sample the old value.
     - serious
     - The shift SDC leaves ``scan_en`` free, and the flow's scan hold repair takes every ``SE`` pin and clock gate test enable as an endpoint. On the repair pass it buffered 71 of 8,998 ``SE`` pins. The capture mode keeps ``scan_en`` at 0. ECO 1 did the same on release 1.0's database with a buffer and delay cells on four ``scan_en`` branches (``eco/scan_enable.tcl``, at commit 135c026).
     - ``make eco1`` times every ``SE`` pin at SS and FF before the ECO (must fail) and after it (must pass). On a rebuild of the release database, and again in a fresh clone, it failed before (60 checks below 0 ps) and passed after (worst hold +56.2 ps at SS, +27.1 ps at FF). The ECO's sign-off passed ``slack`` (every mode with ``scan_en`` free in shift), ``routing`` and ``frozen`` in the fresh clone's run (``runs/eco1.rst``, ``runs/eco1-signoff.rst``). On the new layout, sign-off's ``slack`` in shift covers it: in the close pass hold is met in shift at SS, TT and FF, worst +3.6 ps (``runs/close-pass.rst``).
