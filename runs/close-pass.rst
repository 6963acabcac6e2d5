Close pass: the repair pass's routed database closed by a new ECO stage
=======================================================================

The repair pass (``runs/repair-pass.rst``) routed the mended RTL with no violation and missed setup at SS in
func, mbist and tap (-35.5 ps), hold on one ``SI`` endpoint in shift and capture (-11.8 ps) and the clock skew
limit (95.9 ps against 80). This pass changes only the ECO stage (``flow/eco.tcl``, the new
``flow/eco_scan_hold.tcl`` and ``flow/flavours.tcl``) and reruns the flow from the routed database of that run
(``make gds`` in the same build folder: only the ECO, final and GDS stages ran again), on 2026-12-25. The ECO
still changes no routed wire; it swaps threshold flavours only.

Causes read on the repair pass's final database
-----------------------------------------------

Read in OpenROAD sessions with sign-off's extracted parasitics, one mode a session:

* Skew. The late arrivals of ``clk`` at SS ran from 313.1 to 437.9 ps before the ECO. The ECO's clock step
  anchored its window on the earliest sink and moved 608 tree cells to faster flavours, but the earliest sinks
  were the 29 registers of the MBIST branch (293 to 302 ps as mid latency, the next sink at 322 ps). Without
  that branch the registers spread 67 ps. The MBIST branch had to come later, not the rest earlier.
* Setup. Every failing endpoint was the write data of a data macro, and every one of the 35 paths ended in a
  global-route hold buffer (``HB1xp67`` in the first flavour). The resizer never swapped those cells, since the
  hold cells are kept from its choice. The macros' clocks came 63 ps earlier than the launching registers'.
  Trials on that database: the hold buffers one flavour faster gave -19.1 ps; with the data macros' clock
  buffers two flavours slower as well, +8.0 ps in func with hold at FF still +1.0 ps.
* The resizer's threshold swap also turned cells into other cells of the same outline. In the first run of the
  new stage it turned 218 ``BUFx2`` into ``HB2xp67`` and 150 ``BUFx3`` into ``HB3xp67`` (hold delay cells) and
  func setup fell from -118.1 to -471.0 ps in the stage (-442.5 ps in the final report). That run was
  discarded; the stage now undoes every swap to another kind of cell after each repair (78 in func and 61 in
  mbist in the kept run) and its swap list refuses any.
* Hold. ``scan_in[0]`` to ``registers.held_addr[7]_reg/SI`` is timed in shift and capture only, which the ECO
  never read: it timed func and mbist in one session.

ECO stage, as run
-----------------

From ``build/flow/5_3_eco_choose.log`` and the two scan hold logs (pessimism removal off in the setup and hold
steps, which overstates misses by about 25 ps):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock, late branches faster
     - 608 tree cells; late arrivals 313.1 to 437.9 ps, then 313.1 to 413.2 ps (bound 384.5 ps)
   * - clock, early branches slower
     - 8 cells of the MBIST branch (its delay buffers ahead of the clock gate and its buffers, LVT to RVT);
       late arrivals 345.6 to 413.2 ps
   * - macro clocks
     - the eight data macros' clock buffers two flavours slower (SLVT, where the first step had put them, to
       RVT), each while the macro's worst setup slack over all its pins rose; clocks at 406.1 to 422.1 ps,
       inside the 77.7 ps window. A first run that kept the tree steps' 12 ps margin for the macros held two of
       them at LVT, and func setup ended at -8.2 ps on their write data with the skew at 69.5 ps
   * - func setup by threshold
     - -115.2 ps on 1,390 endpoints; 957 swaps, 78 of them to another kind of cell undone; -43.1 ps
   * - mbist setup by threshold
     - 102 endpoints; 161 swaps, 61 undone; -43.6 ps
   * - hold buffers on failing setup paths
     - 84 moved one flavour faster, all with hold above 3 ps; -20.9 ps
   * - slew
     - 33 pins over 300 ps at SS, 26 drivers faster, none left
   * - func hold by slower flavours
     - 549 endpoints below 3 ps, 562 cells slowed in two rounds, 7 left (worst -5.2 ps, removal off)
   * - scan hold, shift
     - ``hold_buffer_347`` (``HB4xp67``) LVT to RVT for ``registers.held_addr[7]_reg/SI``; worst hold in shift
       +3.7 ps after (with pessimism removal)
   * - scan hold, capture
     - nothing below 3 ps
   * - swaps made
     - 2,257, with every routed net kept (87,867 before and after)

The final stage's report (func, extracted, with pessimism removal): setup +6.4 ps at SS, TNS 0; hold +6.5 ps at
FF; design area 24,064 um2, 55% utilization.

The first run of the stage with the macros' 6 ps margin missing (func setup -8.2 ps in its final report) was
timed on its final database in one OpenROAD session a mode, with its own extraction: only the write data of
those two macros missed setup, in func, mbist and tap; hold was at least +3.7 ps in every mode and corner, and
the skew of ``clk`` 69.5 ps at SS. The kept run's figures are sign-off's, below.

.. image:: close-pass-final.png

Sign-off
--------

``make signoff THREADS=10`` on this build folder, started at 02:49 (the flow's stages up to date from the ECO on;
the own checks beside it). A first start at 02:29 was stopped after its slack check: every one of slack's 117
items passed, and its nine further items failed only because the pending rows for the misses of the repair pass
still stood. The rows were removed (592178e) and the run started again.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        17 of 17 items passed, 103 s
   PASS  coverage     6 of 6 items passed, 123 s
   PASS  crossings    16 of 16 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  grid         7 of 7 items passed, 702 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  macros       11 of 11 items passed, 1012 s
   PASS  power        5 of 5 items passed, 1048 s
   PASS  electrical   31 of 31 items passed, 1078 s
   PASS  parasitics   3 of 3 items passed, 1080 s
   PASS  slack        117 of 117 items passed, 1084 s
   PASS  corners      20 of 20 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  rtl          7 of 7 items passed, 1329 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  routing      6 of 6 items passed, 1606 s
   PASS  clocks       55 of 55 items passed, 7635 s
   PASS  constrained  40 of 40 items passed, 7635 s
   PASS  exceptions   3 of 3 items passed, 7636 s
   PASS  sdc          54 of 54 items passed, 7637 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 22 items passed, 0 s
           fail bench_cycles: 18262, recorded as 7067 (within 141)
           fail excepted_endpoints: 29210, recorded as 29179 (within 0.02)
           fail exceptions: 34, recorded as 36 (within 0.02)
           fail power_mw: 62.115, recorded as 59.062 (within 1.18)
           fail timed_endpoints: 86773, recorded as 74003 (within 1.48e+03)
           fail wire_length_um: 9.0069e+05, recorded as 9.3647e+05 (within 1.87e+04)
   SIGNOFF FAIL kiviuq_rob (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check but ``record`` passed. ``record`` compares the run's figures with ``runs/signoff.csv``, which holds
release 1.0's; the mended design moved six of them (the bench's cycles grew with its longer workload, power went
from 59.062 to 62.115 mW, and the endpoints, exceptions and wire length changed with the new layout). Only a
whole run with ``--record`` renews them, and none has been made on this layout, so the item stands in
``signoff/pending`` and the design is not signed off. The other figures of the run: setup slack +0.96 ps
(mbist at SS), hold slack +3.6 ps, 76,294 cells synthesized as sign-off counts them, cell area 11,156 um2.

Sign-off's worst slack by mode and corner (``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, tap
     - +6.4 ps
     - +172.6 ps
     - +253.5 ps
     - +29.9 ps
     - +16.8 ps
     - +6.5 ps
   * - mbist
     - +1.0 ps
     - +172.6 ps
     - +253.5 ps
     - +29.9 ps
     - +16.8 ps
     - +6.5 ps
   * - capture, shift
     - +799.8 ps
     - +921.2 ps
     - +986.7 ps
     - +9.7 ps
     - +3.6 ps
     - +3.7 ps

Slew: worst 0.300 ns at SS (``_096299_/B``) and 0.285 ns at FF against 0.32 ns, in every mode. Static IR drop
(sign-off's ir): VDD 2.22%, VSS 2.03%.

The own checks beside it (``build/own_checks.log``), all passed: 16 chains shifted through (8,993 flops, chains of
563 and 562, 1,207 cycles); four-state reset with no unknown (800 cycles); MBIST through the TAP on the final
netlist (0x005, and 0x804 with fail bits 0x100 for the stuck header bit); release latency 5 cycles; the clock
gate watch (no edge in the idle window); the test-point proof (140 s); clock skew 75.2 ps at SS in func and
shift (registers 322.3 to 388.7 ps, macros 358.8 to 397.5 ps) and 58.7 ps at FF, limit 80 ps; SLVT 15.79% of
85,121 standard cells; idle standard-cell power 10.18% of the workload's (318,307 pins annotated, 1,215 not);
utilization 54.5% with the die at 260.01 x 173.34 um.

.. list-table::
   :header-rows: 1

   * - item
     - repair pass
     - close pass
   * - setup, every mode, SS
     - func, mbist and tap -35.5 ps on 35 endpoints
     - met, worst +1.0 ps (mbist)
   * - hold, every mode
     - shift and capture -11.8 ps at SS on one ``SI`` endpoint
     - met, worst +3.6 ps (capture and shift at TT)
   * - clock skew at SS
     - 95.9 ps
     - 75.2 ps
   * - SLVT share
     - 15.83%
     - 15.79%
   * - threshold swaps in the ECO
     - 2,262
     - 2,257

Hand-off
--------

``make handoff`` on this final database (started serially at 03:17, restarted with ``-j4`` at 04:02, done at
04:42) wrote every view and passed its three checks: check-abstract, check-model and tap-check. The timing
models of func, shift and tap agree with flat timing of the database on every port arc within the 10 ps
tolerance (2,441 arcs in func and tap, 2,474 in shift, at SS and FF; largest difference 0.5 ps). The manifest
names commit 0e7b9b7, whose flow, RTL and constraints are those of the run (that commit added only the swap
map's script and its make target).

.. image:: close-pass-swaps.png

The ECO's swaps (``make eco-swap-map``): red faster, green slower, blue clock tree cells (616: the 608 of the
late-branch step, with the eight macro clock buffers among them, and the 8 of the MBIST branch).

Not run
-------

* A whole sign-off with ``SIGNOFF_ARGS=--record``, which renews ``runs/signoff.csv`` for the mended design;
  best made as the fresh-clone run below.
* A fresh-clone ``make signoff``, which rebuilds the whole flow from synthesis (about five hours with the
  sign-off). This run's database comes from the repair pass's routed database with only the ECO stage and the
  stages after it run again; the earlier stages' stamps matched the committed files.
