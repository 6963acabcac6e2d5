Pick pass: new layout after the return write issue's change
============================================================

The close pass's layout met timing and skew, but the RTL it carried still fell behind the channel with row-hit
runs from 5, 8 and 9 interleaved requesters when each sector came on a random port. This pass changes the return
ports' write issue (``rtl/rob_return.v``) and lays the block out anew from synthesis: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in the build folder, which first ran every flow stage on the new RTL, on 2026-12-25.

What changed
------------

* Write issue (``rtl/rob_return.v``). Each port writes at most one waiting sector per cycle, to a macro that
  the release read does not take, and port 1 gives way to port 0's write of a macro. Port 0 took its oldest such
  sector, even when every free sector of port 1 needed that macro and port 0 had another sector to write. Port 0
  now takes its oldest free sector that leaves port 1 a free sector of another macro, and its oldest free sector
  only when none does. Port 1's pick is worked out for each of port 0's four possible picks beside port 0's own
  pick, in each of the five read cases, so that port 0's pick only selects one of them.
* The bank table is unchanged. It still puts three slots in a row in one bank at strides 4, 5, 8, 9, 11, 13
  and 15. Tables found by a search for fewer same-bank pairs at 1 to 3 lines apart within the runs did worse
  than it on the RTL before the change: in 100,000-cycle paced runs at 12 streams, four such tables fell 327 to
  1,426 lines behind with 5 or 7 requesters, where this table fell 23 and 34 lines behind with 5 and 8 (scratch
  runs, not committed). The mend is therefore in how the two ports share the macros.

Bench
-----

The workload test gained: blocks of count x (60 / count) requests whose lines start count x (60 / count) + 40
cycles after the block's first request; paced phases from 8 and 9 requesters at 12 streams; at the channel's
rate, a failure when a request waits for a slot whose line still waits for data; and long paced phases chosen
by ``+paced_cycles`` and ``+paced_counts``, which average the backlog over a tenth of the window at each end
and must release 51.2 GB/s. ``make paced-blocks-sim`` runs them for 244,800 cycles after 1,500 to settle.

``make port-loss-sim`` (12 streams, 244,800 cycles, seed 1) on the RTL before and after the change (the
before run with the previous ``rtl/rob_return.v`` given in ``RTL_FILES``):

.. list-table::
   :header-rows: 1

   * - requesters
     - before: port 1 cycles lost to port 0, ``ret1_ready`` low, ``ret0_ready`` low
     - before: verdict
     - after: port 1 cycles lost to port 0, ``ret1_ready`` low, ``ret0_ready`` low
     - after: verdict
   * - 5
     - 6,612; 13,015; 6,643
     - fails: the backlog grew 79.9 lines
     - 1,675; 7,095; 6,164
     - passes, 51.22 GB/s
   * - 8
     - 6,862; 13,015; 7,184
     - fails: a request waited for a slot
     - 2,011; 8,394; 6,963
     - passes, 51.22 GB/s
   * - 9
     - 6,879; 11,825; 5,635
     - passes with this seed
     - 1,993; 6,555; 5,302
     - passes, 51.22 GB/s

On the new RTL, ``make paced-blocks-sim PACED_COUNTS_6="2 3 4 5 6" PACED_COUNTS_12="2 3 4 5 6 7 8 9 a b c"``
passed all 16 runs: 51.22 GB/s in each, no request stall, and the backlog averaged over the first and the last
24,480 cycles within 2.1 lines of each other. The bench's workload at 6 streams passes with seeds 1 to 4
(``release_gbps`` 53.46 to 53.63 GB/s; before the change seeds 2 and 3 grew the backlog of a short paced
phase by 23.6 to 63.6 lines). ``make bench`` passes 17 of 17 with ``release_gbps`` 53.46 GB/s, the mixed
phase, which was 52.07 GB/s before; the fully loaded row-hit blocks release 53.93 GB/s or more. Mutants pass
(``make mutants``, 2 of 2 items; its survivors are in ``rtl/rob_regs.v``, ``rtl/rob_mbist.v`` and
``rtl/rob_order.v``, none in the write issue). A fresh-clone ``.ci/run`` at b415817 passed in 1,362 s.

The pick was first tried in a scratch copy that worked out port 1's pick after port 0's. The committed form,
with port 1's picks worked out beside port 0's, was proved equal to it with Yosys (equiv_make, equiv_simple
-seq 2, equiv_induct: 4,266 equivalence cells proved, none left). Every run above was made on the committed
form.

Layout, first try
-----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at b415817 ran the flow from synthesis (76,206 cells
synthesized, 76,303 in the repair pass). On the flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - hold (placement)
     - 2,336 scan-mode and 1,139 capture hold buffers
   * - global route and setup repair
     - no overflow; func -24.2 ps after its repair, mbist met; -19.1 ps at the stage's end
   * - hold on global-route estimates
     - 131 capture hold buffers and 1 in mbist
   * - design repair
     - func setup -34.1 ps, TNS -249.0 ps on global-route estimates; hold -2.2 ps (the repair pass: -57.1 ps,
       TNS -2,639.6 ps, hold -6.3 ps)
   * - detailed route
     - 33,122 violations after the first pass, 0 at the end; 38 min 6 s at 8 threads, peak 36.3 GB
   * - ECO
     - 105 tree cells faster and 4 slower (late arrivals 351.2 to 422.6 ps), the eight data macros' clock
       buffers slower, no setup swap needed, 1,572 cells slower for hold at FF; 2,566 swaps in all
   * - final report (func, extracted)
     - setup +5.5 ps, TNS 0, hold +5.5 ps; design area 24,276 um\ :sup:`2`, 55%; 36 pins over the slew limit
       on three nets (``net15737``, 43 loads on a ``BUFx10``; ``net28334``, 80 loads on a ``BUFx24``;
       ``net28069``, 65 loads on a ``BUFx10``), worst 342.4 ps against 320 at SS, and ``scan_out[7]`` at
       323 ps, driven from 144 um inside the die

The design repair before routing had met the slew limit with a 20% margin on global-route estimates, and the
routed nets came out up to a third slower. The ECO's slew step could only swap the drivers' flavours, which
were already SLVT, and it could not look up the port. The sign-off run was stopped while its first checks ran
(lock, size, placement, structure, design, bench, coverage and crossings had passed). The design repair now
keeps a 30% margin (``flow/grt_repair.tcl``) and the ECO's slew step takes an output port's driver, and the
flow was run again from the design repair stage.

Layout, second try
------------------

The flow ran again from the design repair stage (``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at
a5a1426; a first restart at 716c4d8 stopped in the ECO's slew step on the port lookup, STA-0100):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - design repair (30% slew margin)
     - func setup -9.5 ps, TNS -147.2 ps on global-route estimates; hold -2.2 ps
   * - detailed route
     - 33,116 violations after the first pass, 0 at the end; 46 min 54 s at 8 threads, peak 35.8 GB
   * - ECO
     - 127 tree cells faster and 2 slower (late arrivals 353.1 to 424.4 ps), the eight data macros' clock
       buffers slower, no setup swap needed, 1,572 cells slower for hold at FF, 9 drivers faster for slew;
       2,441 swaps in all
   * - final report (func, extracted)
     - setup +3.6 ps, TNS 0, hold +4.8 ps; design area 24,288 um\ :sup:`2`, 55%; 8 pins over the slew limit, all
       loads of one ``BUFx10`` with 43 loads, worst 335.0 ps against 320 at SS (``_111778_/B1``); the ECO's own
       slew report, against its 300 ps target, also listed ``scan_out[7]`` at 326.4 ps, which sign-off's
       electrical did not show among the items it printed

The larger margin did not reach these nets. In a session on the design repair database with global-route
estimates, ``_111778_/B1`` read 163.2 ps, ``_111848_/B1`` 229.6 ps and ``_074272_/B`` 196.0 ps; routed and
extracted they read 335.0, 319.4 and 319.5 ps. The estimate is about half of the routed slew on these nets, so
no margin that the design repair can keep for the whole design covers them. The remedy is a repair of design
rules on the routed database with new buffers and incremental routing, which the ECO stage does not do yet.

.. image:: pick-pass-final.png

The final database of the second try.

Sign-off of the second try
--------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran from 10:46. Every check but the four timing audits
(``clocks``, ``constrained``, ``exceptions``, ``sdc``, which took about 7,600 s in the close pass) had reported
after 1,684 s. The run was then stopped, so it gave no verdict and renewed no figure:

* Passed: lock, rebuilt, size, placement, structure, design, bench (17 of 17), coverage, grid, crossings,
  equiv, lvs, gatesim, macros, power, rtl, drc, ir, mutants, parasitics, slack (117 of 117: setup and hold met
  in every mode and corner), corners, routing.
* Failed: electrical, 16 of 31 items. The slew limit, in every mode: 5 pins over at SS (worst ``_111778_/B1``,
  0.3241 ns against 0.32) and at TT, 8 at FF (0.335 ns). All are loads of the one net above.

The own checks beside it (``build/own_checks.log``): 16 chains shifted through (8,993 flops, 1,207 cycles);
the four-state reset run clean; MBIST passes on the final netlist (status 0x005) and fails the header alone
with one stuck bit (0x804, fail bits 0x100); release latency 5 cycles; no root clock gate edge in the idle
window; the scan enable and test-point proofs pass; clock skew 66.1 ps at SS in func and shift (registers
331.5 to 397.6 ps, macros 365.1 to 393.7 ps) and 42.2 ps at FF; SLVT 13.64% of 87,388 standard cells (13.51%
of their area); idle standard-cell power 9.25% of the workload's; utilization 55.0% (standard cells 11,379.8
um\ :sup:`2`, macros 12,729.7 um\ :sup:`2`). Every own check passed.

Slew stage on the routed database
---------------------------------

The build folder was empty at the start of this run, so ``make eco`` ran the flow again from synthesis at
7cba31c. Every stage up to the design repair gave the second try's figures again (func setup -9.5 ps, TNS
-147.2 ps and hold -2.2 ps on global-route estimates after the design repair), and detailed routing again had
33,116 violations after its first pass and none at the end (1 h 4 min at 12 threads, peak 35.4 GB).

A new stage between detailed routing and the ECO (``make slew``: ``flow/slew_spef.tcl``,
``flow/slew_repair.tcl``, ``flow/slew_route.tcl``) repairs the design rules on the extracted routed wires, 8%
under the limit, with the case analysis lifted:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - round 1, on the routed database
     - 6 pins over the limit at SS, all loads of ``net15737`` (43 loads on a ``BUFx10``, worst ``_111778_/B1``
       328.4 ps); the repair inserted 7 buffers in 9 nets (no cell moved more than 0.6 um); 18 nets to route
   * - round 1, detailed routing with the other wires kept
     - stopped after 11 min: 103 to 150 violations in the first pass, away from the changed nets, then
       ``DRT-1231``, ``returns.stage_data[1425]_reg/SE`` without an access point (its net was not changed)
   * - round 1, every net routed again (19f9368)
     - 33,493 violations after the first pass, none at the end; 1 h 5 min at 12 threads, peak 34.7 GB
   * - round 2, on that database
     - 1 pin over the limit, ``wire30171/A`` at 326.4 ps (a design-repair buffer's input, on a net that round
       1 had not repaired); 3 buffers in 4 nets; every net routed again: 32,771 violations after the first
       pass, none at the end, 51 min, peak 34.7 GB
   * - round 3, on that database
     - 8 pins over the limit by 0.3 to 0.7 ps (``_074281_/B`` 320.69 ps, loads of another net); the repair
       reported 2 violations and changed nothing, but the stage counted the four one-pin nets of the design
       repair, which have no wire, as changed and began a fourth full route, which was stopped. The stage
       now leaves one-pin nets out (tried on ``gcd`` only)

The worst func setup slack on these databases, before the ECO's swaps, was -77.3, -68.7 and -85.4 ps (a data
macro's write data), and hold +5.6, +5.1 and +5.5 ps. The stage did not converge: each full route moves other
nets across the limit. The ECO, the final database, sign-off and ``make handoff`` were not run on it.

Before the block, the stage was tried on the platform's ``gcd`` design as the stock flow routes it, at a 100 ps
limit (scratch, not committed): 1 cell resized and 4 buffers in 2 nets, 16 nets routed with the other wires
kept, no violation after four router iterations, and no pin over the limit in the next round. A first version
repaired in the session that had extracted: the router then found pins unvisited on nets that had not changed
and 5,200 violations, and crashed. Extraction had shortened the wires of 289 of the 445 nets by 5 to 10 nm, so
it now runs in a session of its own that writes only the parasitics. On the block, routing only the changed
nets did not serve (above), and routing every net again changes other nets' slew: the second and third rounds
found new pins over the limit, and each round costs a full detailed route.

.. image:: pick-pass-slew-round2.png

The database after the slew stage's second round, routed, before the ECO (``save_image`` at 0.2 um a pixel,
power and ground hidden).
