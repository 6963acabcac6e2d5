Margin pass: the current RTL laid out with a 50% slew margin before routing
==========================================================================

The pick pass's layout of the current RTL and constraints missed the slew limit on the loads of one net after
routing, and the slew stage that repairs on the routed wires did not converge (``runs/pick-pass.rst``). This
pass changes the design repair before routing (``flow/grt_repair.tcl``, 172ccab) and lays the block out anew
from synthesis with an empty build folder, on 2026-12-25 and 26: ``make grt-hold`` at b698dd5 built the stages up
to the hold repair on global-route estimates, whose scripts 172ccab does not change, and ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` at 172ccab built the rest. RTL, constraints and every other flow script are those of b698dd5, the pick pass's RTL and constraints with the slew stage.

Choice of the margin
--------------------

On the pick pass's routed and extracted database the loads that missed the limit read 1.45 to 1.56 times their
global-route estimate at the design repair stage (335.0 ps against 214.9, 319.4 against 205.6, 319.5 against
220.1; estimates read in a session on this pass's hold database, which the flow rebuilds identically up to that
stage). The design repair was tried in scratch sessions on that database (``build/flow/5_1_hold.odb``), one
pass each, with global-route estimates:

.. list-table::
   :header-rows: 1

   * - repair
     - buffers (nets)
     - func setup, TNS
     - hold
     - slew at ``_111778_/B1``, ``_111848_/B1``, ``_074272_/B``, ``_074281_/B``
   * - slew margin 30% (the pick pass)
     - 198 (101)
     - -9.5 ps, -147.2 ps
     - -2.2 ps
     - 205.6 to 220.2 ps
   * - 40%
     - 516 (274)
     - -39.7 ps, -1,769.0 ps
     - -2.6 ps
     - 71.9 to 147.8 ps
   * - 45%
     - 879 (467)
     - -112.6 ps, -1,279.2 ps
     - -2.1 ps
     - 65.8 to 137.0 ps
   * - 50%
     - 1,445 (772)
     - -36.0 ps, -721.7 ps
     - -1.4 ps
     - 111.3 to 127.6 ps
   * - 45% with a fanout limit of 24
     - 2,296 (1,159)
     - -305.1 ps, -534,111 ps
     - -2.3 ps
     - 99.4 to 189.9 ps
   * - 50% with a fanout limit of 24
     - 2,658 (1,334)
     - -303.5 ps, -531,720 ps
     - -1.1 ps
     - 99.3 to 189.9 ps
   * - 50%, then setup repair by sizing and swaps
     - 1,445 (772)
     - -30.3 ps, -162.5 ps
     - -19.0 ps
     - 105.4 to 125.9 ps

The fanout limit broke setup, and setup repair after the design repair cost 17 ps of hold. The 50% margin covers a
factor of 2 between estimate and routed slew and kept hold; its worst setup endpoints were the data macros'
write data and the order stage's clock gate enable, which the ECO's macro clock and setup swaps address. After
the first pass, 11 pins still read over 224 ps on the estimates of the incremental global route, on nets of 2 to 5
loads, which the incremental global route after the repair may have moved (not traced), so the stage runs the
repair a second time.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to hold repair on global-route estimates
     - the pick pass's figures again (76,206 cells synthesized)
   * - design repair (50% slew margin, two passes)
     - 1,445 buffers in 772 nets and 237 cells resized, then 57 buffers in 32 nets and 5 resized; func setup
       -38.8 ps, TNS -772.0 ps, hold -1.4 ps on global-route estimates
   * - detailed route
     - 33,631 violations after the first pass, 0 at the end; 44 min 14 s at 12 threads, peak 35.8 GB
   * - slew stage, round 1
     - 0 pins over the slew limit and 0 over the capacitance limit on the extracted wires; nothing to route, the
       stage ended after one extraction
   * - ECO
     - 126 tree cells faster and 5 slower (late arrivals 353.2 to 424.6 ps), the eight data macros' clock buffers
       slower (worst setup at their write data -75.5 ps before, -56.6 ps after), 604 cells faster for func setup
       and 82 for mbist setup, 1,572 cells slower for hold at FF, the ``scan_out[7]`` driver faster; 2,398 swaps
       in all, no wire changed
   * - final report (func, extracted)
     - setup +1.7 ps, TNS 0, hold +5.8 ps; design area 24,529 um\ :sup:`2`, 56%; no pin over the slew limit

In a session on the final database with extracted wires, func SDC and the case analysis lifted, no cell pin
was over the slew or capacitance limit at either corner, and the worst pin slew was 253.5 ps (``_082086_/Y``,
a data macro's chip enable), 66.5 ps under the limit (scratch script, not committed). The output ports carry no
slew limit in Liberty or the SDC. Against the SDC's 10 fF load, ``scan_out[7]`` reads 326.8 ps at its port
and ``scan_out[14]`` 275.2 ps; the ECO's own report against its 300 ps target read 329.1 ps at ``scan_out[7]``
before and after two flavour swaps of its driver (``wire30373``, a ``BUFx16f`` whose net crosses from inside
the die), which shows the wire sets it.

.. image:: margin-pass-final.png

The final database (``save_image`` at 0.2 um a pixel, power and ground nets hidden).

Sign-off
--------

A first ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at 172ccab, which built the flow from synthesis, was
stopped after 25 min: every check that had reported passed except electrical, which failed only because nothing
failed under its pending row (31 of 32 items). The pending rows for electrical and record were removed
(d2d14d3), and the run was started again on the same build (no stage ran again) at 01:31:

* ``SIGNOFF PASS kiviuq_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record``, after
  5,994 s (the timing audits ``clocks``, ``constrained``, ``exceptions`` and ``sdc`` were the last).
* slack 117 of 117 items: worst setup +1.707 ps, worst hold +4.805 ps; electrical 31 of 31; ir: VDD 2.273%
  (15.9 mV), VSS 2.2% (15.4 mV) against 2.4% at workload power; power 61.96 mW; 88,692 placed cells, 55.6%
  utilization, 877,703 um of wire. ``runs/signoff.csv`` holds the recorded figures.
* Mutants: 93.3% killed (control 90.0%); the survivors are in ``rtl/rob_regs.v``, ``rtl/rob_mbist.v`` and
  ``rtl/rob_order.v``, as before.

The own checks beside it (``build/own_checks.log``) all passed: 16 chains shifted through (8,993 flops, 1,207
cycles); every ``SE`` follows ``scan_en`` (8,993 of 8,993); the test-point proof passed (144 s); the four-state
reset run clean (800 cycles, no unknown sample); MBIST passes on the final netlist (status 0x005) and fails the
header alone with one stuck bit (0x804, fail bits 0x100); release latency 5 cycles; no root clock gate edge in
the idle window; clock skew 66.1 ps at SS in func and shift (registers 331.6 to 397.8 ps, macros 363.9 to 386.8
ps) and 41.6 ps at FF; SLVT 13.54% of 88,692 standard cells (13.25% of their area); idle standard-cell power
9.12% of the workload's; standard cells 11,620.7 um\ :sup:`2`, macros 12,729.7 um\ :sup:`2`.

``make -j4 handoff`` on the final database, run beside the sign-off's audits: check-abstract, check-model and
tap-check pass; the manifest names aef9117 without local changes in ``rtl``, ``flow`` or ``constraints``.
