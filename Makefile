BUILD ?= build
SIGNOFF_CONFIG := signoff/kiviuq_rob.toml
THREADS ?= 8

.PHONY: all bench mutants coverage early ci signoff clean check-floorplan-fails

all: place

-include model/murphi/model.mk
include flow/flow.mk
include tb/netlist.mk
include flow/views.mk
include eco/eco.mk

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
ci: bench mutants coverage clock-gate-sim clock-gate-sim-fails gpl check-floorplan check-floorplan-fails early

# FULL SIGN-OFF
# Every result is rebuilt from the committed files: release 1.0's database, then the ECO on it. Release 1.0's
# sign-off starts as soon as its database is built, and the ECO is built beside it, so that the two sign-offs'
# first, widest phases do not meet. Then the ECO's sign-off runs, and beside it the project's own checks of the
# ECO's final database and netlist, one after another (eco1/own_checks.log), and the ECO's margins against
# release 1.0's (eco1/margins.log). All of them run even when one fails. The sign-off's timing audits, one a mode
# at SS, take 60 to 85 minutes each and run two at a time at 6 jobs, and the rest fits beside them. Both
# sign-offs at 6 jobs, started together, with the own checks, the margins and a hand-off build beside them,
# ran this 48 GB machine out of memory (runs/eco1-signoff.rst).
OWN_CHECKS = scan-chains scan-enable-proof test-point-proof scan-sim xprop-sim mbist-sim latency-sim netlist-vcd clock-gate-netsim clock-skew slvt-share idle-power area-report
ECO_SIGNOFF_CONFIG := signoff/kiviuq_rob_eco1.toml

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures. make does not hand
# its -o options to the own checks' make: give them again in OWN_MAKE_ARGS.
OWN_MAKE_ARGS ?=
SIGNOFF_ARGS ?=
# The ECO's configuration has arguments of its own, so that the ECO's run can write its record or apply the
# release bars while release 1.0's run compares with release 1.0's record. The sign-off refuses --record and
# --release together.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

signoff: $(BUILD)/flow/6_final.gds $(BUILD)/flow/power_sources.toml
	@mkdir -p $(BUILD)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_release_1.0.log 2>&1 & release=$$!; \
	if $(MAKE) eco1; then \
	  $(MAKE) -k $(OWN_CHECKS) BUILD=$(ECO_BUILD) CONSTRAINTS=$(ECO_CONSTRAINTS) $(ECO_KEEP) $(OWN_MAKE_ARGS) \
	    > $(ECO_BUILD)/own_checks.log 2>&1 & own=$$!; \
	  $(MAKE) eco1-margins > $(ECO_BUILD)/margins.log 2>&1 & margins=$$!; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_ARGS) || status=1; \
	  wait $$own || { status=1; echo "own checks failed, see $(ECO_BUILD)/own_checks.log"; }; \
	  grep -E "^(make: \*\*\*|[a-z_]+ = )" $(ECO_BUILD)/own_checks.log; \
	  wait $$margins || { status=1; echo "margins of release 1.0 given away or not measured, see $(ECO_BUILD)/margins.log"; }; \
	  grep -E "GIVEN AWAY|given away|^ERROR" $(ECO_BUILD)/margins.log; \
	else status=1; echo "ECO 1 failed: no ECO sign-off, own checks or margins"; fi; \
	wait $$release || { status=1; echo "release 1.0 sign-off failed, see $(BUILD)/signoff_release_1.0.log"; }; \
	tail -1 $(BUILD)/signoff_release_1.0.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(ECO_BUILD)
