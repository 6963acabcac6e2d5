CHECKS_BUILD ?= $(BUILD)/checks
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
VERILATOR ?= verilator
WORKLOAD_STREAMS ?= 12

.PHONY: streams-workload-sim mbist-status-sim

CHECK_MODELS = tb/netlist/clock_gate_cells.v tb/models/fakeram7_64x256.v tb/models/fakeregfile_128x64.v

define verilate_check
	rm -rf $(CHECKS_BUILD)/$(1)/obj
	mkdir -p $(CHECKS_BUILD)/$(1)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j 4 \
		--top-module $(2) -Mdir $(CHECKS_BUILD)/$(1)/obj -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb \
		$(3) > $(CHECKS_BUILD)/$(1)/build.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/$(1)/build.log; exit 1; }
endef

# WORKLOAD AT THE LARGEST STREAM COUNT
# The sign-off bench may not override a parameter, so this target builds a copy of the testbench whose dut
# instance sets NUM_STREAMS. The testbench reads the stream count from the ID register, and at 12 streams the
# workload adds row-hit blocks from 12 requesters.
streams-workload-sim:
	mkdir -p $(CHECKS_BUILD)/streams
	sed 's/^  kiviuq_rob dut (/  kiviuq_rob #(.NUM_STREAMS($(WORKLOAD_STREAMS))) dut (/' tb/kiviuq_rob_tb.sv \
		> $(CHECKS_BUILD)/streams/kiviuq_rob_tb.sv
	grep -q 'NUM_STREAMS($(WORKLOAD_STREAMS))) dut' $(CHECKS_BUILD)/streams/kiviuq_rob_tb.sv \
		|| { echo "no dut instance found in tb/kiviuq_rob_tb.sv to set NUM_STREAMS on"; exit 1; }
	$(call verilate_check,streams,kiviuq_rob_tb,$(CHECK_MODELS) $(RTL_FILES) $(CHECKS_BUILD)/streams/kiviuq_rob_tb.sv)
	-$(CHECKS_BUILD)/streams/obj/Vkiviuq_rob_tb +test=workload > $(CHECKS_BUILD)/streams/workload.log 2>&1
	@grep -E '^(NOTE|workload .*(GB/s|backlog)|FIGURE release_gbps|BENCH)' $(CHECKS_BUILD)/streams/workload.log
	@grep -q 'NUM_STREAMS $(WORKLOAD_STREAMS),' $(CHECKS_BUILD)/streams/workload.log \
		|| { echo "the ID register does not read NUM_STREAMS $(WORKLOAD_STREAMS)"; exit 1; }
	@grep -q '^BENCH PASS' $(CHECKS_BUILD)/streams/workload.log && ! grep -q '^BENCH FAIL' $(CHECKS_BUILD)/streams/workload.log \
		|| { echo "workload at $(WORKLOAD_STREAMS) streams failed, see $(CHECKS_BUILD)/streams/workload.log"; exit 1; }

# MBIST STATUS CROSSING
# The top-level testbench runs with a watch on what enters the TAP's two-bit synchronizer of done and active,
# which must change in at most one bit at every clk edge. The tap run completes runs and then asserts rst_n,
# reset_rst stops a run with rst_n and reset_trst stops one with Test-Logic-Reset.
STATUS_RUNS = tap reset_rst reset_trst

mbist-status-sim:
	$(call verilate_check,status,status_watch_top,tb/checks/status_watch_top.v tb/checks/status_watch.v \
		tb/kiviuq_rob_tb.sv $(CHECK_MODELS) $(RTL_FILES))
	for run in $(STATUS_RUNS); do \
	  $(CHECKS_BUILD)/status/obj/Vstatus_watch_top +test=$$run > $(CHECKS_BUILD)/status/$$run.log 2>&1 & \
	done; \
	wait
	@status=0; \
	for run in $(STATUS_RUNS); do \
	  echo "$$run:"; grep -E '^(STATUS|CHECK|BENCH)' $(CHECKS_BUILD)/status/$$run.log | sed 's/^/  /'; \
	  grep -q '^BENCH PASS' $(CHECKS_BUILD)/status/$$run.log && grep -q '^CHECK PASS' $(CHECKS_BUILD)/status/$$run.log \
	    || { echo "$$run run failed, see $(CHECKS_BUILD)/status/$$run.log"; status=1; }; \
	done; \
	exit $$status
