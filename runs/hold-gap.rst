Hold gap between global-route estimates and extracted wires
============================================================

The last hold repair that adds cells works on global-route estimates (``flow/grt_hold.tcl``), with a margin of
15 ps in shift and 10 ps in capture, mbist and func. The ECO after detailed routing only swaps threshold
flavours, to 3 ps with pessimism removal off, and the make files set no hold margin of their own. We measured how
far each endpoint's hold slack moves from those estimates to the extracted wires, on the stage databases of the
release 1.0 run (commit cbedea7), read where they lie in that run's build folder.

Method
------

``make -j2 hold-gap FLOW_BUILD=<release build>/flow HOLD_GAP_DIR=<scratch>`` runs ``flow/hold_gap.tcl`` once
per database, mode and corner, twelve sessions of 4 threads, two at a time. On the design repair database
(``5_1_repair.odb``) the session routes again as the hold repair does, since the database keeps no routes. It
uses the platform's wire RC with clock wires on M5, M2 to M7 for signals and M4 to M7 for clocks, the layer
adjustments of ``flow/grt_layers.tcl`` and 50 congestion iterations, then reads the SDC and runs
``estimate_parasitics -global_routing``. On the detailed-route database (``5_2_route.odb``) the wires are
extracted with the platform's rules and read back into both corners, as the final stage does. In both,
``clock_tree_built`` is set before the SDC, so the clocks are propagated. Each mode's SDC is read alone, and
shift is timed with ``scan_en`` free, as the hold repair times it. For every endpoint with a hold check, removal
and output delays included, the worst path at the one corner gives the slack and the startpoint. Pessimism
removal is on. The gap is the extracted slack less the estimated slack, so a negative gap means the estimate
was optimistic.

The two databases hold the same cells. Design repair has 90,279 instances. Detailed route has 241,349, and the
151,070 more are the fill and decap cells that the detailed-route stage places before routing. No instance is
missing and none has another master. The target fails if that changes. It also fails if a session fails or a
table line cannot be read. With a build folder that holds no database it stopped after 0 s (make exit 2,
``[ERROR ORD-0007] .../5_1_repair.odb does not exist``). The comparison alone (``flow/hold_gap_compare.py``),
run on a copy of the tables with one slack replaced by ``nan``, stopped with ``cannot read``.

The run took 1,442 s. Alone, a global-route session took 324 to 344 s and peaked at 4.9 GB, and an extraction
session took 202 s and peaked at 4.2 GB. The two sessions side by side peaked at 8.9 GB together. A six-job
sign-off run shared the machine, and at least 26 GB stayed available.

Results
-------

.. list-table:: Every hold endpoint, slack in ps
   :header-rows: 1

   * - mode, corner
     - endpoints
     - worst, estimated
     - worst, extracted
     - gap worst / 1% / median
     - under 30 ps estimated
     - their gap worst / 1% / median
     - met the margin, now below 0
   * - func FF
     - 11,937
     - -23.0
     - -3.2
     - -51.9 / -11.4 / -1.0
     - 1,720
     - -23.7 / -10.4 / +5.5
     - 1
   * - func SS
     - 11,937
     - +31.7
     - +29.1
     - -58.7 / -20.4 / -2.4
     - 0
     -
     - 0
   * - capture FF
     - 20,943
     - -23.0
     - -3.2
     - -51.9 / -10.1 / -0.7
     - 9,566
     - -23.7 / -8.1 / -0.5
     - 1
   * - capture SS
     - 20,943
     - +27.5
     - +19.1
     - -58.7 / -18.9 / -1.6
     - 1
     - -0.9
     - 0
   * - shift FF
     - 29,939
     - -23.0
     - -8.1
     - -95.1 / -71.1 / -1.1
     - 9,229
     - -32.7 / -3.6 / -0.5
     - 16
   * - shift SS
     - 29,939
     - +21.8
     - -27.1
     - -142.3 / -110.5 / -3.0
     - 19
     - -50.5 / -50.5 / -49.1
     - 30

The write data of the data macros whose worst path starts at a return staging register (2,027 pins in func,
2,011 in capture and shift) gain hold slack from the estimates to the wires. The wide spread of the gap lies on
pins with plenty of slack. The worst loss, -51.9 ps, took ``banks[2]`` half 0 ``wd_in[125]`` from +91.9 to
+40.0 ps.

.. list-table:: Data macro write data from return staging, func, slack in ps
   :header-rows: 1

   * - corner
     - pins
     - worst, estimated
     - worst, extracted
     - gap worst / 1% / median
     - under 30 ps estimated, their gap worst / median
     - lost more than 10 ps
     - met 10 ps, now below 0
   * - FF
     - 2,027
     - -23.0
     - -1.3
     - -51.9 / -22.0 / +11.5
     - 718, -11.3 / +23.9
     - 76
     - 0
   * - SS
     - 2,011
     - +39.2
     - +48.2
     - -58.7 / -30.0 / +19.0
     - none
     - 106
     - 0

The ten worst of them on estimates are all in half 1 of banks 0 and 1. They range from -23.0 ps to -10.2 ps
there and from -1.3 ps to +27.4 ps on the extracted wires. The estimates place the macro clock pins late.
At ``banks[0]`` half 1 the clock reaches the pin at 283.3 ps on estimates and 241.9 ps on extracted wires
at FF, while the data from ``returns.stage_data[1366]_reg`` arrives only 19.7 ps earlier:

.. code-block:: text

   estimated   25.7   43.2   83.7  277.7 ^ macro_clkbuf_2/Y (BUFx4f_ASAP7_75t_L)
                      34.1    5.7  283.3 ^ banks[0].data_bank.g_half[1].u_sram.u_macro/clk (fakeram7_64x256)
                                   -23.0   slack (VIOLATED)
   extracted   25.5   40.6   64.7  239.4 ^ macro_clkbuf_2/Y (BUFx4f_ASAP7_75t_L)
                      30.8    2.5  241.9 ^ banks[0].data_bank.g_half[1].u_sram.u_macro/clk (fakeram7_64x256)
                                    -1.3   slack (VIOLATED)

Only two endpoints in func and capture miss hold on the extracted wires, both at FF. ``wd_in[86]`` above
already missed on estimates. ``alloc.request_requester[4]_reg/D``, fed from the port ``req_requester[4]``,
went from +19.8 to -3.2 ps, and it is the only func endpoint that the margin did not cover. The port's input
delay is taken against the register nearest the mean clock arrival, and that register is chosen when the SDC
is read. Before the estimate it was ``order.bypass[165]_reg`` (221.1 ps), after extraction
``returns.stage_data[724]_reg`` (199.6 ps). The hold buffer on the path also sped up from 59.0 to 44.5 ps.
Port inputs as a group lose 6.9 ps at the median at FF and 14.9 ps at SS. Register-to-register paths that do
not end at a macro lose 1.1 and 2.8 ps.

In shift every miss on the extracted wires is an ``SE`` pin of a ``cfg_clk`` register-port flop, fed from
``scan_en``. There are 16 at FF, worst -8.1 ps, and 30 at SS, worst -27.1 ps, for example
``registers.held_addr[5]_reg/SE`` from +21.8 to -27.1 ps at SS. They are timed only because the repair leaves
``scan_en`` free in shift. Sign-off holds it at 1 in shift and at 0 in capture, where these pins are not timed.
The 8,996 ``SE`` pins also account for most of the wide spread of the shift rows (median gap -35.6 ps at FF).
The 8,991 ``SI`` pins, which the shift repair buffers to 15 ps, lose 0.5 ps at the median and 46.9 ps at worst
at FF, and none misses hold on the extracted wires (worst +9.6 ps at FF, +26.5 ps at SS).

The margins covered the gap. Of the endpoints that met their margin on estimates, only one in func and
capture misses on the extracted wires, and it is a port input. In shift only the ``SE`` pins that sign-off
does not time miss. The write data of the data macros that were within 30 ps on estimates gained 23.9 ps at
the median. So the estimate-to-extraction gap does not explain the ten write-data endpoints at -18.2 ps at FF
in the clean pass. That record traced them to the ECO's faster flavours, which this measurement does not
include.

The flow's own view
-------------------

The flow's sessions read the same databases more kindly than a fresh global route does. At the end of the
design repair stage its log read -7.4 ps of func hold over both corners, while this run reads -23.0 ps at FF
on the same database. In the hold repair the func round found no endpoint below 10 ps, and its log ended at
+1.7 ps. A fresh route of that output database (``5_1_hold.odb``) in a session of our own read -18.2 ps. The
flow's sessions routed with 8 threads and then changed the netlist inside an incremental route, and which of
the two moves the figure was not traced. Two fresh routes of ``5_1_repair.odb`` with 4 threads gave identical
tables.

.. list-table:: Worst func hold slack on global-route estimates, ps
   :header-rows: 1

   * - database
     - flow's own session (both corners, 8 threads, incremental route)
     - fresh route in a session of its own (FF, 4 threads)
   * - ``5_1_grt.odb``
     - -16.5 (its own report)
     - -19.2, 428 endpoints below 10 ps
   * - ``5_1_hold.odb``
     - +1.7, with no func endpoint below 10 ps in the repair round
     - -18.2
   * - ``5_1_repair.odb``
     - -7.4
     - -23.0

On ``5_1_grt.odb`` we also read the four SDCs in the hold repair's order (shift with ``scan_en`` free, capture,
mbist, func), on one fresh route. Func then read the same worst slack, -19.2 ps, with 364 endpoints below
10 ps at FF instead of 428. The order therefore does not explain why the flow's func round found none.

What was not measured
---------------------

- The first run of the target reported the fast corner twice, because ``flow/corners.tcl`` and
  ``flow/extraction.tcl`` loop over a global named ``corner``. The script now reads the corner after them, and
  every figure here is from the run after that fix.
- mbist and tap were not measured, and neither were the ECO and final databases (``5_3_eco.odb``,
  ``6_final.odb``).
- The difference between the flow's in-session estimates and a fresh route was not traced to its cause.
  Routing with 8 threads was not tried, since the sessions here were held to 4.
- The ``SE`` misses in shift were not traced along their paths. Only the two func paths above were.
- Hold was timed with OpenSTA in sessions set up like the flow's, not with sign-off's command.
