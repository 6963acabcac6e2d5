include = ["signoff/kiviuq_rob.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The timing audits behind sdc, constrained, exceptions and clocks take about an hour a mode at SS on this
# block, and at the default patience of 3 they stopped at 60 minutes (runs/eco-pass.rst).
patience = 6

# A stage's database may stand in for the final one while working: -D stage=3_scan
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after global placement and the chains are stitched there"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["registers.cfg_request_reg", "registers.clk_ack_reg", "tap.run_request_reg", "mbist.active_flag_reg", "mbist.done_flag_reg"]
reason = "four-phase register handshake between cfg_clk and clk, MBIST start request from tck into clk, and MBIST done and active from clk into tck as one pair that changes one bit at a time, since active falls an edge before done under rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist", "tap"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives both resets against the clocks, as the capture constraints time them"

[[crossing]]
scheme = "qualified"
from = ["registers.held_write_reg", "registers.held_addr[*]_reg", "registers.held_wdata[*]_reg"]
reason = "the register access held in cfg_clk is used in clk only while the synchronized request stands"

[[crossing]]
scheme = "qualified"
from = ["registers.read_data_held[*]_reg"]
reason = "read data held in clk is loaded into cfg_clk only when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["mbist.fail_flags[*]_reg"]
reason = "the fail flags are held from the end of a run and read in tck only behind the synchronized done"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open while the launching clock is low"

[power]
workload = "test=workload"

# The feed points under the bumps are generated with the floorplan.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# COVERAGE
[[coverage.exclude]]
module = "rob_alloc"
text = ["if (queue_push && count_after_pop == 2'd1)"]
reason = "req_ready falls whenever a second queued header write could follow, so the header write queue never holds two entries"

[[coverage.exclude]]
module = "rob_bank"
text = ["else if (compare_enable & mismatch)"]
reason = "a data macro compare fails only with a faulty macro, and the data macro model has no fault plusarg"

[[coverage.exclude]]
module = "rob_mbist"
text = ["end else if (running) begin"]
reason = "the MBIST clock gate opens only while running, at the start of a run or in reset, so an edge that reaches this arm needs scan_en high"
