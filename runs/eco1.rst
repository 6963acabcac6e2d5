ECO 1: scan enable timed in shift
=================================

Release 1.0's sign-off held ``scan_en`` at 1 in shift and at 0 in every other mode, so no ``SE`` pin was timed.
ECO 1 times ``scan_en`` as data in shift and adds delay on the ``scan_en`` branches that missed hold, as a script
on release 1.0's final database. This record covers the first run of ECO 1, on 2026-12-23 and 24, in one build
folder: the release database rebuilt by ``make gds`` at d2fc819, then ``make eco1``. The ECO's sign-off was run
in part only, and release 1.1 has not been built from a fresh clone.

.. image:: eco1-west-edge.png

The west edge of the ECO's final database, x 0 to 12 um and y 88 to 124 um (``make eco1-picture``), with signal
wires hidden. The ECO's cells are highlighted in green: the two lower groups drive the ``SE`` pins of the
register port, the upper one a branch of 60 ``SE`` pins above it.

Release database
----------------

``make gds THREADS=9`` in an empty build folder took 2 h 32 min (21:12 to 23:44) and gave release 1.0's figures:
func setup +5.7 ps at SS and hold +4.4 ps at FF in the final stage's report, and 2,167 threshold swaps in its
ECO.

Constraints
-----------

``eco/constraints.patch`` takes the case analysis on ``scan_en`` out of the shift SDC in a copy of the
constraints (``build/eco1/constraints``). ``scan_en`` then has the scan ports' budget, an input delay of
4.0 ns maximum and 0 minimum against the mean ``clk`` arrival. Shift also times the functional and scan data
paths at the shift clocks, and no clock gate's test enable is held at 1, which in OpenSTA had stopped the
clock edges at the gates. Capture keeps ``scan_en`` at 0. The other four SDCs are release 1.0's.

Before the ECO
--------------

``eco/scan_enable_timing.tcl`` times all 8,996 ``SE`` pins (8,991 scan flops and 5 clock gates) at SS and FF on
the extracted wires, in one session with both corners. On release 1.0's final database:

.. code-block:: text

   RESULT se_setup_slow_worst_ps = 3510.3
   RESULT se_setup_fast_worst_ps = 4237.0
   RESULT se_hold_slow_worst_ps = -35.2
   RESULT se_hold_slow_below_zero = 30
   RESULT se_hold_fast_worst_ps = -18.0
   RESULT se_hold_fast_below_zero = 30
   RESULT se_untimed = 0

The 30 pins are the ``SE`` pins of the register port's ``cfg_clk`` flops that the first ``scan_en`` buffer drives
at the west edge. ``scan_en`` leaves the port at the mean ``clk`` arrival and reaches them through one buffer,
while their ``cfg_clk`` comes through the port's 17 delay buffers and two tree levels at 420.6 ps:

.. code-block:: text

                   0.0  347.8 v input external delay
        1    1.0   3.0  350.8 v scan_en (in)
       32   32.0  46.7  397.4 v input26511/Y (BUFx12_ASAP7_75t_R)
                   2.8  400.2 v registers.held_addr[5]_reg/SE (SDFHx1_ASAP7_75t_L)
        1    5.8  32.5  342.9 ^ cfg_clk_delay_0/Y (BUFx2_ASAP7_75t_L)
        8   14.8  43.1  385.9 ^ clkbuf_0_cfg_clk/Y (BUFx12_ASAP7_75t_L)
       11    7.1  33.9  419.8 ^ clkbuf_3_3__f_cfg_clk/Y (BUFx12_ASAP7_75t_L)
                   0.8  420.6 ^ registers.held_addr[5]_reg/CLK (SDFHx1_ASAP7_75t_L)
                   8.0  428.6   clock uncertainty
                   6.8  435.4   library hold time
                       -35.2   slack (VIOLATED)   (SS)

So the cause is the short first branch of the ``scan_en`` tree into flops whose clock is 73 ps later than the
mean ``clk`` arrival that the port's delay counts from. The run must fail on this database (``make eco1``
checks that it does), and it did, with 60 checks below 0 ps.

The ECO
-------

``eco/scan_enable.tcl`` takes every ``SE`` pin below a hold margin of 55 ps at either corner, 99 pins on four
branches of the tree, and gives each branch a ``BUFx4f`` that drives its short pins, with ``HB4xp67`` delay cells
in front of it until the branch meets the margin. It times the new nets without wire and the four branch nets
without their old wire. The margin lies above the worst loss measured on ``SE`` pins that were within 30 ps on
estimates (50.5 ps at SS, ``runs/hold-gap.rst``).

.. list-table::
   :header-rows: 1

   * - branch net
     - ``SE`` pins
     - worst hold before, SS / FF
     - cells
     - worst hold in the stage's estimate
     - worst hold after, SS / FF
   * - ``net26506`` (register port)
     - 30
     - -35.2 / -18.0 ps
     - buffer and 2 delay cells
     - 67.6 ps
     - +133.8 / +75.1 ps
   * - ``net27590`` (register port)
     - 8
     - +8.5 / +1.3 ps
     - buffer and 2 delay cells
     - 69.8 ps
     - +133.3 / +76.8 ps
   * - ``net27526``
     - 60
     - +32.9 / +25.5 ps
     - buffer and 1 delay cell
     - 66.3 ps
     - +140.0 / +73.4 ps
   * - ``net27589``
     - 1
     - +80.1 / +39.7 ps
     - buffer and 1 delay cell
     - 70.2 ps
     - +141.2 / +72.7 ps

The "before" and "after" columns are on extracted wires. The stage's estimate is the worse of the two corners,
taken after the branches before it had changed and with the new nets without wire. The extracted figure at FF,
the worse corner, came out 2.5 to 7.5 ps above it, on the safe side.

Each new cell takes the place of the nearest filler or decap that is wide enough, in its row, so no cell moved.
Ten decaps were taken out and 16 fillers and decaps close the rest of those gaps. 14 nets changed.

Routing
-------

The detailed router, run on the whole routed database after an incremental global route of the 14 nets, did
not serve. A trial on the detailed-route database was killed for memory at 38.6 GB, with other sessions on the
machine. On the final database, alone, its first pass went from 0 to 1,631,126 and 2,597,911 violations, it
reported 19,004 nets with broken connectivity (``checkConnectivity break``) and then crashed. This is what the
routed ECO of the ECO pass met (``runs/eco-pass.rst``).

``eco/route.py`` routes the 14 nets in a scratch session instead, in which every other net's wire is a special
wire of that net (2,019,479 boxes on 86,900 nets), its guides dropped and its pins disconnected, since the
router refuses guides on special nets and crashed writing access points for their pins. The router then took
35 s and 4.4 GB, with 69, 10 and 0 violations after its first three passes, and 303 um of wire. The routing of
the 14 nets is carried to the placed database through the router's DEF and encoded again, and the stage
fails unless the DEF of the result gives each net's routing back word for word. ``check_antennas`` found no
violation.

A first version extracted the wires in the ECO stage's own session, which took the router's patches off every
wire of the database it wrote. Sign-off's ``frozen`` found 56,005 changes on M2 alone (``patch gone``). The
stage now reads the parasitics that the timing session before the ECO extracted, and ``frozen`` passes.

The first routing left two corner-spacing markers on M3 that sign-off's ``routing`` found (below): a via of
``eco1_se_net_0`` 18.1 nm diagonally from a via of ``_017315_``, and one of ``net27589`` beside ``net20500``, against
the rule's 20 nm. The scratch router had ended with 0 violations, as it did not judge these corners against the
held wires. Since a4727e3 the stage checks the spliced database with the router's own checker
(``drt::check_drc``), every wire regular, on each changed net's box grown by 0.5 um, and a marker that names a
changed net or an ECO cell fails the round. Each such marker becomes a keep-out on its layer, one M3 pitch
(36 nm) wider on every side, and the scratch route runs again with the keep-outs, three rounds at most. On the
rebuilt release database (``make eco1``, 13 min 21 s, 4.9 GB peak): round 1 gave the same routing as before and
its check found exactly the two markers, round 2 rerouted ``eco1_se_net_0`` and ``net27589`` alone (the other 12
nets' routing is word for word the same) and its check found none. The final netlist is byte for byte the same
as before, and every ``SE`` pin still meets setup and hold (hold +56.2 ps at SS, +27.1 ps at FF).
On that database, ``signoff run signoff/kiviuq_rob_eco1.toml --only routing,frozen -j 4`` passed both:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 152 s
   PASS  routing      6 of 6 items passed, 482 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

After the ECO
-------------

On the ECO's final database every ``SE`` pin meets setup and hold at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - worst hold, the 99 pins, SS / FF
     - -35.2 / -18.0 ps
     - +133.3 / +72.7 ps
   * - worst hold, the other 8,897 pins, SS / FF
     - +116.8 / +68.3 ps
     - +56.2 / +27.2 ps (``order.occupancy[2]_reg/SE``)
   * - worst setup, all pins, SS / FF
     - +3,510.3 / +4,237.0 ps
     - +3,545.9 / +4,253.4 ps
   * - ``SE`` checks below 0 ps
     - 60
     - 0
   * - func setup at SS / hold at FF, final stage's report
     - +5.7 / +4.4 ps
     - +5.7 / +4.4 ps

Every other ``SE`` pin arrives earlier after the ECO, by 11 to 69 ps at FF and 27 to 92 ps at SS. The four branch
nets lost most of their load and wire, which speeds up the rest of the tree behind them. The stage checked the
margin only on the pins it delayed, so the other pins are now below the 55 ps margin, the worst at +27.2 ps at
FF. They are timed on extracted wires and meet hold, but the stage should check every ``SE`` pin after its
edits. The cause of the larger losses (89 ps at SS on ``order.occupancy[2]_reg/SE``) was not traced.

Sign-off
--------

Only some checks of the ECO's sign-off configuration were run, in two runs with ``--only``, while other
sessions shared the machine (the first was killed for memory after four checks, and the second ran
``routing``, ``macros``, ``slack``, ``electrical`` and ``drc`` with 4 jobs):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  frozen       25 of 25 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 305 s
   PASS  grid         7 of 7 items passed, 373 s
   PASS  macros       11 of 11 items passed, 636 s
   PASS  electrical   31 of 31 items passed, 1518 s
   PASS  slack        117 of 117 items passed, 1519 s
   FAIL  routing      5 of 6 items passed, 1631 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _017315_ and eco1_se_net_0
           at 1.935 104.586 um, net20500 and net27589 at 45.063 30.859 um
   PASS  drc          3 of 3 items passed, 1934 s
   figures: wire_length_um=9.3653e+05 period_ns=1.176 setup_slack_ns=0.005746 hold_slack_ns=0.00101

``slack`` covers every mode and corner with the ECO's constraints, so the ``SE`` pins in shift are in it, and
its worst setup and hold are release 1.0's (+5.7 ps, +1.0 ps). ``routing`` failed on two corner-spacing markers
on M3, each between a net that the ECO rerouted and a neighbour that the scratch router held as special wire.
These runs were on the first routing; the rounds above since reroute the two nets.

``frozen`` keeps ports, logic, clock tree, placement, pins, pin order and outline, and every wire and via on M1
to M9, except the ECO's cells and nets and the four branch nets.

Hand-off views on the rerouted database
---------------------------------------

``make -j3 eco1-handoff`` on the same database (a4727e3, 47 min, 4.6 GB peak) built every view from the ECO's
constraints and passed its three checks (``build/eco1/handoff/checks.txt``):

.. code-block:: text

   check check-abstract pass
   check check-model pass
   check tap-check pass
   func  slow/fast: 2,441 port arcs compared, 0 above 10 ps, largest -0.3 / +0.3 ps (rel_data[277], [280])
   shift slow/fast: 2,474 port arcs compared, 0 above 10 ps, 0 untimed, largest -0.3 / +0.3 ps
   tap   slow/fast: 2,441 port arcs compared, 0 above 10 ps, largest -0.3 / +0.3 ps

The 33 untimed port arcs in func and tap are those of the release database's models too. ``runs/eco1-west-edge.png``
is drawn from this database (``make eco1-picture``).

What was not run on this database
---------------------------------

- The ECO's full sign-off (the timing audits of ``constrained``, ``clocks`` and ``exceptions``, ``sdc``, power,
  IR drop, the bench, equivalence and the rest), and release 1.0's sign-off beside it. These run in release
  1.1's fresh-clone ``make signoff`` (``runs/release-1.1.rst``).
- The own checks on the ECO's netlist ran once before the reroute (whose netlist is byte for byte the same):
  scan chains (16 chains, 1,205 shift cycles, 8,991 scan flops), the scan-enable proof (8,991 of 8,991), the
  test-point proof (ABC: networks equivalent), the four-state reset (800 cycles, no unknown), MBIST through the TAP (status 0x005; 0x804 with fail bits 0x100
  for the stuck header bit), release latency 5 cycles, both VCDs without failure and the clock-gate watch (no
  root gate edge in the idle window). The run was stopped at ``clock-skew``, so skew, SLVT share, idle power
  and area were not measured there.

Margins
-------

``make eco1-margins`` (``eco/margins.tcl``, extracted wires, pessimism removal on, both corners in one session)
gave no margin of release 1.0 away. Its first table flagged shift hold without the ``SE`` pins, 6.9 to 1.1 ps at
FF and 22.9 to 14.8 ps at SS. Those are the capture paths, which the ECO's shift times as well once
``scan_en`` is free, and capture reads 1.1 and 14.8 ps on both databases. The table now compares the ECO's
shift with the worse of release 1.0's shift and capture. ``make eco1-margins-fails`` fails on a copy with the
ECO's func setup at SS 1 ps worse.

.. code-block:: text

   func slow setup_ps                 5.7                          5.7
   func fast hold_ps                  4.4                          4.4
   func worst_slew_ps                 315.0                        315.0
   shift fast hold_without_se_ps      1.1 (capture)                1.1
   mbist slow setup_ps                4.4                          4.4
   mbist fast hold_ps                 6.9                          7.0
   tap slow setup_ps                  5.7                          5.7
   shift, scan_en free, slow hold_ps  -35.2                        14.8
   shift, scan_en free, fast hold_ps  -18.0                        1.1
   skew func slow                     72.0                         72.0
   skew shift fast                    48.1                         48.1
   no margin of release 1.0 given away

Skew is ``flow/clock_skew.tcl``'s, in func and shift, and did not move.
