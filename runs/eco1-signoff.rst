ECO 1 sign-off from a fresh clone
=================================

The first full sign-off of ECO 1's configuration, with release 1.0's beside it, in a fresh clone with an empty
build folder. It is not release 1.1: the run was resumed once after a fault in the make file, the ECO's
configuration was run by hand beside ``make signoff``, and no ``--release`` run followed. Figures come from
the run's logs (``build/flow/``, ``build/eco1/``, ``build/signoff/``) and the memory of the machine sampled
every 20 s.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step (UTC, 2026-12-24)
     - what happened
   * - 03:22:51 to 05:50:36
     - ``make signoff THREADS=6 "ECO_SIGNOFF_ARGS=--record --release"`` in a fresh clone of a4727e3 with an
       empty build folder rebuilt release 1.0's database (2 h 27 min; detailed route 59 min, peak 36.4 GB),
       then stopped at the ECO's first stamp: ``build/eco1/flow`` did not exist yet (the timing run that makes
       it is only an order-only prerequisite of the placement stage).
   * - 06:09:19
     - 77173cc makes the folder in the stamp's rule. The clone was moved to 77173cc and ``make signoff`` run
       again with the same arguments in the same build folder. make rebuilt nothing of release 1.0, since no
       input of those stages changed in content, and went on with the ECO.
   * - 06:09 to 06:32
     - the ECO, 23 min: the timing run before it failed as required (60 ``SE`` checks below 0 ps, worst
       -35.2 ps at SS and -18.0 ps at FF); routing round 1 found the two M3 corner-spacing markers, round 2
       none; every ``SE`` pin met after it (hold +56.2 ps at SS, +27.1 ps at FF, 8,996 pins, none untimed).
   * - 06:32
     - release 1.0's sign-off (6 jobs), the own checks and the margins started. The ECO's sign-off stopped at
       once: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.
       The sign-off refuses ``--record`` with ``--release``.
   * - 06:32:46 to 07:44:59
     - ``make -j3 eco1-handoff VIEWS=build/eco1/handoff-rel`` and then ``make check-model-fails`` on the same
       views, by hand beside the sign-off.
   * - 06:58:21
     - ``signoff run signoff/kiviuq_rob_eco1.toml -j 6 --record`` by hand, the command that ``make signoff``
       gives with ``ECO_SIGNOFF_ARGS=--record``.
   * - 07:01
     - the machine ran out of memory (up to 47.2 GB used of 48.3 GB, at 07:04) and the kernel killed one
       OpenROAD process of 7.1 GB, most likely routing tile ``tile17-3`` of release 1.0's sign-off: its log
       stops at 07:00 and it wrote no report.

The flow and the ECO gave the same database as the rebuild of release 1.0 on which ECO 1 was first run
(``runs/eco1.rst``): the final DEF and netlist of release 1.0, the ECO's scratch-route DEF, and the ECO's
final DEF and netlist are each byte for byte equal to that build's.

ECO 1's sign-off
----------------

At 08:16, 1 h 18 min into the run, 25 checks had passed and ``antenna`` had nothing to judge (the kit has no
antenna rules); the timing audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``) and ``levels``,
``goals``, ``faults`` and ``record`` were still running:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  frozen       25 of 25 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  coverage     6 of 6 items passed, 750 s
   PASS  bench        17 of 17 items passed, 976 s
   PASS  grid         7 of 7 items passed, 1033 s
   PASS  crossings    16 of 16 items passed, 1181 s
   PASS  rtl          7 of 7 items passed, 1282 s
   PASS  power        5 of 5 items passed, 1367 s
   PASS  parasitics   3 of 3 items passed, 1564 s
   PASS  electrical   31 of 31 items passed, 1565 s
   PASS  slack        117 of 117 items passed, 1570 s
   PASS  corners      20 of 20 items passed, 1570 s
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  macros       11 of 11 items passed, 1659 s
   PASS  gatesim      24 of 24 items passed, 1902 s
   PASS  routing      6 of 6 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 2400 s
   PASS  mutants      2 of 2 items passed, 2532 s

``frozen`` compares the ECO's final database with release 1.0's, rebuilt in this run, and ``routing`` passes on
the rerouted nets. At 09:57 nothing more had reported: the audits of func, shift, capture and mbist had
finished, and tap's, started at 09:15, was running. The machine's session ended before the run did, so the
four audit checks, ``levels``, ``goals``, ``faults`` and ``record`` have no result, and no record was written.

Release 1.0's sign-off on the same run
--------------------------------------

At 08:16, 1 h 44 min into the run, 24 checks had passed (among them ``drc``, ``slack``, ``ir`` and ``mutants``),
``frozen`` and ``antenna`` had nothing to judge, and ``routing`` had not reported; the timing audits were still
running. At 09:57 no more had reported: the audits of func, shift, capture and mbist had finished and tap's,
started at 08:58, was running, and ``routing`` had still not reported.

Own checks on the ECO's database
--------------------------------

Every own check passed (``build/eco1/own_checks.log``, no ``make: ***`` line), each on the ECO's final netlist
or database:

- scan chains: 16 chains passed, 1,205 shift cycles, 8,991 scan flops in the chain file and in the netlist;
- scan-enable proof: every scan flop's ``SE`` follows ``scan_en`` (8,991 of 8,991), through the ECO's buffers
  and delay cells;
- test-point proof: no register, latch, clock gate, macro input or port depends on a test-point flop (149 s);
- four-state reset: 800 cycles, no unknown sample, no reset skipped;
- MBIST through the TAP: status 0x005 clean; 0x804 with fail bits 0x100 for the stuck header bit 5;
- release latency 5 cycles (limit 8), bench pass;
- idle and workload VCDs without failure; clock-gate watch: no root gate edge in the idle window;
- skew 72.0 ps at SS and 48.1 ps at FF in func and in shift (limit 80 ps), 8,930 sinks, none unclocked;
- SLVT share 14.87% of 84,169 standard cells (limit 32%);
- idle standard-cell power 9.34% of the workload's (316,924 pins annotated, 1,218 not; limit 15%);
- utilization 54.5%, die 260.01 x 173.34 um.

Margins
-------

``make eco1-margins`` gave no setup, hold, slew or skew margin of release 1.0 away (func setup +5.7 ps at SS
and hold +4.4 ps at FF on both; shift without ``SE`` pins and capture hold +1.1 ps at FF; worst slew 315.0 ps;
skew 72.0 and 48.1 ps). ``make eco1-margins-fails`` failed the table on a copy with func setup at SS 1 ps
worse, as it must.

Hand-off views
--------------

``make -j3 eco1-handoff VIEWS=build/eco1/handoff-rel`` (1 h 12 min beside the sign-offs) passed its three
checks (``check-abstract``, ``check-model``, ``tap-check``). The models of func and tap compare 2,441 port arcs at SS and FF and those of
shift 2,474, with none over the 10 ps tolerance and the largest difference 0.3 ps. ``make check-model-fails``
failed on all three damaged models, as it must.

Memory and time
---------------

Both sign-offs at 6 jobs, with the own checks, the margins and the hand-off build beside them, went up to
47.2 GB, and the kernel killed a 7.1 GB OpenROAD process at 07:01, most likely a routing tile of release 1.0's
sign-off. The peak came in the first half hour of the ECO's sign-off, while release 1.0's was also in its wide
first phase; once both were in their timing audits the machine held 24 to 35 GB. ``make signoff`` now starts
release 1.0's sign-off as soon as its database is built and the ECO beside it, so that the two first phases come
about 25 minutes apart. That arrangement has not been run yet.

The timing audits are the long pole. At 6 jobs each sign-off ran them two modes at a time, one OpenROAD session
of about 3.3 GB a mode, from 23 to 26 minutes after its start: release 1.0's shift audit took 69 min and func
85 min; mbist then took 38 min, capture about 70 min, and tap was still running after an hour. A sign-off at 6 jobs
therefore takes well over 3 hours here, against 2 h 19 min at 9 jobs in the release bars
(``runs/release-bars.rst``).

What this run does not show
---------------------------

- It is not one uninterrupted ``make signoff`` of one commit: the release stages ran at a4727e3 and the rest at
  77173cc, in the same folder, and the ECO's sign-off ran by hand beside it.
- No ``signoff run --release`` of the ECO's configuration has been run.
- Release 1.0's sign-off lost a routing tile to the machine's memory (above).
