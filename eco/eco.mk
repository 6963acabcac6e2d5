ECO_BUILD = $(BUILD)/eco1
ECO_FLOW = $(ECO_BUILD)/flow
ECO_CONSTRAINTS = $(ECO_BUILD)/constraints
ECO_START = $(FLOW_BUILD)/6_final.odb
RUN_ECO = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_FLOW) ECO_BUILD=$(ECO_FLOW) START_ODB=$(ECO_START) \
  START_SPEF=$(ECO_FLOW)/7_0_start.spef CONSTRAINTS=$(ECO_CONSTRAINTS) $(OPENROAD) -exit -no_init -threads 8

# The ECO's own make runs of checks and views read its final database under the names of the release's, and
# must not rebuild it from the flow's rules.
ECO_KEEP = -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/6_final.gds -o $(ECO_FLOW)/power_sources.toml

.PHONY: eco1 eco1-constraints eco1-timing eco1-margins eco1-margins-fails eco1-handoff eco1-picture

eco1: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/power_sources.toml $(ECO_FLOW)/7_3_scan_enable_after.tsv

# CONSTRAINTS
# A copy of the release's SDCs with the ECO's patch applied. It is written again whenever a source differs.
ECO_SDC_SOURCES = $(wildcard constraints/*.sdc) eco/constraints.patch
$(ECO_BUILD)/constraints.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha1sum $(ECO_SDC_SOURCES) > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_CONSTRAINTS)/shift.sdc ]; then rm $@.new; else \
	  rm -rf $(ECO_CONSTRAINTS) && cp -r constraints $(ECO_CONSTRAINTS) \
	  && patch -s -p1 -d $(ECO_BUILD) < eco/constraints.patch && mv $@.new $@; fi

eco1-constraints: $(ECO_BUILD)/constraints.stamp

# SCAN ENABLE BEFORE THE ECO
# Every SE pin of the release database timed with scan_en free in shift. The release misses hold on the
# register port's SE pins, so the run must fail, and the table is kept for the record, with the extracted
# parasitics that the ECO stage reads.
$(ECO_FLOW)/7_0_scan_enable_before.tsv: $(ECO_START) $(ECO_BUILD)/constraints.stamp eco/scan_enable_timing.tcl
	@mkdir -p $(ECO_FLOW)
	! ODB=$(ECO_START) TABLE=$@.new REQUIRE_MET=1 KEEP_SPEF=$(ECO_FLOW)/7_0_start.spef \
	  $(RUN_ECO) -log $(ECO_FLOW)/7_0_scan_enable_before.log \
	  eco/scan_enable_timing.tcl > /dev/null
	grep -E "^RESULT|^ERROR" $(ECO_FLOW)/7_0_scan_enable_before.log
	grep -q "^ERROR: .* SE pin checks below 0 ps" $(ECO_FLOW)/7_0_scan_enable_before.log
	mv $@.new $@

# DELAY CELLS AND PLACEMENT
$(ECO_FLOW)/7_1_place.stamp: $(ECO_START) $(ECO_BUILD)/constraints.stamp FORCE
	@mkdir -p $(ECO_FLOW)
	$(call stamp,$(ECO_START) $(ECO_BUILD)/constraints.stamp eco/scan_enable.tcl flow/corners.tcl flow/extraction.tcl flow/grt_layers.tcl,$(shell $(OPENROAD) -version))

$(ECO_FLOW)/7_1_place.odb: $(ECO_FLOW)/7_1_place.stamp | $(ECO_FLOW)/7_0_scan_enable_before.tsv
	$(call run_stage,$(RUN_ECO),eco/scan_enable.tcl)

# DETAILED ROUTE OF THE CHANGED NETS
# The router sees only the changed nets, in a scratch session that holds every other wire as a special wire,
# and their routing is then encoded into the placed database (eco/route.py). The router does not judge every
# rule against special wires, so the spliced database is checked with its checker, all wires regular, around
# each changed net. A marker that names a changed net or an ECO cell becomes a keep-out, and the round is run
# again; three rounds at most. Each round's logs are kept (7_2_route_*_ROUND.log).
ECO_ROUTE_ROUNDS = 1 2 3
RUN_ECO_PYTHON = FLOW_HOME=$(FLOW_HOME) ECO_BUILD=$(ECO_FLOW) $(OPENROAD) -python -exit
$(ECO_FLOW)/7_2_route.stamp: $(ECO_FLOW)/7_1_place.odb FORCE
	$(call stamp,$< eco/route.py,$(shell $(OPENROAD) -version))

$(ECO_FLOW)/7_2_route.odb: $(ECO_FLOW)/7_2_route.stamp
	rm -f $@ $(ECO_FLOW)/7_2_route_keepouts.tsv $(ECO_FLOW)/7_2_route_*_[0-9].log
	@for round in $(ECO_ROUTE_ROUNDS); do \
	  echo "round $$round"; \
	  ECO_STEP=route $(RUN_ECO_PYTHON) eco/route.py > $(ECO_FLOW)/7_2_route_scratch_$$round.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/7_2_route_scratch_$$round.log; exit 1; }; \
	  grep -E "keep-outs|Number of violations" $(ECO_FLOW)/7_2_route_scratch_$$round.log | sed -n '1p;$$p'; \
	  ECO_STEP=splice $(RUN_ECO_PYTHON) eco/route.py > $(ECO_FLOW)/7_2_route_splice_$$round.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_FLOW)/7_2_route_splice_$$round.log; exit 1; }; \
	  grep -E "ANT-000|encoded" $(ECO_FLOW)/7_2_route_splice_$$round.log; \
	  if ECO_STEP=check $(RUN_ECO_PYTHON) eco/route.py > $(ECO_FLOW)/7_2_route_check_$$round.log 2>&1; then \
	    grep "^markers" $(ECO_FLOW)/7_2_route_check_$$round.log; exit 0; fi; \
	  rm -f $@; \
	  grep -q "markers name the ECO's nets or cells" $(ECO_FLOW)/7_2_route_check_$$round.log \
	    || { tail -5 $(ECO_FLOW)/7_2_route_check_$$round.log; exit 1; }; \
	  grep "^MARKER" $(ECO_FLOW)/7_2_route_check_$$round.log; \
	done; echo "markers remain after the last round"; exit 1

# FINAL DATABASE AND GDS
# The release's final stage and streaming, on the ECO's routed database, in the ECO's folder.
$(ECO_FLOW)/6_final.stamp: $(ECO_FLOW)/7_2_route.odb FORCE
	$(call stamp,$< flow/final.tcl flow/extraction.tcl flow/corners.tcl constraints/func.sdc,$(shell $(OPENROAD) -version))

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.stamp
	$(call run_stage,QT_QPA_PLATFORM=offscreen FINAL_SOURCE=$(ECO_FLOW)/7_2_route.odb $(RUN_ECO),flow/final.tcl)

$(ECO_FLOW)/6_final_gds.stamp: $(ECO_FLOW)/6_final.odb FORCE
	$(call stamp,$(ECO_FLOW)/6_final.def flow/stream_gds.py,$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final_gds.stamp
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_FLOW) $(PYTHON_EXE) flow/stream_gds.py > $(ECO_FLOW)/6_final_gds.log 2>&1 \
	  || { rm -f $@; cat $(ECO_FLOW)/6_final_gds.log; exit 1; }

# The die and the bumps are the release's.
$(ECO_FLOW)/power_sources.toml: $(FLOW_BUILD)/power_sources.toml
	@mkdir -p $(ECO_FLOW)
	cp $(FLOW_BUILD)/bumps.csv $(ECO_FLOW)/bumps.csv
	cp $< $@

# SCAN ENABLE AFTER THE ECO
# Every SE pin of the ECO's final database must meet setup and hold at SS and FF.
$(ECO_FLOW)/7_3_scan_enable_after.tsv: $(ECO_FLOW)/6_final.odb $(ECO_BUILD)/constraints.stamp eco/scan_enable_timing.tcl
	ODB=$(ECO_FLOW)/6_final.odb TABLE=$@.new REQUIRE_MET=1 $(RUN_ECO) -log $(ECO_FLOW)/7_3_scan_enable_after.log \
	  eco/scan_enable_timing.tcl > /dev/null || { grep -E "^RESULT|^ERROR" $(ECO_FLOW)/7_3_scan_enable_after.log; exit 1; }
	grep -E "^RESULT" $(ECO_FLOW)/7_3_scan_enable_after.log
	mv $@.new $@

eco1-timing: $(ECO_FLOW)/7_0_scan_enable_before.tsv $(ECO_FLOW)/7_3_scan_enable_after.tsv

# MARGINS BEFORE AND AFTER
# Worst setup and hold slack and worst slew by mode and corner, and clock skew, on release 1.0's database with
# its own constraints and on the ECO's with the ECO's. Release 1.0's shift is also timed with the ECO's
# constraints, which shows the SE misses. The table fails where the ECO gives away a margin.
ECO_MARGINS = $(ECO_BUILD)/margins
MARGIN_MODES = func shift capture mbist tap
MARGIN_TABLES = $(foreach mode,$(MARGIN_MODES),$(ECO_MARGINS)/release_$(mode).tsv $(ECO_MARGINS)/eco1_$(mode).tsv) \
  $(ECO_MARGINS)/release_eco1_shift.tsv

$(ECO_MARGINS)/release.skew: $(ECO_START)
	@mkdir -p $(ECO_MARGINS)
	$(MAKE) clock-skew ODB=$(ECO_START) VIEWS=$(ECO_MARGINS)/release CONSTRAINTS=constraints > $(ECO_MARGINS)/release_skew.log 2>&1 \
	  || { tail -5 $(ECO_MARGINS)/release_skew.log; exit 1; }
	touch $@

$(ECO_MARGINS)/eco1.skew: $(ECO_FLOW)/6_final.odb $(ECO_BUILD)/constraints.stamp
	@mkdir -p $(ECO_MARGINS)
	$(MAKE) clock-skew ODB=$(ECO_FLOW)/6_final.odb VIEWS=$(ECO_MARGINS)/eco1 CONSTRAINTS=$(ECO_CONSTRAINTS) \
	  > $(ECO_MARGINS)/eco1_skew.log 2>&1 || { tail -5 $(ECO_MARGINS)/eco1_skew.log; exit 1; }
	touch $@

define margin_session
	MODE=$(2) ODB=$(1) SPEF=$(3)/kiviuq_rob_slow.spef CONSTRAINTS=$(4) TABLE=$@.new \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 4 -log $(basename $@).log eco/margins.tcl > /dev/null || { tail -3 $(basename $@).log; exit 1; }
	mv $@.new $@
endef

$(ECO_MARGINS)/release_eco1_shift.tsv: $(ECO_MARGINS)/release.skew $(ECO_BUILD)/constraints.stamp eco/margins.tcl
	$(call margin_session,$(ECO_START),shift,$(ECO_MARGINS)/release,$(ECO_CONSTRAINTS))

$(ECO_MARGINS)/release_%.tsv: $(ECO_MARGINS)/release.skew eco/margins.tcl
	$(call margin_session,$(ECO_START),$*,$(ECO_MARGINS)/release,constraints)

$(ECO_MARGINS)/eco1_%.tsv: $(ECO_MARGINS)/eco1.skew eco/margins.tcl
	$(call margin_session,$(ECO_FLOW)/6_final.odb,$*,$(ECO_MARGINS)/eco1,$(ECO_CONSTRAINTS))

eco1-margins: $(MARGIN_TABLES)
	tclsh eco/margins_table.tcl $(ECO_MARGINS) $(MARGIN_MODES)

# The table must fail on a copy in which the ECO's func setup slack at SS is 1 ps worse.
eco1-margins-fails: $(MARGIN_TABLES)
	rm -rf $(ECO_MARGINS)/damaged
	tclsh tests/cases/damage_margins.tcl $(ECO_MARGINS) $(ECO_MARGINS)/damaged
	! tclsh eco/margins_table.tcl $(ECO_MARGINS)/damaged $(MARGIN_MODES) > $(ECO_MARGINS)/damaged.log
	grep "^func slow setup_ps .*GIVEN AWAY" $(ECO_MARGINS)/damaged.log
	grep "^ERROR: the ECO gives away 1 margins" $(ECO_MARGINS)/damaged.log

# HAND-OFF OF RELEASE 1.1
# Every view of the ECO's final database, from the ECO's constraints, in build/eco1/handoff.
eco1-handoff: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/power_sources.toml $(ECO_BUILD)/constraints.stamp
	$(MAKE) handoff BUILD=$(ECO_BUILD) CONSTRAINTS=$(ECO_CONSTRAINTS) $(ECO_KEEP)

# PICTURE
# The west edge of the ECO's final database, with its cells highlighted.
eco1-picture: $(ECO_FLOW)/6_final.odb
	ODB=$< PICTURE=$(ECO_FLOW)/7_4_west_edge.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -gui eco/picture.tcl \
	  > $(ECO_FLOW)/7_4_picture.log 2>&1 || { tail -5 $(ECO_FLOW)/7_4_picture.log; exit 1; }
