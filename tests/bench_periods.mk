# the testbench at a core clock period that no sign-off configuration sets: the base and second revisions at
# 1.0 ns, at both levels. the grade's own configurations run the second revision with the enable bit at 1.0 ns,
# and the released ones every revision at 1.25 ns
# included after flow/flow.mk and the second revision's rules

BENCH_PERIOD_NS := 1.0
BENCH_PERIOD_DESIGNS := $(BANK) $(TOP) $(BANK)_revb $(TOP)_revb
BENCH_PERIOD_CORES := $(call core_set,0,6)
BENCH_PERIOD_JOBS := 6

bench_periods := $(BUILD)/bench_periods
bench_period_tag := $(subst .,p,$(BENCH_PERIOD_NS))ns
bench_period_configs := $(foreach name,$(BENCH_PERIOD_DESIGNS),$(bench_periods)/$(name)_$(bench_period_tag).toml)

# each level's locked limits at that period, which are the grade's at 1.0 ns
bench_period_limits = signoff/$(if $(filter $(BANK)%,$(1)),$(BANK),$(TOP))_1ghz.limits.toml

# A copy of a design description with the period and target of clk replaced and its build/ paths moved under the
# build folder, and a copy of the level's configuration that includes the limits and reads that description.
# arguments: description, configuration, limits, period, build folder, description out, configuration out
define bench_period_script
import json
import re
import sys

source, config, limits, period, build, design_out, config_out = sys.argv[1:]
note = "by tests/bench_periods.mk from %s and %s, with clk at %s ns" % (source, config, period)

with open(source) as handle:
    design = json.load(handle)
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(clocks) != 1:
    sys.exit("%s: no clk entry among its clocks" % source)
clocks[0]["period_ns"] = float(period)
clocks[0]["target_ns"] = float(period)

def moved(paths):
    return [build + path[len("build"):] if path.startswith("build/") else path for path in paths]

for part in (design, design.get("bench", {})):
    for key in ("files", "inc"):
        if key in part:
            part[key] = moved(part[key])

with open(config) as handle:
    text = handle.read()
text, includes = re.subn(r'^include = ".*"$$', 'include = "%s"' % limits, text, flags=re.M)
text, designs = re.subn(r'^design = ".*"$$', 'design = "%s"' % design_out, text, flags=re.M)
if includes != 1 or designs != 1:
    sys.exit("%s: no single include and design line" % config)

with open(design_out, "w") as handle:
    json.dump(dict([("generated", note)] + list(design.items())), handle, indent=2)
    handle.write("\n")
with open(config_out, "w") as handle:
    handle.write("# generated " + note + "\n" + text)
endef
export bench_period_script

$(bench_periods)/%_$(bench_period_tag).json $(bench_periods)/%_$(bench_period_tag).toml: designs/%.json signoff/%.toml tests/bench_periods.mk
	mkdir -p $(@D)
	python3 -c "$$bench_period_script" designs/$*.json signoff/$*.toml $(call bench_period_limits,$*) $(BENCH_PERIOD_NS) \
	    $(BUILD) $(bench_periods)/$*_$(bench_period_tag).json $(bench_periods)/$*_$(bench_period_tag).toml

.PHONY: bench-periods bench-period-cases

# a description without clk must stop the copy
bench-period-cases:
	mkdir -p $(bench_periods)/cases
	scripts/expect_failure.sh $(bench_periods)/cases/no_clk.log "no clk entry" \
	    python3 -c "$$bench_period_script" tests/cases/bench_period_no_clk.json signoff/$(BANK).toml \
	    $(call bench_period_limits,$(BANK)) $(BENCH_PERIOD_NS) $(BUILD) $(bench_periods)/cases/no_clk.json \
	    $(bench_periods)/cases/no_clk.toml

# every run goes ahead, and the target fails after them if any failed
bench-periods: bench-period-cases revb-sources $(bench_period_configs)
	@status=0; for config in $(bench_period_configs); do \
	    out=$${config%.toml}; \
	    if taskset -c $(BENCH_PERIOD_CORES) signoff run -j $(BENCH_PERIOD_JOBS) $$config --only lock,design,bench \
	        --out $$out > $$out.log 2>&1; then \
	        echo "pass  $$config"; \
	    else \
	        echo "FAIL  $$config"; grep -E '^(FAIL|SIGNOFF)|fail run' $$out.log; status=1; \
	    fi; \
	done; exit $$status
