First full pass to GDS
======================

We carried the placed design of commit 4f8a68a's RTL (6 streams, 75,108 synthesized cells, die 247.5 x 165 um)
through scan stitching, clock tree synthesis, routing, fill and GDS with ``make gds``, and then ran the whole
sign-off. The RTL did not change in this pass. Figures are from the logs named below, in ``build/flow/``.

Scan stitching
--------------

``flow/scan.tcl`` on the placed database (``3_scan.log``)::

   branch cfg_clk {}: 78 flops
   branch clk {}: 1313 flops
   branch clk order.u_order_gate.gate_cell: 3870 flops
   branch clk returns.u_stage_gate.gate_cell: 1650 flops
   branch clk release_port.u_queue_gate.gate_cell: 1632 flops
   branch clk registers.register_gate.gate_cell: 420 flops
   branch clk mbist.bist_gate.gate_cell: 28 flops
   chain 0: 562 flops ... chain 15: 561 flops
   lockup latches: 6

``make scan-chains`` traced the 16 chains of 561 and 562 flops, 8,991 scan flops in all, every one on a chain.
On the placed database before stitching it stops with ``chain 0: 0 scan inputs follow net scan_in[0]``.

A first stitch put the ``cfg_clk`` flops last. The crossing search then found ``scan_out[15]`` driven from a
``cfg_clk`` flop and timed against ``clk``, so the ``cfg_clk`` group now comes first and every chain ends on a
``clk`` flop.

Clock trees
-----------

``flow/cts.tcl`` builds the trees under the capture constraints, where every clock gate passes the clock. The
tree builder splits ``clk`` at the five clock gates and balances the gated trees against the free one with 10
delay buffers. Three things were changed after reading the first trees:

- The nine macro clock pins first hung on the nearest leaf of the free tree, up to 52 um away, which clocked the
  header macro at 510 ps against at most 420 ps for the flops. Each macro now has a ``BUFx4f`` beside its
  pins, fed from the net above the nearest leaf, and the header macro is clocked at 446 ps.
- The ``cfg_clk`` tree (81 sinks) reached its flops at 70 ps against about 390 ps for ``clk``. In shift and
  capture the tester runs both in phase, so every path between them missed hold by about 300 ps. Eighteen
  ``BUFx2`` at the ``cfg_clk`` port bring its mean latency to 6 ps below ``clk``'s.
- ``repair_timing -hold`` in shift stalled for over 20 minutes on its first iteration, on the reset
  synchronizers, whose fix weighs every path through the reset nets. The scan paths' hold is now repaired by
  ``flow/scan_hold.tcl``, which puts a hold buffer in front of each short ``SI``, reset synchronizer or
  ``cfg_clk`` capture pin. On the tree database it fixed 2,176 of 2,213 short endpoints in three rounds (2,320
  buffers, 214 s).

Register latencies at SS on placement estimates, from the clock tree database (``4_cts.odb``), by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - sinks
     - latency, ps
   * - ordering
     - 3,871
     - 376 to 404
   * - release
     - 2,195
     - 377 to 420
   * - returns
     - 2,222
     - 366 to 421
   * - registers
     - 429
     - 350 to 414
   * - allocation, header macro included
     - 150
     - 391 to 447
   * - data macros and bank flops
     - 24
     - 348 to 423
   * - ``cfg_clk`` registers (after the delay chain)
     - 81
     - 399 to 402
   * - ``tck`` (TAP)
     - 63
     - 140 to 171

After the tree (``4_cts.log``), ``func``, SS, placement estimates: worst setup slack -71.3 ps, total -32.1 ns;
worst hold slack -81.3 ps before any hold repair.
