Repair pass: new layout after the RTL and constraint repairs
============================================================

The first layout of the RTL after release 1.0, built from synthesis with ``make gds`` in one build folder on
2026-12-24. Release 1.0's database cannot take these changes as an ECO: the bank mapping changes logic on the
return and release paths of all four banks. The run missed setup and hold on the routed database, and it has
no sign-off.

What changed
------------

* Bank mapping (``rtl/rob_bank_map.v``). Row-hit runs from 3, 5 and 6 interleaved requesters released less
  than 51.2 GB/s. The XOR of the slot's four 2-bit fields puts slots 0, 5, 10, 15 and 20 in one bank, so each
  line's release read blocked the next lines' writes and the staging filled. The bank is now ``slot[1:0]``
  XORed with a table offset for ``slot[5:2]`` and with ``slot[6]``, chosen so that no four slots in a row at
  any stride from 1 to 16 share a bank. The table was searched in a port-level harness of the RTL (Verilator,
  not committed) and then checked by the bench's own phases.
* Memory BIST start (``rtl/rob_tap.v``, ``rtl/rob_mbist.v``). A second ``MBIST_CONTROL`` start during a run
  dropped the run request for one ``tck`` cycle, which aborted the run and started another. The request is now
  a set and clear flop on the falling ``tck`` edge. A scan that captures running 0 clears it in Capture-DR, and
  its Update-DR sets it again. A scan that captures running 1 leaves it standing. The instruction register is
  also updated on the falling edge in Update-IR.
* Start during ``rst_n``. The request changed half a ``tck`` period late, and the drop of the standing request
  stretched the window in which a start given during ``rst_n`` still ran after the release to 8 ``clk`` cycles,
  or 26 after a completed run. Now a start runs only when the release comes in the same ``clk`` cycle as its
  Update-DR or earlier.
* MBIST status crossing. Done and active fell together under ``rst_n`` (11 to 00) into one two-bit ``tck``
  synchronizer. Active now falls an edge before done (11, 10, 00), and a run clears done in its first cycle and
  sets active in its second, so every change is one bit. The TAP reads 10 as 0x000.
* The mbist SDC no longer holds ``mbist.running_reg/QN`` constant, so the running flag's paths are timed at
  850 MHz.
* ECO 1's scan enable timing is carried into the layout. The shift SDC leaves ``scan_en`` free, and the flow's
  scan hold repair takes every ``SE`` pin as an endpoint. The hold stage put buffers in front of 71 of the
  8,998 ``SE`` pins.

Bench
-----

The bench, on the RTL before and after the repairs (``signoff run --only lock,design,bench``; the channel's
rate is 16 lines in 17 cycles with each sector on a random port, judged by the growth of the channel's backlog
over 2,000 cycles, limit 12 lines):

.. list-table::
   :header-rows: 1

   * - phase
     - before
     - after
   * - 5 requesters, fully loaded
     - 49.03 GB/s (fails)
     - 54.10 GB/s
   * - 3, 5, 6 requesters, channel's rate
     - backlog grew 27.5, 68.2 and 28.0 lines (fail)
     - 0.7, 6.0 and -3.8 lines (at 12 streams, with 12 requesters too: 0.4, 5.3, 2.8 and 2.7)
   * - second start during a run
     - ports back after 1,532 of 2,822 cycles (fails)
     - ignored, ports back at the first run's end
   * - start during ``rst_n``
     - runs for k up to 8, and 25 after a completed run (fails)
     - no run for k from 2 on
   * - ``{done, active}`` under ``rst_n`` (``make mbist-status-sim``)
     - 11 to 00 at one edge (fails)
     - one bit at a time
   * - ``release_gbps``
     - 52.39 GB/s
     - 52.07 GB/s (the mixed-streams phase)

Mutants pass at 28 of 30 and 18 of 20 in control logic. A new survivor, a stream map field that is never
written, was answered by a second ``STREAM_MAP`` pattern in ``test=regs``.

At the channel's rate the new mapping keeps up in the bench's run. With other seeds, 5 and 6 requesters grew
the backlog by 23.6 and 26.1 lines (seed 3), and 6 requesters by 63.6 lines over 4,000 cycles (seed 2). In the
harness, 5 requesters released 0.9385 lines a cycle over 30,000 cycles and 0.9409 over 60,000, against 0.9412
offered, where the XOR fold gave 0.862. The mapping keeps up on average but leaves little margin, since no
mapping to four banks keeps every pair of slots at spacings 1 to 12 apart.

Layout
------

Synthesis gave 76,303 cells (75,361 at release 1.0).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - hold (placement)
     - 2,335 scan-mode and 1,243 capture hold buffers (release 1.0's flow: 1,983 and 1,226)
   * - global route and setup repair
     - no overflow; setup met on global-route estimates after repair
   * - hold on global-route estimates
     - 150 scan-mode and 599 capture hold buffers
   * - design repair
     - func setup -57.1 ps, TNS -2,639.6 ps on global-route estimates; hold -6.3 ps
   * - detailed route
     - 36,014 violations after the first pass, 0 at the end; 55 min 39 s at 8 threads, peak 35.5 GB
   * - ECO, first try
     - stopped in its slew step on a driver that it could not look up by its printed name (fixed in the ECO
       script, which then ran again from the routed database)
   * - ECO, clock
     - 608 clock tree cells moved to a faster flavour (late arrivals at SS 313.1 to 437.9 ps before, to 413.2
       ps after, bound 384.5 ps); release 1.0's ECO moved 8
   * - ECO, setup
     - func -146.1 ps extracted (1,921 endpoints), -62.8 ps after threshold swaps, 306 endpoints left
       (pessimism removal off)
   * - ECO, slew
     - 33 pins over 300 ps at SS, 26 drivers moved faster, none left
   * - ECO, hold
     - func at FF -13.3 ps, 551 cells slowed in three rounds, 11 endpoints left (worst -5.2 ps, pessimism
       removal off); 2,262 cells swapped in all. Between the func and mbist hold steps the script printed a worst
       setup of -1,090.8 ps, with the mbist SDC read over the func SDC in one session, not explained
   * - final
     - func setup -35.5 ps at SS, TNS -319.4 ps; hold +7.3 ps at FF (extracted, with pessimism removal);
       design area 24,064 um2, 55% utilization

The worst func setup path on the routed database, before the ECO (SS, extracted, with pessimism removal):

.. code-block:: text

   Startpoint: returns.input_slot[8]_reg
         416.7 ^ returns.input_slot[8]_reg/CLK
          ... return check, issue and write data select, 18 cells ...
    2   57.2 1501.6 v _082011_/Y (AO221x1_ASAP7_75t_L)
    1   36.4 1538.0 v hold_buffer_4326/Y (HB1xp67_ASAP7_75t_L)
    1   62.6 1600.5 v hold_buffer_3735/Y (HB1xp67_ASAP7_75t_L)
               1601.5 v banks[1].data_bank.g_half[1].u_sram.u_macro/wd_in[106] (fakeram7_64x256)
         353.6  clock network delay at the macro
        -129.6  slack (VIOLATED)

The path runs from port 1's input slot through the return check and the issue to the write data of half 1,
with two hold buffers that the global-route hold step put in front of the macro pin, and the macro's clock
63 ps earlier than the launching flop's. The bank mapping is not on it.

On the final database the same path is the worst in func and in mbist, at -35.5 ps, timed by hand in a session
of its own with the mbist SDC.

.. image:: repair-pass-final.png

Sign-off
--------

``make signoff THREADS=9`` on this build folder (the flow's stages up to date), started at 22:26. It was still
in its four timing audits (clocks, sdc, constrained, exceptions) when the session had to land, so it has no
verdict and wrote no figures. The lines that had reported:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 112 s
   PASS  crossings    16 of 16 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 485 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  electrical   31 of 31 items passed, 1089 s
   FAIL  slack        108 of 117 items passed, 1094 s
     fail setup/func/SS: -0.035521 ns (at least 0), returns.input_slot[8]_reg/QN to
       banks[1].data_bank.g_half[1].u_sram.u_macro/wd_in[106]; 35 of 11335 endpoints miss, by 0.3194 ns in all
     fail hold/shift/SS: -0.011846 ns (at least 0), scan_in[0] to registers.held_addr[7]_reg/SI; 1 of 29311
       endpoints miss, by 0.01185 ns in all
     (setup/mbist/SS and setup/tap/SS as func; hold/shift and hold/capture at SS, TT and FF on the same
     endpoint, -11.8, -11.5 and -4.5 ps)
   PASS  ir           2 of 2 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 1635 s
   PASS  routing      6 of 6 items passed, 1656 s
   PASS  mutants      2 of 2 items passed, 1744 s

Also passed: lock, rebuilt, size, structure, placement, design, grid, coverage, macros, power, parasitics,
corners and rtl; frozen and antenna had nothing to judge.

The own checks beside it (``build/own_checks.log``): 16 chains shifted through (8,993 flops, 1,207 cycles),
four-state reset with no unknown (800 cycles), MBIST through the TAP on the final netlist (0x005, and 0x804 with
fail bits 0x100 for the stuck header bit), release latency 5 cycles, the clock gate watch (no edge in the idle
window), the test-point proof (146 s), SLVT 15.83% of 85,121 standard cells, utilization 54.5% with the die at
260.01 x 173.34 um. ``make clock-skew`` failed: 95.9 ps at SS in func and shift (registers 292.9 to 388.9 ps,
macros 352.7 to 364.6 ps) against the limit of 80 ps, and 70.4 ps at FF. Release 1.0 had 72.0 ps, with 8 tree
cells moved by its ECO against 608 here.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - repair pass
   * - setup, every mode, SS
     - met, func and tap +5.7 ps, mbist +7.2 ps
     - func, mbist and tap -35.5 ps on 35 endpoints
   * - hold, every mode
     - met, worst +1.0 ps at FF
     - shift and capture -11.8 ps at SS on one ``SI`` endpoint; func met
   * - clock skew at SS
     - 72.0 ps
     - 95.9 ps
   * - SLVT share
     - 14.87%
     - 15.83%

Idle standard-cell power is 10.19% of the workload's (318,307 pins annotated, 1,215 not; release 1.0 9.34%).
Every own check passed except ``make clock-skew``.

The early sign-off on the globally placed database (``make early``, as CI runs it) passed sdc (54 items),
constrained (40) and exceptions (3) with the new mbist and shift SDCs.

Not run: ``make handoff`` on this database, and a fresh-clone ``make signoff``.

Next
----

* Setup: the return check and issue path into the write data of half 1 carries two capture-mode hold buffers
  from the global-route hold step. Those buffers cost about 98 ps at SS on a path that global-route estimates
  showed as met, and the routed clock is 63 ps earlier at the macro than at the launching flop.
* Skew: the ECO's clock step moved 608 tree cells to faster flavours for late arrivals, and the spread grew to
  96 ps. That step needs a bound on the early side as well, or a tree that starts closer to the bound.
* Hold on ``scan_in[0]`` into ``registers.held_addr[7]_reg/SI``: the SI path of the register port's first flop
  behind the delayed ``cfg_clk``, -11.8 ps at SS after a 15 ps repair margin at placement.
