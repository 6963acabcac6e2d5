Kiviuq-ROB hand-off views
=========================

``make handoff`` writes the views of one database into ``build/handoff/``. The database is ``ODB`` (default ``build/flow/6_final.odb``) with its GDS, and the target runs every check below whether or not another fails. ``MANIFEST`` then records the database, the commit, the verdict of each check and the checksum of every delivered file, and ``make handoff`` fails if any check failed. Each view is written in an OpenROAD session of its own with four threads.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``kiviuq_rob.gds``
     - copy of the flow's GDS of the same database
   * - ``kiviuq_rob.lef``
     - abstract: outline, every signal pin on its edge and layer, ``VDD`` and ``VSS`` on M8 and M9, obstructions on M1 to M7 over the whole block
   * - ``kiviuq_rob.v``
     - gate netlist, without taps and other cells that have no logic
   * - ``kiviuq_rob_supply.v``
     - netlist with supply pins, taps included
   * - ``kiviuq_rob_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - late timing models of func at SS, FF and TT for setup, each written in a session that loads only that corner's cells, from the func SDC without its driving cells and with its derates: input checks from the derated paths to each clock edge's registers, clock tree paths from the derated insertion, clock-to-output arcs with the latest late-derated arrival timed on the flat database at eight loads
   * - ``kiviuq_rob_slow_early.lib``, ``_fast_early.lib``, ``_typical_early.lib``
     - the same models with the earliest early-derated clock-to-output arrival, for hold
   * - ``kiviuq_rob_shift_slow.lib``, ``kiviuq_rob_shift_slow_early.lib``, and likewise ``_fast`` and ``_typical``
     - late and early models of shift, written the same way from the shift SDC, with combinational arcs from ``rst_n`` and ``cfg_rst_n`` to the handshake outputs
   * - ``kiviuq_rob_tap_slow.lib``, ``kiviuq_rob_tap_slow_early.lib``, and likewise ``_fast`` and ``_typical``
     - late and early models of tap, written the same way from the tap SDC
   * - ``kiviuq_rob_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - parasitics, extracted once (the platform's rules hold one process corner) and delivered under each corner's name
   * - ``kiviuq_rob_func.sdc`` and ``_shift``, ``_capture``, ``_mbist``, ``_tap``
     - constraints per mode as OpenSTA reads them on this database, port budgets tied to the register nearest the mean clock arrival
   * - ``kiviuq_rob_scan_chains.tsv``
     - every element of the 16 chains in shift order: flop or lockup latch, its clock port and clock gate, and whether the bit is inverted from ``scan_in``
   * - ``kiviuq_rob_scan_summary.tsv``
     - one line a chain: scan-in and scan-out port, flops, lockup latches, inversion at ``scan_out``
   * - ``kiviuq_rob.icl``, ``kiviuq_rob.pdl``
     - IEEE 1687 description of the TAP and the memory BIST registers, and procedures that read ``IDCODE`` and run the memory BIST
   * - ``kiviuq_rob_bumps.csv``
     - the bump sites that the power grid was designed for
   * - ``MANIFEST``
     - database, commit, check verdicts, checksums

The ICL, the PDL and the memory BIST testbench's TAP constants (``tb/netlist/tap_registers.vh``) are all generated from one table, ``flow/tap_registers.tcl``, by ``flow/tap_views.tcl``. ``make tap-registers`` writes the testbench's copy, which is committed.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - view
     - check
     - make target
   * - abstract
     - Every port of the database has exactly one pin, on the south edge in M5 (``ret0_*``, ``ret1_*``, ``req_*``), the north edge in M5 (``rel_*``) or the west edge in M4, and every pin is a port. The size equals the die. ``VDD`` and ``VSS`` have pins on M8 and M9 only, and every bump site has an M9 pin of its own net under its pad. M1 to M7 are obstructed over everything placed in the block, M8 and M9 not at all.
     - ``check-abstract``, and ``check-abstract-fails`` on a copy with one pin moved and an M9 obstruction added
   * - timing model
     - For func, shift and tap at SS and FF, the model is instantiated in a wrapper with the ports of the delivered netlist and timed in OpenSTA with the mode's SDC and no derate, the late library read for max and the early one for min. The flat database is timed in OpenROAD with its SPEF, the same SDC and its derates. Port delays are taken against the clock ports in both, because a register pin of the block does not exist in the wrapper. The bounds that ignore clock latency (``rst_n``, ``cfg_rst_n``, and ``scan_in[0]`` into a ``cfg_clk`` register) are left out of both, because a model arc holds the register's clock insertion and cannot take such a bound. The worst setup and hold slack of every port and the earliest and latest insertion of every clock must agree within ``MODEL_TOLERANCE_PS`` = 10 ps, about the hold uncertainty of 8 ps. The port slacks must also agree with the wrapper timed as a chip reads it, the SDC's derates on everything and the block's instance set back to 1.0. A port timed in only one of the two fails. The model against the flat timing without derates, and with the derates applied to the instance as well, is printed as a figure.
     - ``check-model``, and ``check-model-fails`` on the func models: the SS model held against the FF database, the late FF library read for hold, and the FF model with the tool's own input checks and clock tree paths, which carry no derate
   * - parasitics
     - In the same flat session, every driver with a load must be annotated from the delivered SPEF (``report_parasitic_annotation``).
     - ``check-model``
   * - TAP description
     - The table is checked against the RTL (instruction register length, Capture-IR value, instruction after Test-Logic-Reset, opcodes, ``IDCODE``, the status register's fields and order, the control register's capture, the fail bit of each macro), and the committed testbench constants must equal what the table gives. The memory BIST simulation of the routed netlist (``make mbist-sim``) drives the TAP with those constants, reads ``IDCODE`` and shifts through ``BYPASS``.
     - ``tap-check``, and ``tap-check-fails`` on a table with the status register on another opcode and two bits swapped
   * - scan chains
     - ``flow/scan_chains.tcl`` traces each chain from ``scan_in`` to ``scan_out`` and fails on a flop on no chain, a change of clock branch without a lockup latch, a chain ending on a synchronizer's first stage, or lengths more than 8 flops apart. ``make scan-sim`` shifts through every chain of the final netlist.
     - written by ``handoff``
   * - SDC
     - each mode's file is written by OpenSTA from the committed constraints on the same database; the sign-off times every mode from the committed constraints
     - none of its own

Results
-------

``make -j3 handoff`` on the final database of release 1.0 (``runs/release-1.0.rst``) at commit fb75d6a passed the abstract, timing model and TAP checks in 12 min 37 s (``runs/handoff-models.rst``). Those timing models carried no derate.

The derated models of func, shift and tap were checked with ``make -j3 check-model check-model-fails ODB=build/flow/6_final.odb`` on the final database that the release 1.0 flow rebuilt on 2026-12-23. It wrote the SPEF, the netlist, three SDCs and the SS and FF models and passed all six comparisons in 35 min 38 s, while another 8-thread OpenROAD job ran on the machine. Every model agrees with the flat derated timing within 0.3 ps on every port arc and on every clock insertion at 0.1 ps resolution, and the figures are in the integration notes, section Timing models. ``check-model-fails`` failed each damaged model as it must:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - damaged func model, against the FF database
     - result
   * - SS model
     - 2,254 of 2,441 arcs over 10 ps, largest 361.9 ps (``ret0_ready`` setup)
   * - late FF library read for hold
     - 606 arcs over 10 ps, ``ret0_ready`` hold 250.7 ps
   * - FF model with the tool's underated input checks and clock tree paths
     - 1,219 arcs over 10 ps, largest 25.1 ps (``req_requester[0]`` setup), ``clk`` insertion 11.8 ps short

Other results:

- Abstract: 576 pins on the south edge, 546 on the north edge and 118 on the west edge, 8 M8 and 10 M9 pin shapes a supply, all 20 bump sites over a pin of their net, M1 to M7 obstructed over the block's contents (0 to 258.93 um by 0 to 173.34 um). The check passes on the floorplan, clock tree, routed and final databases.
- Parasitics: 86,905 nets extracted. Every loaded driver is annotated at SS and FF. One repair buffer drives a net with no load and has none.
- Scan chains: 15 chains of 562 flops and one of 561, 8,991 scan flops, 6 lockup latches (3 in chain 0, one each in chains 3, 6 and 9), chain 15 inverted at ``scan_out``.
- TAP table: agrees with the RTL. The memory BIST simulation with the generated constants passes on the synthesized, clock tree, routed and final netlists (status 0x005, ``IDCODE`` 0x14B52001, ``BYPASS`` one bit), and fails only the header macro with one stuck bit (0x804).

Not checked
-----------

- The GDS is a copy. Whether it matches the database and passes DRC and LVS is the sign-off's check, not repeated here.
- The SDC files are not read back and timed by the hand-off. The sign-off times every mode from the committed constraints, not from these files.
- The TT model has no comparison, because sign-off times only SS and FF. It is written and timed the same way.
- Scan capture and memory BIST have no model. The input checks are scalars timed with no transition at the ports.
- With the committed shift SDC the gated registers are untimed in shift, in the flat design and in the model alike (integration notes, section Timing models).
- A combinational arc of the shift models takes the output pin's slews, which are the worst over the clocked and the combinational paths.
- In func and tap, reset assertion reaches the outputs through the reset synchronizers' preset pins. OpenSTA does not propagate preset and clear arcs by default, so neither sign-off nor the models time that path.
- The SPEF is checked only for annotation coverage. Its values are those of the extraction that sign-off also uses, and no second extractor was run.
- The netlists are written by the same session as the abstract, and their equivalence with the database is sign-off's ``equiv`` and ``lvs``.
- The ICL and PDL were not read by an IEEE 1687 tool, because none is installed. Their content is checked through the table, not their syntax.
