BUILD ?= build
SIGNOFF_CONFIG := signoff/kiviuq_rob.toml
THREADS ?= 8

.PHONY: all bench mutants coverage early ci signoff clean check-floorplan-fails

all: place

-include model/murphi/model.mk
include flow/flow.mk
include tb/netlist.mk
include flow/views.mk
include tb/checks.mk

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# CONSTRAINTS ON THE PLACED DATABASE
early: $(BUILD)/flow/3_1_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_1_gpl.odb --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
ci: bench mutants coverage mbist-status-sim streams-workload-sim paced-blocks-sim clock-gate-sim clock-gate-sim-fails gpl check-floorplan check-floorplan-fails early

# FULL SIGN-OFF
# Every result is rebuilt from the committed files, then every sign-off check runs and, beside it, the
# project's own checks of the final database and netlist, one after another, logged to own_checks.log. All of
# them run even when one fails. The sign-off's timing audits take about an hour a mode on this block, which
# the own checks fit into.
OWN_CHECKS = scan-chains scan-enable-proof test-point-proof scan-sim xprop-sim mbist-sim latency-sim netlist-vcd clock-gate-netsim clock-skew slvt-share idle-power area-report

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures. make does not hand
# its -o options to the own checks' make: give them again in OWN_MAKE_ARGS.
OWN_MAKE_ARGS ?=
SIGNOFF_ARGS ?=

signoff: $(BUILD)/flow/6_final.gds $(BUILD)/flow/power_sources.toml
	@mkdir -p $(BUILD)
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) $(OWN_MAKE_ARGS) > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { status=1; echo "own checks failed, see $(BUILD)/own_checks.log"; }; \
	grep -E "^(make: \*\*\*|[a-z_]+ = )" $(BUILD)/own_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
