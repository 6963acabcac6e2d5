# Kiviuq-ROB

Kiviuq-ROB is the read reorder buffer of one HBM3 channel. It hands out 256 slots in issue order to the channel
scheduler, takes the two pseudo-channels' 256-bit sectors as they return out of order, and releases whole 64-byte
lines to the partition crossbar in order within each ordering stream. It is one flat hardened block in ASAP7 at
850 MHz with nine SRAM macros, memory BIST behind an IEEE 1149.1-style TAP, and full scan. The chip carries 96 copies.

![Final database](runs/release-1.0-final.png)

The picture is the final database of release 1.0 (`runs/release-1.0.rst`), die 260.01 x 173.34 um: the west macro group holds half 0 of every bank, the east group half 1, and the header macro sits in the centre below the ordering logic.

## Status

Release 1.0 is commit cbedea7, tagged `v1.0`, on the RTL frozen at 1ca93a2 (merged as c064f58). Its release run,
`make signoff THREADS=9 SIGNOFF_ARGS=--record` from a fresh clone of that commit with an empty build folder on
2026-12-22 and 23 (`runs/release-1.0.rst`), gave **SIGNOFF PASS**: 29 checks passed, and frozen, antenna, levels,
faults and record had nothing to judge. Every own check of `make signoff` passed beside it. The figures below come
from that run. `make handoff` on its database builds the views for chip integration and test. At the release
commit the timing models failed their check (606 of 2,441 port arcs at SS over the 10 ps tolerance). The models
were mended after the release, and `make handoff` at fb75d6a on the same database passes every check: the
abstract, the TAP table, and the timing models within 0.3 ps of the flat timing on every port arc at SS and FF
(`runs/handoff-models.rst`). Nothing of release 1.0 is open in `signoff/pending`. The release bars,
`make signoff THREADS=9 SIGNOFF_ARGS=--release` from a fresh clone of 1385971 (the release commit's flow, with
the mended models) on 2026-12-23, gave **SIGNOFF PASS** with 30 checks passed and every own check passed; its
database repeated the release run's (75,361 cells, 2,167 ECO swaps, the same figures within the record's 2%),
and `make handoff` on it passed all three checks (`runs/release-bars.rst`).

ECO 1 on release 1.0's database (`eco/`, `signoff/kiviuq_rob_eco1.toml`) times `scan_en` as data in shift, where
release 1.0 held it constant and left every `SE` pin untimed. On release 1.0's database that missed hold on the
`SE` pins of the 30 register port flops at the west edge (-35.2 ps at SS, -18.0 ps at FF). The ECO adds a buffer
and one or two delay cells on each of four `scan_en` branches, in place of decaps, and reroutes the 14 changed
nets alone, checked with the router's own checker and routed again where a wire breaks a rule. On its final
database every `SE` pin meets setup and hold at SS and FF (worst hold +56.2 ps at SS, +27.1 ps at FF), and no
setup, hold, slew or skew margin of release 1.0 was given away (`make eco1-margins`). The ECO's first full sign-off, in a fresh clone (`runs/eco1-signoff.rst`), passed all 25 checks that ended (frozen, routing, drc, slack and the bench among them), with every own check, the margins and `make eco1-handoff` passing; its four timing audit checks had not ended when the session did, so it has no verdict and wrote no record.
Release 1.1 is not tagged: no `signoff run --release` of the ECO's configuration and no uninterrupted
fresh-clone `make signoff` have been run, and the figures below are release 1.0's. The timing models hold the
block's own derates and cover func, shift and tap (`doc/integration.rst`, section Timing models).

The flow runs from synthesis through global placement (where CI stops), placement, scan stitching, clock trees
with the macros hung on the register tree, hold repair, global routing with setup repair, hold repair on
global-route estimates, design repair, detailed routing, an ECO on the routed database (threshold swaps only:
faster flavours on a late clock branch and on drivers near the slew limit, slower ones on short paths; no new wire), fill and GDS (`make gds`). `make signoff` rebuilds every result and runs the whole sign-off with
the project's own checks beside it, and `make handoff` builds the views for chip integration and test from the
final database (`doc/handoff.rst`, `doc/integration.rst`). Open items are listed in `signoff/pending`.

## Targets

| target (specification) | limit | measured | from |
|---|---|---|---|
| release throughput, sustained workload | at least 51.2 GB/s | 52.39 GB/s (sign-off's bench) | `make signoff`, `runs/release-1.0.rst` |
| release latency without contention | at most 8 cycles | 5 cycles on the final netlist (`make latency-sim`) | `make signoff`, `runs/release-1.0.rst` |
| setup and hold in every mode, SS and FF, OCV | no negative slack | met in every mode and corner: setup +5.7 ps at SS in func and tap, +7.2 ps in mbist; hold +1.0 ps at FF in shift and capture, +4.4 ps in func | `make signoff`, `runs/release-1.0.rst` |
| slew at every pin | at most 0.32 ns | met: worst 0.315 ns at SS (`place20163/A`), 0.305 ns at FF; clock slew passes (sign-off's clocks) | `make signoff`, `runs/release-1.0.rst` |
| SLVT share of cells | at most 32% | 14.87% of 84,159 standard cells (`make slvt-share`) | `make signoff`, `runs/release-1.0.rst` |
| skew within `clk`, also in shift | at most 80 ps | 72.0 ps at SS in func and shift (registers 338.9 to 410.8 ps, macros 345.5 to 387.7 ps), 48.1 ps at FF | `make clock-skew` in `make signoff`, `runs/release-1.0.rst` |
| idle standard-cell power | at most 15% of full load | 9.34% (TT; 316,904 pins annotated, 1,218 not) | `make idle-power` in `make signoff`, `runs/release-1.0.rst` |
| static IR drop at 1.25 times workload power | at most 3% (2.4% at workload power) | VDD 2.15%, VSS 2.06% at workload power (sign-off's ir, 80 feed points a rail); power 59.06 mW at TT on the sustained workload (sign-off's power) | `make signoff`, `runs/release-1.0.rst` |
| scan chains | 16, lengths within 8 flops | 16 chains of 562 and 561 flops (8,991 scan flops), 6 lockup latches; shift simulation passes all 16 on the final netlist | `make scan-chains`, `make scan-sim` in `make signoff`, `runs/release-1.0.rst` |
| memory BIST through the TAP, nine macros | passes on the routed netlist | passes on the final netlist (status 0x005), fails the header alone with one stuck bit (0x804, fail bits 0x100) | `make mbist-sim` in `make signoff`, `runs/release-1.0.rst` |
| cells as placed | about 52,000, corrected to about 79,000 (specification, Stream count) | 75,361 synthesized and 78,744 placed at the frozen RTL (6 streams), taps not counted | `make signoff`, `runs/release-1.0.rst` |
| utilization at RTL freeze | 54% | 54.5% on the final database, die 260.01 x 173.34 um (45,070 um2, goal at most 45,500): 11,149.1 um2 of standard cells, 178.2 um2 of taps, 12,729.7 um2 of macros; the 54% outline is 261.21 x 174.14 um | `make area-report` in `make signoff`, `runs/release-1.0.rst` |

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
| `signoff/` | the sign-off configurations of release 1.0 and ECO 1, the specification's limits and the open items |
| `eco/` | ECO 1: the constraint patch, the ECO's scripts and its make file |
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
| `make ci` | lock, design, bench, mutants and coverage; the clock gate watch on the RTL and its self-test with gates held open (`make clock-gate-sim-fails`); synthesis, floorplan and global placement (`make gpl`, no repair or detailed placement); the floorplan and scan rule check (`flow/check_floorplan.tcl`, rows against the keep-outs) and its self-test on a damaged database (`make check-floorplan-fails`); `signoff run --early` on the globally placed database |
| `make bench` | `signoff run signoff/kiviuq_rob.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make synth floorplan gpl place scan cts hold grt grt-hold grt-repair route eco final gds` | the flow stages, each with its checkpoint in `build/flow/` |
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
| `make eco1` | ECO 1 on release 1.0's final database in `build/eco1/flow/`: the patched constraints, every `SE` pin timed before (must fail) and after (must pass), delay cells, the routed ECO, final database and GDS |
| `make eco1-margins eco1-margins-fails` | worst setup, hold and slew by mode and corner and clock skew, release 1.0 against ECO 1, failing where the ECO gives a margin away; and the same table failing on a damaged copy |
| `make eco1-handoff eco1-picture` | every hand-off view of the ECO's database in `build/eco1/handoff/`; a picture of the ECO's cells at the west edge |
| `make signoff` | rebuilds every result: release 1.0's database, then ECO 1 beside release 1.0's sign-off; then the ECO's sign-off, and beside it the own checks above on the ECO's database (`build/eco1/own_checks.log`) and the ECO's margins; `ECO_SIGNOFF_ARGS` are the ECO's run's own (`--record` or `--release`, never both); both sign-offs at 6 jobs started together ran a 48 GB machine out of memory (`runs/eco1-signoff.rst`); make does not pass `-o` to the own checks' make, so give it again in `OWN_MAKE_ARGS` |

`build/` is where every stage writes. Stages rerun when the content of their inputs changes. CI aims at 20 minutes and stops the flow after global placement: one full `.ci/run` from a fresh clone with an empty HOME took 1,083 s (18 min) at commit fdee34d, on the 15-core machine while a place-and-route run used 8 more threads, and CI on the landing of 966c6be took 1,045 s.
