.DEFAULT_GOAL := all
SIGNOFF_OWN := signoff-revb signoff-revb-eco signoff-grade own-checks-routed own-checks-revb own-checks-revb-eco own-checks-grade

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/revb.mk
include eco/revb_layout.mk
include eco/early_enable.mk
include eco/early_enable_layout.mk
include flow/grade.mk
include tests/bench_periods.mk

.PHONY: all bench bench-top bench-bank ci model model-faults

all: place-bank place-top

# testbench, coverage, mutants, design description and locked limits of each level
# the two levels and the flow run side by side on cores of their own
BENCH_CHECKS := lock,design,bench,coverage,mutants
BENCH_TOP_CORES := $(call core_set,8,4)
BENCH_BANK_CORES := $(call core_set,12,3)
BENCH_SIM_CORES := $(call core_set,8,7)

# configuration, checks, cores and jobs of a testbench run
bench_run = mkdir -p $(BUILD)/signoff; \
	taskset -c $(3) signoff run -j $(4) signoff/$(1).toml --only $(2) --out $(BUILD)/signoff/bench_$(1) \
	    > $(BUILD)/bench_$(1).log 2>&1 || (tail -30 $(BUILD)/bench_$(1).log; exit 1); \
	grep -E '^(PASS|FAIL)|survivor|^SIGNOFF' $(BUILD)/bench_$(1).log

bench-top:
	@$(call bench_run,$(TOP),$(BENCH_CHECKS),$(BENCH_TOP_CORES),4)

bench-bank:
	@$(call bench_run,$(BANK),$(BENCH_CHECKS),$(BENCH_BANK_CORES),3)

# the second revision's testbench on its patched copy, after the base revision's on the same cores
REVB_BENCH_CHECKS := lock,design,bench

bench-top-revb: revb-sources
	@$(call bench_run,$(TOP)_revb,$(REVB_BENCH_CHECKS),$(BENCH_TOP_CORES),4)

bench-bank-revb: revb-sources
	@$(call bench_run,$(BANK)_revb,$(REVB_BENCH_CHECKS),$(BENCH_BANK_CORES),3)

# the early data enable's testbench on its patched copy, after the second revision's
bench-top-revb-eco: revb-eco-sources
	@$(call bench_run,$(TOP)_revb_eco,$(REVB_BENCH_CHECKS),$(BENCH_TOP_CORES),4)

bench-bank-revb-eco: revb-eco-sources
	@$(call bench_run,$(BANK)_revb_eco,$(REVB_BENCH_CHECKS),$(BENCH_BANK_CORES),3)

# the 1 GHz grade's testbench at a 1.0 ns core clock, on the twice-patched sources
bench-top-1ghz: revb-eco-sources
	@$(call bench_run,$(TOP)_1ghz,$(REVB_BENCH_CHECKS),$(BENCH_TOP_CORES),4)

bench-bank-1ghz: revb-eco-sources
	@$(call bench_run,$(BANK)_1ghz,$(REVB_BENCH_CHECKS),$(BENCH_BANK_CORES),3)

bench: bench-top bench-bank

# the same runs in the four-state simulator, outside CI
.PHONY: bench-sim
bench-sim:
	taskset -c $(BENCH_SIM_CORES) tools/bench_sim.sh $(BUILD)/bench_sim 6

# what every landing runs
.NOTPARALLEL: ci-flow
ci:
	mkdir -p $(BUILD)
	$(MAKE) revb-sources revb-eco-sources
	$(MAKE) -j 3 ci-top ci-bank ci-flow

.PHONY: ci-top ci-bank bench-top-revb bench-bank-revb bench-top-revb-eco bench-bank-revb-eco bench-top-1ghz bench-bank-1ghz
ci-top:
	$(MAKE) bench-top
	$(MAKE) bench-top-revb
	$(MAKE) bench-top-revb-eco
	$(MAKE) bench-top-1ghz

ci-bank:
	$(MAKE) bench-bank
	$(MAKE) bench-bank-revb
	$(MAKE) bench-bank-revb-eco
	$(MAKE) bench-bank-1ghz

# protocol models, outside CI
model model-faults:
	$(MAKE) -f model/model.mk $@

# the project's own checks on the base revision's routed databases and their extraction
# they read every revision's layouts (the comparison reads all three and the grade), so make builds those first
.PHONY: own-checks-routed
own-checks-routed: gds-top revb-gds-top revb-eco-gds-top grade-gds-top
	$(MAKE) --no-print-directory -f scripts/checks.mk \
	    BANK_DB=$(BUILD)/$(BANK)/final.odb TOP_DB=$(BUILD)/$(TOP)/final.odb \
	    BANK_SPEF=$(BUILD)/$(BANK)/11_eco.spef TOP_SPEF=$(BUILD)/$(TOP)/11_eco.spef own-checks
