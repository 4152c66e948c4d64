.DEFAULT_GOAL := all
SIGNOFF_OWN := own-checks

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/revb.mk
include eco/revb_layout.mk

.PHONY: all bench bench-top bench-bank ci model model-faults

all: place-bank place-top

# testbench, coverage, mutants, design description and locked limits of each level
# the two levels and the flow run side by side on cores of their own
BENCH_CHECKS := lock,design,bench,coverage,mutants
BENCH_TOP_CORES := $(call core_set,8,4)
BENCH_BANK_CORES := $(call core_set,12,3)
BENCH_SIM_CORES := $(call core_set,8,7)

bench-top:
	mkdir -p $(BUILD)
	taskset -c $(BENCH_TOP_CORES) signoff run -j 4 signoff/$(TOP).toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_$(TOP) \
	    > $(BUILD)/bench_$(TOP).log 2>&1 || (tail -30 $(BUILD)/bench_$(TOP).log; exit 1)
	@grep -E '^(PASS|FAIL)|survivor|^SIGNOFF' $(BUILD)/bench_$(TOP).log

bench-bank:
	mkdir -p $(BUILD)
	taskset -c $(BENCH_BANK_CORES) signoff run -j 3 signoff/$(BANK).toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_$(BANK) \
	    > $(BUILD)/bench_$(BANK).log 2>&1 || (tail -30 $(BUILD)/bench_$(BANK).log; exit 1)
	@grep -E '^(PASS|FAIL)|survivor|^SIGNOFF' $(BUILD)/bench_$(BANK).log

bench: bench-top bench-bank

# the same runs in the four-state simulator, outside CI
.PHONY: bench-sim
bench-sim:
	taskset -c $(BENCH_SIM_CORES) tools/bench_sim.sh $(BUILD)/bench_sim 6

# what every landing runs
.NOTPARALLEL: ci-flow
ci:
	mkdir -p $(BUILD)
	$(MAKE) -j 3 bench-top bench-bank ci-flow

# protocol models, outside CI
model model-faults:
	$(MAKE) -f model/model.mk $@

# the project's own checks join the sign-off target, on the routed databases and their extraction
signoff: export BANK_SPEF = $(BUILD)/$(BANK)/11_eco.spef
signoff: export TOP_SPEF = $(BUILD)/$(TOP)/11_eco.spef
