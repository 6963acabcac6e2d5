ODB ?= $(BUILD)/flow/6_final.odb
GDS ?= $(BUILD)/flow/6_final.gds
BUMPS ?= $(BUILD)/flow/bumps.csv
VIEWS ?= $(BUILD)/handoff
VIEW_CORNERS = slow fast typical
VIEW_MODES = func shift capture mbist tap
TAP_TABLE ?= flow/tap_registers.tcl
# The folder of the mode SDCs; an ECO's views read its patched copy.
CONSTRAINTS ?= constraints
STA ?= sta
RUN_VIEWS = FLOW_HOME=$(FLOW_HOME) ODB=$(ODB) VIEWS=$(VIEWS) CONSTRAINTS=$(CONSTRAINTS) $(OPENROAD) -exit -no_init -threads 4

.PHONY: handoff views view-checks check-abstract check-abstract-fails check-model check-model-fails \
  tap-registers tap-check tap-check-fails clock-skew slvt-share idle-power views-checks-fail

# HAND-OFF
# Every delivered file goes into one folder. Each check of the views runs even when another fails, and the
# manifest records the checksums with every check's verdict; make handoff fails if any check failed.
# Timing models by mode and corner; the func models keep the names without a mode.
MODEL_MODES = func shift tap
model_name = kiviuq_rob_$(if $(filter func,$(1)),,$(1)_)$(2)
HANDOFF_FILES = kiviuq_rob.gds kiviuq_rob.lef kiviuq_rob.v kiviuq_rob_supply.v \
  $(foreach corner,$(VIEW_CORNERS),kiviuq_rob_$(corner).spef) \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_name,$(mode),$(corner)).lib \
    $(call model_name,$(mode),$(corner))_early.lib)) \
  $(foreach mode,$(VIEW_MODES),kiviuq_rob_$(mode).sdc) \
  kiviuq_rob_scan_chains.tsv kiviuq_rob_scan_summary.tsv kiviuq_rob.icl kiviuq_rob.pdl kiviuq_rob_bumps.csv
VIEW_CHECKS = check-abstract check-model tap-check

handoff: $(addprefix $(VIEWS)/,$(HANDOFF_FILES))
	status=0; \
	for check in $(VIEW_CHECKS); do \
	  if $(MAKE) $$check > $(VIEWS)/$$check.log 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "check $$check $$verdict"; \
	done > $(VIEWS)/checks.txt; \
	{ echo "database $(ODB)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- rtl flow constraints || echo ' with local changes')"; \
	  cat $(VIEWS)/checks.txt; \
	  (cd $(VIEWS) && sha1sum $(HANDOFF_FILES)); } > $(VIEWS)/MANIFEST; \
	cat $(VIEWS)/checks.txt; \
	exit $$status

view-checks: $(VIEW_CHECKS)

# VIEWS
views: $(VIEWS)/kiviuq_rob.lef $(VIEWS)/kiviuq_rob.v $(VIEWS)/kiviuq_rob_supply.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kiviuq_rob_$(corner).spef) \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(call model_name,$(mode),$(corner)).lib \
    $(VIEWS)/$(call model_name,$(mode),$(corner))_early.lib)) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/kiviuq_rob_$(mode).sdc)

# The views are rebuilt when the database, the scripts that write them or the constraints change in content.
VIEW_WRITERS = flow/views_abstract.tcl flow/views_corner.tcl flow/views_model.tcl flow/views_sdc.tcl flow/views_spef.tcl \
  flow/scan_chains.tcl flow/extraction.tcl flow/corners.tcl
$(VIEWS)/views.stamp: FORCE
	@mkdir -p $(VIEWS)/scratch
	@{ sha1sum $(ODB) $(VIEW_WRITERS) $(CONSTRAINTS)/*.sdc \
	  && echo $(ODB) && $(OPENROAD) -version; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/kiviuq_rob.gds: $(GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/kiviuq_rob_bumps.csv: $(BUMPS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/kiviuq_rob.lef $(VIEWS)/kiviuq_rob.v $(VIEWS)/kiviuq_rob_supply.v &: $(VIEWS)/views.stamp
	$(RUN_VIEWS) -log $(VIEWS)/abstract.log flow/views_abstract.tcl \
	  || { rm -f $(VIEWS)/kiviuq_rob.lef $(VIEWS)/kiviuq_rob.v $(VIEWS)/kiviuq_rob_supply.v; exit 1; }

$(VIEWS)/kiviuq_rob_slow.spef $(VIEWS)/kiviuq_rob_fast.spef $(VIEWS)/kiviuq_rob_typical.spef &: $(VIEWS)/views.stamp
	$(RUN_VIEWS) -log $(VIEWS)/spef.log flow/views_spef.tcl || { rm -f $(VIEWS)/kiviuq_rob_*.spef; exit 1; }

$(VIEWS)/kiviuq_rob_%.sdc: $(VIEWS)/kiviuq_rob_slow.spef $(VIEWS)/kiviuq_rob_fast.spef
	MODE=$* $(RUN_VIEWS) -log $(VIEWS)/sdc_$*.log flow/views_sdc.tcl || { rm -f $@; exit 1; }

# The timing models of func, shift and tap are written from each mode's SDC without its driving cells, each in
# a session that loads only its own corner. Each mode and corner has a late library for setup and an early one
# for hold.
$(VIEWS)/scratch/%_model.sdc: $(VIEWS)/kiviuq_rob_%.sdc
	grep -v '^set_driving_cell ' $< > $@

define MODEL_RULE
$(VIEWS)/$(call model_name,$(1),$(2)).lib $(VIEWS)/$(call model_name,$(1),$(2))_early.lib &: \
  $(VIEWS)/scratch/$(1)_model.sdc $(VIEWS)/kiviuq_rob_$(2).spef flow/views_model.tcl flow/views_model_common.tcl
	MODE=$(1) CORNER=$(2) MODEL=$(call model_name,$(1),$(2)) $$(RUN_VIEWS) -log $(VIEWS)/model_$(1)_$(2).log \
	  flow/views_model.tcl \
	  || { rm -f $(VIEWS)/$(call model_name,$(1),$(2)).lib $(VIEWS)/$(call model_name,$(1),$(2))_early.lib; exit 1; }
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call MODEL_RULE,$(mode),$(corner)))))

# SCAN CHAINS
$(VIEWS)/kiviuq_rob_scan_chains.tsv $(VIEWS)/kiviuq_rob_scan_summary.tsv &: $(VIEWS)/views.stamp
	CHAIN_FILE=$(VIEWS)/kiviuq_rob_scan_chains.tsv CHAIN_SUMMARY=$(VIEWS)/kiviuq_rob_scan_summary.tsv \
	  $(RUN_VIEWS) -log $(VIEWS)/scan_chains.log flow/scan_chains.tcl \
	  || { rm -f $(VIEWS)/kiviuq_rob_scan_*.tsv; exit 1; }

# TAP AND MEMORY BIST
# One table gives the test team's ICL and PDL and the constants of the MBIST testbench. Generating checks the
# table against the RTL first. The testbench's copy is committed, and tap-check fails when it is not the one
# the table gives now.
TAP_SCRATCH = $(VIEWS)/scratch/tap
$(VIEWS)/kiviuq_rob.icl $(VIEWS)/kiviuq_rob.pdl &: $(TAP_TABLE) flow/tap_views.tcl rtl/rob_tap.v rtl/kiviuq_rob.v rtl/rob_bank.v
	tclsh flow/tap_views.tcl $(TAP_TABLE) rtl $(TAP_SCRATCH)
	cp $(TAP_SCRATCH)/kiviuq_rob.icl $(TAP_SCRATCH)/kiviuq_rob.pdl $(VIEWS)/

tap-check:
	tclsh flow/tap_views.tcl $(TAP_TABLE) rtl $(TAP_SCRATCH)
	cmp $(TAP_SCRATCH)/tap_registers.vh tb/netlist/tap_registers.vh \
	  || { echo "tb/netlist/tap_registers.vh is not what $(TAP_TABLE) gives: run make tap-registers"; exit 1; }

tap-registers:
	tclsh flow/tap_views.tcl $(TAP_TABLE) rtl $(TAP_SCRATCH)
	cp $(TAP_SCRATCH)/tap_registers.vh tb/netlist/tap_registers.vh

# The check must refuse a table whose status register sits on another opcode with two bits swapped.
tap-check-fails:
	rm -rf $(VIEWS)/scratch/tap_damaged
	mkdir -p $(VIEWS)/scratch/tap_damaged
	tclsh tests/cases/damage_tap_registers.tcl $(TAP_TABLE) $(VIEWS)/scratch/tap_damaged/tap_registers.tcl
	! tclsh flow/tap_views.tcl $(VIEWS)/scratch/tap_damaged/tap_registers.tcl rtl $(VIEWS)/scratch/tap_damaged \
	  > $(VIEWS)/scratch/tap_damaged/check.log 2>&1
	cat $(VIEWS)/scratch/tap_damaged/check.log
	grep -q "MBIST_STATUS: RTL opcode 1001, table 1010" $(VIEWS)/scratch/tap_damaged/check.log
	grep -q "MBIST_STATUS.pass: RTL bits 0:0, table 1:1" $(VIEWS)/scratch/tap_damaged/check.log

# ABSTRACT
# Pins on their edges and layers, supply pins on M8 and M9 under the bumps, obstructions over the contents.
check-abstract: $(VIEWS)/kiviuq_rob.lef $(BUMPS)
	BUMPS=$(BUMPS) $(RUN_VIEWS) -log $(VIEWS)/check_abstract.log flow/views_lef_check.tcl

# The check must fail on a copy with one south pin moved to the west edge and an M9 obstruction.
check-abstract-fails: $(VIEWS)/kiviuq_rob.lef $(BUMPS)
	rm -rf $(VIEWS)/scratch/abstract_damaged
	mkdir -p $(VIEWS)/scratch/abstract_damaged
	tclsh tests/cases/damage_abstract.tcl $(VIEWS)/kiviuq_rob.lef $(VIEWS)/scratch/abstract_damaged/kiviuq_rob.lef
	! FLOW_HOME=$(FLOW_HOME) ODB=$(ODB) BUMPS=$(BUMPS) VIEWS=$(VIEWS)/scratch/abstract_damaged $(OPENROAD) -exit -no_init \
	  -threads 4 -log $(VIEWS)/scratch/abstract_damaged/check.log flow/views_lef_check.tcl
	grep -q "req_valid is on the left edge in M4, expected the bottom edge in M5" $(VIEWS)/scratch/abstract_damaged/check.log
	grep -q "M9 is obstructed" $(VIEWS)/scratch/abstract_damaged/check.log

# TIMING MODEL
# Each mode's and corner's model is timed in a wrapper, with no derate of its own, against the flat database
# timed with the SDC's derates: port slack in setup and hold, and the clock insertion. The check fails above
# MODEL_TOLERANCE_PS.
MODEL_TOLERANCE_PS ?= 10
MODEL_CHECK_CORNERS ?= slow fast
MODEL_CHECKS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(mode)_$(corner)))
check-model: $(foreach check,$(MODEL_CHECKS),$(VIEWS)/scratch/model_check_$(check).txt)
	cat $^

define MODEL_CHECK_RULE
$(VIEWS)/scratch/model_check_$(1)_$(2).txt: $(VIEWS)/$(call model_name,$(1),$(2)).lib \
  $(VIEWS)/$(call model_name,$(1),$(2))_early.lib $(VIEWS)/kiviuq_rob_$(2).spef $(VIEWS)/kiviuq_rob.v \
  $(VIEWS)/scratch/$(1)_model.sdc flow/views_model_flat.tcl flow/views_model_compare.tcl flow/views_model_common.tcl
	rm -f $$@
	MODE=$(1) CORNER=$(2) $$(RUN_VIEWS) -log $(VIEWS)/model_flat_$(1)_$(2).log flow/views_model_flat.tcl
	MODE=$(1) CORNER=$(2) MODEL=$(call model_name,$(1),$(2)) MODEL_TOLERANCE_PS=$$(MODEL_TOLERANCE_PS) VIEWS=$(VIEWS) \
	  $$(STA) -no_init -exit flow/views_model_compare.tcl > $(VIEWS)/model_compare_$(1)_$(2).log 2>&1; status=$$$$?; \
	  sed -n 's/^RESULT //p' $(VIEWS)/model_compare_$(1)_$(2).log > $$@.new; \
	  grep -E "^ERROR" $(VIEWS)/model_compare_$(1)_$(2).log | head -20; \
	  grep -q "^CHECK PASS" $(VIEWS)/model_compare_$(1)_$(2).log && [ $$$$status -eq 0 ] || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call MODEL_CHECK_RULE,$(mode),$(corner)))))

# The func models must fail when the slow model is held against the fast database, when the late library is
# read for hold, and when the fast model's input checks and clock tree paths are the tool's own, without
# derates.
DAMAGED_MODEL = $(VIEWS)/scratch/model_damaged
COMPARE_DAMAGED = MODE=func CORNER=fast MODEL=kiviuq_rob_fast MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) \
  VIEWS=$(DAMAGED_MODEL) $(STA) -no_init -exit flow/views_model_compare.tcl
check-model-fails: $(VIEWS)/kiviuq_rob_slow.lib $(VIEWS)/kiviuq_rob_slow_early.lib $(VIEWS)/scratch/model_check_func_fast.txt
	rm -rf $(DAMAGED_MODEL)
	mkdir -p $(DAMAGED_MODEL)/scratch
	cp $(VIEWS)/kiviuq_rob.v $(DAMAGED_MODEL)/
	cp $(VIEWS)/scratch/ports_flat_func_fast_*.tsv $(VIEWS)/scratch/model_flat_func_fast.sdc $(DAMAGED_MODEL)/scratch/
	cp $(VIEWS)/kiviuq_rob_slow.lib $(DAMAGED_MODEL)/kiviuq_rob_fast.lib
	cp $(VIEWS)/kiviuq_rob_slow_early.lib $(DAMAGED_MODEL)/kiviuq_rob_fast_early.lib
	! $(COMPARE_DAMAGED) > $(DAMAGED_MODEL)/compare_slow.log 2>&1
	grep -E "^(RESULT|ERROR)" $(DAMAGED_MODEL)/compare_slow.log | head -12
	grep -q "above $(MODEL_TOLERANCE_PS) ps" $(DAMAGED_MODEL)/compare_slow.log
	cp $(VIEWS)/kiviuq_rob_fast.lib $(DAMAGED_MODEL)/kiviuq_rob_fast.lib
	cp $(VIEWS)/kiviuq_rob_fast.lib $(DAMAGED_MODEL)/kiviuq_rob_fast_early.lib
	! $(COMPARE_DAMAGED) > $(DAMAGED_MODEL)/compare_late.log 2>&1
	grep -E "^(RESULT|ERROR)" $(DAMAGED_MODEL)/compare_late.log | head -6
	grep -q "func_fast_hold_largest_difference_ps = [1-9]" $(DAMAGED_MODEL)/compare_late.log
	for suffix in "" _early; do \
	  tclsh tests/cases/damage_model.tcl $(VIEWS)/kiviuq_rob_fast$$suffix.lib $(VIEWS)/scratch/tool_func_fast.lib \
	    $(DAMAGED_MODEL)/kiviuq_rob_fast$$suffix.lib || exit 1; \
	done
	! $(COMPARE_DAMAGED) > $(DAMAGED_MODEL)/compare_underated.log 2>&1
	grep -E "^(RESULT|ERROR)" $(DAMAGED_MODEL)/compare_underated.log | head -12
	sed -n 's/^RESULT //p' $(DAMAGED_MODEL)/compare_underated.log | grep -q "^func_fast_port_arcs_above_tolerance = [1-9]"

# CLOCK SKEW
# The two modes are measured in sessions of their own, side by side, and the figure file is written from both
# even when one fails.
CLOCK_SKEW_MAX_PS ?= 80
clock-skew: $(VIEWS)/kiviuq_rob_slow.spef $(VIEWS)/kiviuq_rob_fast.spef
	rm -f $(VIEWS)/clock_skew.txt $(VIEWS)/scratch/clock_skew_*.txt
	for mode in func shift; do \
	  MODE=$$mode CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) $(RUN_VIEWS) -log $(VIEWS)/clock_skew_$$mode.log \
	    flow/clock_skew.tcl > /dev/null & \
	  sessions="$$sessions $$!"; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	cat $(VIEWS)/scratch/clock_skew_func.txt $(VIEWS)/scratch/clock_skew_shift.txt > $(VIEWS)/clock_skew.txt; \
	cat $(VIEWS)/clock_skew.txt; \
	grep -h -E "above|not measured|^Error" $(VIEWS)/clock_skew_func.log $(VIEWS)/clock_skew_shift.log; \
	exit $$status

# SLVT SHARE
SLVT_MAX_PCT ?= 32
slvt-share:
	@mkdir -p $(VIEWS)
	SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(RUN_VIEWS) -log $(VIEWS)/slvt_share.log flow/slvt_share.tcl

# IDLE POWER
# Activity of the bench's idle and workload runs on the final netlist, from make netlist-vcd.
NETSIM = $(BUILD)/netsim
IDLE_VCD ?= $(NETSIM)/idle.vcd
WORKLOAD_VCD ?= $(NETSIM)/workload.vcd
VCD_SCOPE_FILE ?= $(NETSIM)/vcd_scope.txt
IDLE_POWER_MAX_PCT ?= 15
POWER_CORNER ?= typical
idle-power: $(VIEWS)/kiviuq_rob_func.sdc $(VIEWS)/kiviuq_rob_slow.spef
	IDLE_VCD=$(IDLE_VCD) WORKLOAD_VCD=$(WORKLOAD_VCD) VCD_SCOPE_FILE=$(VCD_SCOPE_FILE) CORNER=$(POWER_CORNER) \
	  IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) $(RUN_VIEWS) -log $(VIEWS)/idle_power.log flow/idle_power.tcl

# FAILING INPUTS
# The skew and SLVT checks must fail on a copy of the database with every cell swapped to SLVT and one flop
# clocked behind eight buffers, and the power check must fail without its activity files, each for that reason.
DAMAGED_VIEWS = $(VIEWS)/scratch/damaged
views-checks-fail:
	rm -rf $(DAMAGED_VIEWS)
	mkdir -p $(DAMAGED_VIEWS)
	ODB=$(ODB) DAMAGED=$(DAMAGED_VIEWS)/damaged.odb $(OPENROAD) -exit -no_init -threads 4 tests/cases/damage_views.tcl
	! $(MAKE) slvt-share ODB=$(DAMAGED_VIEWS)/damaged.odb VIEWS=$(DAMAGED_VIEWS)
	grep "SLVT share above" $(DAMAGED_VIEWS)/slvt_share.log
	! $(MAKE) clock-skew ODB=$(DAMAGED_VIEWS)/damaged.odb VIEWS=$(DAMAGED_VIEWS)
	grep "clk skew in func .* above" $(DAMAGED_VIEWS)/clock_skew_func.log
	! $(MAKE) idle-power IDLE_VCD=$(DAMAGED_VIEWS)/idle.vcd
	grep "missing $(DAMAGED_VIEWS)/idle.vcd" $(VIEWS)/idle_power.log
