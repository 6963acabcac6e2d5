BUILD ?= build
FLOW_BUILD = $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
NUM_STREAMS ?= 6
# Die height for 54% utilization of the cells after the clock tree, taps and macros (the area report of the
# clock tree database at 165 um gave 173.0 um). It is a whole number of rows. The width is 1.5 times the height.
DIE_HEIGHT ?= 173.34

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD)
RUN_OPENROAD = $(FLOW_ENV) $(OPENROAD) -exit -no_init -threads 8

.PHONY: synth floorplan place gpl scan cts hold eco-swap-map grt grt-hold grt-repair route slew eco final gds scan-chains scan-enable-proof scan-enable-proof-fails test-point-proof test-point-proof-fails area-report check-floorplan place-report FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/power_sources.toml
place: $(FLOW_BUILD)/3_place.odb
gpl: $(FLOW_BUILD)/3_1_gpl.odb

# STAMPS
# A stamp holds the sha1sums of a stage's inputs, its settings and the tool's version. It is rewritten only when
# that text changes, so a stage reruns on new content, never on a new date alone.
define stamp
	@mkdir -p $(FLOW_BUILD)
	@{ sha1sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage that fails, or whose log shows a constraint that matches nothing or an unconstrained endpoint, leaves
# no checkpoint behind.
define run_stage
	$(1) -log $(basename $@).log $(2) || { rm -f $@; exit 1; }
	@if grep -E "STA-0363|STA-0473|unconstrained endpoints|missing set_(input|output)_delay" $(basename $@).log; then rm -f $@; exit 1; fi
endef

# SYNTHESIS
$(FLOW_BUILD)/1_synth.stamp: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),NUM_STREAMS=$(NUM_STREAMS) $(shell $(YOSYS) -V))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	$(FLOW_ENV) NUM_STREAMS=$(NUM_STREAMS) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl \
	  || { rm -f $@; exit 1; }

# FLOORPLAN
$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/corners.tcl $(wildcard constraints/*.sdc),DIE_HEIGHT=$(DIE_HEIGHT) $(shell $(OPENROAD) -version))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(call run_stage,DIE_HEIGHT=$(DIE_HEIGHT) $(RUN_OPENROAD),flow/floorplan.tcl)

# Feed points for the sign-off drop analysis, under each bump's pad
$(FLOW_BUILD)/power_sources.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_BUILD)/bumps.csv flow/power_sources.tcl,$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/power_sources.toml: $(FLOW_BUILD)/power_sources.stamp
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/power_sources.log flow/power_sources.tcl || { rm -f $@; exit 1; }

# PLACEMENT
# Global placement is a stage of its own, since CI stops there.
$(FLOW_BUILD)/3_1_gpl.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/place_gpl.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_BUILD)/3_1_gpl.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/place_gpl.tcl)

$(FLOW_BUILD)/3_place.stamp: $(FLOW_BUILD)/3_1_gpl.odb FORCE
	$(call stamp,$< flow/place.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/place.tcl)

# SCAN CHAINS
$(FLOW_BUILD)/3_scan.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/scan.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/scan.tcl)

scan: $(FLOW_BUILD)/3_scan.odb

# CLOCK TREES
$(FLOW_BUILD)/4_cts.stamp: $(FLOW_BUILD)/3_scan.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/cts.tcl)

cts: $(FLOW_BUILD)/4_cts.odb

# HOLD REPAIR
# The hold buffers are paid from the func setup slack, measured first in a session of its own.
$(FLOW_BUILD)/5_0_hold.stamp: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/hold_stage.tcl flow/hold.tcl flow/setup_slack.tcl flow/setup_budget.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/5_0_hold.odb: $(FLOW_BUILD)/5_0_hold.stamp
	ODB=$(FLOW_BUILD)/4_cts.odb SLACK_FILE=$(FLOW_BUILD)/4_cts_setup_slack.txt $(RUN_OPENROAD) \
	  -log $(FLOW_BUILD)/4_cts_setup_slack.log flow/setup_slack.tcl || { rm -f $@; exit 1; }
	$(call run_stage,$(RUN_OPENROAD),flow/hold_stage.tcl)

hold: $(FLOW_BUILD)/5_0_hold.odb

# ROUTING
$(FLOW_BUILD)/5_1_grt.stamp: $(FLOW_BUILD)/5_0_hold.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/grt_layers.tcl flow/setup_budget.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/global_route.tcl)

# Hold is repaired again on global-route estimates, in a session of its own, paid from the setup slack that
# the global-route stage measured.
$(FLOW_BUILD)/5_1_hold.stamp: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< $(FLOW_BUILD)/5_1_grt_setup_slack.txt flow/grt_hold.tcl flow/grt_layers.tcl flow/hold.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/5_1_hold.odb: $(FLOW_BUILD)/5_1_hold.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/grt_hold.tcl)

# Design rules are repaired again after the hold buffers, in a session of their own.
$(FLOW_BUILD)/5_1_repair.stamp: $(FLOW_BUILD)/5_1_hold.odb FORCE
	$(call stamp,$< flow/grt_repair.tcl flow/grt_layers.tcl flow/corners.tcl constraints/func.sdc,$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/5_1_repair.odb: $(FLOW_BUILD)/5_1_repair.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/grt_repair.tcl)

$(FLOW_BUILD)/5_2_route.stamp: $(FLOW_BUILD)/5_1_repair.odb FORCE
	$(call stamp,$< flow/detail_route.tcl flow/fill.tcl,$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.stamp
	$(call run_stage,$(RUN_OPENROAD),flow/detail_route.tcl)

# SLEW ON THE ROUTED DATABASE
# flow/slew_spef.tcl extracts the wires, flow/slew_repair.tcl repairs the design rules on them with new buffers
# and leaves the changed nets without wires, and flow/slew_route.tcl routes those nets, each in a session of its
# own. Each round starts from the previous one's database; a round that finds nothing to repair ends the stage.
# The ECO's swaps for clock skew, setup and hold come after it, on the final wires.
SLEW_ROUNDS ?= 3
$(FLOW_BUILD)/5_2_slew.stamp: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call stamp,$< flow/slew_spef.tcl flow/slew_repair.tcl flow/slew_route.tcl flow/fill.tcl flow/grt_layers.tcl flow/extraction.tcl flow/corners.tcl constraints/func.sdc,SLEW_ROUNDS=$(SLEW_ROUNDS) $(shell $(OPENROAD) -version))

$(FLOW_BUILD)/5_2_slew.odb: $(FLOW_BUILD)/5_2_slew.stamp
	rm -f $@ $(FLOW_BUILD)/5_2_slew_*
	source=$(FLOW_BUILD)/5_2_route.odb; \
	for round in $$(seq $(SLEW_ROUNDS)); do \
	  stem=$(FLOW_BUILD)/5_2_slew_$$round; \
	  SLEW_SOURCE=$$source SLEW_SPEF=$${stem}.spef $(RUN_OPENROAD) -log $${stem}_spef.log flow/slew_spef.tcl || exit 1; \
	  SLEW_SPEF=$${stem}.spef SLEW_SOURCE=$$source SLEW_TARGET=$${stem}_grt.odb SLEW_CHANGED=$${stem}_nets.txt $(RUN_OPENROAD) \
	    -log $${stem}_repair.log flow/slew_repair.tcl || exit 1; \
	  if grep -E "STA-0363|STA-0473" $${stem}_repair.log; then exit 1; fi; \
	  if [ ! -s $${stem}_nets.txt ]; then break; fi; \
	  SLEW_SOURCE=$${stem}_grt.odb SLEW_TARGET=$${stem}.odb SLEW_CHANGED=$${stem}_nets.txt $(RUN_OPENROAD) \
	    -log $${stem}_route.log flow/slew_route.tcl || exit 1; \
	  source=$${stem}.odb; \
	done; \
	cp $$source $@

slew: $(FLOW_BUILD)/5_2_slew.odb

# The ECO on the routed database swaps threshold flavours in the clock tree and on the failing setup and hold
# paths, and cuts the grid's rails back from the macros; it changes no routed wire. flow/eco.tcl chooses the
# swaps in func and mbist, flow/eco_scan_hold.tcl adds those for scan hold in shift and then capture, each mode
# in a session of its own, and flow/eco_apply.tcl makes them on the routed database. The extracted wires are
# kept between the sessions and removed at the end.
$(FLOW_BUILD)/5_3_eco.stamp: $(FLOW_BUILD)/5_2_slew.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_scan_hold.tcl flow/flavours.tcl flow/eco_apply.tcl flow/trim_rails.tcl flow/extraction.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.stamp
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/5_3_eco_choose.log flow/eco.tcl || { rm -f $@; exit 1; }
	for mode in shift capture; do \
	  MODE=$$mode $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_3_eco_scan_hold_$$mode.log flow/eco_scan_hold.tcl || { rm -f $@; exit 1; }; \
	done
	rm -f $(FLOW_BUILD)/5_3_eco_rcx.spef
	$(call run_stage,$(RUN_OPENROAD),flow/eco_apply.tcl)

# A map of the ECO's swaps on the final database (runs/close-pass-swaps.png was made so).
eco-swap-map: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/eco_swap_map.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/5_3_eco_swaps.tsv \
	  $(FLOW_HOME)/platforms/asap7/lef $(FLOW_BUILD)/6_final_swaps.png

grt: $(FLOW_BUILD)/5_1_grt.odb
grt-hold: $(FLOW_BUILD)/5_1_hold.odb
grt-repair: $(FLOW_BUILD)/5_1_repair.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb

# FINAL DATABASE AND GDS
$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< flow/final.tcl flow/extraction.tcl flow/corners.tcl $(wildcard constraints/*.sdc),$(shell $(OPENROAD) -version))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD),flow/final.tcl)

$(FLOW_BUILD)/6_final_gds.stamp: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.def flow/stream_gds.py,$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final_gds.stamp
	$(FLOW_ENV) $(PYTHON_EXE) flow/stream_gds.py > $(FLOW_BUILD)/6_final_gds.log 2>&1 || { rm -f $@; cat $(FLOW_BUILD)/6_final_gds.log; exit 1; }

final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# PROOF OF THE SI CUT
# The functional modes cut every path into SI. This traces each scan flop's SE back to scan_en.
PROOF_ODB ?= $(FLOW_BUILD)/6_final.odb
scan-enable-proof: $(PROOF_ODB)
	ODB=$(PROOF_ODB) $(RUN_OPENROAD) flow/scan_enable_proof.tcl

# The proof must fail on a database in which one SE is driven from elsewhere.
scan-enable-proof-fails: $(PROOF_ODB)
	ODB=$(PROOF_ODB) DAMAGED=$(FLOW_BUILD)/damaged_enable.odb $(RUN_OPENROAD) tests/cases/damage_scan_enable.tcl
	if ODB=$(FLOW_BUILD)/damaged_enable.odb $(RUN_OPENROAD) flow/scan_enable_proof.tcl; then \
	  echo "scan_enable_proof passed a damaged database"; exit 1; fi

# PROOF OF THE TEST-POINT CUT
# With scan_mode and scan_en held at 0, as in func, mbist and tap, no next state of a register, latch or clock
# gate, no macro input and no port of the final netlist may depend on the 9 test-point flops. The proof cuts
# every register, latch, clock gate and macro of the netlist and shows with ABC that two copies, which differ
# only in the test-point values, agree on all of them. It holds for every MBIST and TAP state, so one run covers
# the three modes, and the mbist cut of the paths into those flops rests on it.
PROOF_NETLIST ?= $(FLOW_BUILD)/6_final.v
RUN_TEST_POINT_PROOF = $(FLOW_ENV) YOSYS_MAX_THREADS=4 $(YOSYS) -q
test-point-proof: $(PROOF_NETLIST)
	NETLIST=$(PROOF_NETLIST) $(RUN_TEST_POINT_PROOF) -l $(FLOW_BUILD)/test_point_proof.log -c flow/test_point_proof.tcl

# The proof must fail on a copy of the netlist in which one MBIST fail flag takes a test-point flop's output,
# naming that flag, and on the final netlist with scan_mode at 1, where the read-data multiplexers pass the
# test points on.
test-point-proof-fails: $(PROOF_ODB) $(PROOF_NETLIST)
	ODB=$(PROOF_ODB) DAMAGED=$(FLOW_BUILD)/damaged_test_point.v $(RUN_OPENROAD) tests/cases/damage_test_point.tcl
	if NETLIST=$(FLOW_BUILD)/damaged_test_point.v $(RUN_TEST_POINT_PROOF) -l $(FLOW_BUILD)/test_point_damaged.log \
	  -c flow/test_point_proof.tcl; then echo "test_point_proof passed a damaged netlist"; exit 1; fi
	grep -E 'ERROR: banks\[0\]\.data_bank\.bist_fail\[0\]_reg\.D differs .*banks\[0\]\.data_bank\.g_half\[0\]\.test_point_q_reg' \
	  $(FLOW_BUILD)/test_point_damaged.log
	if SCAN_MODE=1 NETLIST=$(PROOF_NETLIST) $(RUN_TEST_POINT_PROOF) -l $(FLOW_BUILD)/test_point_capture.log \
	  -c flow/test_point_proof.tcl; then echo "test_point_proof found no observation with scan_mode at 1"; exit 1; fi

# AREA AND OUTLINE
# Cell and macro area of the final database, and the outline that would hold them at 54% utilization.
area-report: $(FLOW_BUILD)/6_final.odb
	ODB=$< AREA_FILE=$(FLOW_BUILD)/area.txt $(RUN_OPENROAD) flow/area_report.tcl

# CHECKS
# The hand-off's scan chain definition, traced from the final database, with its own checks of the chains.
SCAN_ODB ?= $(FLOW_BUILD)/6_final.odb
scan-chains: $(SCAN_ODB)
	ODB=$(SCAN_ODB) CHAIN_FILE=$(FLOW_BUILD)/scan_chains.tsv $(RUN_OPENROAD) flow/scan_chains.tcl

check-floorplan: $(FLOW_BUILD)/3_1_gpl.odb
	ODB=$< GLOBAL_PLACEMENT=1 $(RUN_OPENROAD) flow/check_floorplan.tcl

# Picture, timing summary and a trial global route of the placed design
place-report: $(FLOW_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) -log $(FLOW_BUILD)/3_place_report.log flow/report_place.tcl

# The floorplan check must fail on a database with a turned macro, a cell in a keep-out and a misplaced pin.
check-floorplan-fails: $(FLOW_BUILD)/3_1_gpl.odb
	ODB=$< $(RUN_OPENROAD) tests/cases/damage_floorplan.tcl
	if ODB=$(FLOW_BUILD)/damaged.odb GLOBAL_PLACEMENT=1 $(RUN_OPENROAD) flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a damaged database"; exit 1; fi

# HOLD GAP
# Hold slack of every endpoint by mode and corner, on the design repair database with global-route estimates
# made as the hold repair after global routing makes them, and on the detailed-route database with extracted
# wires, then their difference. The databases are read where they lie and are not prerequisites, so the target
# never rebuilds or stamps a stage of a build folder that another run is reading. A session takes about 5 GB
# with 4 threads, so the target is run with -j 2 at most.
HOLD_GAP_DIR ?= $(BUILD)/hold_gap
HOLD_GAP_ESTIMATED ?= $(FLOW_BUILD)/5_1_repair.odb
HOLD_GAP_ROUTED ?= $(FLOW_BUILD)/5_2_route.odb
HOLD_GAP_SESSIONS = $(foreach mode,func shift capture,$(foreach corner,fast slow,estimated_$(mode)_$(corner) routed_$(mode)_$(corner)))
RUN_HOLD_GAP = $(FLOW_ENV) $(OPENROAD) -exit -no_init -threads 4

# Margins of the hold repair on global-route estimates (flow/grt_hold.tcl)
HOLD_GAP_MARGINS = func=10 shift=15 capture=10

define hold_gap_session
	@mkdir -p $(HOLD_GAP_DIR)
	ODB=$(1) PARASITICS=$(2) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TABLE=$@ \
	  $(if $(filter func_fast,$*),CELL_FILE=$(HOLD_GAP_DIR)/$(3)_cells.tsv) \
	  $(RUN_HOLD_GAP) -log $(basename $@).log flow/hold_gap.tcl > /dev/null \
	  || { rm -f $@; tail -3 $(basename $@).log; exit 1; }
endef

$(HOLD_GAP_DIR)/estimated_%.tsv: FORCE
	$(call hold_gap_session,$(HOLD_GAP_ESTIMATED),global_route,estimated)

$(HOLD_GAP_DIR)/routed_%.tsv: FORCE
	$(call hold_gap_session,$(HOLD_GAP_ROUTED),extracted,routed)

# The gap is extracted slack less estimated slack. gap>margin counts the endpoints that lost more than the
# repair's margin, missed those that met the margin on estimates and miss hold on the extracted wires.
.PHONY: hold-gap
hold-gap: $(addprefix $(HOLD_GAP_DIR)/,$(addsuffix .tsv,$(HOLD_GAP_SESSIONS)))
	$(PYTHON_EXE) flow/hold_gap_compare.py $(HOLD_GAP_DIR) $(HOLD_GAP_MARGINS)
