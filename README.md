# Kiviuq-ROB

Kiviuq-ROB is the read reorder buffer of one HBM3 channel. It hands out 256 slots in issue order to the channel
scheduler, takes the two pseudo-channels' 256-bit sectors as they return out of order, and releases whole 64-byte
lines to the partition crossbar in order within each ordering stream. It is one flat hardened block in ASAP7 at
850 MHz with nine SRAM macros, memory BIST behind an IEEE 1149.1-style TAP, and full scan. The chip carries 96 copies.

![Final database](runs/pick-pass-final.png)

The picture is the final database of the pick pass (`runs/pick-pass.rst`): the current RTL laid out from
synthesis, second try. It is not signed off. The die is 260.01 x 173.34 um, as at release 1.0. The west macro
group holds half 0 of every bank, the east group half 1, and the header macro sits in the centre below the
ordering logic.

## Status

After release 1.0 the RTL was mended in five places: the bank mapping, so that row-hit runs from interleaved
requesters no longer land in one bank; the return ports' write issue, where port 0 now leaves port 1 the macro
that all of port 1's free sectors need when it has another sector to write, so that row-hit runs from any
number of interleaved requesters up to the stream count keep up with the channel with sectors on random ports;
a memory BIST start during a run, which aborted the run; a start given while `rst_n` was asserted, which could
still run after the release; and the MBIST done and active flags, which crossed to `tck` as two bits changing
together under `rst_n`. The constraints time the MBIST running flag at 850 MHz in mbist mode and `scan_en` as
data in shift, and the flow repairs hold on every `SE` pin, which ECO 1 did on release 1.0's database. The bench
passes every run (`release_gbps` 53.46 GB/s), and `make paced-blocks-sim` with every count given (2 to 6 at 6 streams, 2 to 12 at 12)
passes 244,800-cycle paced runs at the channel's rate, with tests that fail on the RTL before the mends (`runs/repair-pass.rst`,
`runs/pick-pass.rst`).

The current RTL was laid out anew from synthesis in the pick pass (`runs/pick-pass.rst`). Its second try routed
with no violation and, on the flow's final report, meets setup (+3.6 ps) and hold (+4.8 ps) in func, but 8 pins
of one net of 43 loads exceed the slew limit (335.0 ps against 320 at SS): global-route estimates put such nets
at about half their routed slew, so the design repair before
routing does not see them, and the ECO stage only swaps flavours. Its sign-off, `make signoff THREADS=12
SIGNOFF_ARGS=--record`, was stopped once every check but the four timing audits had reported: slack passed (117
of 117 items, setup and hold met in every mode and corner), as did drc, lvs, routing, equiv, gatesim, ir, power,
bench, coverage and mutants, and electrical failed on the slew of that one net (0.3241 ns at SS, 0.335 ns at
FF). Every own check passed, clock skew at 66.1 ps among them. The flow has since gained a slew stage between
detailed routing and the ECO, which repairs the design rules on the extracted routed wires and routes every net
again. Its first round removed that net's miss, but each full route moved other nets across the limit: the
second round found one pin at 326.4 ps and the third eight pins 0.3 to 0.7 ps over. That layout did not reach
the ECO (`runs/pick-pass.rst`, "Slew stage on the routed database"). The design at this commit is therefore not signed off: the slew miss and the record
stand in `signoff/pending`. The close pass (`runs/close-pass.rst`) was the layout of the RTL before the write issue's
change; its sign-off passed every check but `record`. The figures in the table below are the pick pass's where
a row names it, else the close pass's or release 1.0's as named.

Release 1.0 is commit cbedea7 (named `v1.0`; this checkout carries no tags), on the RTL frozen at 1ca93a2 (merged as c064f58). Its release
run, `make signoff THREADS=9 SIGNOFF_ARGS=--record` from a fresh clone with an empty build folder
(`runs/release-1.0.rst`), gave **SIGNOFF PASS** with 29 checks passed and every own check passed, and the
release bars, `make signoff THREADS=9 SIGNOFF_ARGS=--release` from a fresh clone of 1385971, gave **SIGNOFF
PASS** with 30 (`runs/release-bars.rst`). `make handoff` at fb75d6a on its database passes every check
(`runs/handoff-models.rst`). Release 1.0 carries the faults above, and its `SE` pins were untimed.

ECO 1 (`eco/`, `signoff/kiviuq_rob_eco1.toml`) timed `scan_en` in shift on release 1.0's database and added
delay on four `scan_en` branches (`runs/eco1.rst`, `runs/eco1-signoff.rst`). The new layout carries its timing in
the constraints and the flow, so the build no longer includes the ECO's make file. Its scripts and patch stay in
`eco/` and run at commit 135c026 (`make eco1` there). It was not released.

The flow runs from synthesis through global placement (where CI stops), placement, scan stitching, clock trees
with the macros hung on the register tree, hold repair, global routing with setup repair, hold repair on
global-route estimates, design repair, detailed routing, a slew repair on the routed database (new buffers
chosen on the extracted wires and placed in the gaps that the fillers held, then every net routed again), an ECO on
the routed database (threshold swaps only:
clock branches drawn into the skew window from both ends, the data macros' clock buffers slowed for their write
data, faster flavours on setup paths and on drivers near the slew limit, slower ones on short paths and on scan
inputs; no new wire), fill and GDS (`make gds`). `make signoff` rebuilds every result and runs the whole sign-off with
the project's own checks beside it, and `make handoff` builds the views for chip integration and test from the
final database (`doc/handoff.rst`, `doc/integration.rst`). Open items are listed in `signoff/pending`.

## Targets

| target (specification) | limit | measured | from |
|---|---|---|---|
| release throughput, sustained workload | at least 51.2 GB/s | pick pass: 53.46 GB/s on the current RTL (`make bench`; the lowest fully loaded phase, mixed streams; row-hit blocks from 3, 5 and 6 requesters 53.93 GB/s or more); at the channel's rate 51.22 GB/s with every request taken, from 2 to 12 requesters over 244,800 cycles (`make paced-blocks-sim`); release 1.0 52.39 GB/s | `runs/pick-pass.rst` |
| release latency without contention | at most 8 cycles | pick pass: 5 cycles on the final netlist (`make latency-sim`) | `make signoff`, `runs/pick-pass.rst` |
| setup and hold in every mode, SS and FF, OCV | no negative slack | pick pass: met in every mode and corner (sign-off's slack, 117 of 117 items; the run was stopped before it wrote its figures); the flow's final report: func setup +3.6 ps, hold +4.8 ps; close pass: setup worst +1.0 ps (mbist at SS), hold worst +3.6 ps | `make signoff`, `runs/pick-pass.rst`, `runs/close-pass.rst` |
| slew at every pin | at most 0.32 ns | pick pass: **missed** on one net of 43 loads, 5 pins over at SS (worst 0.3241 ns, `_111778_/B1`) and 8 at FF (0.335 ns), in every mode (sign-off's electrical); close pass: worst 0.300 ns | `make signoff`, `runs/pick-pass.rst` |
| SLVT share of cells | at most 32% | pick pass: 13.64% of 87,388 standard cells (13.51% of their area); close pass: 15.79%; release 1.0: 14.87% | `make slvt-share`, `runs/pick-pass.rst` |
| skew within `clk`, also in shift | at most 80 ps | pick pass: 66.1 ps at SS in func and shift (registers 331.5 to 397.6 ps, macros 365.1 to 393.7 ps); 42.2 ps at FF; close pass: 75.2 ps; release 1.0: 72.0 ps | `make clock-skew`, `runs/pick-pass.rst` |
| idle standard-cell power | at most 15% of full load | pick pass: 9.25% (TT; 321,225 pins annotated, 1,215 not); close pass: 10.18%; release 1.0: 9.34% | `make idle-power`, `runs/pick-pass.rst` |
| static IR drop at 1.25 times workload power | at most 3% (2.4% at workload power) | pick pass: sign-off's ir and power passed (figures not written, the run was stopped before its report); close pass: VDD 2.22%, VSS 2.03%, 62.12 mW; release 1.0: 2.15%, 2.06%, 59.06 mW | `make signoff`, `runs/pick-pass.rst`, `runs/close-pass.rst` |
| scan chains | 16, lengths within 8 flops | pick pass: 16 chains, 8,993 scan flops, shift simulation passes all 16 on the final netlist (1,207 cycles) | `make scan-chains`, `make scan-sim` in `make signoff`, `runs/pick-pass.rst` |
| memory BIST through the TAP, nine macros | passes on the routed netlist | pick pass: passes on the final netlist (status 0x005), fails the header alone with one stuck bit (0x804, fail bits 0x100) | `make mbist-sim` in `make signoff`, `runs/pick-pass.rst` |
| cells as placed | about 52,000, corrected to about 79,000 (specification, Stream count) | pick pass: 76,206 synthesized, 87,388 standard cells in the final database with the clock tree and the repair and hold buffers (well taps, fill and decap not counted); release 1.0: 75,361 synthesized and 78,744 placed (6 streams), taps not counted | `runs/pick-pass.rst`, `runs/release-1.0.rst` |
| utilization at RTL freeze | 54% | pick pass: 55.0%, die 260.01 x 173.34 um (45,070 um2), standard cells 11,379.8 um2, macros 12,729.7 um2; the 54% outline is 262.44 x 174.96 um; release 1.0: 54.5% | `make area-report`, `runs/pick-pass.rst` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the port and register specification (`interface.rst`), the design review table |
| `rtl/` | one module per file, top `kiviuq_rob` |
| `tb/` | the self-checking testbench, the simulation models of the two macros, and the gate-level benches of the own checks (`tb/netlist/`) |
| `model/` | the Python reference model with the case generator, and the Murphi models |
| `tests/cases/` | generated bench cases (see `model/gen_cases.py`) |
| `constraints/` | one SDC per mode: `func`, `shift`, `capture`, `mbist`, `tap` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `signoff/` | the sign-off configurations of the block and of ECO 1, the specification's limits and the open items |
| `eco/` | ECO 1 on release 1.0's database: the constraint patch, the ECO's scripts and its make file, which the build no longer includes (they run at commit 135c026) |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The sign-off is the `signoff` command, which must be installed to run the checks; only its SIGNOFF PASS counts as
signed off. The flow uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read where it lies. `make model` also needs
rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, mutants and coverage; the MBIST status watch, the 12-stream workload and the long paced row-hit phases (`make paced-blocks-sim`); the clock gate watch on the RTL and its self-test with gates held open (`make clock-gate-sim-fails`); synthesis, floorplan and global placement (`make gpl`, no repair or detailed placement); the floorplan and scan rule check (`flow/check_floorplan.tcl`, rows against the keep-outs) and its self-test on a damaged database (`make check-floorplan-fails`); `signoff run --early` on the globally placed database |
| `make bench` | `signoff run signoff/kiviuq_rob.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make synth floorplan gpl place scan cts hold grt grt-hold grt-repair route slew eco final gds` | the flow stages, each with its checkpoint in `build/flow/` |
| `make scan-chains` | the hand-off's scan chain file, traced from the final database and checked |
| `make scan-enable-proof` | proves that every scan flop's `SE` follows `scan_en`, on which the cut of the `SI` paths in the functional modes rests (`make scan-enable-proof-fails` shows it failing on a damaged copy) |
| `make test-point-proof` | proves on the final netlist that, with `scan_mode` and `scan_en` at 0, no flop, latch, clock gate, macro input or port depends on the 9 test-point flops, on which their cut in `func`, `mbist` and `tap` rests (Yosys and ABC, 114 s on the closure pass's netlist); `make test-point-proof-fails` shows it failing on a copy with one test point fed into an MBIST fail flag, and with `scan_mode` at 1 |
| `make views` | the hand-off views in `build/handoff/`: LEF abstract, Liberty and SPEF per corner, netlist, SDC per mode |
| `make handoff` | every hand-off view of `ODB` (default the final database) in `build/handoff/`, GDS, scan chains, ICL and PDL included, then their checks and a manifest with the verdicts (`doc/handoff.rst`) |
| `make check-abstract check-model tap-check` | the hand-off's checks alone: abstract pins and obstructions, timing models against the flat database at SS and FF, the TAP table against the RTL and the testbench |
| `make check-abstract-fails check-model-fails tap-check-fails` | each of those checks failing on a damaged input |
| `make tap-registers` | the MBIST testbench's TAP constants, generated from `flow/tap_registers.tcl` |
| `make scan-sim xprop-sim mbist-sim latency-sim` | gate-level simulations of the final netlist: shift through every chain, four-state reset, MBIST through the TAP, release latency |
| `make clock-gate-sim clock-gate-netsim` | the top-level testbench with a watch on the five root clock gates' outputs, on the RTL and on the final netlist: no edge in the idle window, edges under traffic and during a memory BIST run |
| `make hold-gap` | hold slack of every endpoint in func, shift and capture at SS and FF, on the design repair database with global-route estimates and on the detailed-route database with extracted wires, and the gap between them (`runs/hold-gap.rst`; outside `make signoff`, 24 min at `-j2`) |
| `make clock-skew slvt-share idle-power area-report` | clock skew and insertion delay, SLVT share, idle against full-load power, cell and macro area with the 54% outline |
| `make mbist-status-sim streams-workload-sim` | the top-level testbench's tap, reset_rst and reset_trst runs with a watch on the MBIST done and active pair at the TAP's synchronizer, which may change one bit at a clk edge; the workload with the block at 12 streams and a 12-requester phase |
| `make paced-blocks-sim` | the workload with a paced phase of 244,800 cycles at the channel's rate, sectors on random ports, one run for each requester count: 5 at 6 streams and 5, 8 and 9 at 12 by default (`PACED_COUNTS_6`, `PACED_COUNTS_12`); each must take every request and release 51.2 GB/s |
| `make port-loss-sim` | the same long phases at 12 streams with a count of each return port's lost write cycles by cause (`LOSS_COUNTS`) |
| `make signoff` | rebuilds every result and runs the whole sign-off, with the own checks above beside it, one after another (`build/own_checks.log`); make does not pass `-o` to the own checks' make, so give it again in `OWN_MAKE_ARGS` |

`build/` is where every stage writes. Stages rerun when the content of their inputs changes. CI aims at 20 minutes and stops the flow after global placement: one full `.ci/run` from a fresh clone with an empty HOME took 1,362 s (22.7 min, at nice 19) at commit b415817, with the long paced phases, on the 15-core machine while a place-and-route run used 8 more threads; CI on the landing of 2b570d9, without them, took 1,069 s.
