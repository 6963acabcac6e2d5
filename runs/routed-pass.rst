Routed pass
===========

We took the clock tree database of the first full pass (``runs/full-pass.rst``, RTL of commit 4f8a68a, 6 streams)
through the rebuilt global-route stage, detailed routing, the final database and the sign-off. The RTL did not
change. Figures come from the logs named below, in ``build/flow/``.

Why the repair stalled
----------------------

The first pass stopped in ``repair_timing`` after global routing, which printed no progress line in 45 minutes. On
the clock tree database, with placement estimates and 4 threads, we timed one resize followed by
``report_worst_slack``:

.. list-table::
   :header-rows: 1

   * - clock reconvergence pessimism removal
     - full timing
     - update after one resize
     - worst setup slack
   * - on
     - 55.6 s
     - 4.1 to 6.3 s
     - -71.3 ps
   * - off (``set sta_crpr_enabled 0``)
     - 9.3 s
     - 0.17 s
     - -97.8 ps

Every move of the repair waits for such an update, so the repair runs with the removal switched off and works
with about 25 ps of margin. Even so, 140 iterations of setup repair by sizing and threshold swaps on the worst
endpoints left the worst slack at -94.4 ps (removal off): the ordering loop is not a sizing problem.

``repair_timing -hold`` in func, with the removal off, inserted 2,820 buffers in 1,370 iterations and then kept 7,
leaving -20.9 ps on the request port registers. It does not serve this block, so hold is repaired by the flow's
own script (``flow/hold.tcl``, see the specification's Hold repair).

Hold before global routing
--------------------------

.. image:: routed-pass-hold.png

The hold-repaired database (``5_0_hold.odb``), die 247.5 x 165 um.

``5_1_grt.log``, on placement estimates::

   scan mode hold, round 0: 2172 endpoints below 15 ps
   scan mode hold buffers: 2184
   capture hold, round 0: 793 endpoints below 10 ps, 793 buffered
   capture hold, round 3: 6 endpoints below 10 ps, 6 buffered
   capture hold buffers: 1222, endpoints left after the last round (ports, or too little setup slack): 0
   mbist hold, round 0: 0 endpoints below 10 ps, 0 buffered
   func hold, round 0: 0 endpoints below 10 ps, 0 buffered

A first version judged each buffer by the setup slack of the mode being repaired. In capture, where the clocks
run at 100 MHz, that let chains of delay cells in front of the data macros' ``wd_in`` and the ordering unit's
``in1`` pins, and func setup there fell to -129 ps. A second version paid each cell from the endpoint's func
setup slack and left 150 return port registers unrepaired: their ``D`` pin is also the end of the
``ret1_valid`` load-enable path, which has -23 ps of setup slack at the clock tree stage because placement's
design-rule repair drove the 256 enables through a chain of ten ``BUFx12f``. The script now walks back on the short
path to the data branch, and every endpoint was buffered.

Global routing
--------------

No overflow, 37.95% of the resources, 12 min 20 s. After the incremental design-rule repair (314 buffers, 56
resized), func at SS and FF on global-routing parasitics::

   worst slack max -148.9
   tns max -166650.2
   worst slack min -63.6

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack, ps
     - path
   * - data macro ``wd_in`` (``banks[2].data_bank.g_half[1]``, bit 215)
     - -148.9
     - return input slot register, write-issue select, write bus to the macro
   * - ``order.in1[*]``
     - -129 to -122
     - the age search's grant clearing the sector-in bits
   * - ``order.next_oldest[151]``
     - -122.6
     - the stream-pointer loop
   * - header macro ``raddr_in``, ``wdata_in`` (hold, FF)
     - -63.6 to -43
     - the header macro's clock buffer drives 50 fF over 57 um; on placement estimates the same pin held +15.8 ps

On placement estimates the ``wd_in`` path (-66 ps) starts from a flop whose leaf clock buffer takes 101 ps, and a
``BUFx3`` on it drives 23 loads with a 100 ps slew.

Ordering grant restructure
--------------------------

The stream pointers take their "oldest granted" signal from an OR of the one-hot grant over each stream's mask,
after the whole 256-slot age search. We tried taking it from the same search split into 16 groups of 16 slots,
so that each stream's OR inside a group runs beside the prefix across the groups. ABC's ``iprove`` proved the
new ``rob_order`` equal to the old one with every register cut, at 6 and at 8 streams, and found a difference in a
copy without the credit term. The bench passed (52.39 GB/s, latency 5), and 28 of 30 and 18 of 20 mutants were
caught.

.. list-table::
   :header-rows: 1

   * - stage, func at SS
     - flat OR (4f8a68a)
     - 16-slot groups
   * - synthesis, ideal clocks, ordering pointers
     - +285.4 ps
     - +310.8 ps
   * - placement with repair, ideal clocks, worst of design
     - -27.6 ps
     - +3.4 ps
   * - cells (synthesis)
     - 75,108
     - 75,361

About 30 ps is not the 120 ps that the loop misses by after global routing, so the change was not carried through
this pass.

Detailed routing
----------------

``5_2_route.log``, on 12 threads (peak 40 GB). The first three iterations took 39, 45 and 39 minutes::

   iteration 0: 54,760 violations
   iteration 1: 14,749 violations
   iteration 2: 13,311 violations

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   1057      0    355      0    227
   Metal Spacing      214    282      0   1373      0    190
   Short                0    937     26    460      7    271
   eolKeepOut           0   4551      0   1136      0   1059

With every region still holding violations, each further iteration would take about 40 minutes and remove about
a tenth of them, so we stopped the run. The global route had used 46% of M2 and 47% of M3 under a uniform
adjustment of 0.25, and M2 and M3 also carry the cells' pin access. The hold repair is now a stage of its own
(``5_0_hold.odb``, 20 minutes), so that the global route can be run again without it. With adjustments of 0.6
on M2, 0.45 on M3 and 0.2 above, the global route was still removing overflow after 21 extra iterations (about
1.5 minutes each, against 10 iterations in all with 0.25), and we stopped it. The stage now uses 0.45, 0.35 and
0.2. ``5_1_grt.log``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              512683        253916           49.53%             0 /  0 /  0
   M3              806795        398643           49.41%             0 /  0 /  0
   M4              753863        312759           41.49%             0 /  0 /  0
   M5              846487        347161           41.01%             0 /  0 /  0
   M6              753561        239344           31.76%             0 /  0 /  0
   M7              809667        201947           24.94%             0 /  0 /  0
   Total          4483056       1753770           39.12%             0 /  0 /  0

   worst slack max -252.2
   tns max -135313.4
   worst slack min -18.3

The demand on M2 fell by 23% and on M3 by 13%. Setup on global-routing parasitics got worse on one write-bus bit
(``wd_in[141]`` of all four half-1 macros, -252 ps) and on the ordering loop (-152 ps), and the worst hold
improved to -18 ps at the data macros' ``wd_in``.

Not run or not reached
----------------------

- Detailed routing of the second global route (14 threads) had not finished its first iteration when this record
  was written. At the same points of iteration 0 it was faster and had fewer violations than the first:

  .. list-table::
     :header-rows: 1

     * - iteration 0
       - first global route (0.25), 12 threads
       - second global route (0.45, 0.35, 0.2), 14 threads
     * - 30%
       - 12,338 violations, 9 min 22 s
       - 8,435 violations, 6 min 10 s
     * - 50%
       - 12,338 violations, 16 min 26 s
       - 8,435 violations, 12 min 1 s

  At 60% the second had 16,414 violations after 15 min 45 s; the first had 23,881 at 70% after 25 min 27 s.
- The ECO stage, the final database, the GDS of the routed design, ``make signoff`` on it, the views and the
  own checks on the final netlist have not run.
- The 16-slot grant was not carried through clock trees or routing.
