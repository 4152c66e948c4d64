# second revision: the patched sources laid out in the frozen outline
# the base revision's stages run again in a build folder of their own, and only the floorplan
# stage differs: it takes outline, macros, taps, blockages and pins from the base floorplan
REVB_BUILD := $(BUILD)/revb

.PHONY: revb-frozen

# the frozen floorplans, and the start of the sign-off's frozen check
revb-frozen: $(REVB_BUILD)/$(BANK)/frozen_start.def $(REVB_BUILD)/$(TOP)/frozen_start.def

$(REVB_BUILD)/%/frozen_start.def: $(BUILD)/%/2_floorplan.odb eco/revb/frozen_start.tcl
	mkdir -p $(dir $@)
	IN=$< OUT=$@ $(LAYOUT) -log $(basename $@).log eco/revb/frozen_start.tcl > /dev/null || (tail -20 $(basename $@).log; exit 1)

$(REVB_BUILD)/%/frozen_floorplan.tcl: $(BUILD)/%/2_floorplan.odb eco/revb/frozen_floorplan.tcl
	mkdir -p $(dir $@)
	IN=$< OUT=$@ $(LAYOUT) -log $(basename $@).log eco/revb/frozen_floorplan.tcl > /dev/null || (tail -20 $(basename $@).log; exit 1)

# every flow target of the second revision, as revb-TARGET (revb-gds-bank, revb-gds-top)
revb-%: revb-sources $(REVB_BUILD)/$(BANK)/frozen_floorplan.tcl $(REVB_BUILD)/$(TOP)/frozen_floorplan.tcl
	$(MAKE) BUILD=$(REVB_BUILD) REVB_SOURCES=$(REVB_BUILD)/src $*

# inside the second revision's build
ifdef REVB_SOURCES
collector_bank_RTL = $(call sources,$(REVB_SOURCES)/rtl/lib $(REVB_SOURCES)/rtl/bank)
zorilla_rsp_RTL = $(call sources,$(REVB_SOURCES)/rtl/lib $(REVB_SOURCES)/rtl/bank $(REVB_SOURCES)/rtl/top)

revb_floorplans := $(BUILD)/$(BANK)/2_floorplan.odb $(BUILD)/$(TOP)/2_floorplan.odb

$(revb_floorplans:.odb=.sig): $(BUILD)/%/2_floorplan.sig: $(BUILD)/%/1_synth.v $$($$*_BLOCK_LEFS) $$($$*_BLOCK_LIBS) FORCE
	@flow/stamp.sh $@ $< $(BUILD)/$*/frozen_floorplan.tcl $(call func_sdc,$*) eco/revb/floorplan.tcl flow/$*.tcl $(level_inputs)

$(revb_floorplans): $(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sig
	FROZEN=$(BUILD)/$*/frozen_floorplan.tcl $(call layout,none,,eco/revb/floorplan.tcl)
endif

# sign-off of the second revision, after the base revision's, and its own checks
.PHONY: signoff-revb own-checks-revb

signoff-revb: revb-gds-top revb-frozen
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(BANK)_revb.toml > $(REVB_BUILD)/$(BANK)/signoff.log 2>&1 \
	    || (tail -30 $(REVB_BUILD)/$(BANK)/signoff.log; exit 1)
	@tail -n 1 $(REVB_BUILD)/$(BANK)/signoff.log
	$(SIGNOFF) run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/$(TOP)_revb.toml > $(REVB_BUILD)/$(TOP)/signoff.log 2>&1 \
	    || (tail -30 $(REVB_BUILD)/$(TOP)/signoff.log; exit 1)
	@tail -n 1 $(REVB_BUILD)/$(TOP)/signoff.log

# the base revision's checks on the second revision's databases and patched sources
# its utilization is measured and recorded but has no target, because the outline is the base revision's
own-checks-revb: revb-sources revb-gds-top
	$(MAKE) --no-print-directory -f scripts/checks.mk BUILD=$(REVB_BUILD) \
	    BANK_DB=$(REVB_BUILD)/$(BANK)/final.odb TOP_DB=$(REVB_BUILD)/$(TOP)/final.odb \
	    BANK_SPEF=$(REVB_BUILD)/$(BANK)/11_eco.spef TOP_SPEF=$(REVB_BUILD)/$(TOP)/11_eco.spef \
	    'collector_bank_RTL=$$(call rtl_sources,$(REVB_BUILD)/src/rtl/lib $(REVB_BUILD)/src/rtl/bank)' \
	    'zorilla_rsp_RTL=$$(call rtl_sources,$(REVB_BUILD)/src/rtl/lib $(REVB_BUILD)/src/rtl/bank $(REVB_BUILD)/src/rtl/top)' \
	    'SPARE_ENTRIES=*g_entry*.u_entry.early_ready*' own-scan own-reset own-timing own-channels own-slvt own-skew own-spares
