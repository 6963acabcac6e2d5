Clean pass
==========

This pass builds the layout of the frozen RTL (1ca93a2) from an empty build folder on a new machine, with the
flow of commit fa3c4d9, and runs the whole sign-off on it: ``make signoff THREADS=9 SIGNOFF_ARGS=--record``,
started at 09:23 (UTC) and ended at 13:42 with the verdict below. Every stage ran, from synthesis to the
views. Since the ECO pass (``runs/eco-pass.rst``) the flow has changed in the floorplan (rows cut before the
power grid), the setup-slack step (extraction), the global-route stage (mbist setup repair, a 20% slew margin),
the clock tree (below) and a new stage that repairs hold on global-route estimates (below).

An earlier start of this pass, on the flow of dd1ddc8 on another machine, ran to the eighth iteration of
detailed routing before that machine was shut down and its build folder lost. Its figures from the clock tree to global
routing were the same as this pass's, to the digit.

Timing is func at SS for setup and FF for hold, with clock reconvergence pessimism removal, unless a line says
otherwise. Figures come from the logs named, in ``build/flow/``, and from the sign-off's own output.

Clock tree: branch buffers far from their loads
------------------------------------------------

In the ECO pass the latest registers of ``clk`` were the return-data port registers along the south edge,
behind a level-4 buffer that stood between the macro rows. The new scan database gave the same tree:
``clkbuf_4_0__f_clk_regs`` and ``clkbuf_4_1__f_clk_regs`` at y = 81.5 um drove 14 and 10 leaf buffers at
y = 2 to 23 um, 102 and 117 um from the median of their loads. The pass was first started at 05:00 with the
previous ``flow/cts.tcl`` and stopped in its hold stage for this change. Measured on a copy of that start's tree
database (``4_1_tree.odb``) at placement estimates (SS, rising arrival at the 8,929 clock pins of ``clk``'s registers and
macros, clock gates left out):

.. list-table::
   :header-rows: 1

   * - tree
     - clock arrival
   * - as built
     - 371.5 ps (a data macro) to 494.9 ps (``returns.input_data[22]_reg``), 123.4 ps apart; registers from
       378.0 ps
   * - the two buffers moved to their loads' median, then legalized
     - 378.0 to 449.5 ps, 71.5 ps apart
   * - every buffer of five loads or more over 40 um from its loads' median moved (nine buffers)
     - 380.4 to 477.7 ps, 97.4 ps apart: the registers end at 451.5 ps, but the data macros' clock pins, hung
       on the tree before the move, come later

``flow/cts.tcl`` now moves, right after the tree is built and before the macros' clock pins are hung on it,
every tree buffer that drives five loads or more and stands more than 60 um from its loads' median, to that
median. In this pass it moved the same two buffers (102.4 and 117.2 um).

Slew margin
-----------

The ECO pass's sign-off found 229 pins over the 0.32 ns slew limit at SS (worst 0.406 ns) after detailed
routing, where the global-route stage's design repair had left none on its estimates. That repair now works to
20% below the limit (``repair_design -slew_margin 20``).

Hold on global-route estimates
------------------------------

In that earlier start the global-route stage left the write data of the data macros of half 0 in banks 0 and 1
short of hold (``wd_in``, -23.9 ps at FF on global-route estimates), where the hold stage had left no func
endpoint below 10 ps on placement estimates. A trial session on a copy of the freeze pass's hold-stage database
(``5_0_hold.odb`` of flow 8cde95f) had routed it globally with the stage's layer adjustments (350 s) and run
the hold stage's procedures on global-route estimates, two rounds a mode with the hold stage's margins (10 ps,
15 ps on the scan paths): shift went from 244 endpoints below 0 ps (-20.7 ps) to 2 (-5.6 ps), capture from 244
(-31.2 ps) to 2 (-5.6 ps), with 591 and 246 buffers in 1,153 s. That trial read the func SDC first, which cuts
the paths into ``SI``, so the flow runs the repair as a stage of its own after global routing
(``flow/grt_hold.tcl``, ``5_1_hold.odb``), which routes again and reads the SDCs in the hold stage's order.

Stages
------

.. image:: clean-pass-final.png

The final database (``6_final.odb``), as the final stage draws it.

.. list-table::
   :header-rows: 1

   * - stage (log)
     - setup WNS
     - setup TNS
     - hold WNS
     - notes
   * - synthesis, floorplan, placement, scan (``1_synth.log`` to ``3_scan.log``)
     -
     -
     -
     - 09:23 to 09:33; 16 chains
   * - clock trees (``4_cts.log``), placement estimates
     - -47.5 ps
     - -3.17 ns
     - -48.2 ps
     - two branch buffers moved (102.4 and 117.2 um); 17 delay buffers bring ``cfg_clk`` within 1.5 ps of
       ``clk``'s mean latency
   * - hold repair (``5_0_hold.log``)
     -
     -
     -
     - 1,853 scan-path and 1,640 capture buffers, none in mbist and func
   * - global route with design, setup and mbist repair (``5_1_grt.log``), global-route estimates
     - -7.3 ps
     - -0.02 ns
     - -23.9 ps
     - no overflow, 1,103,865 um of wire; 248 slew violations repaired (385 buffers, 99 cells resized); func
       setup 1,494 failing endpoints, 1,886 cells resized; mbist setup 354, 339 cells resized; 24,027 um\ :sup:`2`
   * - hold on global-route estimates (``5_1_hold.log``)
     - -53.9 ps
     - -0.28 ns
     - -3.9 ps
     - 276 shift, 278 capture, 0 mbist and 2 func buffers; 10:04 to 10:16. No design repair follows them, and
       the stage's own report lists slew violators up to 0.395 ns (limit 0.32 ns)
   * - detailed route (``5_2_route.log``), 12 threads
     -
     -
     -
     - 10:17 to 11:07; violations 36,766 after the first pass, 7,752, 7,080, 384, 62, 12, 12, and 0 after the
       eighth iteration
   * - ECO, threshold swaps (``5_3_eco_choose.log``, ``5_3_eco.log``), extracted, pessimism removal off
     - -87.7 ps before, -9.2 ps by the resizer's own count
     -
     - -18.2 ps
     - func 784 failing endpoints, mbist 74; 856 cells swapped on the routed database, every routed net kept
       its wire; hold after the swaps: 24 swapped cells on func paths below 0 ps, 12 given back
   * - final (``6_final.log``), extracted
     - +5.8 ps
     - 0
     - -18.2 ps
     - 24,060 um\ :sup:`2`; slew violators up to 0.454 ns at SS
   * - GDS, views, then sign-off and the own checks
     -
     -
     -
     - 11:13 to 13:42 (views from 11:16, own checks done at 11:42); the sign-off's timing audits took 7,994 s

Setup is met in every mode at every corner for the first time. The hold stage on global-route estimates took
the macros' write data from -23.9 ps to -3.9 ps before routing, but cost 46 ps of setup on estimates, which
the ECO's swaps paid back, and it left slew violators that nothing repaired after it.

Sign-off
--------

``SIGNOFF FAIL kiviuq_rob (not signed off): 21 passed; failed: sdc, exceptions; open: power, ir, slack, clocks,
electrical, constrained; not applicable: frozen, antenna, levels, faults, record``. With ``patience = 6`` the
timing audits finished in every mode for the first time.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, placement, size, structure, design, bench, coverage, crossings, equiv, grid, rtl, lvs,
       macros, gatesim, parasitics, corners, drc, routing, mutants, goals
     - pass; the bench's release rate 52.39 GB/s; 4 surviving mutants noted, within the limit
   * - sdc, exceptions
     - every item passed; the checks failed only on their pending rows, under which nothing failed, now removed.
       The exceptions check notes the false paths inside one clock at ``constraints/func.sdc`` lines 22 and 30,
       ``constraints/mbist.sdc`` lines 22 and 30, ``constraints/tap.sdc`` line 25 and one more as needing the
       project's proof: those into ``SI`` rest on ``make scan-enable-proof`` (passes), those into the test-point
       flops on ``make test-point-proof`` (passes in func and tap, fails in mbist, below)
   * - slack
     - setup met in every mode and corner (func +5.8 ps at SS); hold at FF -18.2 ps in every mode, 10 endpoints
       (92.1 ps in all), at TT -0.012 ps on one, all of them the write data of the data macros from the return
       data stage registers (``returns.stage_data[1491]_reg/QN`` to ``banks[1].data_bank.g_half[1]`` ``wd_in[211]``)
   * - electrical
     - slew over 0.32 ns on 93 pins at SS (worst 0.454 ns at ``_088296_/B1``), 1 at TT (0.321 ns), 27 at FF
       (0.336 ns), the same in every mode
   * - clocks
     - 50 of 55 items; clock slew at TT 86.0 ps at ``scan_lockup_3_3/CLK`` (limit 60 ps) in every mode
   * - constrained
     - 37 of 40 items; in func, mbist and tap the clock-domain crossings into the scan inputs of
       ``registers.held_addr[7]_reg`` (``clk`` to ``cfg_clk``) and ``registers.read_data_held[10]_reg``
       (``cfg_clk`` to ``clk``) have no bound
   * - power, ir
     - do not run: the locked limits give the header macro 0.0 mW (pending, ``limits:``)
   * - record
     - ``runs/signoff.csv`` written with 19 figures (setup slack +0.0058 ns, hold slack -0.0182 ns, wire length
       935,890 um, cell area 11,152 um\ :sup:`2`, 75,352 synthesized cells)

The synthesized cell count here is 75,352, against 75,361 in the freeze and ECO passes, on the same RTL and
synthesis script; the cause is not known (a different Yosys build or machine is the likeliest; not checked).

The own checks, run beside it (``build/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains (``make scan-chains``)
     - 16 chains, 15 of 562 flops and one of 561, 8,991 scan flops, all on chains
   * - scan enable proof
     - 8,991 of 8,991 ``SE`` pins follow ``scan_en``
   * - test-point proof
     - fails in mbist: paths from the test-point flops reach ``banks[0].data_bank.bist_fail[1]_reg/D`` and
       ``banks[3].data_bank.bist_fail[0]_reg/D`` (20 paths, as in the ECO pass; func and tap pass, 164 paths in func all stop at a gate input)
   * - scan shift simulation
     - all 16 chains pass on the final netlist, 1,205 shift cycles
   * - four-state reset simulation
     - no unknown control output in 800 cycles after reset
   * - MBIST through the TAP
     - passes all nine macros (status 0x005); with one stuck bit in header bit 5 it fails with fail bits 0x100,
       as expected
   * - release latency
     - 5 cycles (limit 8)
   * - clock skew within ``clk`` (``make clock-skew``)
     - fails: 86.4 ps at SS in func and in shift (limit 80 ps), 70.4 ps among the registers alone; insertion
       330.0 to 400.4 ps at the registers and 381.1 to 416.5 ps at the macros (SS), 192.7 to 242.9 ps at FF.
       The ECO pass had 118.9 ps; the moved branch buffers account for the change
   * - SLVT share
     - 15.44% of 84,295 standard cells
   * - idle power
     - 9.28% of the workload's standard-cell power, 317,176 pins annotated, 1,218 not
   * - area
     - 11,152.5 um\ :sup:`2` of standard cells, 178.2 um\ :sup:`2` of taps, 12,729.7 um\ :sup:`2` of macros;
       54.5% of the die of 260.01 x 173.34 um; the 54% outline is 261.22 x 174.15 um

Next
----

- Slew: the hold stage on global-route estimates must end with design repair, so that its buffers leave no
  slew violators for routing. Two tries after this pass, of that stage alone on this pass's global-route
  database, stopped in ``repair_design -slew_margin 20`` with ``EST-0104 inconsistent parasitics state``: once
  inside the hold repair's incremental route, and once after ending it, estimating the global-route parasitics
  again and starting a new incremental route (the global-route stage's own order). The stage is left as it ran
  in this pass; the cause is not found.
- Hold at the macros' write data (-18.2 ps at FF, 10 endpoints): the ECO's threshold swaps sped up the return
  data path; the routed ECO with hold buffers is still to be made to route (the ECO pass's attempt crashed in
  detailed routing).
- Clock skew 86.4 ps (limit 80 ps), and the lockup latch's clock slew at TT.
- The crossings into the scan inputs of the two register-file holding registers need a bound in func, mbist
  and tap.
- The cut of the paths into the test-point flops in mbist has no proof (``make test-point-proof`` fails).
