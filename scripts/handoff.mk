# hand-off views of both revisions, and the checks on what the second revision keeps
# the views of one revision and level are built by this file alone, which has no rules for the
# databases, so that a hand-off never rebuilds a signed-off level and a missing database stops it

ifndef BANK
include tools/tools.mk
BUILD ?= build
BANK := collector_bank
TOP := zorilla_rsp
CHECKS := $(BUILD)/checks
.DEFAULT_GOAL := handoff
endif

HANDOFF ?= $(BUILD)/handoff
RUN_CHECK ?= scripts/run_check.sh
EXPECT_FAILURE ?= scripts/expect_failure.sh

REVISIONS ?= base revb revb_eco grade_1ghz

# build folder and sign-off configuration of each revision
base_BUILD := $(BUILD)
revb_BUILD := $(BUILD)/revb
revb_eco_BUILD := $(BUILD)/revb_eco
grade_1ghz_BUILD := $(BUILD)/grade_1ghz
base_CONFIG = signoff/$(1).toml
revb_CONFIG ?= signoff/$(1)_revb.toml
revb_eco_CONFIG ?= signoff/$(1)_revb_eco.toml
grade_1ghz_CONFIG ?= signoff/$(1)_1ghz.toml

.PHONY: handoff handoff-level pin-order check-pin-order compare-cases check-handoff-sdc handoff-sdc-checks handoff-sdc-cases

# the bank first, because the top's timing views and power read the bank's of the same revision
handoff:
	@for revision in $(REVISIONS); do for level in $(BANK) $(TOP); do \
	    $(MAKE) --no-print-directory -f scripts/handoff.mk REVISION=$$revision LEVEL=$$level handoff-level || exit 1; \
	done; done

# every hand-off SDC read alone with the views beside it, each mode at the slow and fast corner
check-handoff-sdc:
	@status=0; for revision in $(REVISIONS); do for level in $(BANK) $(TOP); do \
	    $(MAKE) --no-print-directory -f scripts/handoff.mk REVISION=$$revision LEVEL=$$level handoff-sdc-checks || status=1; \
	done; done; exit $$status

# arguments: level, mode, corner, SDC, the level's hand-off folder, its sign-off run, output folder
check_sdc = env LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) NETLIST=$(5)/$(1).v SPEF=$(5)/$(1).spef \
	BLOCK_LIBS="$(if $(filter $(TOP),$(1)),$(dir $(5))$(BANK)/$(BANK)_$(3).lib)" REPORT=$(6)/report.json OUT=$(7) \
	$(CHECK_LAYOUT) scripts/check_handoff_sdc.tcl

ifdef REVISION
database := $($(REVISION)_BUILD)/$(LEVEL)/final.odb
config := $(call $(REVISION)_CONFIG,$(LEVEL))
out := $(HANDOFF)/$(REVISION)/$(LEVEL)
logs := $(out)/logs

modes := $(shell python3 scripts/signoff_config.py $(config) modes)
ifeq ($(modes),)
$(error no modes read from $(config))
endif

# the top's timing views are made with the bank's of the same revision
partition := $(if $(filter $(TOP),$(LEVEL)),$(HANDOFF)/$(REVISION)/$(BANK))
partition_lib = $(if $(partition),$(partition)/$(BANK)_$(1).lib)

# timing and drop reports are the level's sign-off run's, so that they give the signed-off figures
signoff_run := $(BUILD)/signoff/$(basename $(notdir $(config)))

corners := slow typical fast
views := $(out)/$(LEVEL).lef $(foreach corner,$(corners),$(out)/$(LEVEL)_$(corner).lib)
sdcs := $(foreach mode,$(modes),$(out)/$(LEVEL)_$(mode).sdc)
timing := $(foreach mode,$(modes),$(foreach corner,slow fast,$(foreach check,setup hold,$(out)/timing_$(mode)_$(corner)_$(check).rpt)))
ir := $(out)/ir_VDD.rpt $(out)/ir_VSS.rpt

check_out := $(CHECKS)/handoff/$(REVISION)/$(LEVEL)
checked := $(foreach mode,$(modes),$(foreach corner,slow fast,$(check_out)/$(mode)_$(corner).pass))

handoff-level: $(out)/$(LEVEL).gds $(views) $(out)/$(LEVEL).v $(out)/$(LEVEL).spef $(sdcs) $(checked) $(out)/$(LEVEL)_pins.csv $(timing) $(ir)
	@echo "hand-off views of $(LEVEL), revision $(REVISION), in $(out)"

session = $(LAYOUT) -log $(logs)/$(1).log $(2) > /dev/null || (tail -20 $(logs)/$(1).log; exit 1)

$(logs):
	mkdir -p $@

$(out)/$(LEVEL).gds: $($(REVISION)_BUILD)/$(LEVEL)/final.gds | $(logs)
	cp $< $@

# LEF abstract and Liberty, one corner to a session, from the main mode's constraints without the input drivers
main_sdc := $(shell python3 scripts/signoff_config.py $(config) sdc $(firstword $(modes)))

$(logs)/views.sdc: $(main_sdc) | $(logs)
	cat $^ | grep -v set_driving_cell > $@

view_session = CORNER=$(1) LEVEL=$(LEVEL) IN=$(database) VIEWS=routed VIEWS_SDC=$(logs)/views.sdc BLOCK_LIBS="$(call partition_lib,$(2))" \
	OUT=$(out)/$(LEVEL).odb $(call session,views_$(2),flow/abstract.tcl)

$(views) &: $(database) $(logs)/views.sdc flow/abstract.tcl $(foreach corner,$(corners),$(call partition_lib,$(corner)))
	$(call view_session,FF,fast)
	$(call view_session,TT,typical)
	$(call view_session,SS,slow)

# netlist, parasitics and pin order
$(out)/$(LEVEL).v: $(database) scripts/write_netlist.tcl | $(logs)
	IN=$< OUT=$@ $(call session,netlist,scripts/write_netlist.tcl)

$(out)/$(LEVEL).spef: $(database) scripts/handoff_extract.tcl | $(logs)
	IN=$< OUT=$@ $(call session,extract,scripts/handoff_extract.tcl)

$(out)/$(LEVEL)_pins.csv: $(database) scripts/pin_order.tcl scripts/pin_edges.tcl | $(logs)
	IN=$< OUT=$@ $(call session,pins,scripts/pin_order.tcl)

# constraints and timing of each mode
# the port budgets' reference pins are resolved on the signed-off layout, once with each corner alone as
# sign-off times them and once with both, which gives the pin that is written
reference_session = CORNERS="$(2)" IN=$(database) SPEF=$(out)/$(LEVEL).spef SDC="$(mode_sdc_$(1))" BLOCK_LIBS="$(call partition_lib,slow)" \
	RECORD=$(logs)/references_$(1)_$(3).txt

define mode_rules
mode_sdc_$(1) := $(shell python3 scripts/signoff_config.py $(config) sdc $(1))

$(out)/$(LEVEL)_$(1).sdc: $(config) $$(mode_sdc_$(1)) $(database) $(out)/$(LEVEL).spef scripts/handoff_sdc.tcl flow/corners.tcl flow/libraries.tcl \
	$(call partition_lib,slow) $(call partition_lib,fast) | $(logs)
	$$(call reference_session,$(1),slow,slow) $$(call session,references_$(1)_slow,scripts/handoff_sdc.tcl)
	$$(call reference_session,$(1),fast,fast) $$(call session,references_$(1)_fast,scripts/handoff_sdc.tcl)
	$$(call reference_session,$(1),slow fast,both) ALONE="$(logs)/references_$(1)_slow.txt $(logs)/references_$(1)_fast.txt" \
	    OUT=$$@ $$(call session,references_$(1)_both,scripts/handoff_sdc.tcl)

$(check_out)/$(1)_%.pass: $(out)/$(LEVEL)_$(1).sdc $(out)/$(LEVEL).v $(out)/$(LEVEL).spef $(call partition_lib,%) scripts/check_handoff_sdc.tcl
	@mkdir -p $(check_out)
	@$(RUN_CHECK) $(check_out)/$(1)_$$*.log $(call check_sdc,$(LEVEL),$(1),$$*,$$<,$(out),$(signoff_run),$(check_out)) && touch $$@

$(out)/timing_$(1)_slow_%.rpt: $(signoff_run)/timing/$(1)/SS/%.rpt | $(logs)
	cp $$< $$@

$(out)/timing_$(1)_fast_%.rpt: $(signoff_run)/timing/$(1)/FF/%.rpt | $(logs)
	cp $$< $$@
endef
$(foreach mode,$(modes),$(eval $(call mode_rules,$(mode))))

# every check runs again, and the target fails after them if any failed
handoff-sdc-checks:
	@rm -f $(checked)
	@$(MAKE) --no-print-directory -k -f scripts/handoff.mk REVISION=$(REVISION) LEVEL=$(LEVEL) $(checked)

# static drop of each rail
$(out)/ir_%.rpt: $(signoff_run)/ir/%.log | $(logs)
	sed -n '/IR report/,/^#*$$/p' $< > $@
	@grep -q "Worstcase IR drop" $@ || (echo "no drop report in $<"; exit 1)
endif

# pin order of the frozen top, which is committed for the chip's floorplan
PIN_ORDER := views/$(TOP)_pins.csv
FROZEN_TOP ?= $(BUILD)/$(TOP)/final.odb
pin_check := $(CHECKS)/pin_order

pin-order:
	mkdir -p $(pin_check)
	IN=$(FROZEN_TOP) OUT=$(PIN_ORDER) $(CHECK_LAYOUT) -log $(pin_check)/pin_order.log scripts/pin_order.tcl > /dev/null \
	    || (tail -5 $(pin_check)/pin_order.log; exit 1)

check-pin-order:
	mkdir -p $(pin_check)
	IN=$(FROZEN_TOP) OUT=$(pin_check)/$(TOP)_pins.csv $(CHECK_LAYOUT) -log $(pin_check)/pin_order.log scripts/pin_order.tcl > /dev/null \
	    || (echo "FAIL pin order: cannot read $(FROZEN_TOP)"; tail -5 $(pin_check)/pin_order.log; exit 1)
	@if diff -u $(PIN_ORDER) $(pin_check)/$(TOP)_pins.csv > $(pin_check)/pin_order.diff; then \
	    echo "PASS pin order: $(PIN_ORDER) matches $(FROZEN_TOP), $$(($$(wc -l < $(PIN_ORDER)) - 1)) pins"; \
	else \
	    echo "FAIL pin order: $(PIN_ORDER) differs from $(FROZEN_TOP), see $(pin_check)/pin_order.diff"; \
	    grep -E '^[-+][a-z]' $(pin_check)/pin_order.diff | head -10; exit 1; \
	fi

# the comparison and the pin-order check on bad copies of the base databases, where each must fail
compare_cases := $(CHECKS)/cases/revisions
compare = $(MAKE) --no-print-directory -f scripts/checks.mk CHECKS=$(compare_cases)/$(1) \
	BASE_BANK_FINAL=$(BASE_BANK_FINAL) BASE_TOP_FINAL=$(BASE_TOP_FINAL) REVB_BANK_FINAL=$(2) REVB_TOP_FINAL=$(3) \
	ECO_BANK_FINAL=$(2) ECO_TOP_FINAL=$(3) GRADE_BANK_FINAL=$(or $(4),$(BASE_BANK_FINAL)) GRADE_TOP_FINAL=$(or $(5),$(BASE_TOP_FINAL)) \
	compare-revisions

compare-cases:
	mkdir -p $(compare_cases)
	$(call compare,same,$(BASE_BANK_FINAL),$(BASE_TOP_FINAL))
	IN=$(BASE_TOP_FINAL) OUT=$(compare_cases)/moved_pin.odb $(CHECK_LAYOUT) tests/cases/moved_pin.tcl \
	    > $(compare_cases)/moved_pin_build.log 2>&1
	IN=$(BASE_BANK_FINAL) OUT=$(compare_cases)/moved_sram.odb $(CHECK_LAYOUT) tests/cases/moved_sram.tcl \
	    > $(compare_cases)/moved_sram_build.log 2>&1
	$(EXPECT_FAILURE) $(compare_cases)/moved_pin.log "^FAIL revisions: [0-9]+ difference" \
	    $(call compare,moved_pin,$(BASE_BANK_FINAL),$(compare_cases)/moved_pin.odb)
	@grep -h ^difference $(compare_cases)/moved_pin/revisions/compare.log
	$(EXPECT_FAILURE) $(compare_cases)/moved_sram.log "^FAIL revisions: [0-9]+ difference" \
	    $(call compare,moved_sram,$(compare_cases)/moved_sram.odb,$(BASE_TOP_FINAL))
	@grep -h ^difference $(compare_cases)/moved_sram/revisions/compare.log
	$(EXPECT_FAILURE) $(compare_cases)/grade_moved_pin.log "^FAIL revisions: [0-9]+ difference" \
	    $(call compare,grade_moved_pin,$(BASE_BANK_FINAL),$(BASE_TOP_FINAL),$(BASE_BANK_FINAL),$(compare_cases)/moved_pin.odb)
	@grep -h ^difference $(compare_cases)/grade_moved_pin/revisions/compare_grade.log
	$(EXPECT_FAILURE) $(compare_cases)/grade_moved_sram.log "^FAIL revisions: [0-9]+ difference" \
	    $(call compare,grade_moved_sram,$(BASE_BANK_FINAL),$(BASE_TOP_FINAL),$(compare_cases)/moved_sram.odb,$(BASE_TOP_FINAL))
	@grep -h ^difference $(compare_cases)/grade_moved_sram/revisions/compare_grade.log
	$(EXPECT_FAILURE) $(compare_cases)/unreadable.log "^FAIL revisions: cannot read" \
	    $(call compare,unreadable,$(BASE_BANK_FINAL),$(compare_cases)/missing.odb)
	$(EXPECT_FAILURE) $(compare_cases)/pin_order.log "^FAIL pin order" \
	    $(MAKE) --no-print-directory -f scripts/handoff.mk CHECKS=$(compare_cases) FROZEN_TOP=$(compare_cases)/moved_pin.odb check-pin-order

# the hand-off SDC check on bad copies of the base bank's functional constraints, where each must fail
sdc_cases := $(CHECKS)/cases/handoff_sdc
case_views := $(HANDOFF)/base/$(BANK)
case_check = $(call check_sdc,$(BANK),func,slow,$(sdc_cases)/$(1).sdc,$(case_views),$(BUILD)/signoff/$(BANK),$(sdc_cases))

handoff-sdc-cases:
	mkdir -p $(sdc_cases)
	cat $(shell python3 scripts/signoff_config.py $(call base_CONFIG,$(BANK)) sdc func) > $(sdc_cases)/sourcing.sdc
	sed -f tests/cases/$(BANK)_missing_reference.sed $(case_views)/$(BANK)_func.sdc > $(sdc_cases)/missing_reference.sdc
	@grep -q "u_tracker.missing_register/CLK" $(sdc_cases)/missing_reference.sdc || (echo "no reference pin replaced"; exit 1)
	$(EXPECT_FAILURE) $(sdc_cases)/sourcing.log "source of /opt/signoff/sdc.tcl, outside the hand-off folder" $(call case_check,sourcing)
	@grep -h -E "^(fault|FAIL)" $(sdc_cases)/sourcing.log
	$(EXPECT_FAILURE) $(sdc_cases)/missing_reference.log "pin 'u_tracker.missing_register/CLK' not found" $(call case_check,missing_reference)
	@grep -h -E "^(fault|FAIL)" $(sdc_cases)/missing_reference.log
