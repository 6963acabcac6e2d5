Release bars
============

``make signoff THREADS=9 SIGNOFF_ARGS=--release`` from a fresh clone of commit 1385971 with an empty build folder,
started at 09:28 (UTC) on 2026-12-23 and ended at 14:13 (4 h 44 min 40 s wall clock, peak 36.9 GB resident), then
``make -j3 handoff VIEWS=build/handoff-rel`` on the same folder, beside the sign-off's timing audits (659 s).
Between release 1.0 (cbedea7) and 1385971 the flow's stages did not change: ``flow/flow.mk`` only gained the
``hold-gap`` target, and the other changes are the hand-off's model writer and checks, records and notes.
The RTL is the frozen 1ca93a2. Figures come from the run's log, ``build/own_checks.log`` and
``build/handoff-rel/``.

The release bars run every check and let nothing stand open; ``signoff/pending`` is empty at 1385971. The
release run's own ``signoff run --release`` (``runs/release-1.0.rst``) had ended without a verdict when its
machine stopped, and its database was gone, so the flow was rebuilt.

Same database as release 1.0
----------------------------

The flow gave the release run's figures: 75,361 cells synthesized, 1,983 scan-mode hold buffers at the tree
stage, 0 router violations and 0 antenna violations at the end of detailed routing, 2,167 cells swapped by the
ECO with every routed net kept (86,904 before and after), design area 24,057 um2 at 55%. The ``record`` check
compares the run's main figures with ``runs/signoff.csv``, which release 1.0 wrote, and passed all 22 within its
2%. The figures line gives the same setup, hold and power as release 1.0.

Sign-off
--------

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 822 s
   PASS  slack        117 of 117 items passed, 826 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1141 s
   PASS  constrained  40 of 40 items passed, 8357 s
   PASS  clocks       55 of 55 items passed, 8358 s
   PASS  exceptions   3 of 3 items passed, 8358 s
   PASS  sdc          54 of 54 items passed, 8360 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_release_gbps=52.39 ... synth_cells=75352 die_area_um2=45070 ... power_mw=59.062
     period_ns=1.176 setup_slack_ns=0.005746 hold_slack_ns=0.00101 timed_endpoints=74003 exceptions=36
   SIGNOFF PASS kiviuq_rob: 30 passed; not applicable: frozen, antenna, levels, faults

Against release 1.0's run, ``record`` is the one more check that passed: that run wrote the record and so had
nothing to compare. ``mutants`` notes one survivor (106, the ``any_event`` term of ``rob_regs`` stuck at 1),
inside the check's bar; it is listed with the others in ``runs/mutants.rst``.

Own checks and hand-off
-----------------------

Every own check of ``make signoff`` passed (no ``make: ***`` line in ``build/own_checks.log``), with release
1.0's figures: 16 chains shifted through (1,205 cycles, 8,991 scan flops), four-state reset with no unknown (800
cycles), MBIST through the TAP on the final netlist (status 0x005, and 0x804 with fail bits 0x100 for the stuck
header bit), release latency 5 cycles, no root gate edge in the idle window, skew 72.0 ps at SS and 48.1 ps at
FF, SLVT 14.87% of 84,159 standard cells, idle power 9.34%, utilization 54.5%, the test-point proof ("Networks
are equivalent") and the scan-enable proof (8,991 of 8,991).

``make handoff`` from this clean checkout built every view and passed its three checks:

.. code-block:: text

   check check-abstract pass
   check check-model pass
   check tap-check pass
   slow_setup_largest_difference_ps = -0.3 (rel_data[277])
   slow_hold_largest_difference_ps = 0.3 (rel_data[277])
   slow_clk_insertion_max_ps = 385.3 model, 385.3 database
   fast_setup_largest_difference_ps = -0.3 (rel_data[277])
   fast_hold_largest_difference_ps = 0.3 (rel_data[280])

What this run does not show
---------------------------

- It is a run at 1385971, not at the tagged cbedea7. The tag's model writer is the one whose check failed; the
  database and every sign-off figure are the same.
- The GDS and netlist of this run were not compared byte for byte with release 1.0's, whose build folder is gone;
  the sameness rests on the stage figures above and the record check.
- ``make check-model-fails`` and the other ``-fails`` targets were not run again here.
