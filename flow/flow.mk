include tools/tools.mk

BUILD ?= build

BANK := collector_bank
TOP := zorilla_rsp

# a speed grade's own constraints, as constraints/LEVEL_1ghz_func.sdc for GRADE=_1ghz
GRADE ?=
func_sdc = constraints/$(1)$(GRADE)_func.sdc

# a speed grade's flow settings, in the grade's own build: the layout's, and a make include beside them
GRADE_SETTINGS ?=
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS:.tcl=.mk)
endif
grade_inputs = $(if $(GRADE_SETTINGS),$(GRADE_SETTINGS) $(GRADE_SETTINGS:.tcl=.mk))

# sources
# an SRAM's simulation model stays out of synthesis, where the SRAM is a library cell
sram_models := $(shell grep -l -E '^\s*module\s+fakeram7_' rtl/*/*.sv 2>/dev/null)
sources = $(filter-out $(sram_models),$(sort $(wildcard $(addsuffix /*_pkg.sv,$(1)))) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,$(1))))))
collector_bank_RTL = $(call sources,rtl/lib rtl/bank)
zorilla_rsp_RTL = $(call sources,rtl/lib rtl/bank rtl/top)

# levels
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
collector_bank_ROLE := bank
collector_bank_BLACKBOX :=
collector_bank_RESETS := rst_n
collector_bank_CLOCKS := clk
collector_bank_CONSTANTS := scan_en
collector_bank_BLOCK_LIBS :=
collector_bank_BLOCK_LEFS :=
zorilla_rsp_ROLE := top
zorilla_rsp_BLACKBOX := $(BANK)
zorilla_rsp_RESETS := rst_n hresetn
zorilla_rsp_CLOCKS := clk hclk
zorilla_rsp_CONSTANTS := scan_en test_mode
zorilla_rsp_BLOCK_LIBS := $(BUILD)/$(BANK)/$(BANK)_slow.lib
zorilla_rsp_BLOCK_LEFS := $(BUILD)/$(BANK)/$(BANK).lef
zorilla_rsp_BLOCK_GDS := $(BUILD)/$(BANK)/final.gds

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_COMMON := flow/libraries.tcl flow/checks.tcl tools/tools.mk
# every stage that times the top reads the bank's views, so they are among its inputs
level_inputs = $(FLOW_COMMON) $($*_BLOCK_LIBS) $($*_BLOCK_LEFS)
# the stages after placement repair the slow and the fast corner
corner_inputs = $(level_inputs) flow/corners.tcl flow/figures.tcl $(call func_sdc,$*) $(LAYOUT_HOOKS) \
    $(subst _slow.lib,_fast.lib,$($*_BLOCK_LIBS))

.PHONY: FORCE synth-bank synth-top place-bank place-top route-bank route-top gds-bank gds-top units check-floorplan-bank check-floorplan-top flow-cases route-cases early ci-flow
.SECONDARY:

synth-bank: $(BUILD)/$(BANK)/1_synth.v
synth-top: $(BUILD)/$(TOP)/1_synth.v
place-bank: $(BUILD)/$(BANK)/7_legal.def $(BUILD)/$(BANK)/timing.rpt
place-top: $(BUILD)/$(TOP)/7_legal.def $(BUILD)/$(TOP)/timing.rpt
route-bank: $(BUILD)/$(BANK)/final.def
route-top: $(BUILD)/$(TOP)/final.def
gds-bank: $(BUILD)/$(BANK)/final.gds
gds-top: $(BUILD)/$(TOP)/final.gds
units: $(BUILD)/$(BANK)/units.csv $(BUILD)/$(TOP)/units.csv

# synthesis
$(BUILD)/%/1_synth.sig: FORCE
	@flow/stamp.sh $@ $($*_RTL) $(call func_sdc,$*) tools/synth.tcl tools/tools.mk $(grade_inputs)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sig
	SYNTH_OUT=$(BUILD)/$* SYNTH_TOP=$* SYNTH_FILES="$($*_RTL)" SYNTH_SDC=$(call func_sdc,$*) \
	SYNTH_BLACKBOX="$($*_BLACKBOX)" SYNTH_RESETS="$($*_RESETS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF)" \
	SYNTH_KEEP_UNITS=0 $(SYNTHESIZE) > $(BUILD)/$*/1_synth.log 2>&1 || (tail -20 $(BUILD)/$*/1_synth.log; exit 1)

# cell count by unit
# the units keep their borders in a separate build, so that each cell belongs to one of them
$(BUILD)/%/units/1_synth.v: $(BUILD)/%/1_synth.sig
	SYNTH_OUT=$(BUILD)/$*/units SYNTH_TOP=$* SYNTH_FILES="$($*_RTL)" SYNTH_SDC=$(call func_sdc,$*) \
	SYNTH_BLACKBOX="$($*_BLACKBOX)" SYNTH_RESETS="$($*_RESETS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF)" \
	SYNTH_KEEP_UNITS=1 $(SYNTHESIZE) > $(BUILD)/$*/units.log 2>&1 || (tail -20 $(BUILD)/$*/units.log; exit 1)

$(BUILD)/%/units.csv: $(BUILD)/%/units/1_synth.v $(BUILD)/%/1_synth.v scripts/count_cells.py
	python3 scripts/count_cells.py --top $* --units $(BUILD)/$*/units/1_synth.v --flat $(BUILD)/$*/1_synth.v \
	    --blocks $($*_BLACKBOX) > $@

# layout stages
# a stage's own output goes to its log, which is shown only when the stage fails
layout = $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS)) LEVEL=$(or $(2),$*) NETLIST=$(BUILD)/$(or $(2),$*)/1_synth.v SDC=$(call func_sdc,$(or $(2),$*)) \
	BLOCK_LIBS="$($(or $(2),$*)_BLOCK_LIBS)" BLOCK_LEFS="$($(or $(2),$*)_BLOCK_LEFS)" \
	IN=$(BUILD)/$(or $(2),$*)/$(1).odb OUT=$@ $(LAYOUT) -log $(basename $@)$(4).log $(3) > /dev/null \
	|| (tail -20 $(basename $@)$(4).log; exit 1)

# the top's floorplan waits for the placed bank's views
.SECONDEXPANSION:
$(BUILD)/%/2_floorplan.sig: $(BUILD)/%/1_synth.v $$($$*_BLOCK_LEFS) $$($$*_BLOCK_LIBS) FORCE
	@flow/stamp.sh $@ $< $(call func_sdc,$*) flow/floorplan_$($*_ROLE).tcl flow/$*.tcl $(level_inputs)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sig
	$(call layout,none,,flow/floorplan_$($*_ROLE).tcl)

$(BUILD)/%/3_grid.sig: $(BUILD)/%/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/grid_$($*_ROLE).tcl flow/$*.tcl $(level_inputs)

$(BUILD)/%/3_grid.odb: $(BUILD)/%/3_grid.sig
	$(call layout,2_floorplan,,flow/grid_$($*_ROLE).tcl)

$(BUILD)/%/4_scan.sig: $(BUILD)/%/3_grid.odb FORCE
	@flow/stamp.sh $@ $< flow/scan_swap.tcl flow/$*.tcl $(level_inputs)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.sig
	$(call layout,3_grid,,flow/scan_swap.tcl)

$(BUILD)/%/5_place.sig: $(BUILD)/%/4_scan.odb FORCE
	@flow/stamp.sh $@ $< flow/place.tcl flow/spares.tcl flow/$*.tcl $(call func_sdc,$*) $(level_inputs)

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.sig
	$(call layout,4_scan,,flow/place.tcl)

$(BUILD)/%/6_stitch.sig: $(BUILD)/%/5_place.odb FORCE
	@flow/stamp.sh $@ $< flow/scan_stitch.tcl flow/$*.tcl $(level_inputs)

$(BUILD)/%/6_stitch.odb: $(BUILD)/%/6_stitch.sig
	$(call layout,5_place,,flow/scan_stitch.tcl)

$(BUILD)/%/7_legal.sig: $(BUILD)/%/6_stitch.odb FORCE
	@flow/stamp.sh $@ $< flow/legalize.tcl flow/grade_steps.tcl flow/$*.tcl $(call func_sdc,$*) $(level_inputs) $(grade_inputs)

$(BUILD)/%/7_legal.odb: $(BUILD)/%/7_legal.sig
	$(call layout,6_stitch,,flow/legalize.tcl)

$(BUILD)/%/8_cts.sig: $(BUILD)/%/7_legal.odb FORCE
	@flow/stamp.sh $@ $< flow/clock_tree.tcl flow/grade_steps.tcl flow/$*.tcl $(corner_inputs) $(grade_inputs)

$(BUILD)/%/8_cts.odb: $(BUILD)/%/8_cts.sig
	$(call layout,7_legal,,flow/clock_tree.tcl)

$(BUILD)/%/9_global_route.sig: $(BUILD)/%/8_cts.odb FORCE
	@flow/stamp.sh $@ $< flow/global_route.tcl flow/grade_steps.tcl flow/$*.tcl $(corner_inputs) $(grade_inputs)

$(BUILD)/%/9_global_route.odb: $(BUILD)/%/9_global_route.sig
	$(call layout,8_cts,,flow/global_route.tcl)

$(BUILD)/%/10_route.sig: $(BUILD)/%/9_global_route.odb FORCE
	@flow/stamp.sh $@ $< flow/detailed_route.tcl flow/$*.tcl $(corner_inputs)

$(BUILD)/%/10_route.odb: $(BUILD)/%/10_route.sig
	$(call layout,9_global_route,,flow/detailed_route.tcl)

$(BUILD)/%/11_eco.sig: $(BUILD)/%/10_route.odb FORCE
	@flow/stamp.sh $@ $< flow/eco.tcl flow/limits.tcl flow/reroute.tcl flow/grade_steps.tcl flow/$*.tcl $(corner_inputs) $(grade_inputs)

# the repair's result is read again in a session of its own for limits on its routed wires
$(BUILD)/%/11_eco.odb: $(BUILD)/%/11_eco.sig
	$(call layout,10_route,,flow/eco.tcl)
	$(call layout,11_eco,,flow/limits.tcl,_limits)

$(BUILD)/%/final.sig: $(BUILD)/%/11_eco.odb FORCE
	@flow/stamp.sh $@ $< flow/final.tcl flow/$*.tcl $(level_inputs)

$(BUILD)/%/final.odb: $(BUILD)/%/final.sig
	$(call layout,11_eco,,flow/final.tcl)

$(BUILD)/%/final.def: $(BUILD)/%/final.odb
	@test -f $@

# stream the routed level with the drawings of its cells and blocks
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/merge_gds.py $$($$*_BLOCK_GDS)
	DEF=$< OUT=$@ BLOCK_LEFS="$($*_BLOCK_LEFS)" BLOCK_GDS="$($*_BLOCK_GDS)" \
	    $(PINNED) klayout -zz -r flow/merge_gds.py > $(BUILD)/$*/final_gds.log 2>&1 || (tail -20 $(BUILD)/$*/final_gds.log; exit 1)

$(BUILD)/%/7_legal.def: $(BUILD)/%/7_legal.odb flow/write_def.tcl
	$(call layout,7_legal,,flow/write_def.tcl)

$(BUILD)/%/timing.rpt: $(BUILD)/%/7_legal.odb flow/report.tcl constraints/%$(GRADE)_func.sdc $$($$*_BLOCK_LIBS)
	$(call layout,7_legal,,flow/report.tcl)

# layout pictures
picture = QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$($*_BLOCK_LEFS)" IN=$< OUT=$(abspath $@) \
	    $(PINNED) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	&& IN=$@ OUT=$@ $(PINNED) klayout -zz -r flow/palette.py >> $(BUILD)/$*/picture.log 2>&1

$(BUILD)/%/layout.png: $(BUILD)/%/7_legal.def flow/picture.tcl flow/palette.py
	$(picture)

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl flow/palette.py
	$(picture)

$(BUILD)/%/whole.png: $(BUILD)/%/final.def flow/picture.tcl flow/palette.py
	export WHOLE=1 WIDTH=720; $(picture)

# equivalence of the placed netlist and the RTL
$(BUILD)/%/7_legal_proof.v: $(BUILD)/%/7_legal.odb flow/write_netlist.tcl
	$(call layout,7_legal,,flow/write_netlist.tcl)

$(BUILD)/%/equivalence.txt: $(BUILD)/%/7_legal_proof.v
	BLACKBOX="$($*_BLACKBOX)" CLOCKS="$($*_CLOCKS)" CONSTANTS="$($*_CONSTANTS)" \
	CONTROL_RULE=$(if $(word 2,$($*_CLOCKS)),off,on) \
	$(PROVE) $* $< $(BUILD)/$*/stages $@ $($*_RTL)

# views of the routed bank for the top, one corner to a session
# the views are written without the input drivers, which the timing model would add to every arc
$(BUILD)/$(BANK)/views.sdc: $(call func_sdc,$(BANK))
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

bank_views = CORNER=$(1) VIEWS_SDC=$(BUILD)/$(BANK)/views.sdc VIEWS=$(2) $(call layout,$(3),$(BANK),flow/abstract.tcl,_$(4))

$(BUILD)/$(BANK)/$(BANK).lef: $(BUILD)/$(BANK)/final.odb $(BUILD)/$(BANK)/views.sdc flow/abstract.tcl
	$(call bank_views,FF,routed,final,fast)
	$(call bank_views,TT,routed,final,typical)
	$(call bank_views,SS,routed,final,slow)

$(BUILD)/$(BANK)/$(BANK)_slow.lib $(BUILD)/$(BANK)/$(BANK)_typical.lib $(BUILD)/$(BANK)/$(BANK)_fast.lib: $(BUILD)/$(BANK)/$(BANK).lef

# views of the placed bank, for early sign-off of the top in CI
$(BUILD)/$(BANK)/placed/$(BANK).lef: $(BUILD)/$(BANK)/7_legal.odb $(BUILD)/$(BANK)/views.sdc flow/abstract.tcl
	mkdir -p $(dir $@)
	$(call bank_views,FF,placed,7_legal,fast)
	$(call bank_views,TT,placed,7_legal,typical)
	$(call bank_views,SS,placed,7_legal,slow)

# floorplan and scan targets
check = env LEVEL=$(1) IN=$(2) NETLIST=$(BUILD)/$(1)/1_synth.v SETTINGS=$(3) $(LAYOUT) scripts/check_floorplan.tcl

check-floorplan-bank: $(BUILD)/$(BANK)/7_legal.odb
	$(call check,$(BANK),$<,flow/$(BANK).tcl) > $(BUILD)/$(BANK)/check_floorplan.log 2>&1 \
	    || (grep FAIL $(BUILD)/$(BANK)/check_floorplan.log; exit 1)
	@tail -n 1 $(BUILD)/$(BANK)/check_floorplan.log

check-floorplan-top: $(BUILD)/$(TOP)/7_legal.odb
	$(call check,$(TOP),$<,flow/$(TOP).tcl) > $(BUILD)/$(TOP)/check_floorplan.log 2>&1 \
	    || (grep FAIL $(BUILD)/$(TOP)/check_floorplan.log; exit 1)
	@tail -n 1 $(BUILD)/$(TOP)/check_floorplan.log

# the flow's own checks, each seen to fail on its bad input
cases := $(BUILD)/$(BANK)/cases
case_layout = LEVEL=$(BANK) BLOCK_LIBS= BLOCK_LEFS= $(LAYOUT)

flow-cases: $(BUILD)/$(BANK)/7_legal.odb
	mkdir -p $(cases)
	scripts/expect_failure.sh $(cases)/unconstrained.log "unconstrained endpoints" \
	    env SDC=tests/cases/$(BANK)_unconstrained.sdc IN=$(BUILD)/$(BANK)/6_stitch.odb OUT=$(cases)/unconstrained.odb \
	    $(case_layout) flow/legalize.tcl
	scripts/expect_failure.sh $(cases)/unmatched.log "match nothing" \
	    env SDC=tests/cases/$(BANK)_unmatched.sdc IN=$(BUILD)/$(BANK)/6_stitch.odb OUT=$(cases)/unmatched.odb \
	    $(case_layout) flow/legalize.tcl
	scripts/expect_failure.sh $(cases)/macro_overlap.log "illegal macro placement" \
	    env IN=$(BUILD)/$(BANK)/2_floorplan.odb $(case_layout) tests/cases/macro_overlap.tcl
	scripts/expect_failure.sh $(cases)/supply_cut.log "not on a supply net" \
	    env IN=$(BUILD)/$(BANK)/3_grid.odb $(case_layout) tests/cases/supply_cut.tcl
	scripts/expect_failure.sh $(cases)/settings.log "floorplan check failed" \
	    $(call check,$(BANK),$(BUILD)/$(BANK)/7_legal.odb,tests/cases/$(BANK)_settings.tcl)
	IN=$(BUILD)/$(BANK)/7_legal.odb OUT=$(cases)/misplaced.odb $(case_layout) tests/cases/$(BANK)_misplaced.tcl \
	    > $(cases)/misplaced_build.log 2>&1
	scripts/expect_failure.sh $(cases)/misplaced.log "floorplan check failed" \
	    $(call check,$(BANK),$(cases)/misplaced.odb,flow/$(BANK).tcl)

# early sign-off of each level: the bank as placed, the top as synthesized
SIGNOFF = $(PINNED) signoff

early: $(BUILD)/$(BANK)/7_legal.def $(BUILD)/$(TOP)/1_synth.v $(BUILD)/$(BANK)/placed/$(BANK).lef
	$(SIGNOFF) run signoff/$(BANK).toml --early $(BUILD)/$(BANK)/7_legal.def > $(BUILD)/$(BANK)/early.log 2>&1 \
	    || (tail -30 $(BUILD)/$(BANK)/early.log; exit 1)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v -D bank_views=$(BUILD)/$(BANK)/placed \
	    > $(BUILD)/$(TOP)/early.log 2>&1 \
	    || (tail -30 $(BUILD)/$(TOP)/early.log; exit 1)
	@tail -n 1 $(BUILD)/$(BANK)/early.log $(BUILD)/$(TOP)/early.log

# the global-route gate on a bad input, on the top's routed-globally database (outside CI, which does not route)
route-cases: $(BUILD)/$(TOP)/9_global_route.odb
	mkdir -p $(BUILD)/$(TOP)/cases
	scripts/expect_failure.sh $(BUILD)/$(TOP)/cases/blocked_spine.log "overflows the real tracks" \
	    env IN=$< OUT=$(BUILD)/$(TOP)/cases/blocked_spine.odb LEVEL=$(TOP) $(LAYOUT) tests/cases/blocked_spine.tcl

# what CI runs: the bank through placement with its checks, its proof, and early sign-off
ci-flow: place-bank check-floorplan-bank flow-cases $(BUILD)/$(BANK)/equivalence.txt early

# sign-off of both levels, the bank's run first because the top's check of levels reads it
# the project's own sign-off scripts join through SIGNOFF_OWN, a list of targets that must pass too
SIGNOFF_OWN ?=
SIGNOFF_CORES ?= $(THREADS)
# the top's run reads about 160,000 cells with the banks' own; at 12 jobs it took about 12 GB here
SIGNOFF_TOP_CORES ?= $(THREADS)
# --release for a release: the release bars, with every figure held to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bank signoff-top

signoff: signoff-bank signoff-top $(SIGNOFF_OWN)

signoff-bank: $(BUILD)/$(BANK)/final.gds $(BUILD)/$(BANK)/final.def
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(BANK).toml > $(BUILD)/$(BANK)/signoff.log 2>&1 \
	    || (tail -30 $(BUILD)/$(BANK)/signoff.log; exit 1)
	@tail -n 1 $(BUILD)/$(BANK)/signoff.log

signoff-top: signoff-bank $(BUILD)/$(TOP)/final.gds $(BUILD)/$(TOP)/final.def
	$(SIGNOFF) run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/$(TOP).toml > $(BUILD)/$(TOP)/signoff.log 2>&1 \
	    || (tail -30 $(BUILD)/$(TOP)/signoff.log; exit 1)
	@tail -n 1 $(BUILD)/$(TOP)/signoff.log
