# early data enable as a metal-only change on the second revision's routed layouts
# the spares that the layouts carry are wired to the new logic, and only the touched nets are routed again
ECO_BUILD := $(BUILD)/revb_eco
ECO_SCRIPTS := eco/early_enable/edit.tcl flow/libraries.tcl flow/corners.tcl flow/figures.tcl flow/checks.tcl tools/tools.mk $(LAYOUT_HOOKS)

.PHONY: revb-eco-synth revb-eco-gds-bank revb-eco-gds-top revb-eco-views

# synthesis of the patched sources, which the equivalence check holds the metal change to
revb-eco-synth: revb-eco-sources
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) REVB_SOURCES=$(ECO_BUILD)/src $(ECO_BUILD)/$(BANK)/1_synth.v $(ECO_BUILD)/$(TOP)/1_synth.v

# the bank: a new pin, its port register and an AND-OR gate in front of every entry's early-eligible register
$(ECO_BUILD)/$(BANK)/eco.sig: $(REVB_BUILD)/$(BANK)/final.odb FORCE
	@flow/stamp.sh $@ $< eco/early_enable/bank.tcl flow/$(BANK).tcl constraints/$(BANK)_func.sdc $(ECO_SCRIPTS)

$(ECO_BUILD)/$(BANK)/final.odb: $(ECO_BUILD)/$(BANK)/eco.sig
	LEVEL=$(BANK) SDC=constraints/$(BANK)_func.sdc BLOCK_LIBS= BLOCK_LEFS= IN=$(REVB_BUILD)/$(BANK)/final.odb OUT=$@ \
	    $(LAYOUT) -log $(ECO_BUILD)/$(BANK)/eco.log eco/early_enable/bank.tcl > /dev/null \
	    || (tail -20 $(ECO_BUILD)/$(BANK)/eco.log; exit 1)

$(ECO_BUILD)/$(BANK)/final.gds: $(ECO_BUILD)/$(BANK)/final.def flow/merge_gds.py
	DEF=$< OUT=$@ BLOCK_LEFS= BLOCK_GDS= $(PINNED) klayout -zz -r flow/merge_gds.py > $(ECO_BUILD)/$(BANK)/final_gds.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/$(BANK)/final_gds.log; exit 1)

# the bank's views with its new pin, one corner to a session
eco_bank_views = CORNER=$(1) VIEWS_SDC=$(BUILD)/$(BANK)/views.sdc VIEWS=routed LEVEL=$(BANK) SDC=constraints/$(BANK)_func.sdc \
	BLOCK_LIBS= BLOCK_LEFS= IN=$(ECO_BUILD)/$(BANK)/final.odb OUT=$@ \
	$(LAYOUT) -log $(ECO_BUILD)/$(BANK)/views_$(2).log flow/abstract.tcl > /dev/null || (tail -20 $(ECO_BUILD)/$(BANK)/views_$(2).log; exit 1)

$(ECO_BUILD)/$(BANK)/$(BANK).lef: $(ECO_BUILD)/$(BANK)/final.odb $(BUILD)/$(BANK)/views.sdc flow/abstract.tcl
	$(call eco_bank_views,FF,fast)
	$(call eco_bank_views,TT,typical)
	$(call eco_bank_views,SS,slow)

$(ECO_BUILD)/$(BANK)/$(BANK)_slow.lib $(ECO_BUILD)/$(BANK)/$(BANK)_typical.lib $(ECO_BUILD)/$(BANK)/$(BANK)_fast.lib: $(ECO_BUILD)/$(BANK)/$(BANK).lef

# the top: read from the routed DEF with the new bank abstract, so that the banks keep their names and places
eco_bank_libs := $(ECO_BUILD)/$(BANK)/$(BANK)_slow.lib $(ECO_BUILD)/$(BANK)/$(BANK)_fast.lib

$(ECO_BUILD)/$(TOP)/eco.sig: $(REVB_BUILD)/$(TOP)/final.def $(ECO_BUILD)/$(BANK)/$(BANK).lef $(eco_bank_libs) FORCE
	@flow/stamp.sh $@ $(REVB_BUILD)/$(TOP)/final.def $(ECO_BUILD)/$(BANK)/$(BANK).lef $(eco_bank_libs) \
	    eco/early_enable/top.tcl flow/$(TOP).tcl constraints/$(TOP)_func.sdc $(ECO_SCRIPTS)

$(ECO_BUILD)/$(TOP)/final.odb: $(ECO_BUILD)/$(TOP)/eco.sig
	LEVEL=$(TOP) SDC=constraints/$(TOP)_func.sdc BLOCK_LIBS=$(ECO_BUILD)/$(BANK)/$(BANK)_slow.lib \
	    BLOCK_LEFS=$(ECO_BUILD)/$(BANK)/$(BANK).lef IN=$(REVB_BUILD)/$(TOP)/final.def OUT=$@ \
	    $(LAYOUT) -log $(ECO_BUILD)/$(TOP)/eco.log eco/early_enable/top.tcl > /dev/null \
	    || (tail -20 $(ECO_BUILD)/$(TOP)/eco.log; exit 1)

$(ECO_BUILD)/$(TOP)/final.gds: $(ECO_BUILD)/$(TOP)/final.def flow/merge_gds.py $(ECO_BUILD)/$(BANK)/final.gds
	DEF=$< OUT=$@ BLOCK_LEFS=$(ECO_BUILD)/$(BANK)/$(BANK).lef BLOCK_GDS=$(ECO_BUILD)/$(BANK)/final.gds \
	    $(PINNED) klayout -zz -r flow/merge_gds.py > $(ECO_BUILD)/$(TOP)/final_gds.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/$(TOP)/final_gds.log; exit 1)

# the second revision's layouts are built in their own make, so here they are taken as they stand
$(REVB_BUILD)/$(BANK)/final.odb $(REVB_BUILD)/$(TOP)/final.def: ;

revb-eco-gds-bank: revb-gds-bank $(BUILD)/$(BANK)/views.sdc
	$(MAKE) --no-print-directory $(ECO_BUILD)/$(BANK)/final.gds $(ECO_BUILD)/$(BANK)/$(BANK).lef

# the bank's views of the change are written with the base revision's views.sdc, which the parent make owns
revb-eco-gds-top: revb-gds-top $(BUILD)/$(BANK)/views.sdc
	$(MAKE) --no-print-directory $(ECO_BUILD)/$(BANK)/final.gds $(ECO_BUILD)/$(BANK)/$(BANK).lef $(ECO_BUILD)/$(TOP)/final.gds

# sign-off of the metal change, after the second revision's, and its own checks
.PHONY: signoff-revb-eco own-checks-revb-eco

signoff-revb-eco: revb-eco-gds-top revb-eco-synth
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(BANK)_revb_eco.toml > $(ECO_BUILD)/$(BANK)/signoff.log 2>&1 \
	    || (tail -30 $(ECO_BUILD)/$(BANK)/signoff.log; exit 1)
	@tail -n 1 $(ECO_BUILD)/$(BANK)/signoff.log
	$(SIGNOFF) run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) signoff/$(TOP)_revb_eco.toml > $(ECO_BUILD)/$(TOP)/signoff.log 2>&1 \
	    || (tail -30 $(ECO_BUILD)/$(TOP)/signoff.log; exit 1)
	@tail -n 1 $(ECO_BUILD)/$(TOP)/signoff.log

# the base revision's checks on the changed databases and the patched sources; the spares are
# counted on the layouts before the change, since the change takes some of them
own-checks-revb-eco: revb-eco-sources revb-eco-gds-top revb-eco-synth
	$(MAKE) --no-print-directory -f scripts/checks.mk BUILD=$(ECO_BUILD) \
	    BANK_DB=$(ECO_BUILD)/$(BANK)/final.odb TOP_DB=$(ECO_BUILD)/$(TOP)/final.odb \
	    BANK_SPEF=$(ECO_BUILD)/$(BANK)/final.spef TOP_SPEF=$(ECO_BUILD)/$(TOP)/final.spef \
	    BANK_LIB=$(ECO_BUILD)/$(BANK)/$(BANK)_slow.lib \
	    'collector_bank_RTL=$$(call rtl_sources,$(ECO_BUILD)/src/rtl/lib $(ECO_BUILD)/src/rtl/bank)' \
	    'zorilla_rsp_RTL=$$(call rtl_sources,$(ECO_BUILD)/src/rtl/lib $(ECO_BUILD)/src/rtl/bank $(ECO_BUILD)/src/rtl/top)' \
	    own-scan own-reset own-timing own-channels own-slvt own-skew
