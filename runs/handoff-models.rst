Timing models on the release database
=====================================

``make -j3 handoff`` at commit fb75d6a, on the final database of release 1.0 (``runs/release-1.0.rst``), rebuilt
every view and passed all three checks in 12 min 37 s. ``make check-model-fails`` then failed as it must. The
database is the release run's own, so no stage of the flow ran. Figures come from ``build/handoff/`` of that run.

Causes
------

The first models were written by ``write_timing_model`` alone, and the model check failed on 606 of 2,441 port
arcs at SS and 33 at FF. Four causes were found.

- The tool builds each clock-to-output table from the latest arrival only, so hold at every output was read with
  the late delay. This gave ``ret0_ready`` 370.2 ps of optimism at SS.
- The tool's load axis counts the block's own wire to the pin as outside load, and a ``set_load`` in a session
  leaves the port nets reduced at the previous load in place. At 10 fF, ``scan_out[0]`` read 492.3 ps in a session
  that had run the tool first and 515.7 ps in a fresh one. The long ``scan_out`` nets showed it most, at up to
  34 ps.
- The func SDC bounds ``rst_n``, ``cfg_rst_n`` and the path from ``scan_in[0]`` into
  ``registers.held_addr[7]_reg/SI`` with ``set_max_delay -ignore_clock_latency``. A model arc holds the
  register's clock insertion (``cfg_rst_n`` recovery -273.2 ps, with 434.8 ps of ``cfg_clk`` insertion inside),
  and the same bound in the wrapper takes that arc as data delay. The model then read the resets optimistic by
  about the insertion (330 and 381 ps) and ``scan_in[0]`` pessimistic by 822 ps. The arcs themselves were right.
- With the SDC's 5% derates left on, the first rebuild's output arcs were up to 58.2 ps wide of the database
  (``scan_out[9]`` hold), because the check compares without derates.

The first record also said that the handshake outputs have an arc from the reset inputs. ``report_checks
-unconstrained`` finds no timing path from ``rst_n`` or ``cfg_rst_n`` to any output. Reset assertion reaches the
outputs through the synchronizers' preset pins, which OpenSTA does not propagate by default, so neither sign-off
nor the model times that path.

Changes
-------

- Each corner now has a late library (``kiviuq_rob_slow.lib``) for setup and an early one
  (``kiviuq_rob_slow_early.lib``) for hold. Both keep the tool's input checks and clock tree paths.
- Every output is timed on the flat database at eight loads from 1.44 to 184.32 fF, without derates, with the SPEF
  read again after each change of load. The tables hold the latest and the earliest arrival, and the output pins
  carry no capacitance. The axis leaves out the SDC's 10 fF, so the check reads interpolated values.
- The comparison leaves out the bounds that ignore clock latency, in the database and the wrapper alike, and
  compares those ports as plain checks against their clock port.
- ``check-model-fails`` also reads the late library for hold, and must fail.

Results
-------

.. code-block:: text

   slow_port_arcs_compared = 2441
   slow_port_arcs_above_tolerance = 0
   slow_setup_largest_difference_ps = -0.3 (rel_data[277])
   slow_hold_largest_difference_ps = 0.3 (rel_data[277])
   slow_cfg_clk_insertion_max_ps = 434.8 model, 434.8 database
   fast_port_arcs_above_tolerance = 0
   fast_derated_setup_largest_difference_ps = 25.1 (req_requester[0])

.. list-table::
   :header-rows: 1

   * - comparison
     - SS before
     - SS after
     - FF before
     - FF after
   * - port arcs over 10 ps
     - 606 of 2,441
     - 0
     - 33 of 2,441
     - 0
   * - largest setup difference
     - 822.0 ps (``scan_in[0]``)
     - 0.3 ps
     - 988.6 ps (``scan_in[0]``)
     - 0.3 ps
   * - largest hold difference
     - 370.2 ps (``ret0_ready``)
     - 0.3 ps
     - 210.9 ps (``ret0_ready``)
     - 0.3 ps
   * - clock insertion, ``clk``, ``cfg_clk``, ``tck``
     - within 0.1 ps
     - within 0.1 ps
     - within 0.1 ps
     - within 0.1 ps
   * - with the SDC's derates on both, largest setup and hold difference
     - 817.7 ps (``scan_in[0]``), 42.1 ps at a data input
     - 42.1 and 26.1 ps
     - 985.7 ps (``scan_in[0]``), 25.1 ps at a data input
     - 25.1 and 15.5 ps

``check-model-fails`` fails on the SS model against the FF database (2,435 arcs over 10 ps, ``clk`` insertion
150.0 ps off) and on the late FF library read for hold (``ret0_ready`` 211.3 ps), as the first models did.

Not checked
-----------

- The derated difference stays. The model's capture clock insertion takes no derate when the chip level derates
  the block's arcs, so the data inputs read up to 42.1 ps (setup) and 26.1 ps (hold) optimistic at SS and 25.1 and
  15.5 ps at FF.
- The models hold func only. Scan shift and capture, mbist and tap have no model.
- The input checks are scalars, timed with no transition at the ports. A slow input edge at the chip level is not
  modelled.
- The TT model is written the same way and not compared, because sign-off times only SS and FF.
- The views were rebuilt at a commit after the release commit. The database and every stage of the flow are the
  release run's.
