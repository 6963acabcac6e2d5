NETLIST ?= $(BUILD)/flow/6_final.v
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.tsv
NETSIM_BUILD ?= $(BUILD)/netsim
FLOW_HOME ?= /opt/orfs/flow
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

.PHONY: netsim scan-sim xprop-sim mbist-sim latency-sim netlist-vcd clock-gate-sim clock-gate-netsim clock-gate-sim-fails

netsim: scan-sim xprop-sim mbist-sim latency-sim netlist-vcd clock-gate-netsim

# CELL MODELS
# Every standard cell of the three threshold flavours comes from its SS Liberty. The clock gate and the
# physical-only cells have no function there and are written by hand.
ASAP7_LIBERTY = $(foreach flavour,RVT LVT SLVT,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

$(NETSIM_BUILD)/cells.v: $(ASAP7_LIBERTY)
	@mkdir -p $(@D)
	@echo "yosys: cell models from $(words $^) Liberty files into $@"
	@yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) opt_clean; write_verilog -noattr $@'

NETSIM_MODELS = $(NETSIM_BUILD)/cells.v tb/netlist/clock_gate_cells.v tb/netlist/physical_cells.v \
	tb/models/fakeram7_64x256.v tb/models/fakeregfile_128x64.v

# The figure file is written before the verdict, so a miss still leaves its figures behind.
define figures
	{ echo "netlist = $(NETLIST)"; $(3) sed -n 's/^RESULT //p' $(1); } > $(2)
	@cat $(2)
	@grep -q '^CHECK PASS' $(1) || { echo "$(notdir $(2)): check failed, see $(1)"; exit 1; }
endef

# FOUR-STATE RUN
XPROP_PLUSARGS ?=

xprop-sim: $(NETSIM_BUILD)/cells.v
	$(IVERILOG) -g2005 -o $(NETSIM_BUILD)/xprop.vvp -s xprop_tb tb/netlist/xprop_tb.v $(NETSIM_MODELS) $(NETLIST)
	$(VVP) -n $(NETSIM_BUILD)/xprop.vvp $(XPROP_PLUSARGS) > $(NETSIM_BUILD)/xprop.log
	$(call figures,$(NETSIM_BUILD)/xprop.log,$(NETSIM_BUILD)/xprop.txt)

# MEMORY BIST
# A clean run must pass all nine macros, and a run with one stuck read bit in the header macro must fail it
# alone. Both runs use the same build and go in parallel.
MBIST_PLUSARGS ?=
MBIST_STUCK_BIT ?= 5

mbist-sim: $(NETSIM_BUILD)/cells.v
	$(IVERILOG) -g2005 -I tb/netlist -o $(NETSIM_BUILD)/mbist.vvp -s mbist_tb tb/netlist/mbist_tb.v $(NETSIM_MODELS) \
		$(NETLIST)
	$(VVP) -n $(NETSIM_BUILD)/mbist.vvp $(MBIST_PLUSARGS) > $(NETSIM_BUILD)/mbist_clean.log & \
	$(VVP) -n $(NETSIM_BUILD)/mbist.vvp +hdr_stuck_bit=$(MBIST_STUCK_BIT) +expect_fail=100 \
		> $(NETSIM_BUILD)/mbist_stuck.log & \
	wait
	{ echo "netlist = $(NETLIST)"; \
	  sed -n 's/^RESULT /clean_/p' $(NETSIM_BUILD)/mbist_clean.log; \
	  echo "stuck_header_bit = $(MBIST_STUCK_BIT)"; \
	  sed -n 's/^RESULT /stuck_/p' $(NETSIM_BUILD)/mbist_stuck.log; } > $(NETSIM_BUILD)/mbist.txt
	@cat $(NETSIM_BUILD)/mbist.txt
	@grep -q '^CHECK PASS' $(NETSIM_BUILD)/mbist_clean.log || { echo "mbist.txt: clean run failed"; exit 1; }
	@grep -q '^CHECK PASS' $(NETSIM_BUILD)/mbist_stuck.log || { echo "mbist.txt: stuck-bit run failed"; exit 1; }

# SCAN SHIFT
scan-sim: $(NETSIM_BUILD)/cells.v
	tclsh tb/netlist/scan_chains.tcl $(SCAN_CHAINS) $(NETLIST) $(NETSIM_BUILD)/scan_chains.vh \
		$(NETSIM_BUILD)/scan_elements.vh
	$(IVERILOG) -g2005 -I $(NETSIM_BUILD) -o $(NETSIM_BUILD)/scan.vvp -s scan_tb tb/netlist/scan_tb.v \
		$(NETSIM_MODELS) $(NETLIST)
	$(VVP) -n $(NETSIM_BUILD)/scan.vvp > $(NETSIM_BUILD)/scan.log
	$(call figures,$(NETSIM_BUILD)/scan.log,$(NETSIM_BUILD)/scan.txt,echo "chain_file = $(SCAN_CHAINS)";)

# TOP-LEVEL TESTBENCH ON THE NETLIST
# One Verilator build runs the latency test, another with tracing gives the activity dumps. A stamp holds the
# inputs' checksums, so a different netlist under the same name rebuilds them.
NETSIM_BENCH_FILES = tb/netlist/bench_trace.vlt tb/netlist/netsim_top.v tb/kiviuq_rob_tb.sv \
	tb/netlist/netlist_dump.v $(NETSIM_BUILD)/netlist_nets.v $(NETSIM_MODELS) $(NETLIST)

$(NETSIM_BUILD)/bench.stamp: $(NETSIM_BUILD)/cells.v FORCE
	@{ sha1sum $(filter-out $(NETSIM_BUILD)/netlist_nets.v,$(NETSIM_BENCH_FILES)) tb/netlist/netlist_nets.tcl; \
	   $(VERILATOR) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# C++ is built without optimization, which halves the build time.
define verilate_bench
	rm -rf $(NETSIM_BUILD)/$(1)
	tclsh tb/netlist/netlist_nets.tcl $(NETLIST) netsim_top.bench.dut $(NETSIM_BUILD)/netlist_nets.v
	$(VERILATOR) --binary --timing $(2) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j 4 \
		--top-module netsim_top -Mdir $(NETSIM_BUILD)/$(1) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		-Itb $(NETSIM_BENCH_FILES) > $(NETSIM_BUILD)/$(1)_build.log 2>&1 \
		|| { tail -n 20 $(NETSIM_BUILD)/$(1)_build.log; exit 1; }
endef

$(NETSIM_BUILD)/bench/Vnetsim_top: $(NETSIM_BUILD)/bench.stamp
	$(call verilate_bench,bench,)

# RELEASE LATENCY
LATENCY_LIMIT ?= 8

latency-sim: $(NETSIM_BUILD)/bench/Vnetsim_top
	-$(NETSIM_BUILD)/bench/Vnetsim_top +test=latency > $(NETSIM_BUILD)/latency.log 2>&1
	{ echo "netlist = $(NETLIST)"; \
	  sed -n 's/^FIGURE release_latency_cycles /release_latency_cycles = /p' $(NETSIM_BUILD)/latency.log; \
	  echo "release_latency_limit = $(LATENCY_LIMIT)"; \
	  if grep -q '^BENCH PASS' $(NETSIM_BUILD)/latency.log; then echo "bench = pass"; else echo "bench = fail"; fi; \
	} > $(NETSIM_BUILD)/latency.txt
	@cat $(NETSIM_BUILD)/latency.txt
	@awk '/^release_latency_cycles/ { latency = $$3 } /^bench = pass/ { pass = 1 } \
		END { exit !(pass && latency != "" && latency <= $(LATENCY_LIMIT)) }' $(NETSIM_BUILD)/latency.txt \
		|| { echo "latency.txt: check failed, see $(NETSIM_BUILD)/latency.log"; exit 1; }

# ACTIVITY FOR POWER
# The traced build puts the renamed netlist behind an input stage, which the testbench instantiates as
# kiviuq_rob. Only the copies of the netlist's nets are traced. Most net names begin with an underscore, which
# Verilator leaves out of a trace unless told otherwise.
NETSIM_TRACE = $(NETSIM_BUILD)/trace
NETSIM_TRACE_FILES = tb/netlist/bench_trace.vlt tb/netlist/netsim_top.v tb/kiviuq_rob_tb.sv tb/netlist/netlist_dump.v \
	$(NETSIM_TRACE)/input_stage.v $(NETSIM_TRACE)/netlist_nets.v $(NETSIM_MODELS) $(NETSIM_TRACE)/netlist.v

$(NETSIM_BUILD)/bench_trace.stamp: $(NETSIM_BUILD)/cells.v FORCE
	@{ sha1sum $(filter-out $(NETSIM_TRACE)/%,$(NETSIM_TRACE_FILES)) $(NETLIST) tb/netlist/netlist_nets.tcl \
	     tb/netlist/input_stage.tcl; \
	   $(VERILATOR) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETSIM_BUILD)/bench_trace/Vnetsim_top: $(NETSIM_BUILD)/bench_trace.stamp
	rm -rf $(NETSIM_BUILD)/bench_trace $(NETSIM_TRACE)
	mkdir -p $(NETSIM_TRACE)
	sed 's/^module kiviuq_rob\b/module kiviuq_rob_netlist/' $(NETLIST) > $(NETSIM_TRACE)/netlist.v
	tclsh tb/netlist/input_stage.tcl $(NETSIM_TRACE)/netlist.v kiviuq_rob_netlist $(NETSIM_TRACE)/input_stage.v
	tclsh tb/netlist/netlist_nets.tcl $(NETSIM_TRACE)/netlist.v netsim_top.bench.dut.netlist $(NETSIM_TRACE)/netlist_nets.v
	$(VERILATOR) --binary --timing --trace --trace-depth 2 --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
		-Wno-style -fno-dfg -j 4 --top-module netsim_top -Mdir $(NETSIM_BUILD)/bench_trace \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb $(NETSIM_TRACE_FILES) \
		> $(NETSIM_BUILD)/bench_trace_build.log 2>&1 || { tail -n 20 $(NETSIM_BUILD)/bench_trace_build.log; exit 1; }

# Each dump covers only the window that its run measures, idle or steady workload, because read_vcd takes no
# time window.
netlist-vcd: $(NETSIM_BUILD)/bench_trace/Vnetsim_top
	$(NETSIM_BUILD)/bench_trace/Vnetsim_top +test=idle +vcd=$(NETSIM_BUILD)/idle.vcd > $(NETSIM_BUILD)/idle.log 2>&1 & \
	$(NETSIM_BUILD)/bench_trace/Vnetsim_top +test=workload +vcd=$(NETSIM_BUILD)/workload.vcd > $(NETSIM_BUILD)/workload.log 2>&1 & \
	wait
	echo "netsim_top/nets" > $(NETSIM_BUILD)/vcd_scope.txt
	{ echo "netlist = $(NETLIST)"; \
	  for run in idle workload; do \
	    sed -n "s/^NETSIM \([a-z_]*\) /$${run}_\1 = /p" $(NETSIM_BUILD)/$$run.log; \
	    echo "$${run}_vcd_bytes = $$(stat -c %s $(NETSIM_BUILD)/$$run.vcd 2>/dev/null || echo 0)"; \
	  done; } > $(NETSIM_BUILD)/vcd.txt
	@cat $(NETSIM_BUILD)/vcd.txt
	@for run in idle workload; do \
	  grep -q "^$${run}_failures = 0" $(NETSIM_BUILD)/vcd.txt && grep -q "^$${run}_window_end_ns" $(NETSIM_BUILD)/vcd.txt \
	    && grep -q 'scope module nets' $(NETSIM_BUILD)/$$run.vcd \
	    || { echo "vcd.txt: $$run run failed, see $(NETSIM_BUILD)/$$run.log"; exit 1; }; \
	done

# CLOCK GATE ACTIVITY
# The top-level testbench runs with a watch on the outputs of the five root clock gates. In the idle run each
# gate must pass no edge in the idle window and, except the MBIST gate, pass edges under the traffic after it.
# In the TAP run the MBIST gate must pass edges during the memory BIST run. clock-gate-sim watches the RTL,
# clock-gate-netsim the gate cells of NETLIST, and the latter fails first on a gate cell that the netlist lacks.
GATE_CELLS = order.u_order_gate returns.u_stage_gate release_port.u_queue_gate registers.register_gate mbist.bist_gate
GATE_FILES_rtl = tb/netlist/clock_gate_cells.v tb/models/fakeram7_64x256.v tb/models/fakeregfile_128x64.v \
	$(RTL_FILES) tb/netlist/clock_gate_nets_rtl.v
GATE_FILES_netlist = $(NETSIM_MODELS) $(NETLIST) tb/netlist/clock_gate_nets_netlist.v

define gate_watch
	rm -rf $(NETSIM_BUILD)/gates_$(1)
	mkdir -p $(NETSIM_BUILD)/gates_$(1)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j 4 \
		--top-module clock_gate_top -Mdir $(NETSIM_BUILD)/gates_$(1)/obj \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb tb/netlist/clock_gate_top.v \
		tb/netlist/clock_gate_watch.v tb/kiviuq_rob_tb.sv $(GATE_FILES_$(1)) > $(NETSIM_BUILD)/gates_$(1)/build.log 2>&1 \
		|| { tail -n 20 $(NETSIM_BUILD)/gates_$(1)/build.log; exit 1; }
	$(NETSIM_BUILD)/gates_$(1)/obj/Vclock_gate_top +test=idle > $(NETSIM_BUILD)/gates_$(1)/idle.log 2>&1 & \
	$(NETSIM_BUILD)/gates_$(1)/obj/Vclock_gate_top +test=tap > $(NETSIM_BUILD)/gates_$(1)/tap.log 2>&1 & \
	wait
	{ echo "source = $(2)"; \
	  for run in idle tap; do sed -n "s/^GATE \([a-z]*\) /$${run}_\1 = /p" $(NETSIM_BUILD)/gates_$(1)/$$run.log; done; } \
	  > $(NETSIM_BUILD)/gates_$(1).txt
	@cat $(NETSIM_BUILD)/gates_$(1).txt
	@for run in idle tap; do \
	  grep "^GATE FAIL" $(NETSIM_BUILD)/gates_$(1)/$$run.log; \
	  grep -q '^BENCH PASS' $(NETSIM_BUILD)/gates_$(1)/$$run.log && grep -q '^CHECK PASS' $(NETSIM_BUILD)/gates_$(1)/$$run.log \
	    || { echo "gates_$(1).txt: $$run run failed, see $(NETSIM_BUILD)/gates_$(1)/$$run.log"; exit 1; }; \
	done
endef

clock-gate-sim:
	$(call gate_watch,rtl,rtl)

clock-gate-netsim: $(NETSIM_BUILD)/cells.v
	@for cell in $(GATE_CELLS); do \
	  grep -qF "\\$$cell.gate_cell " $(NETLIST) \
	    || { echo "clock gate $$cell.gate_cell is not in $(NETLIST), so its output cannot be watched"; exit 1; }; \
	done
	$(call gate_watch,netlist,$(NETLIST))

# The watch must fail on a copy of the RTL whose ordering and register gates are held open.
GATE_DAMAGED = $(NETSIM_BUILD)/damaged_rtl

clock-gate-sim-fails:
	rm -rf $(GATE_DAMAGED)
	mkdir -p $(GATE_DAMAGED)
	cp $(RTL_FILES) $(GATE_DAMAGED)/
	sed -i -f tests/cases/damage_clock_gate.sed $(GATE_DAMAGED)/rob_order.v $(GATE_DAMAGED)/rob_regs.v
	if $(MAKE) clock-gate-sim RTL_FILES="$(addprefix $(GATE_DAMAGED)/,$(notdir $(RTL_FILES)))" \
	  NETSIM_BUILD=$(GATE_DAMAGED) > $(GATE_DAMAGED)/make.log 2>&1; then \
	  echo "the clock gate watch passed RTL with gates held open"; exit 1; fi
	grep "GATE FAIL order passed" $(GATE_DAMAGED)/gates_rtl/idle.log
	grep "GATE FAIL registers passed" $(GATE_DAMAGED)/gates_rtl/idle.log
