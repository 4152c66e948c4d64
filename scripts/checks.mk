# the project's own checks, beside sign-off
# run alone (make -f scripts/checks.mk) or included after flow/flow.mk. Alone, it has no rules for
# the databases, so that a check never starts the flow and a missing database fails the check

ifndef BANK
include tools/tools.mk
BUILD ?= build
BANK := collector_bank
TOP := zorilla_rsp
rtl_sources = $(sort $(wildcard $(addsuffix /*_pkg.sv,$(1)))) $(filter-out %_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,$(1)))))
collector_bank_RTL = $(call rtl_sources,rtl/lib rtl/bank)
zorilla_rsp_RTL = $(call rtl_sources,rtl/lib rtl/bank rtl/top)
.DEFAULT_GOAL := own-checks
endif

CHECKS := $(BUILD)/checks
# a speed grade's constraints for the timing checks, as constraints/zorilla_rsp_1ghz_func.sdc for GRADE=_1ghz
GRADE ?=
RUN_CHECK := scripts/run_check.sh
EXPECT_FAILURE := scripts/expect_failure.sh

# databases under check
# the defaults are the flow's last stage, and a routed run names its own, with its extracted parasitics
BANK_DB ?= $(BUILD)/$(BANK)/7_legal.odb
TOP_DB ?= $(BUILD)/$(TOP)/7_legal.odb
BANK_SPEF ?=
TOP_SPEF ?=
BANK_SYNTH ?= $(BUILD)/$(BANK)/1_synth.v
TOP_SYNTH ?= $(BUILD)/$(TOP)/1_synth.v
BANK_LIB ?= $(BUILD)/$(BANK)/$(BANK)_slow.lib
MODES := func shift capture
CORNERS := SS FF

# a clock network counts as a tree once every register is behind a buffer and no net drives more pins than this
TREE_FANOUT := 64

# the specification's targets
UTILIZATION := 51
CHANNEL := 12
SLVT_LIMIT := 25

bank_out := $(CHECKS)/$(BANK)/$(basename $(notdir $(BANK_DB)))
top_out := $(CHECKS)/$(TOP)/$(basename $(notdir $(TOP_DB)))
case_out := $(CHECKS)/cases

.PHONY: compare-revisions own-unbalanced-tree own-checks own-check-cases own-scan own-reset own-timing own-targets own-utilization own-channels own-slvt own-skew own-spares

# every check runs, and the target fails after them if any failed
each = status=0; for target in $(1); do $(MAKE) --no-print-directory -f scripts/checks.mk $$target || status=1; done; exit $$status

own-checks:
	@$(call each,own-scan own-reset own-timing own-targets compare-revisions)

# netlists, chains and cell models
$(CHECKS)/cells.v: scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

$(bank_out).v: $(BANK_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	IN=$< OUT=$@ $(CHECK_LAYOUT) -log $(bank_out)_netlist.log scripts/write_netlist.tcl > /dev/null \
	    || (tail -5 $(bank_out)_netlist.log; exit 1)

$(top_out).v: $(TOP_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	IN=$< OUT=$@ $(CHECK_LAYOUT) -log $(top_out)_netlist.log scripts/write_netlist.tcl > /dev/null \
	    || (tail -5 $(top_out)_netlist.log; exit 1)

$(bank_out)_chains.txt: $(BANK_DB) scripts/scan_chains.tcl
	mkdir -p $(@D)
	IN=$< OUT=$@ $(CHECK_LAYOUT) -log $(bank_out)_chains.log scripts/scan_chains.tcl > /dev/null \
	    || (echo "FAIL scan chains of $<"; tail -5 $(bank_out)_chains.log; exit 1)

$(top_out)_chains.txt: $(TOP_DB) $(bank_out)_chains.txt scripts/scan_chains.tcl
	mkdir -p $(@D)
	IN=$< BLOCK_CHAINS=$(bank_out)_chains.txt OUT=$@ $(CHECK_LAYOUT) -log $(top_out)_chains.log scripts/scan_chains.tcl > /dev/null \
	    || (echo "FAIL scan chains of $<"; tail -5 $(top_out)_chains.log; exit 1)

# scan shift through every chain of both levels
gate_simulation = $(CHECK_SIMULATE) -nospecify $(CHECKS)/cells.v models/fakeram7_64x256.sv

own-scan: $(CHECKS)/cells.v $(bank_out).v $(top_out).v $(bank_out)_chains.txt $(top_out)_chains.txt scripts/scan_shift_tb.sv
	$(RUN_CHECK) $(bank_out)_scan.log $(gate_simulation) $(bank_out).v scripts/scan_shift_tb.sv \
	    --top scan_shift_tb +chains=$(bank_out)_chains.txt
	$(RUN_CHECK) $(top_out)_scan.log $(gate_simulation) $(bank_out).v $(top_out).v scripts/scan_shift_tb.sv \
	    --top scan_shift_tb -D TOP_LEVEL +chains=$(top_out)_chains.txt

# clock networks and placement-estimated parasitics of each level
$(bank_out)_clocks.txt $(bank_out)_estimated.spef &: $(BANK_DB) scripts/flat_parasitics.tcl
	mkdir -p $(@D)
	IN=$< BLOCK_LIBS= OUT=$(bank_out)_estimated.spef CLOCKS=$(bank_out)_clocks.txt CLOCK_PORTS=clk TREE_FANOUT=$(TREE_FANOUT) \
	    $(CHECK_LAYOUT) -log $(bank_out)_parasitics.log scripts/flat_parasitics.tcl > /dev/null \
	    || (echo "FAIL parasitics of $<"; tail -5 $(bank_out)_parasitics.log; exit 1)

$(top_out)_clocks.txt $(top_out)_estimated.spef &: $(TOP_DB) $(BANK_LIB) scripts/flat_parasitics.tcl
	mkdir -p $(@D)
	IN=$< BLOCK_LIBS=$(BANK_LIB) OUT=$(top_out)_estimated.spef CLOCKS=$(top_out)_clocks.txt CLOCK_PORTS="clk hclk" TREE_FANOUT=$(TREE_FANOUT) \
	    $(CHECK_LAYOUT) -log $(top_out)_parasitics.log scripts/flat_parasitics.tcl > /dev/null \
	    || (echo "FAIL parasitics of $<"; tail -5 $(top_out)_parasitics.log; exit 1)

# flat timing of the top with its four bank copies, one session for each mode and corner
flat_inputs := $(bank_out).v $(top_out).v $(bank_out)_clocks.txt $(top_out)_clocks.txt scripts/flat_timing.tcl
flat = TOP=$(TOP) BANK=$(BANK) BLOCK_LIBS= BANK_NETLIST=$(bank_out).v TOP_NETLIST=$(top_out).v \
	BANK_SPEF=$(or $(BANK_SPEF),$(bank_out)_estimated.spef) TOP_SPEF=$(or $(TOP_SPEF),$(top_out)_estimated.spef) \
	PARASITICS="bank $(if $(BANK_SPEF),extracted,placement-estimated) and top $(if $(TOP_SPEF),extracted,placement-estimated)" \
	BANK_CLOCKS=$(bank_out)_clocks.txt TOP_CLOCKS=$(top_out)_clocks.txt

own-timing: $(flat_inputs)
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	    $(RUN_CHECK) $(top_out)_flat_$${mode}_$$corner.log env $(flat) MODE=$$mode CORNER=$$corner \
	        SDC=constraints/$(TOP)$(GRADE)_$$mode.sdc REPORT=$(top_out)_flat_$${mode}_$$corner.rpt \
	        $(CHECK_LAYOUT) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# hold between the clock domains in capture mode, with both clocks in one capture cycle and with one
# domain a cycle, for the record of the capture procedure (not a check: the first sequence must fail)
capture_out := $(CHECKS)/capture_hold

.PHONY: capture-hold
capture-hold: $(flat_inputs) scripts/capture_hold.tcl
	mkdir -p $(capture_out)
	@for pulses in together separate; do \
	    env $(flat) CORNER=FF PULSES=$$pulses SDC=constraints/$(TOP)$(GRADE)_capture.sdc OUT_SDC=$(capture_out)/$$pulses.sdc \
	        REPORT=$(capture_out)/$$pulses.rpt $(CHECK_LAYOUT) scripts/capture_hold.tcl > $(capture_out)/$$pulses.log 2>&1 \
	        || { tail -5 $(capture_out)/$$pulses.log; exit 1; }; \
	    grep "^hold " $(capture_out)/$$pulses.log; \
	done

# targets that sign-off does not measure
own-targets:
	@$(call each,own-utilization own-channels own-slvt own-skew own-spares)

own-utilization: $(BANK_DB) $(BANK_SYNTH) scripts/check_utilization.tcl scripts/utilization.tcl
	mkdir -p $(dir $(bank_out))
	$(RUN_CHECK) $(bank_out)_utilization.log env IN=$(BANK_DB) NETLIST=$(BANK_SYNTH) LEVEL=$(BANK) UTILIZATION=$(UTILIZATION) \
	    $(CHECK_LAYOUT) scripts/check_utilization.tcl

own-channels: $(TOP_DB) scripts/check_channels.tcl
	mkdir -p $(dir $(top_out))
	$(RUN_CHECK) $(top_out)_channels.log env IN=$(TOP_DB) BANK=$(BANK) CHANNEL=$(CHANNEL) $(CHECK_LAYOUT) scripts/check_channels.tcl

own-slvt: $(BANK_DB) $(TOP_DB) scripts/check_slvt.tcl scripts/slvt_share.tcl
	mkdir -p $(dir $(bank_out)) $(dir $(top_out))
	@status=0; \
	$(RUN_CHECK) $(bank_out)_slvt.log env IN=$(BANK_DB) LEVEL=$(BANK) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_LAYOUT) scripts/check_slvt.tcl || status=1; \
	$(RUN_CHECK) $(top_out)_slvt.log env IN=$(TOP_DB) LEVEL=$(TOP) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_LAYOUT) scripts/check_slvt.tcl || status=1; \
	exit $$status

# spare cells of both levels against the plan, and a free spare of the fix's kind within reach of every tracker entry
SPARE_ENTRIES ?= *g_entry*.u_entry.done*
SPARE_ENTRY_COUNT := 48
SPARE_CELL := AO21x1_ASAP7_75t_L

own-spares: $(BANK_DB) $(TOP_DB) scripts/check_spares.tcl
	mkdir -p $(dir $(bank_out)) $(dir $(top_out))
	@status=0; \
	$(RUN_CHECK) $(bank_out)_spares.log env IN=$(BANK_DB) SETTINGS=flow/$(BANK).tcl 'ENTRIES=$(SPARE_ENTRIES)' ENTRY_COUNT=$(SPARE_ENTRY_COUNT) ENTRY_CELL=$(SPARE_CELL) \
	    $(CHECK_LAYOUT) scripts/check_spares.tcl || status=1; \
	$(RUN_CHECK) $(top_out)_spares.log env IN=$(TOP_DB) SETTINGS=flow/$(TOP).tcl $(CHECK_LAYOUT) scripts/check_spares.tcl || status=1; \
	exit $$status

# clock skew and insertion delay at the port registers on both sides of each bank boundary
$(bank_out)_registers.txt: $(BANK_DB) scripts/port_registers.tcl
	mkdir -p $(@D)
	IN=$< ROLE=bank BANK=$(BANK) OUT=$@ $(CHECK_LAYOUT) -log $(bank_out)_registers.log scripts/port_registers.tcl > /dev/null \
	    || (echo "FAIL port registers of $<"; tail -5 $(bank_out)_registers.log; exit 1)

$(top_out)_registers.txt: $(TOP_DB) scripts/port_registers.tcl
	mkdir -p $(@D)
	IN=$< ROLE=top BANK=$(BANK) OUT=$@ $(CHECK_LAYOUT) -log $(top_out)_registers.log scripts/port_registers.tcl > /dev/null \
	    || (echo "FAIL port registers of $<"; tail -5 $(top_out)_registers.log; exit 1)

skew = $(flat) BANK_REGISTERS=$(bank_out)_registers.txt TOP_REGISTERS=$(top_out)_registers.txt SDC=constraints/$(TOP)$(GRADE)_func.sdc

own-skew: $(flat_inputs) $(bank_out)_registers.txt $(top_out)_registers.txt scripts/check_skew.tcl
	@status=0; for corner in $(CORNERS); do \
	    $(RUN_CHECK) $(top_out)_skew_$$corner.log env $(skew) CORNER=$$corner $(CHECK_LAYOUT) scripts/check_skew.tcl || status=1; \
	done; exit $$status

# top pins, outlines, partitions and SRAM placement of the two revisions, on their final databases
BASE_BANK_FINAL ?= $(BUILD)/$(BANK)/final.odb
BASE_TOP_FINAL ?= $(BUILD)/$(TOP)/final.odb
REVB_BANK_FINAL ?= $(BUILD)/revb/$(BANK)/final.odb
REVB_TOP_FINAL ?= $(BUILD)/revb/$(TOP)/final.odb
ECO_BANK_FINAL ?= $(BUILD)/revb_eco/$(BANK)/final.odb
ECO_TOP_FINAL ?= $(BUILD)/revb_eco/$(TOP)/final.odb
GRADE_BANK_FINAL ?= $(BUILD)/grade_1ghz/$(BANK)/final.odb
GRADE_TOP_FINAL ?= $(BUILD)/grade_1ghz/$(TOP)/final.odb
revisions_out := $(CHECKS)/revisions
record = IN=$(2) OUT=$(revisions_out)/$(1).txt $(CHECK_LAYOUT) -log $(revisions_out)/$(1).log scripts/revision_record.tcl > /dev/null \
	|| (echo "FAIL revisions: cannot read $(2)"; tail -3 $(revisions_out)/$(1).log; exit 1)

compare-revisions: scripts/compare_revisions.tcl scripts/revision_record.tcl scripts/pin_edges.tcl
	rm -rf $(revisions_out)
	mkdir -p $(revisions_out)/base $(revisions_out)/revb $(revisions_out)/revb_eco $(revisions_out)/grade_1ghz
	@$(call record,base/$(BANK),$(BASE_BANK_FINAL))
	@$(call record,base/$(TOP),$(BASE_TOP_FINAL))
	@$(call record,revb/$(BANK),$(REVB_BANK_FINAL))
	@$(call record,revb/$(TOP),$(REVB_TOP_FINAL))
	@$(call record,revb_eco/$(BANK),$(ECO_BANK_FINAL))
	@$(call record,revb_eco/$(TOP),$(ECO_TOP_FINAL))
	@$(call record,grade_1ghz/$(BANK),$(GRADE_BANK_FINAL))
	@$(call record,grade_1ghz/$(TOP),$(GRADE_TOP_FINAL))
	@status=0; \
	$(RUN_CHECK) $(revisions_out)/compare.log env BASE=$(revisions_out)/base REVISION=$(revisions_out)/revb BANK=$(BANK) TOP=$(TOP) \
	    $(CHECK_LAYOUT) scripts/compare_revisions.tcl || status=1; \
	$(RUN_CHECK) $(revisions_out)/compare_eco.log env BASE=$(revisions_out)/base REVISION=$(revisions_out)/revb_eco BANK=$(BANK) TOP=$(TOP) \
	    $(CHECK_LAYOUT) scripts/compare_revisions.tcl || status=1; \
	$(RUN_CHECK) $(revisions_out)/compare_grade.log env BASE=$(revisions_out)/revb_eco REVISION=$(revisions_out)/grade_1ghz BANK=$(BANK) TOP=$(TOP) \
	    $(CHECK_LAYOUT) scripts/compare_revisions.tcl || status=1; \
	exit $$status

# four-state reset of both levels, on the RTL and the synthesized netlists
rtl_simulation = $(CHECK_SIMULATE) models/fakeram7_64x256.sv models/ICGx1_ASAP7_75t_R.sv models/INVx1_ASAP7_75t_R.sv models/AO22x1_ASAP7_75t_R.sv

own-reset: $(CHECKS)/cells.v $(BANK_SYNTH) $(TOP_SYNTH) scripts/reset_tb.sv
	mkdir -p $(CHECKS)/reset
	$(RUN_CHECK) $(CHECKS)/reset/$(BANK)_rtl.log $(rtl_simulation) $(collector_bank_RTL) scripts/reset_tb.sv \
	    --top reset_tb +view=RTL
	$(RUN_CHECK) $(CHECKS)/reset/$(TOP)_rtl.log $(rtl_simulation) $(zorilla_rsp_RTL) scripts/reset_tb.sv \
	    --top reset_tb -D TOP_LEVEL +view=RTL
	$(RUN_CHECK) $(CHECKS)/reset/$(BANK)_netlist.log $(gate_simulation) $(BANK_SYNTH) scripts/reset_tb.sv \
	    --top reset_tb +view=netlist
	$(RUN_CHECK) $(CHECKS)/reset/$(TOP)_netlist.log $(gate_simulation) $(BANK_SYNTH) $(TOP_SYNTH) scripts/reset_tb.sv \
	    --top reset_tb -D TOP_LEVEL +view=netlist

# each check on its bad input, which must fail
own-check-cases: $(CHECKS)/cells.v $(bank_out).v $(bank_out)_chains.txt $(BANK_SYNTH) $(flat_inputs)
	mkdir -p $(case_out)
	python3 tests/cases/scan_cut.py $(bank_out).v $(case_out)/scan_cut.v
	$(EXPECT_FAILURE) $(case_out)/scan_cut.log "^FAIL scan shift" \
	    $(RUN_CHECK) $(case_out)/scan_cut_run.log $(gate_simulation) $(case_out)/scan_cut.v scripts/scan_shift_tb.sv \
	    --top scan_shift_tb +chains=$(bank_out)_chains.txt
	python3 tests/cases/x_flop.py $(BANK_SYNTH) $(case_out)/x_flop.v u_select.cmp_valid
	$(EXPECT_FAILURE) $(case_out)/x_flop.log "^FAIL reset" \
	    $(RUN_CHECK) $(case_out)/x_flop_run.log $(gate_simulation) $(case_out)/x_flop.v scripts/reset_tb.sv \
	    --top reset_tb +view=netlist
	sed -f tests/cases/$(TOP)_tight_clock.sed constraints/$(TOP)_func.sdc > $(case_out)/tight_clock.sdc
	grep -q "period 1150" $(case_out)/tight_clock.sdc
	$(EXPECT_FAILURE) $(case_out)/tight_clock.log "^FAIL flat timing" \
	    $(RUN_CHECK) $(case_out)/tight_clock_run.log env $(flat) MODE=func CORNER=SS SDC=$(case_out)/tight_clock.sdc \
	    REPORT=$(case_out)/tight_clock.rpt $(CHECK_LAYOUT) scripts/flat_timing.tcl
	python3 tests/cases/grown_netlist.py $(BANK_SYNTH) $(case_out)/grown.v
	$(EXPECT_FAILURE) $(case_out)/grown.log "^FAIL utilization" \
	    $(RUN_CHECK) $(case_out)/grown_run.log env IN=$(BANK_DB) NETLIST=$(case_out)/grown.v LEVEL=$(BANK) \
	    UTILIZATION=$(UTILIZATION) $(CHECK_LAYOUT) scripts/check_utilization.tcl
	IN=$(TOP_DB) OUT=$(case_out)/wide_channel.odb $(CHECK_LAYOUT) tests/cases/wide_channel.tcl > $(case_out)/wide_channel_build.log 2>&1
	$(EXPECT_FAILURE) $(case_out)/wide_channel.log "^FAIL channels" \
	    $(RUN_CHECK) $(case_out)/wide_channel_run.log env IN=$(case_out)/wide_channel.odb BANK=$(BANK) CHANNEL=$(CHANNEL) \
	    $(CHECK_LAYOUT) scripts/check_channels.tcl
	IN=$(BANK_DB) OUT=$(case_out)/slvt_heavy.odb $(CHECK_LAYOUT) tests/cases/slvt_heavy.tcl > $(case_out)/slvt_heavy_build.log 2>&1
	$(EXPECT_FAILURE) $(case_out)/slvt_heavy.log "^FAIL SLVT share" \
	    $(RUN_CHECK) $(case_out)/slvt_heavy_run.log env IN=$(case_out)/slvt_heavy.odb LEVEL=$(BANK) SLVT_LIMIT=$(SLVT_LIMIT) \
	    $(CHECK_LAYOUT) scripts/check_slvt.tcl
	$(MAKE) -f scripts/checks.mk BANK_DB=$(BUILD)/$(BANK)/7_legal.odb TOP_DB=$(BUILD)/$(TOP)/7_legal.odb \
	    $(CHECKS)/$(BANK)/7_legal_clocks.txt $(CHECKS)/$(TOP)/7_legal_clocks.txt \
	    $(CHECKS)/$(BANK)/7_legal_registers.txt $(CHECKS)/$(TOP)/7_legal_registers.txt $(CHECKS)/$(BANK)/7_legal.v $(CHECKS)/$(TOP)/7_legal.v
	$(EXPECT_FAILURE) $(case_out)/no_tree.log "^FAIL clock skew .*no clock tree" \
	    $(MAKE) -f scripts/checks.mk BANK_DB=$(BUILD)/$(BANK)/7_legal.odb TOP_DB=$(BUILD)/$(TOP)/7_legal.odb own-skew
	IN=$(BANK_DB) OUT=$(case_out)/spare_group_removed.odb $(CHECK_LAYOUT) tests/cases/spare_group_removed.tcl \
	    > $(case_out)/spare_group_removed_build.log 2>&1
	$(EXPECT_FAILURE) $(case_out)/spare_group_removed.log "^FAIL .*whole groups, as planned" \
	    $(RUN_CHECK) $(case_out)/spare_group_removed_run.log env IN=$(case_out)/spare_group_removed.odb SETTINGS=flow/$(BANK).tcl \
	    $(CHECK_LAYOUT) scripts/check_spares.tcl
	$(MAKE) -f scripts/checks.mk own-unbalanced-tree

# a plain clock tree on copies of both placed levels, whose skew across the boundary must fail
tree_case := $(case_out)/unbalanced_tree
own-unbalanced-tree:
	mkdir -p $(tree_case)
	IN=$(BUILD)/$(BANK)/7_legal.odb SDC=constraints/$(BANK)_func.sdc BLOCK_LIBS= OUT=$(tree_case)/$(BANK).odb \
	    $(CHECK_LAYOUT) tests/cases/unbalanced_tree.tcl > $(tree_case)/$(BANK)_build.log 2>&1
	IN=$(BUILD)/$(TOP)/7_legal.odb SDC=constraints/$(TOP)_func.sdc BLOCK_LIBS=$(BANK_LIB) OUT=$(tree_case)/$(TOP).odb \
	    $(CHECK_LAYOUT) tests/cases/unbalanced_tree.tcl > $(tree_case)/$(TOP)_build.log 2>&1
	$(EXPECT_FAILURE) $(case_out)/unbalanced_tree.log "^FAIL clock skew (slow|fast): [0-9.]+ ps" \
	    $(MAKE) -f scripts/checks.mk CHECKS=$(tree_case) BANK_DB=$(tree_case)/$(BANK).odb TOP_DB=$(tree_case)/$(TOP).odb own-skew
