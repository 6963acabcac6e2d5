Mutants and coverage of the bench
=================================

``signoff run signoff/kiviuq_rob.toml --only mutants`` on the RTL and bench of the landing that adds the
scan-mode, header-collision and TAP pause checks.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - first bench
     - 26 of 30
     - 17 of 20
   * - with the added checks
     - 28 of 30
     - 18 of 20

The added checks caught the scan-mode read replacement of the header (stuck test point), the cfg reset bypass in
scan mode, the header write queue's room and a STATUS address compare. Coverage over all twelve runs is 98.7% of
lines and 98.4% of branches, and 100% of both with the three exclusions in the sign-off configuration, each with
its reason.

Survivors
---------

We ran ``signoff run signoff/kiviuq_rob.toml --only mutants -j 4`` again on the RTL and bench of 3527d01, which
the later commits leave unchanged. It gives the same figures and the same four survivors (the last two lines
from ``report.json``)::

   PASS  mutants      2 of 2 items passed, 227 s
     note: survivor 14 (all): rtl/rob_regs.v:49: registers.cfg_request inverted in 'cfg_request & ack_seen', in the logic of registers.answer
     note: survivor 25 (all): rtl/rob_mbist.v:76: bit 1 of a constant inverted in 'finish_count == 2'd3', in the logic of mbist.run_complete
     note: survivor 103 (control): rtl/rob_order.v:154: '~core_rst_n' stuck at 1 in 'work_pending | alloc_valid | ~core_rst_n', in the logic of order.order_enable
     note: survivor 106 (control): rtl/rob_regs.v:129: 'request_event | release_event | (|free_slot_event)' stuck at 1 in ..., in the logic of registers.any_event
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Each survivor was run by hand through the mutant build's own runs (``+signoff_mutant=N``). None of the four
changes a port beyond what the specification allows, so each stays a survivor of the sign-off with the reason
below.

.. list-table::
   :header-rows: 1

   * - mutant
     - what changes
     - seen at the ports
     - reason
   * - 14, ``rob_regs.v`` line 49
     - ``reg_ack`` one ``cfg_clk`` cycle later
     - the regs run reports ``reg_ack seen 7 to 8 cfg_clk cycles`` against 6 to 7 without the mutant
     - the interface gives only a bound, ``reg_ack`` within 10 ``cfg_clk`` cycles of ``reg_req`` rising, and no
       exact timing, so a tighter check would test a rule the specification does not make
   * - 25, ``rob_mbist.v`` line 76
     - the result is taken at ``finish_count`` 1 instead of 3, so the run ends 2 cycles early
     - the TAP run reports ``held the ports for 2820 cycles`` against 2,822, with ``MBIST_STATUS 0x005``
     - the interface gives only a bound, a run ends within 6,000 ``clk`` cycles, and the result is the same
       even for a fault at the last read (below)
   * - 103, ``rob_order.v`` line 154
     - the ordering gate never closes
     - nothing, every register behind it reloads its own value
     - no port shows it, but the clock gate watch fails on it
   * - 106, ``rob_regs.v`` line 129
     - the register gate never closes
     - nothing, as for 103
     - no port shows it, but the clock gate watch fails on it

Fault at the last read of the march
-----------------------------------

We tried to separate mutant 25 with a fault that only the last read sees. A scratch copy of the header macro
model, kept out of the repository, inverted bit 0 of one read of word 127. Word 127 is read five times in each
background, so the tenth read is the last read of the run (up r0 in the checkerboard background). The TAP run
was built on the RTL and on the RTL with the mutant's change:

.. list-table::
   :header-rows: 1

   * - fault
     - RTL
     - mutant 25
   * - none
     - ``MBIST_STATUS 0x005``, 2,822 cycles
     - ``MBIST_STATUS 0x005``, 2,820 cycles
   * - ninth read of word 127
     - ``MBIST_STATUS 0x804``
     - ``MBIST_STATUS 0x804``
   * - tenth (last) read of word 127
     - ``MBIST_STATUS 0x804``
     - ``MBIST_STATUS 0x804``

The header comparator sets its sticky bit at the edge that ends the compare cycle, which is the same edge that
sets ``finishing``. The mutant takes the fail flags two edges later and the RTL four edges later, so both hold
the last compare. No fault in the macros can make the two results differ. We did not add the fault to the
testbench, because it would need a fault plusarg of its own and a thirteenth run, while the bench is held to
twelve, and it would still not catch this mutant.

Clock gate watch
----------------

The idle power target rests on the root clock gates closing, and no port shows a gate that stays open. A
testbench that names nets inside the design is refused by the sign-off's design check (``bench/inside``), and
the same bench also runs on netlists in gatesim and on the flattened netlist of the mutants check, where the
hierarchical names do not exist. The watch is therefore a top of its own (``tb/netlist/clock_gate_top.v``) that
instantiates the testbench beside a module that counts the edges on the five gates' outputs, in the same way as
the activity dumps of the idle power check. ``make clock-gate-sim`` runs it on the RTL in CI and
``make clock-gate-netsim`` on the final netlist in ``make signoff``, where it first fails on a gate cell that
the netlist lacks.

The idle run must show no edge on any gate over its 3,000-cycle idle window, which starts after the drain
window, and edges on the ordering, staging, queue and register gates under the traffic that follows. The TAP run
must show edges on the MBIST gate during the run. On the RTL and on the synthesized netlist of 3527d01
(``build/flow/1_synth.v``) the figures are the same:

.. list-table::
   :header-rows: 1

   * - gate
     - edges in the idle window
     - edges after it
     - edges during the memory BIST run
   * - ordering
     - 0 of 3,000 cycles
     - 29
     - 3,091 of 3,092 cycles
   * - return staging
     - 0
     - 11
     - 2,821
   * - release queue
     - 0
     - 8
     - 2,821
   * - registers
     - 0
     - 21
     - 1
   * - memory BIST
     - 0
     - 0
     - 2,822

The watch was seen to fail on bad inputs:

- On the RTL with the ordering and register enables held at 1 (``make clock-gate-sim-fails``, from
  ``tests/cases/damage_clock_gate.sed``)::

     GATE FAIL order passed 3000 edges in the idle window
     GATE FAIL registers passed 3000 edges in the idle window

- On the mutants check's own flattened netlist, built as a netlist and run with ``+signoff_mutant=103`` and
  ``106``, the testbench passes and the watch fails each, with the same lines as above. With mutants 14 and 25
  it passes.
- On a copy of the synthesized netlist with the register gate cell renamed::

     clock gate registers.register_gate.gate_cell is not in .../synth_renamed.v, so its output cannot be watched

The watch is a project check and not part of the sign-off's benches, so mutants 103 and 106 still count as
survivors there.

Coverage and what was not run
-----------------------------

``--only coverage`` on the same RTL and bench gives 480 of 480 lines and 236 of 236 branches (100%) with the
three exclusions. ``--only lock,design,bench`` passes design (14 of 14) and bench (17 of 17, 52.39 GB/s), and
fails lock, because the project's copy of the locked limits differs from the locked file. That is not addressed
here. The clock gate watch was not run on a final netlist, since none was built for this record, and gatesim
was not run.
