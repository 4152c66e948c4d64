.DEFAULT_GOAL := all

include flow/flow.mk
include scripts/checks.mk

SIGNOFF_JOBS ?= 8
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS)

.PHONY: all bench ci model

all: place-bank place-top

# testbench, design description and locked limits of both levels
bench:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench_$(TOP)
	$(SIGNOFF_RUN) signoff/$(BANK).toml --only lock,design,bench --out $(BUILD)/signoff/bench_$(BANK)

# what every landing runs
ci: bench ci-flow

# protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model
