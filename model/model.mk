MODEL_OUT := build/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2

# name, model, constant settings, expected result (pass, or the assertion text
# that the switched-off fix must produce)
MODEL_CHECKS := \
  protocol:protocol:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0:pass \
  protocol_full_bank:protocol:TID_COUNT=2,ENTRY_COUNT=1,FAULT_BUDGET=0:pass \
  protocol_errors:protocol:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1:pass \
  pipeline:pipeline:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0:pass \
  pipeline_errors:pipeline:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1:pass

MODEL_FAULTS := \
  dr1_skid:protocol:TID_COUNT=2,ENTRY_COUNT=1,FAULT_BUDGET=0,CREDIT_BEFORE_ACCEPT=false:dropped_although_expected \
  dr5_protocol:protocol:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1,WRITE_AFTER_CHECK=false:line_other_than_the_owner \
  update_not_late:protocol:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,UPDATE_ONLY_WHEN_LATE=false:dropped_although_expected \
  dr4_sent:pipeline:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EXCLUDE_SENT=false:deadlock \
  dr4_selected:pipeline:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EXCLUDE_SELECTED=false:deadlock \
  dr5_pipeline:pipeline:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1,WRITE_AFTER_CHECK=false:line_other_than_the_owner

# each run: set the constants, generate the verifier, build it and check the result
define model_run
	@set -e; \
	name=$(word 1,$(subst :, ,$(1))); \
	source=model/$(word 2,$(subst :, ,$(1))).m; \
	expect="$(subst _, ,$(word 4,$(subst :, ,$(1))))"; \
	edits=""; \
	for pair in $(subst $(comma), ,$(word 3,$(subst :, ,$(1)))); do \
	  edits="$$edits -e s/^\(\s*$${pair%%=*}:\s\).*;/\1$${pair#*=};/"; \
	done; \
	sed $$edits $$source > $(MODEL_OUT)/$$name.m; \
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m; \
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread; \
	start=$$(date +%s); \
	if timeout 300 $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; then status=pass; else status=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -a -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$$name.log | cut -d' ' -f1); \
	printf '%-18s %-6s %10s states %5s s\n' $$name $$status "$$states" $$seconds; \
	if [ "$$expect" = pass ]; then \
	  test $$status = pass; \
	else \
	  test $$status = fail; \
	  grep -a -i -q "$$expect" $(MODEL_OUT)/$$name.log; \
	  grep -a -i -m1 "$$expect" $(MODEL_OUT)/$$name.log; \
	fi

endef

comma := ,

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	@mkdir -p $(MODEL_OUT)

model: model-tools
	$(foreach run,$(MODEL_CHECKS),$(call model_run,$(run)))

model-faults: model-tools
	$(foreach run,$(MODEL_FAULTS),$(call model_run,$(run)))
