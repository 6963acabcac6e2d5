# Kiviuq-ROB

Kiviuq-ROB is the read reorder buffer of one HBM3 channel. It hands out 256 slots in issue order to the channel
scheduler, takes the two pseudo-channels' 256-bit sectors as they return out of order, and releases whole 64-byte
lines to the partition crossbar in order within each ordering stream. It is one flat hardened block in ASAP7 at
850 MHz with nine SRAM macros, memory BIST behind an IEEE 1149.1-style TAP, and full scan. The chip carries 96 copies.

![Final database](runs/margin-pass-final.png)

The picture is the final database of the margin pass (`runs/margin-pass.rst`), the signed-off layout of the
current RTL. The die is 260.01 x 173.34 um. The west macro group holds half 0 of every bank, the east group half
1, and the header macro sits in the centre below the ordering logic.

## Status

The design at this commit is signed off. The margin pass (`runs/margin-pass.rst`) laid out the current RTL and
constraints from synthesis with an empty build folder (the stages up to the hold repair on global-route
estimates by `make grt-hold` at b698dd5, whose scripts for them are those of 172ccab, the rest at 172ccab). `make signoff THREADS=12 SIGNOFF_ARGS=--record`
at d2d14d3, which changed only the pending list and a document, ran on that build and gave **SIGNOFF PASS** with
29 checks passed (not applicable: frozen, antenna, levels, faults, record), with every own check passed beside
it, and renewed `runs/signoff.csv`. `make -j4 handoff` on the same final database passed its three checks
(abstract, timing models, TAP table). Nothing is pending: `signoff/pending` is empty.

Release 1.0 is commit cbedea7 (named `v1.0`; this checkout carries no tags), signed off on its own RTL
(`runs/release-1.0.rst`, `runs/release-bars.rst`), with `make handoff` passing on its database at fb75d6a
(`runs/handoff-models.rst`). The current RTL differs from it in the bank mapping, the return ports' write issue,
the memory BIST start while a run is in progress or while `rst_n` is asserted, and the order in which the MBIST
done and active flags change; the constraints time the MBIST running flag at 850 MHz in mbist mode and
`scan_en` as data in shift (`doc/plan.rst`, `doc/interface.rst`).

ECO 1 (`eco/`, `signoff/kiviuq_rob_eco1.toml`) was an ECO on release 1.0's database for the `scan_en` timing,
which the current layout carries in its constraints and flow. The build does not include its make file; its
scripts and patch run at commit 135c026 (`make eco1` there). It was not released.

Known weaknesses, none of them a sign-off item:
- The output ports carry no slew limit in Liberty or the SDC. Against the SDC's 10 fF load, `scan_out[7]` reads
  326.8 ps at its port and `scan_out[14]` 275.2 ps; the chip's
  scan routing must allow for it (`runs/margin-pass.rst`).
- The margin at the channel's rate is moderate: in the long paced runs with 5, 8 and 9
  requesters `ret1_ready` is low in 2.7 to 3.4% of cycles (`runs/pick-pass.rst`).
- `flow/eco.tcl` reads the mbist SDC over the func SDC in one session for its hold step, so the func figures it
  prints after that read are not func's alone; sign-off times each mode on its own.
- The slew stage after detailed routing routes every net again when it changes anything, and on the pick pass's
  database it did not converge (`runs/pick-pass.rst`); with the 50% margin before routing it found nothing.

The flow runs from synthesis through global placement (where CI stops), placement, scan stitching, clock trees
with the macros hung on the register tree, hold repair, global routing with setup repair, hold repair on
global-route estimates, design repair 50% under the slew limit (twice), detailed routing, a slew repair on the
extracted routed wires (new buffers placed in the gaps that the fillers held and every net routed again, only when
a pin is over the limit), an ECO on the routed database (threshold swaps only: clock branches drawn into the skew
window from both ends, the data macros' clock buffers slowed for their write data, faster flavours on setup paths
and on drivers near the slew limit, slower ones on short paths and on scan inputs; no new wire), fill and GDS
(`make gds`). `make signoff` rebuilds every result and runs the whole sign-off with the project's own checks beside
it, and `make handoff` builds the views for chip integration and test from the final database (`doc/handoff.rst`,
`doc/integration.rst`). Open items are listed in `signoff/pending`.

## Targets

The measured figures are the margin pass's (`runs/margin-pass.rst`), from `make signoff THREADS=12
SIGNOFF_ARGS=--record` and its own checks, unless a row says otherwise.

| target (specification) | limit | measured | from |
|---|---|---|---|
| release throughput, sustained workload | at least 51.2 GB/s | 53.46 GB/s (the lowest fully loaded phase, mixed streams; row-hit blocks from 3, 5 and 6 requesters 53.93 GB/s or more); at the channel's rate 51.22 GB/s with every request taken, from 2 to 12 requesters over 244,800 cycles (`make paced-blocks-sim`, `runs/pick-pass.rst`) | sign-off's bench, `runs/signoff.csv` |
| release latency without contention | at most 8 cycles | 5 cycles on the final netlist | `make latency-sim` |
| setup and hold in every mode, SS and FF, OCV | no negative slack | met in every mode and corner (sign-off's slack, 117 of 117 items): setup +1.7 ps, hold +4.8 ps at worst; the flow's final report in func: setup +1.7 ps, hold +5.8 ps | sign-off's slack, `runs/signoff.csv` |
| slew at every pin | at most 0.32 ns | met (sign-off's electrical, 31 of 31 items); worst cell pin 253.5 ps (`_082086_/Y`) in a session on the final database with the case analysis lifted; output ports have no limit (`scan_out[7]` 326.8 ps into 10 fF) | sign-off's electrical, `runs/margin-pass.rst` |
| SLVT share of cells | at most 32% | 13.54% of 88,692 standard cells (13.25% of their area) | `make slvt-share` |
| skew within `clk`, also in shift | at most 80 ps | 66.1 ps at SS in func and shift (registers 331.6 to 397.8 ps, macros 363.9 to 386.8 ps); 41.6 ps at FF | `make clock-skew` |
| idle standard-cell power | at most 15% of full load | 9.12% (TT; 323,833 pins annotated, 1,215 not) | `make idle-power` |
| static IR drop at 1.25 times workload power | at most 3% (2.4% at workload power) | VDD 2.27%, VSS 2.20% at workload power, 61.96 mW (limit 2.4%) | sign-off's ir and power |
| scan chains | 16, lengths within 8 flops | 16 chains, 8,993 scan flops; shift simulation passes all 16 on the final netlist (1,207 cycles); every `SE` follows `scan_en` (8,993 of 8,993) | `make scan-chains scan-sim scan-enable-proof` |
| memory BIST through the TAP, nine macros | passes on the routed netlist | passes on the final netlist (status 0x005), fails the header alone with one stuck bit (0x804, fail bits 0x100) | `make mbist-sim` |
| cells as placed | about 52,000, corrected to about 79,000 (specification, Stream count) | 76,206 synthesized; 88,692 standard cells in the final database with the clock tree and the repair and hold buffers (well taps, fill and decap not counted) | `make slvt-share`, `runs/margin-pass.rst` |
| utilization at RTL freeze | 54% | 55.6%, die 260.01 x 173.34 um (45,070 um2), standard cells 11,620.7 um2, macros 12,729.7 um2; the 54% outline is 263.73 x 175.82 um | `make area-report` |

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
