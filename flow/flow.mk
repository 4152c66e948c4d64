include tools/tools.mk

BUILD ?= build

BANK := collector_bank
TOP := zorilla_rsp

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
collector_bank_BLOCK_LIBS :=
collector_bank_BLOCK_LEFS :=
zorilla_rsp_ROLE := top
zorilla_rsp_BLACKBOX := $(BANK)
zorilla_rsp_RESETS := rst_n hresetn
zorilla_rsp_BLOCK_LIBS := $(BUILD)/$(BANK)/$(BANK).lib
zorilla_rsp_BLOCK_LEFS := $(BUILD)/$(BANK)/$(BANK).lef

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_COMMON := flow/libraries.tcl flow/checks.tcl tools/tools.mk

.PHONY: FORCE synth-bank synth-top place-bank place-top units
.SECONDARY:

synth-bank: $(BUILD)/$(BANK)/1_synth.v
synth-top: $(BUILD)/$(TOP)/1_synth.v
place-bank: $(BUILD)/$(BANK)/7_legal.def $(BUILD)/$(BANK)/timing.rpt
place-top: $(BUILD)/$(TOP)/7_legal.def $(BUILD)/$(TOP)/timing.rpt
units: $(BUILD)/$(BANK)/units.csv $(BUILD)/$(TOP)/units.csv

# synthesis
$(BUILD)/%/1_synth.sig: FORCE
	@flow/stamp.sh $@ $($*_RTL) constraints/$*_func.sdc tools/synth.tcl tools/tools.mk

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sig
	SYNTH_OUT=$(BUILD)/$* SYNTH_TOP=$* SYNTH_FILES="$($*_RTL)" SYNTH_SDC=constraints/$*_func.sdc \
	SYNTH_BLACKBOX="$($*_BLACKBOX)" SYNTH_RESETS="$($*_RESETS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF)" \
	SYNTH_KEEP_UNITS=0 $(SYNTHESIZE) > $(BUILD)/$*/1_synth.log 2>&1 || (tail -20 $(BUILD)/$*/1_synth.log; exit 1)

# cell count by unit
# the units keep their borders in a separate build, so that each cell belongs to one of them
$(BUILD)/%/units/1_synth.v: $(BUILD)/%/1_synth.sig
	SYNTH_OUT=$(BUILD)/$*/units SYNTH_TOP=$* SYNTH_FILES="$($*_RTL)" SYNTH_SDC=constraints/$*_func.sdc \
	SYNTH_BLACKBOX="$($*_BLACKBOX)" SYNTH_RESETS="$($*_RESETS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF)" \
	SYNTH_KEEP_UNITS=1 $(SYNTHESIZE) > $(BUILD)/$*/units.log 2>&1 || (tail -20 $(BUILD)/$*/units.log; exit 1)

$(BUILD)/%/units.csv: $(BUILD)/%/units/1_synth.v $(BUILD)/%/1_synth.v scripts/count_cells.py
	python3 scripts/count_cells.py --top $* --units $(BUILD)/$*/units/1_synth.v --flat $(BUILD)/$*/1_synth.v \
	    --blocks $($*_BLACKBOX) > $@

# layout stages
# each stage's stamp holds the content of its inputs; the stage reruns only when that changes
layout = LEVEL=$* NETLIST=$(BUILD)/$*/1_synth.v SDC=constraints/$*_func.sdc BLOCK_LIBS="$($*_BLOCK_LIBS)" \
	BLOCK_LEFS="$($*_BLOCK_LEFS)" IN=$(BUILD)/$*/$(1).odb OUT=$@ $(LAYOUT) -log $(basename $@).log

$(BUILD)/%/2_floorplan.sig: $(BUILD)/%/1_synth.v FORCE
	@flow/stamp.sh $@ $< constraints/$*_func.sdc flow/floorplan_$($*_ROLE).tcl flow/$*.tcl \
	    $(FLOW_COMMON) $($*_BLOCK_LIBS) $($*_BLOCK_LEFS)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sig
	$(call layout,none) flow/floorplan_$($*_ROLE).tcl

$(BUILD)/%/3_grid.sig: $(BUILD)/%/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/grid_$($*_ROLE).tcl flow/$*.tcl $(FLOW_COMMON)

$(BUILD)/%/3_grid.odb: $(BUILD)/%/3_grid.sig
	$(call layout,2_floorplan) flow/grid_$($*_ROLE).tcl

$(BUILD)/%/4_scan.sig: $(BUILD)/%/3_grid.odb FORCE
	@flow/stamp.sh $@ $< flow/scan_swap.tcl flow/$*.tcl $(FLOW_COMMON)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.sig
	$(call layout,3_grid) flow/scan_swap.tcl

$(BUILD)/%/5_place.sig: $(BUILD)/%/4_scan.odb FORCE
	@flow/stamp.sh $@ $< flow/place.tcl flow/$*.tcl constraints/$*_func.sdc $(FLOW_COMMON)

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.sig
	$(call layout,4_scan) flow/place.tcl

$(BUILD)/%/6_stitch.sig: $(BUILD)/%/5_place.odb FORCE
	@flow/stamp.sh $@ $< flow/scan_stitch.tcl flow/$*.tcl $(FLOW_COMMON)

$(BUILD)/%/6_stitch.odb: $(BUILD)/%/6_stitch.sig
	$(call layout,5_place) flow/scan_stitch.tcl

$(BUILD)/%/7_legal.sig: $(BUILD)/%/6_stitch.odb FORCE
	@flow/stamp.sh $@ $< flow/legalize.tcl flow/$*.tcl constraints/$*_func.sdc $(FLOW_COMMON)

$(BUILD)/%/7_legal.odb: $(BUILD)/%/7_legal.sig
	$(call layout,6_stitch) flow/legalize.tcl

$(BUILD)/%/7_legal.def: $(BUILD)/%/7_legal.odb flow/write_def.tcl
	$(call layout,7_legal) flow/write_def.tcl

$(BUILD)/%/timing.rpt: $(BUILD)/%/7_legal.odb flow/report.tcl constraints/%_func.sdc
	$(call layout,7_legal) flow/report.tcl

# views of the placed bank for the top
$(BUILD)/$(BANK)/$(BANK).lef: $(BUILD)/$(BANK)/7_legal.odb flow/abstract.tcl
	$(call layout,7_legal) flow/abstract.tcl

$(BUILD)/$(BANK)/$(BANK).lib: $(BUILD)/$(BANK)/$(BANK).lef
