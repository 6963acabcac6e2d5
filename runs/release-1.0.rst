Release 1.0 run
===============

This is the release run of Kiviuq-ROB 1.0: ``make signoff THREADS=9 SIGNOFF_ARGS=--record`` from a fresh clone of
commit cbedea7 with an empty build folder, started at 23:47 (UTC) on 2026-12-22, followed by ``make handoff`` on
the same folder. The RTL is the frozen 1ca93a2. Timing is func at SS for setup and FF for hold, with clock
reconvergence pessimism removal, unless a line says otherwise. Figures come from the logs in ``build/flow/``,
``build/own_checks.log``, ``build/handoff/`` and the sign-off's own output.

Changes since the closure pass
------------------------------

- mbist cuts the paths into the 9 test-point flops again, and ``make test-point-proof`` now proves on the final
  netlist that, with ``scan_mode`` and ``scan_en`` at 0, no flop, latch, clock gate, macro input or port depends
  on them (Yosys and ABC). On the closure pass's netlist it passed in 114 s, failed on a copy with one test point
  fed into ``banks[0].data_bank.bist_fail[0]_reg``, and failed with ``scan_mode`` at 1 (256
  ``release_port.queue_line`` next states). No RTL changed.
- The ECO moves clock tree cells whose sinks all arrive more than 68 ps (with the 5% derate, 71.4 ps) after the
  earliest ``clk`` sink to a faster flavour. The cause of the late MBIST branch is the tree builder's balancing:
  it put three delay buffers (``delaybuf_1``, ``delaybuf_2``, ``delaybuf_0``) ahead of the MBIST clock gate on
  estimated wires, and on the extracted wires the last of them alone takes 75 ps at SS to reach the gate, so the
  branch ended at 449 to 454 ps of late arrival against 362 ps for the earliest sink.
- The ECO moves the driver of any net with a pin within 20 ps of the 320 ps slew limit at SS one flavour faster a
  round. The seven pins over the limit in the closure pass were on long nets (52 to 64 um) driven by x1 cells in
  RVT, from the macros' read data into the read multiplexers and into the MBIST clock gate's enable. The hold step
  leaves those drivers alone, and checks the slew on each cell it slows.

The ECO was first run on the closure pass's routed database, where the project's own timing gave skew 72.0 ps
(from 87.0), no pin over 320 ps, func +5.7 ps setup and +4.4 ps hold, mbist +4.4 ps setup, and shift and capture
hold +6.9 and +1.1 ps.

Stages
------

Every stage up to detailed routing gave the closure pass's figures exactly (75,361 cells synthesized, 1,983 and
1,226 hold buffers, 1,107,899 um of global route, 36,855 violations after the router's first pass, the same
database size), since the mbist cut changes no repair before the ECO.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to design repair
     - as in the closure pass (``runs/closure-pass.rst``)
   * - detailed route
     - 36,855 violations after the first pass, 0 at the end; 54 min at 12 threads, peak 36.4 GB
   * - ECO, clock
     - 8 tree cells to a faster flavour: the MBIST clock gate (RVT to LVT), ``delaybuf_0_clk`` and the five
       buffers of the MBIST branch, and one leaf buffer of the ordering unit (LVT to SLVT); late arrivals at SS
       from 362.1 to 453.8 ps before, to 436.6 ps after
   * - ECO, setup
     - func -82.4 to -3.3 ps by 855 swaps, mbist -7.1 to -3.3 ps by 2 (pessimism removal off)
   * - ECO, slew
     - 55 pins over 300 ps at SS, 40 drivers moved faster, 11 pins left between 300.6 and 315.0 ps whose drivers
       have no faster flavour (``place20163/A`` the worst)
   * - ECO, hold
     - func at FF -12.4 ps on 246 endpoints, 1,284 cells slowed in four rounds, 14 endpoints left under 3 ps
       (worst -5.1 ps, pessimism removal off); 2,167 cells swapped in all, every routed net kept its wire
   * - final
     - func setup +5.7 ps at SS, hold +4.4 ps at FF (extracted, with pessimism removal)

The picture of the final database is ``runs/release-1.0-final.png``.

Sign-off
--------

``make signoff`` took 5 h 08 min in all (flow, views and sign-off; peak 37.3 GB, in detailed routing). The
sign-off itself started at 02:29 and ran 9,276 s, most of it in the timing audits of constrained and clocks.
Lines from its output:

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 826 s
   PASS  slack        117 of 117 items passed, 833 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  constrained  40 of 40 items passed, 9273 s
   PASS  clocks       55 of 55 items passed, 9274 s
   PASS  exceptions   3 of 3 items passed, 9274 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... bench_release_gbps=52.39 ... power_mw=59.062 period_ns=1.176 setup_slack_ns=0.005746
     hold_slack_ns=0.00101 timed_endpoints=74003 exceptions=36 excepted_endpoints=29179
   SIGNOFF PASS kiviuq_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - closure pass
     - release 1.0
   * - setup, every mode and corner
     - met except mbist at SS, -0.393 ns on 8 test-point endpoints
     - met; func and tap +5.7 ps, mbist +7.2 ps at SS
   * - hold, every mode and corner
     - met, worst +1.2 ps at FF (shift and capture)
     - met, worst +1.0 ps at FF (shift and capture), func +4.4 ps
   * - slew at SS (limit 0.32 ns)
     - 7 pins over, worst 0.332 ns
     - none over, worst 0.315 ns (``place20163/A``)
   * - clock skew within ``clk``, SS (``make clock-skew``)
     - 87.0 ps (registers 338.9 to 425.8 ps)
     - 72.0 ps (registers 338.9 to 410.8 ps, macros 345.5 to 387.7 ps); FF 48.1 ps
   * - static IR drop at the workload's power
     - VDD 2.15%, VSS 2.06%
     - VDD 2.15%, VSS 2.06% (limit 2.4%)
   * - power at TT, sustained workload
     - 59.06 mW
     - 59.06 mW
   * - SLVT share
     - 14.87% of 84,159 standard cells
     - 14.87% of 84,159 standard cells
   * - idle standard-cell power
     - 9.33%
     - 9.34%

The own checks beside it all passed (``build/own_checks.log``): the test-point proof (114 s, ABC "Networks are
equivalent"), the scan-enable proof (8,991 of 8,991 scan flops), 16 chains shifted through (1,205 cycles),
four-state reset with no unknown (800 cycles), MBIST through the TAP on the final netlist (status 0x005, and
0x804 with fail bits 0x100 for the stuck header bit), release latency 5 cycles, the clock gate watch (no edge on
any root gate in the idle window), clock skew 72.0 ps, SLVT 14.87%, idle power 9.34%, and area 54.5% with the die
at 260.01 x 173.34 um.

Hand-off
--------

``make handoff`` on the same folder wrote every view (the views of ``make signoff`` were up to date) and ran its
checks: the abstract check and the TAP check pass, and the timing model check fails at SS with the closure pass's
figures (606 of 2,441 port arcs over the 10 ps tolerance, ``scan_in[0]`` setup 822.0 ps, ``ret0_ready`` hold
370.2 ps, clock insertion equal to 0.1 ps). The manifest was written with the checksums of all 21 files, and the
target then stopped on a ``cat`` of the check list after its ``cd`` into the folder, a fault of the recipe that
is mended after the release (the checksums run in a subshell). The FF comparison ran afterwards with
``make -k check-model`` on the release folder: 33 of 2,441 arcs over the tolerance, ``scan_in[0]`` setup
988.6 ps and ``ret0_ready`` hold 210.9 ps, clock insertion equal (``clk`` 169.5 to 235.3 ps).

After the release the models were mended, and ``make handoff`` at fb75d6a on this run's database passed all three
checks, with the models within 0.3 ps of the flat timing on every port arc at SS and FF
(``runs/handoff-models.rst``).

What was not run
----------------

- ``signoff run --release`` was started at 03:15 beside the release run, with an output folder of its own, and
  had passed every check up to the timing audits (26 checks) when this record was written; it ended without a
  verdict when its machine stopped. The release bars were then run in full from a fresh clone of 1385971, whose
  flow is this commit's, and gave SIGNOFF PASS (``runs/release-bars.rst``).
- The estimate-to-extraction gap of hold on the macro write-data pins was not measured in this run. It was
  measured afterwards on this run's own stage databases with ``make hold-gap`` (``runs/hold-gap.rst``).
