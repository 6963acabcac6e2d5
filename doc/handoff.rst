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
     - late timing models at SS, FF and TT for setup, each written in a session that loads only that corner's cells, from the func SDC without its driving cells and without derates: input checks and clock tree paths from ``write_timing_model``, clock-to-output arcs with the latest arrival timed on the flat database at eight loads
   * - ``kiviuq_rob_slow_early.lib``, ``_fast_early.lib``, ``_typical_early.lib``
     - the same models with the earliest clock-to-output arrival, for hold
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
     - For SS and FF, the model is instantiated in a wrapper with the ports of the delivered netlist and timed in OpenSTA with the func SDC, the late library read for max and the early one for min, and the flat database is timed in OpenROAD with its SPEF and the same SDC. Port delays are taken against the clock ports in both, because a register pin of the block does not exist in the wrapper. The bounds that ignore clock latency (``rst_n``, ``cfg_rst_n``, and ``scan_in[0]`` into a ``cfg_clk`` register) are left out of both, because a model arc holds the register's clock insertion and cannot take such a bound. The worst setup and hold slack of every port and the earliest and latest insertion of every clock must agree within ``MODEL_TOLERANCE_PS`` = 10 ps, about the hold uncertainty of 8 ps, without derates, because the model carries none. A port timed in only one of the two fails. The same comparison with the SDC's derates applied to both is printed as a figure.
     - ``check-model``, and ``check-model-fails`` with the SS model held against the FF database and with the late FF library read for hold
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

``make -j3 handoff`` on the final database of release 1.0 (``runs/release-1.0.rst``) at commit fb75d6a passed the abstract, timing model and TAP checks in 12 min 37 s (``runs/handoff-models.rst``). The release run's own ``make handoff``, at the release commit with the first models, had failed the timing model check on 606 of 2,441 arcs at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS
     - FF
   * - clock insertion, model against database
     - equal within 0.1 ps: ``clk`` 272.7 to 385.3 ps, ``cfg_clk`` 379.5 to 434.8 ps, ``tck`` 68.9 to 103.9 ps
     - equal within 0.1 ps: ``clk`` 169.5 to 235.3 ps, ``cfg_clk`` 212.8 to 227.8 ps, ``tck`` 48.0 to 66.5 ps
   * - port arcs, setup and hold (2,441)
     - 0 over 10 ps, largest difference 0.3 ps (``rel_data[277]``)
     - 0 over 10 ps, largest difference 0.3 ps (``rel_data[277]``, ``rel_data[280]``)
   * - with the SDC's derates on both, largest setup and hold difference
     - 42.1 ps (``req_requester[3]``) and 26.1 ps (``reg_wdata[26]``), model optimistic
     - 25.1 ps (``req_requester[0]``) and 15.5 ps (``req_txn[17]``), model optimistic
   * - ``check-model-fails``
     - SS model against the FF database: 2,435 arcs over 10 ps
     - late FF library read for hold: ``ret0_ready`` 211.3 ps, fails

The model carries no derate. When the chip level derates the block's arcs, the clock insertion inside an input check takes none, so the data inputs read up to 42.1 ps optimistic at SS. The chip level must keep that margin at the block's inputs, or time them flat.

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
- The models hold func only, and their input checks are scalars timed with no transition at the ports.
- Reset assertion reaches the outputs through the reset synchronizers' preset pins. OpenSTA does not propagate preset and clear arcs by default, so neither sign-off nor the models time that path.
- The SPEF is checked only for annotation coverage. Its values are those of the extraction that sign-off also uses, and no second extractor was run.
- The netlists are written by the same session as the abstract, and their equivalence with the database is sign-off's ``equiv`` and ``lvs``.
- The ICL and PDL were not read by an IEEE 1687 tool, because none is installed. Their content is checked through the table, not their syntax.
