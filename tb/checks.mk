CHECKS_BUILD ?= $(BUILD)/checks
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
VERILATOR ?= verilator
WORKLOAD_STREAMS ?= 12

.PHONY: streams-workload-sim mbist-status-sim paced-blocks-sim port-loss-sim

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

# LONG PACED ROW-HIT BLOCKS
# The workload's paced phase at the channel's rate, sectors on random ports, made long enough (244,800 cycles
# after 1,500 to settle) to show a shortfall of 0.1%, one run for each requester count. PACED_STREAMS gives the
# stream counts; at each, PACED_COUNTS_n the requester counts (hex digits), each count in a process of its own.
# The defaults are the counts that fell behind before the write issue's pick looked at both ports: 5 at 6
# streams, 5, 8 and 9 at 12. PACED_COUNTS_6="2 3 4 5 6" PACED_COUNTS_12="7 8 9 a b c" runs every count.
PACED_CYCLES ?= 244800
PACED_STREAMS ?= 6 12
PACED_COUNTS_6 ?= 5
PACED_COUNTS_12 ?= 5 8 9
PACED_JOBS ?= 6

define PACED_BUILD
paced-build-$(1):
	mkdir -p $$(CHECKS_BUILD)/paced_$(1)
	sed 's/^  kiviuq_rob dut (/  kiviuq_rob #(.NUM_STREAMS($(1))) dut (/' tb/kiviuq_rob_tb.sv \
		> $$(CHECKS_BUILD)/paced_$(1)/kiviuq_rob_tb.sv
	grep -q 'NUM_STREAMS($(1))) dut' $$(CHECKS_BUILD)/paced_$(1)/kiviuq_rob_tb.sv \
		|| { echo "no dut instance found in tb/kiviuq_rob_tb.sv to set NUM_STREAMS on"; exit 1; }
	$$(call verilate_check,paced_$(1),kiviuq_rob_tb,$$(CHECK_MODELS) $$(RTL_FILES) $$(CHECKS_BUILD)/paced_$(1)/kiviuq_rob_tb.sv)
endef
$(foreach streams,$(PACED_STREAMS),$(eval $(call PACED_BUILD,$(streams))))

paced-blocks-sim: $(addprefix paced-build-,$(PACED_STREAMS))
	@for streams in $(PACED_STREAMS); do \
	  case $$streams in 6) counts="$(PACED_COUNTS_6)";; 12) counts="$(PACED_COUNTS_12)";; *) echo "no counts for $$streams streams"; exit 1;; esac; \
	  for count in $$counts; do echo "$$streams $$count"; done; \
	done | xargs -P $(PACED_JOBS) -n 2 sh -c '$(CHECKS_BUILD)/paced_$$0/obj/Vkiviuq_rob_tb +test=workload \
	  +paced_cycles=$(PACED_CYCLES) +paced_counts=$$1 > $(CHECKS_BUILD)/paced_$$0/count_$$1.log 2>&1; true'
	@status=0; \
	for streams in $(PACED_STREAMS); do \
	  case $$streams in 6) counts="$(PACED_COUNTS_6)";; 12) counts="$(PACED_COUNTS_12)";; esac; \
	  for count in $$counts; do \
	    log=$(CHECKS_BUILD)/paced_$$streams/count_$$count.log; \
	    echo "$$streams streams, requesters 0x$$count:"; \
	    grep -E "^workload .*requesters at the channel's rate|^BENCH" $$log | tail -n 4 | sed 's/^/  /'; \
	    grep -q "NUM_STREAMS $$streams," $$log || { echo "  the ID register does not read NUM_STREAMS $$streams"; status=1; }; \
	    grep -q "^workload $$(printf '%d' 0x$$count) requesters at the channel's rate: .* in $(PACED_CYCLES) cycles" $$log \
	      || { echo "  no long paced phase in $$log"; status=1; }; \
	    grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || { echo "  failed, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# LOST WRITE CYCLES OF THE RETURN PORTS
# The long paced phases at 12 streams with a count of each port's cycles that hold waiting sectors and write
# none, by cause (the release read, or port 0's write of the macro), printed at the end of each paced window.
# LOSS_COUNTS gives the requester counts (hex digits).
LOSS_COUNTS ?= 5 8 9

port-loss-sim:
	mkdir -p $(CHECKS_BUILD)/loss
	sed 's/^  kiviuq_rob dut (/  kiviuq_rob #(.NUM_STREAMS(12)) dut (/' tb/kiviuq_rob_tb.sv > $(CHECKS_BUILD)/loss/kiviuq_rob_tb.sv
	grep -q 'NUM_STREAMS(12)) dut' $(CHECKS_BUILD)/loss/kiviuq_rob_tb.sv \
		|| { echo "no dut instance found in tb/kiviuq_rob_tb.sv to set NUM_STREAMS on"; exit 1; }
	$(call verilate_check,loss,port_loss_top,tb/checks/port_loss_top.v tb/checks/port_loss.sv \
		$(CHECKS_BUILD)/loss/kiviuq_rob_tb.sv $(CHECK_MODELS) $(RTL_FILES))
	for count in $(LOSS_COUNTS); do \
	  $(CHECKS_BUILD)/loss/obj/Vport_loss_top +test=workload +paced_cycles=$(PACED_CYCLES) +paced_counts=$$count \
	    > $(CHECKS_BUILD)/loss/count_$$count.log 2>&1 & \
	done; wait
	@status=0; \
	for count in $(LOSS_COUNTS); do \
	  log=$(CHECKS_BUILD)/loss/count_$$count.log; \
	  echo "requesters 0x$$count:"; \
	  grep -E "^workload $$(printf '%d' 0x$$count) requesters at the channel's rate: .* in $(PACED_CYCLES) cycles" $$log | sed 's/^/  /'; \
	  grep "^PORT LOSS $(PACED_CYCLES) cycles" $$log | sed 's/^/  /'; \
	  grep -q "^PORT LOSS $(PACED_CYCLES) cycles" $$log || { echo "  no count for the long phase in $$log"; status=1; }; \
	  grep -E "^BENCH" $$log | sed 's/^/  /'; \
	done; \
	exit $$status
