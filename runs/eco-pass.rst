ECO and sign-off pass
=====================

This pass takes the routed database of the freeze pass (``5_2_route.odb``: frozen RTL 1ca93a2, flow 8cde95f,
detailed routing with no router violation) through an ECO, the final database, the GDS and the hand-off views,
and then runs ``make signoff`` on them. The routed database was not rebuilt: ``make -o build/flow/5_2_route.odb``
kept it, since a full rerun from the hold stage takes about five hours. Since that database was built, the flow
has changed in ways that a clean rebuild would take up: ``flow/setup_slack.tcl`` (extraction), and the
floorplan now cuts the rows before the power grid is built (below), which the ECO does by hand on this
database. Figures come from the logs named below, in ``build/flow/``, and from trial sessions on copies of the
stage databases. Timing is func at SS for setup and FF for hold, with clock reconvergence pessimism removal,
unless a line says otherwise.

.. image:: eco-pass-final.png

The final database (``6_final.png``, power nets hidden).

Rails across the macros
-----------------------

The previous sign-off run found 18 shorts between the VSS rail on M2 at y = 35.1 um and the macros' M2
obstruction. Reading the routed database showed more: every M1 and M2 followpin and every V1 array between them
ran across all nine macros, 1,508 overlaps on each layer, since the floorplan built the power grid while the
rows still spanned the core and ``tapcell`` cut them afterwards. The macros' LEF obstructs M1 to M4 over their
whole area. Two changes:

- ``flow/floorplan.tcl`` cuts the rows (2 um halo) before ``pdngen``. A floorplan built so (a trial in its own
  folder) had the same 1,268 endcaps and 1,539 taps, and no rail over a macro.
- ``flow/trim_rails.tcl``, run by the ECO, cuts each rail and each V1 array that crosses a macro 1 um short of
  it, writing shorter V1 arrays with the old one's parameters. On this database it cut 692 rails and 346 V1
  arrays and wrote 5,562 shapes; run again it finds nothing.

MBIST paths that the flow did not time
--------------------------------------

The previous sign-off run read -339.8 ps of mbist setup at SS where the flow saw no miss. The mbist SDC holds the
controller's running flop by case analysis, which makes the MBIST clock gate's enable constant, and OpenSTA
passes no clock through such a gate, so the flow left the MBIST registers untimed. With that case lifted
(``unset_case_analysis [get_pins mbist.running_reg/QN]``) a flow session read the same -339.8 ps: from
``mbist.element[0]_reg`` through five gates, two placement buffers, an AND2 with twelve loads, and a chain of
eleven slew buffers (``load_slew27132`` to ``load_slew27099``, 20 to 26 loads each) that placement's design
repair strung along the die, into the write data of every data macro (811 endpoints with the case lifted).
Rebuffering on the routed database did not serve: ``repair_timing -sequence unbuffer,...,buffer`` crashed without
a global-routing set-up and, with one, reported ``RSZ-0075 makeBufferedNet failed`` for every driver.

Routed ECO (not kept)
---------------------

The first ECO of this pass (commit 7c87990) repaired hold in every mode with the hold stage's delay cells, paid
from setup slack measured on the extracted wires (reserve 5 ps instead of 40 ps), repaired slew with a 10%
margin, sized and swapped flavours on func and then mbist setup paths, and rerouted the changed nets:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - hold buffers
     - shift 241, capture 136, mbist 0, tap 30, func 0; no endpoint left (the return-data port registers were
       paid for this time)
   * - design rules
     - 183 slew violations, 60 cells resized, 137 buffers inserted
   * - func setup (pessimism removal off)
     - 623 endpoints, -73.7 ps; after 1,121 resized cells, 11 endpoints, -20.2 ps
   * - mbist setup (case lifted, pessimism removal off)
     - 277 endpoints, -339.9 ps; after 131 resized cells, +0.9 ps (too good: see below)
   * - reroute
     - 1,346 nets lost their wires

Its detailed routing (12 threads, 41 GB) reported 3.7 million violations after its first pass over the die and
16,963 nets with broken connectivity (``checkConnectivity break``), and then crashed (segmentation fault). The
first pass of the freeze pass's own routing had 35,994. The cause was not found in this session; the routed ECO
is kept in the history for the next attempt.

Metal-free ECO (``5_3_eco_choose.log``, ``5_3_eco.log``)
--------------------------------------------------------

The ECO now changes nothing that the router drew. ``flow/eco.tcl`` swaps threshold flavours on failing setup
paths, first in func and then in mbist with the running-flop case lifted, gives swapped cells on paths that
miss hold their first flavour back where the setup slack through them stays positive, and writes the swaps to
a list. ``flow/eco_apply.tcl`` then makes them on the routed database with odb alone (cells with the same
outline and pins; the stage fails on any other), cuts the rails, and fails unless every routed net keeps its
wire.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - func setup, threshold swaps (pessimism removal off)
     - 596 endpoints, -73.4 ps; -23.9 ps by the resizer's own count after its swaps
   * - mbist setup, threshold swaps
     - -339.9 ps; -6.0 ps by the resizer's own count
   * - hold after the swaps (parasitics read again)
     - func: 788 endpoints below 0 ps with pessimism removal off, 8 swapped cells on them, all 8 given back;
       mbist: 776 endpoints, none with a swapped cell
   * - swaps made on the routed database
     - 949 cells; 86,239 routed signal nets before and after

The resizer drops the extracted parasitics of every net on a cell that it swaps and, with no estimate to fall
back on, then times those nets without wires, so its own figures after the first swaps are too good. The ECO
keeps the extracted file and reads it again before the hold step. The figures above from the resizer are not
measurements; sign-off's are below.

A first version made the swaps in the resizer's own session and wrote that database. With the global router
set up (the resizer's swaps crash without it, in ``grt::GlobalRouter::addDirtyNet``), each swap took the wires
off the nets of the swapped cell: sign-off's ``lvs`` found 2,792 open nets and three wires missing from the
GDS. That run was stopped; its final report (setup +9.7 ps, hold -38.4 ps on the data macros' write data) was
timed on nets without wires and is not a figure of the design. A plain odb ``swapMaster`` on the routed
database keeps the wires (checked on one cell, then on all 949 by the wire count).

Views
-----

``make views`` stopped at the SPEF: since the freeze pass, ``flow/extraction.tcl`` reads the extracted
parasitics back into both timing corners, which a session without Liberty cannot do (STA-0107). The SPEF
session now sets ``extract_only``. The views were then built from the final database.

Idle power
----------

``make idle-power`` had annotated 1,240 of 316,790 pins, the ports, since ``read_vcd`` takes activity for pin
names only and the dump names nets. ``tb/netlist/vcd_pins.py`` now copies each dump with every net's cell pins
as aliases of the net's identifier (it fails when fewer than 95% of the mapped nets are in the dump; run with
the scope ``netsim_top/wrong`` it found none and failed). On the freeze pass's routed database it annotated
315,573 pins (1,217 left, the loads of multi-bit ports) and read 9.38% (3.49 mW idle, 37.26 mW workload,
TT). The figure of this pass is below.

Clock skew
----------

The latest registers of ``clk`` in the freeze pass (457.6 ps at SS, against 339.2 ps for the earliest) are the
return-data port registers ``returns.input_data[*]`` at the south edge. Their level-4 tree buffer
``clkbuf_4_0__f_clk_regs`` stands at (59.3, 81.5) um, between the macro rows, and drives 13 leaf buffers at
y = 2 to 23 um through the macro channel; the wire to ``clkbuf_leaf_130_clk_regs`` alone adds 132 ps. The same
late clock is why those registers need 150 ps of hold delay behind the ``ret0_data`` ports (four delay cells
on ``ret0_data[78]``), which leaves their setup at 52 to 59 ps. The tree has to be rebuilt with that branch
driven from near its leaves; that needs a new run from the clock-tree stage.

Three trial trees were built from the freeze pass's scan database (``3_scan.odb``, in folders of their own) and
measured with ``flow/clock_skew.tcl``'s method on placement estimates instead of extracted wires:

.. list-table::
   :header-rows: 1

   * - tree
     - skew within ``clk`` at SS, placement estimates
   * - as built (``4_cts.odb`` of the freeze pass)
     - 91.1 ps (registers alone 76.5 ps; the header macro's clock pins are latest at 450.4 ps); the same tree
       read 118.9 ps on the extracted wires of the final database
   * - ``-obstruction_aware -balance_levels``
     - the same database byte for byte: the first option is obsolete (CTS-0128), the second changed nothing
   * - ``-sink_clustering_max_diameter 40 -sink_clustering_size 16``
     - 160.6 ps (registers 114.6 ps), with 102 buffers on the register tree instead of 169

So the stock options do not mend the south branch; it needs a trunk of the flow's own, or the branch's buffer
placed among its leaves.

Sign-off
--------

``make -o build/flow/5_2_route.odb signoff THREADS=9 SIGNOFF_ARGS=--record OWN_MAKE_ARGS="-o
build/flow/5_2_route.odb"``, started at 00:48 (UTC) on the database of the second ECO. ``make`` rebuilt the
floorplan and the bump feed points first, since ``flow/floorplan.tcl`` had changed (80 VDD and 80 VSS points,
as before); the routed database and everything before it were kept.

Each check with its result (``build/signoff/kiviuq_rob/``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, design, placement, structure, bench, coverage, crossings, equiv, rtl, gatesim,
       macros, parasitics, corners, mutants
     - pass
   * - lvs
     - pass, 7 of 7 items (the first run of this pass, on the database whose nets had lost their wires, failed
       with 2,792 open nets)
   * - grid
     - pass, 7 of 7 items, with the rails cut at the macros
   * - drc
     - pass, 3 of 3 items
   * - routing
     - every design item passes: the 18 shorts of the freeze pass are gone with the rails cut at the macros.
       The check fails only on its pending row, which is now removed.
   * - antenna
     - not applicable: the kit has no antenna rules
   * - slack
     - 108 of 117 items; func setup passes at SS, TT and FF. Misses: mbist setup at SS -26.3 ps (5 of 7,576
       endpoints, ``mbist.element[0]_reg`` to the data macros' write data); hold at FF -19.8 ps in func and in
       tap (``ret0_data[19]`` to ``returns.input_data[19]_reg``, 159 of 11,308 endpoints); hold in shift and
       capture -40.7 ps at FF (``scan_in[1]`` to ``returns.input_data[54]_reg/SI``, 166 of 20,310 endpoints),
       -30.0 ps at TT and -12.9 ps at SS (3 endpoints each)
   * - electrical
     - 15 of 31 items; slew over 0.32 ns on 229 pins at SS (worst 0.406 ns), 35 at TT, 37 at FF, in func and
       in every test mode
   * - power, ir
     - do not run: the locked limits give the header macro 0.0 mW, and the checks stop on a listed macro
       without a power above zero (pending, ``limits:``)
   * - sdc, constrained, exceptions, clocks
     - not finished: the timing audit of each mode (one session a mode at SS; func, capture and shift from
       01:21, mbist and tap from about 02:21) stopped at its time-out, "openroad had not finished after 60
       minutes (patience = 3 triples every time-out)". The configuration now sets ``patience = 6``; no run has
       used it yet.
   * - record
     - ``runs/signoff.csv`` written with 15 figures (setup slack -0.026263 ns, hold slack -0.04073 ns, wire
       length 935,643 um, cell area 11,069.5 um\ :sup:`2`); the check failed only on its pending row, now
       removed

Verdict: ``SIGNOFF FAIL kiviuq_rob (not signed off): 20 passed; failed: routing, record; open: power, ir,
slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, faults``, at
03:23 after 2 h 35 min. Both failures are pending rows under which nothing failed any more, both removed.

The own checks, run beside it (``build/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains (``make scan-chains``)
     - 16 chains of 561 and 562 flops, 8,991 scan flops, all on chains
   * - scan enable proof
     - 8,991 of 8,991 ``SE`` pins follow ``scan_en``
   * - test-point proof
     - passes in func and tap; fails in mbist with 20 paths to two MBIST fail flags, as listed in
       ``signoff/pending``
   * - scan shift simulation
     - 16 chains pass, 1,205 shift cycles
   * - four-state run
     - no unknown control output in 800 cycles after reset
   * - MBIST through the TAP
     - passes all nine macros (status 0x005); with header bit 5 stuck it fails the header only (0x100)
   * - release latency
     - 5 cycles (limit 8)
   * - clock skew within ``clk`` (``make clock-skew``)
     - 118.9 ps at SS in func and in shift (limit 80 ps); flops 339.2 to 458.1 ps, macros 385.7 to 446.5 ps;
       99.5 ps at FF
   * - SLVT share
     - 15.32% of 83,493 standard cells, 14.66% of their area (limit 32%)
   * - idle power
     - 9.41% of the workload's (limit 15%): 3.51 mW idle, 37.31 mW workload, TT; 315,573 pins annotated from
       each run, 1,217 not
   * - area report
     - 11,069.5 um\ :sup:`2` of standard cells, 178.2 um\ :sup:`2` of taps, 12,729.7 um\ :sup:`2` of macros;
       54.3% of the core; the 54% outline is 260.78 x 173.85 um

Next
----

- A clean rebuild from an empty build with the committed flow (rows cut before the grid, mbist setup repair at
  global routing), then ``make signoff`` with ``patience = 6``: about five hours of flow and three of sign-off.
- The clock tree's south branch (above), and with it the return port hold and the skew.
- The routed ECO's router failure: the rail cuts are not needed on a database built with the new floorplan, so
  the next routed ECO runs without them, which also tells whether they were the cause.
- Hold buffers at the ``scan_in`` ports, and slew buffers, need that routed ECO or an earlier stage.
- If the flow cannot close the MBIST write data, register the pattern bits (with chip enable, write enable
  and address) in each bank, an RTL change after freeze with the mbist setup report as its reason.
