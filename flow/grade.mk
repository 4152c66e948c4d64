# 1 GHz speed grade: the twice-patched sources at a 1.0 ns core clock in the second revision's frozen floorplan
GRADE_BUILD := $(BUILD)/grade_trial
GRADE_STA := $(BUILD)/grade_sta

.PHONY: grade-trial-place grade-trial-route-top grade-tables grade-trial-levels

# the base floorplans, written out as the second revision takes them
$(GRADE_BUILD)/%/frozen_floorplan.tcl: $(BUILD)/%/2_floorplan.odb eco/revb/frozen_floorplan.tcl
	mkdir -p $(dir $@)
	IN=$< OUT=$@ $(LAYOUT) -log $(basename $@).log eco/revb/frozen_floorplan.tcl > /dev/null || (tail -20 $(basename $@).log; exit 1)

grade_frozen := $(GRADE_BUILD)/$(BANK)/frozen_floorplan.tcl $(GRADE_BUILD)/$(TOP)/frozen_floorplan.tcl
grade_flow = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) REVB_SOURCES=$(BUILD)/revb_eco/src GRADE=_1ghz

# the bank is routed too, because the top is placed against the routed bank's views
grade-trial-place: revb-eco-sources $(grade_frozen)
	$(grade_flow) place-bank route-bank place-top

grade-trial-route-top: grade-trial-place
	$(grade_flow) route-top

# timing at 1.0 ns of the second revision before the metal-only change and of the trial, and the tables of the
# grade's run record, in $(GRADE_STA)
# arguments: level, build, database, corner, name, and the extra outputs of scripts/grade_timing.tcl
grade_view = $(if $(filter $(TOP),$(1)),$(2)/$(BANK)/$(BANK)_$(if $(filter FF,$(4)),fast,slow).lib)
grade_time = LEVEL=$(1) IN=$(2)/$(1)/$(3).odb $(if $(filter final,$(3)),SPEF=$(2)/$(1)/11_eco.spef) \
	SDC=constraints/$(1)_1ghz_func.sdc CORNER=$(4) BLOCK_LIBS="$(call grade_view,$(1),$(2),$(3),$(4))" \
	OUT=$(GRADE_STA)/$(5).tsv $(6) $(LAYOUT) -log $(GRADE_STA)/$(5).log scripts/grade_timing.tcl > /dev/null \
	|| (tail -20 $(GRADE_STA)/$(5).log; exit 1)
grade_loop = LOOP_OUT=$(GRADE_STA)/$(1)_loop.tsv LOOP_REPORT=$(GRADE_STA)/$(1)_loop.rpt PORT_OUT=$(GRADE_STA)/$(1)_ports.tsv
grade_budget = LEVEL=$(TOP) IN=$(2)/$(TOP)/$(3).odb $(if $(filter final,$(3)),SPEF=$(2)/$(TOP)/11_eco.spef) \
	SDC=constraints/$(TOP)_1ghz_func.sdc CORNER=$(4) BLOCK_LIBS="$(call grade_view,$(TOP),$(2),$(3),$(4))" \
	OUT=$(GRADE_STA)/$(1).tsv $(LAYOUT) -log $(GRADE_STA)/$(1).log scripts/grade_bank_budget.tcl > /dev/null \
	|| (tail -20 $(GRADE_STA)/$(1).log; exit 1)
grade_census = LEVEL=$(1) IN=$(2)/$(1)/$(3).odb CORNER=TT BLOCK_LIBS="$(if $(filter $(TOP),$(1)),$(2)/$(BANK)/$(BANK)_typical.lib)" \
	STAGE=$(3) NETLIST=$(2)/$(1)/1_synth.v OUT=$(GRADE_STA)/$(4).tsv $(LAYOUT) -log $(GRADE_STA)/$(4).log \
	scripts/grade_census.tcl > /dev/null || (tail -20 $(GRADE_STA)/$(4).log; exit 1)
grade_stages := 4_scan 5_place 7_legal 8_cts 9_global_route final
# the second revision's sign-off runs with the metal-only change, whose power and drop the grade scales
GRADE_SIGNOFF ?= $(BUILD)/signoff
grade_classes := $(PINNED) python3 scripts/grade_classes.py

grade-tables: grade-trial-route-top
	rm -rf $(GRADE_STA)
	mkdir -p $(GRADE_STA)
	$(call grade_time,$(BANK),$(REVB_BUILD),final,SS,revb_bank_setup,$(call grade_loop,revb_bank))
	$(call grade_time,$(BANK),$(REVB_BUILD),final,FF,revb_bank_hold)
	$(call grade_time,$(BANK),$(GRADE_BUILD),final,SS,trial_bank_setup,$(call grade_loop,trial_bank))
	$(call grade_time,$(BANK),$(GRADE_BUILD),final,FF,trial_bank_hold)
	$(call grade_time,$(TOP),$(REVB_BUILD),final,SS,revb_top_setup,PORT_OUT=$(GRADE_STA)/revb_top_ports.tsv)
	$(call grade_time,$(TOP),$(REVB_BUILD),final,FF,revb_top_hold)
	$(call grade_time,$(TOP),$(REVB_BUILD),7_legal,SS,revb_top_placed_setup)
	$(call grade_time,$(TOP),$(GRADE_BUILD),7_legal,SS,trial_top_placed_setup)
	$(call grade_time,$(TOP),$(GRADE_BUILD),final,SS,trial_top_setup,PORT_OUT=$(GRADE_STA)/trial_top_ports.tsv)
	$(call grade_time,$(TOP),$(GRADE_BUILD),final,FF,trial_top_hold)
	$(call grade_budget,revb_budget_SS,$(REVB_BUILD),final,SS)
	$(call grade_budget,revb_budget_FF,$(REVB_BUILD),final,FF)
	$(call grade_budget,trial_budget_SS,$(GRADE_BUILD),final,SS)
	$(call grade_budget,trial_budget_FF,$(GRADE_BUILD),final,FF)
	$(foreach stage,$(grade_stages),$(call grade_census,$(BANK),$(REVB_BUILD),$(stage),revb_bank_census) &&) true
	$(foreach stage,$(grade_stages),$(call grade_census,$(BANK),$(GRADE_BUILD),$(stage),trial_bank_census) &&) true
	$(foreach stage,7_legal final,$(call grade_census,$(TOP),$(REVB_BUILD),$(stage),revb_top_census) &&) true
	$(foreach stage,7_legal final,$(call grade_census,$(TOP),$(GRADE_BUILD),$(stage),trial_top_census) &&) true
	$(grade_classes) --level bank --paths "second revision, routed" --run "second revision, routed=$(GRADE_STA)/revb_bank_setup.tsv" \
	    --run "trial, routed=$(GRADE_STA)/trial_bank_setup.tsv" \
	    --loop "second revision, routed=$(GRADE_STA)/revb_bank_loop.tsv" --loop "trial, routed=$(GRADE_STA)/trial_bank_loop.tsv" \
	    --stages "second revision, routed=$(GRADE_STA)/revb_bank_loop.rpt" --stages "trial, routed=$(GRADE_STA)/trial_bank_loop.rpt" \
	    --hold "second revision, routed=$(GRADE_STA)/revb_bank_hold.tsv" --hold "trial, routed=$(GRADE_STA)/trial_bank_hold.tsv" \
	    --sdc constraints/$(BANK)_1ghz_func.sdc \
	    --ports "second revision=$(GRADE_STA)/revb_bank_ports.tsv" --ports "trial=$(GRADE_STA)/trial_bank_ports.tsv" \
	    --budget "second revision=$(GRADE_STA)/revb_budget_SS.tsv" --budget "trial=$(GRADE_STA)/trial_budget_SS.tsv" \
	    --census "second revision=$(GRADE_STA)/revb_bank_census.tsv" --census "trial=$(GRADE_STA)/trial_bank_census.tsv" \
	    > $(GRADE_STA)/bank.rst
	$(grade_classes) --level top --paths "second revision, routed" --paths "trial, routed" \
	    --run "second revision, routed=$(GRADE_STA)/revb_top_setup.tsv" \
	    --run "second revision, placed=$(GRADE_STA)/revb_top_placed_setup.tsv" \
	    --run "trial, placed=$(GRADE_STA)/trial_top_placed_setup.tsv" --run "trial, routed=$(GRADE_STA)/trial_top_setup.tsv" \
	    --hold "second revision, routed=$(GRADE_STA)/revb_top_hold.tsv" --hold "trial, routed=$(GRADE_STA)/trial_top_hold.tsv" \
	    --census "second revision=$(GRADE_STA)/revb_top_census.tsv" --census "trial=$(GRADE_STA)/trial_top_census.tsv" \
	    > $(GRADE_STA)/top.rst
	$(PINNED) python3 scripts/grade_power.py $(GRADE_SIGNOFF) > $(GRADE_STA)/power.rst

# the trial across its levels: the own skew check, and flat timing of the functional mode at 1.0 ns
grade_checks := $(GRADE_BUILD)/checks
grade_flat = TOP=$(TOP) BANK=$(BANK) BLOCK_LIBS= BANK_NETLIST=$(grade_checks)/$(BANK)/final.v TOP_NETLIST=$(grade_checks)/$(TOP)/final.v \
	BANK_SPEF=$(GRADE_BUILD)/$(BANK)/11_eco.spef TOP_SPEF=$(GRADE_BUILD)/$(TOP)/11_eco.spef PARASITICS="bank extracted and top extracted" \
	BANK_CLOCKS=$(grade_checks)/$(BANK)/final_clocks.txt TOP_CLOCKS=$(grade_checks)/$(TOP)/final_clocks.txt \
	MODE=func SDC=constraints/$(TOP)_1ghz_func.sdc

grade-trial-levels: grade-trial-route-top
	$(MAKE) --no-print-directory -f scripts/checks.mk BUILD=$(GRADE_BUILD) \
	    BANK_DB=$(GRADE_BUILD)/$(BANK)/final.odb TOP_DB=$(GRADE_BUILD)/$(TOP)/final.odb \
	    BANK_SPEF=$(GRADE_BUILD)/$(BANK)/11_eco.spef TOP_SPEF=$(GRADE_BUILD)/$(TOP)/11_eco.spef \
	    BANK_LIB=$(GRADE_BUILD)/$(BANK)/$(BANK)_slow.lib GRADE=_1ghz own-skew
	@status=0; for corner in SS FF; do \
	    env $(grade_flat) CORNER=$$corner REPORT=$(grade_checks)/$(TOP)/flat_1ghz_$$corner.rpt \
	        $(LAYOUT) scripts/flat_timing.tcl > $(grade_checks)/$(TOP)/flat_1ghz_$$corner.log 2>&1; \
	    grep "flat timing" $(grade_checks)/$(TOP)/flat_1ghz_$$corner.log; \
	    grep -q "^PASS flat timing" $(grade_checks)/$(TOP)/flat_1ghz_$$corner.log || status=1; \
	done; exit $$status

# the grade as it ships: the twice-patched sources laid out at 1.0 ns with the grade's flow settings in the
# frozen floorplan, as grade-TARGET (grade-gds-bank, grade-gds-top)
GRADE_1GHZ_BUILD := $(BUILD)/grade_1ghz
grade_1ghz_frozen := $(GRADE_1GHZ_BUILD)/$(BANK)/frozen_floorplan.tcl $(GRADE_1GHZ_BUILD)/$(TOP)/frozen_floorplan.tcl

$(GRADE_1GHZ_BUILD)/%/frozen_floorplan.tcl: $(BUILD)/%/2_floorplan.odb eco/revb/frozen_floorplan.tcl
	mkdir -p $(dir $@)
	IN=$< OUT=$@ $(LAYOUT) -log $(basename $@).log eco/revb/frozen_floorplan.tcl > /dev/null || (tail -20 $(basename $@).log; exit 1)

grade-%: revb-eco-sources $(grade_1ghz_frozen)
	$(MAKE) --no-print-directory BUILD=$(GRADE_1GHZ_BUILD) REVB_SOURCES=$(BUILD)/revb_eco/src GRADE=_1ghz \
	    GRADE_SETTINGS=flow/grade_1ghz.tcl $*

# sign-off of the grade, the bank's run first because the top's check of levels reads it
# the top's frozen table reads release 1.1's second revision as it ships, and the bank's its frozen start
.PHONY: signoff-grade own-checks-grade

signoff-grade: grade-gds-top grade-synth-bank grade-synth-top revb-frozen revb-eco-gds-top
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(BANK)_1ghz.toml > $(GRADE_1GHZ_BUILD)/$(BANK)/signoff.log 2>&1 \
	    || (tail -30 $(GRADE_1GHZ_BUILD)/$(BANK)/signoff.log; exit 1)
	@tail -n 1 $(GRADE_1GHZ_BUILD)/$(BANK)/signoff.log
	$(SIGNOFF) run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/$(TOP)_1ghz.toml > $(GRADE_1GHZ_BUILD)/$(TOP)/signoff.log 2>&1 \
	    || (tail -30 $(GRADE_1GHZ_BUILD)/$(TOP)/signoff.log; exit 1)
	@tail -n 1 $(GRADE_1GHZ_BUILD)/$(TOP)/signoff.log

# the own checks on the grade, with the grade's constraints, and the capture-mode hold report between the domains
own-checks-grade: revb-eco-sources grade-gds-top
	$(MAKE) --no-print-directory -f scripts/checks.mk BUILD=$(GRADE_1GHZ_BUILD) GRADE=_1ghz \
	    BANK_DB=$(GRADE_1GHZ_BUILD)/$(BANK)/final.odb TOP_DB=$(GRADE_1GHZ_BUILD)/$(TOP)/final.odb \
	    BANK_SPEF=$(GRADE_1GHZ_BUILD)/$(BANK)/11_eco.spef TOP_SPEF=$(GRADE_1GHZ_BUILD)/$(TOP)/11_eco.spef \
	    BANK_SYNTH=$(GRADE_1GHZ_BUILD)/$(BANK)/1_synth.v TOP_SYNTH=$(GRADE_1GHZ_BUILD)/$(TOP)/1_synth.v \
	    BANK_LIB=$(GRADE_1GHZ_BUILD)/$(BANK)/$(BANK)_slow.lib \
	    'collector_bank_RTL=$$(call rtl_sources,$(ECO_BUILD)/src/rtl/lib $(ECO_BUILD)/src/rtl/bank)' \
	    'zorilla_rsp_RTL=$$(call rtl_sources,$(ECO_BUILD)/src/rtl/lib $(ECO_BUILD)/src/rtl/bank $(ECO_BUILD)/src/rtl/top)' \
	    'SPARE_ENTRIES=*g_entry*.u_entry.early_ready*' own-scan own-reset own-timing own-channels own-slvt own-skew own-spares capture-hold

# the grade's run record: timing by class of the routed grade, hold at the fast corner, the top's time at the bank's
# ports, and thresholds, area and utilization of every stage, in $(GRADE_STA)/grade, beside the trial's tables
grade_record := grade
grade_record_stages := 4_scan 5_place 7_legal 8_cts 9_global_route final

.PHONY: grade-record
grade-record: grade-gds-top
	rm -rf $(GRADE_STA)/$(grade_record)
	mkdir -p $(GRADE_STA)/$(grade_record)
	$(call grade_time,$(BANK),$(GRADE_1GHZ_BUILD),final,SS,$(grade_record)/bank_setup,$(call grade_loop,$(grade_record)/bank))
	$(call grade_time,$(BANK),$(GRADE_1GHZ_BUILD),final,FF,$(grade_record)/bank_hold)
	$(call grade_time,$(TOP),$(GRADE_1GHZ_BUILD),7_legal,SS,$(grade_record)/top_placed_setup)
	$(call grade_time,$(TOP),$(GRADE_1GHZ_BUILD),final,SS,$(grade_record)/top_setup,PORT_OUT=$(GRADE_STA)/$(grade_record)/top_ports.tsv)
	$(call grade_time,$(TOP),$(GRADE_1GHZ_BUILD),final,FF,$(grade_record)/top_hold)
	$(call grade_budget,$(grade_record)/budget_SS,$(GRADE_1GHZ_BUILD),final,SS)
	$(call grade_budget,$(grade_record)/budget_FF,$(GRADE_1GHZ_BUILD),final,FF)
	$(foreach stage,$(grade_record_stages),$(call grade_census,$(BANK),$(GRADE_1GHZ_BUILD),$(stage),$(grade_record)/bank_census) &&) true
	$(foreach stage,7_legal final,$(call grade_census,$(TOP),$(GRADE_1GHZ_BUILD),$(stage),$(grade_record)/top_census) &&) true
	$(grade_classes) --level bank --paths "grade, routed" --run "grade, routed=$(GRADE_STA)/$(grade_record)/bank_setup.tsv" \
	    --loop "grade, routed=$(GRADE_STA)/$(grade_record)/bank_loop.tsv" --stages "grade, routed=$(GRADE_STA)/$(grade_record)/bank_loop.rpt" \
	    --hold "grade, routed=$(GRADE_STA)/$(grade_record)/bank_hold.tsv" --sdc constraints/$(BANK)_1ghz_func.sdc \
	    --ports "grade=$(GRADE_STA)/$(grade_record)/bank_ports.tsv" --budget "grade=$(GRADE_STA)/$(grade_record)/budget_SS.tsv" \
	    --census "grade=$(GRADE_STA)/$(grade_record)/bank_census.tsv" > $(GRADE_STA)/$(grade_record)/bank.rst
	$(grade_classes) --level top --paths "grade, routed" \
	    --run "grade, placed=$(GRADE_STA)/$(grade_record)/top_placed_setup.tsv" --run "grade, routed=$(GRADE_STA)/$(grade_record)/top_setup.tsv" \
	    --hold "grade, routed=$(GRADE_STA)/$(grade_record)/top_hold.tsv" \
	    --census "grade=$(GRADE_STA)/$(grade_record)/top_census.tsv" > $(GRADE_STA)/$(grade_record)/top.rst
