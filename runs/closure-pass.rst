Closure pass
============

This pass rebuilds the frozen RTL (1ca93a2) from an empty build folder with the closure changes to the flow and
constraints, and runs the whole sign-off on it. The flow ran as ``make gds`` from 16:45 (UTC), after synthesis
to scan had run at 16:06 to 16:42 with the final constraints, and ``make signoff THREADS=9 SIGNOFF_ARGS=--record``
followed on the same build folder. Timing is func at SS for setup and FF for hold, with clock reconvergence
pessimism removal, unless a line says otherwise. Figures come from the logs in ``build/flow/`` and from the
sign-off's own output.

Changes since the clean pass
----------------------------

- Limits: the header macro counts at its Liberty power, so the power and IR checks run, and the die area has a
  goal of at most 45,500 um\ :sup:`2`.
- Global placement is a stage of its own (``3_1_gpl.odb``), where CI stops.
- Scan inputs (``constraints/scan_inputs.sdc``): the SI cut is one pin list, and the two SI pins where a chain
  passes between ``cfg_clk`` and ``clk`` get a bound of one ``clk`` period with no hold check, like the other
  crossings. A first form, with ``-from CLOCK -through SI -to CLOCK`` per clock, timed the same in OpenSTA but
  matched no path in sign-off's exception audit (``signoff --early`` on the scan database: 14 of 47 exceptions
  unmatched). The pin-list form passes constrained and exceptions there.
- mbist times the paths into the test-point flops instead of cutting them. In mbist their outputs reach the
  MBIST fail flags through gates that the case analysis on ``scan_mode`` leaves open (``make test-point-proof``
  on the clean pass), so the cut rested on nothing. No RTL changed.
- Lockup latches are placed beside the flop that launches into them, so the tree clusters them with it. In the
  clean pass one sat midway along the chain at the end of a long leaf net (86 ps clock slew at TT, limit 60).
- Macro clock alignment in ``flow/cts.tcl`` (below).
- Design repair after the hold buffers of global routing, in a stage of its own (below).
- The ECO slows cells on paths still short of hold (below).

Macro clocks
------------

In the clean pass each macro's clock buffer was fed from the net that drives its nearest ungated leaf buffer, and
the macros were clocked 381.1 to 416.5 ps at SS against 330.0 to 400.4 ps for the registers (skew 86.4 ps,
limit 80). The hold misses at the data macros' write data came from the same late capture clock. The tree stage
now predicts, for each macro, the arrival if its buffer were fed one or two levels further up the tree, from
the drivers' own arrivals, chooses the level nearest the registers' mean, and measures the result. At placement
estimates (SS, midway between early and late arrival, registers' mean 382.5 ps, 355.1 to 434.1 ps with the
macros' first hookup counted):

.. list-table::
   :header-rows: 1

   * - buffer
     - fed beside a leaf
     - chosen level
   * - macro_clkbuf_0 (header)
     - 418.0 ps
     - 377.3 ps
   * - macro_clkbuf_1 to _8 (data)
     - 407.8 to 434.1 ps
     - 358.8 to 394.8 ps

Design repair after the hold buffers
------------------------------------

The clean pass's sign-off found 93 pins over the 0.32 ns slew limit at SS, all behind buffers of the hold
stage on global-route estimates, which ran no design repair after them. Two tries of ``repair_design`` at the
end of that stage stopped with EST-0104 (inconsistent parasitics state). That session had read four SDCs and
repaired inside an incremental global route, where the global-route stage estimates parasitics from a fresh
global route first. The repair now runs in a stage of its own (``flow/grt_repair.tcl``, ``5_1_repair.odb``),
in the global-route stage's order: fresh global route, global-route estimates, incremental route, repair with
the case analysis lifted, detailed placement. It ran without EST-0104. On its estimates it found 128 slew
violations (the worst 0.549 ns at ``_077969_/B``), inserted 150 buffers and resized 62 cells, and left none.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 75,361 cells (the clean pass had 75,352 on the same RTL and script)
   * - global placement
     - utilization 52.6%, floorplan and scan rule check passes
   * - placement
     - 78,744 standard cells and 6,111 taps
   * - scan
     - 16 chains (15 of 562 flops, 1 of 561), 6 lockup latches
   * - clock tree
     - setup -47.5 ps, TNS -3.81 ns, hold -56.7 ps (placement estimates); 17 delay buffers on cfg_clk
   * - hold
     - 1,983 scan-mode and 1,226 capture hold buffers
   * - global route
     - no overflow, 1,107,899 um; 267 slew violations repaired (389 buffers); setup -16.7 ps, TNS -0.017 ns,
       hold -16.5 ps
   * - hold on global-route estimates
     - 219 scan-mode and 381 capture buffers, no func endpoint under 10 ps; setup -57.1 ps, TNS -0.562 ns,
       hold +1.7 ps
   * - design repair
     - 128 slew violations, 150 buffers, 62 cells resized, none left; setup -46.8 ps, TNS -0.192 ns,
       hold -7.4 ps
   * - detailed route
     - 36,855 violations after the first pass, 0 after the eighth iteration; 49 min at 12 threads, peak 36.3 GB
   * - ECO (threshold swaps, no new wire)
     - func setup -82.4 to -3.3 ps by 855 swaps, mbist -41.9 to -18.4 ps by 32 (pessimism removal off); hold
       at FF -12.4 ps on 246 endpoints, then 1,287 cells slowed, 14 endpoints left under 3 ps (worst -5.1 ps,
       pessimism removal off); 2,169 cells swapped in all, every routed net kept its wire
   * - final
     - func setup +5.7 ps at SS, hold +4.4 ps at FF (extracted, with pessimism removal); 7 pins over the slew
       limit at SS (worst 0.332 ns at ``_086058_/A2``); design area 24,057 um\ :sup:`2` (55%)

The picture of the final database is ``runs/closure-pass-final.png``.

Hold by slower flavours
-----------------------

The ECO first gives swapped cells on failing hold paths their first flavour back, as before. That found only 2
of them on the 246 endpoints under 0 ps, because the misses came from the design repair's faster cells, not
from the setup swaps. The new step moves the cells of each such endpoint's shortest path, from the endpoint
back, to the next slower flavour while the setup slack through the cell stays above 15 ps. Four rounds took
the func hold at FF from -12.4 to -5.1 ps with pessimism removal off, and to +4.4 ps with it on, without
new wires.

Sign-off
--------

``make signoff THREADS=9 SIGNOFF_ARGS=--record`` started at 18:55 on the build folder of ``make gds``, where every
stage was up to date. Lines from its output:

.. code-block:: text

   PASS  power        5 of 5 items passed, 605 s
   OPEN  electrical   26 of 31 items passed, 971 s
           fail slew/func/SS: 7 pins over; worst _086058_/A2 0.3322 ns (at most 0.32), _088353_/B1 0.3315 ns
   OPEN  slack        116 of 117 items passed, 974 s
           fail setup/mbist/SS: -0.39314 ns (at least 0), mbist.element[0]_reg/QN to
           banks[1].data_bank.g_half[0].test_point_q_reg/D; 8 of 7596 endpoints miss, by 1.227 ns in all
   PASS  ir           2 of 2 items passed, 1016 s
   FAIL  constrained  40 of 41 items passed, 9131 s
           fail pending/*: nothing fails under the pending row kiviuq_rob:constrained: remove the row
   FAIL  clocks       55 of 56 items passed, 9131 s
           fail pending/*: nothing fails under the pending row kiviuq_rob:clocks: remove the row
   PASS  exceptions   3 of 3 items passed, 9131 s
   PASS  sdc          54 of 54 items passed, 9133 s
   SIGNOFF FAIL kiviuq_rob (not signed off): 25 passed; failed: clocks, constrained; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - item
     - clean pass
     - closure pass
   * - hold at FF, every mode
     - -18.2 ps on 10 macro write-data endpoints
     - met
   * - setup, every mode and corner
     - met
     - met except mbist at SS, -0.393 ns on 8 test-point endpoints
   * - slew over 0.32 ns at SS
     - 93 pins, worst 0.454 ns
     - 7 pins, worst 0.332 ns
   * - clock skew within ``clk``, SS (``make clock-skew``)
     - 86.4 ps (registers 70.4 ps)
     - 87.0 ps (registers 338.9 to 425.8 ps, macros 345.5 to 387.7 ps)
   * - static IR drop at the workload's power
     - not run
     - VDD 2.15%, VSS 2.06% (limit 2.4%)
   * - SLVT share
     - 15.44%
     - 14.87% of 84,159 standard cells
   * - idle standard-cell power
     - 9.28%
     - 9.33%

The run took 9,914 s. Constrained and clocks passed every item and failed only on their pending rows, which are
removed: the crossings into scan inputs are bounded, and no clock pin is over the clock slew limit (the lockup
latch of the clean pass included). Sign-off's power is 59.06 mW at TT on the sustained workload; its instance
table sums to 57.4 mW (internal 41.2, switching 14.8, leakage 1.4 mW), of which 24.4 mW is the macros' Liberty
power, and the limits add 0.21 mW to each data macro. ``runs/signoff.csv`` holds the recorded figures. The drop figures are from the ir check's own
logs (``Percentage drop``) with the feed points under the bump pads.

The own checks all pass except ``make clock-skew``: 16 chains shift through, four-state reset leaves no unknown
(800 cycles), MBIST through the TAP passes on the final netlist (0x005) and fails the header with one stuck bit
(0x804), release latency 5 cycles, the clock gate watch sees no edge on any root gate in the idle window, the
scan-enable proof passes, the test-point proof passes in func and tap (164 paths from the 9 test-point flops,
all stopped at a gate input), area 54.5% with the die at 260.01 x 173.34 um.

Diagnosis of what is left
-------------------------

- Setup in mbist. Timing the test-point flops in mbist, the first of the three remedies for the unproved cut,
  exposes paths of 1.87 ns: the MBIST address and data run through the macro input multiplexers (1.19 ns to
  the macro inputs) and then the parity tree (0.6 ns). Those paths cannot meet 1,176 ps without a pipeline
  stage. The remaining remedy is the cut kept in mbist with a formal proof on the final netlist that, with
  ``scan_mode`` low, no ``bist_fail`` flop's next state depends on a test-point flop.
- Clock skew. The macros now sit inside the registers' spread, and the late end is the MBIST controller
  (``mbist.address_count[*]_reg`` at 425.5 to 425.8 ps), behind ``mbist.bist_gate`` and its two tree levels.
  The register spread without that branch is not yet measured. The next step is to balance the MBIST gate's
  branch in the tree stage (feed it earlier, as the macros are fed) and measure with ``make clock-skew``.
- Slew. Seven pins remain over the limit by up to 12 ps after detailed routing, where the design repair had left
  none on global-route estimates with a 20% margin; ``mbist.bist_gate.gate_cell/ENA`` is one of them.

A trial after the pass fed the MBIST clock gate one or two tree levels further up in the clock tree stage, in a
copy of the build folder. Inside that session its registers' mean arrival moved from 406.0 to 359.1 ps at SS
on placement estimates (registers' mean 382.5 ps). Read back from the written database in a fresh session, both
the pass's tree database and the trial's gave the same spread, 355.1 to 421.0 ps, with only two MBIST registers
over 410 ps, so the trial shows no gain at placement estimates and the change was not kept. On the final
database the MBIST branch is the late end (422.0 to 425.8 ps, with the lockup latch ``scan_lockup_0_2`` it
clocks at 424.4 ps), and without it the registers span 338.9 to 410.8 ps. The cause of the difference between
placement estimates and extracted wires on that branch is the next thing to find.
