MODEL_OUT := build/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_RUMUR_FLAGS := --pack-state off

# name, model, constant settings, expected result (pass, or the assertion text
# that the switched-off fix must produce)
MODEL_CHECKS := \
  protocol:protocol:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0:pass \
  protocol_full_bank:protocol:TID_COUNT=2,ENTRY_COUNT=1,FAULT_BUDGET=0:pass \
  protocol_errors:protocol:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1:pass \
  pipeline:pipeline:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0:pass \
  pipeline_errors:pipeline:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1:pass \
  protocol_revb:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0:pass \
  protocol_revb_full_bank:protocol_revb:TID_COUNT=2,ENTRY_COUNT=1,FAULT_BUDGET=0:pass \
  protocol_revb_errors:protocol_revb:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1:pass \
  protocol_revb_three:protocol_revb:TID_COUNT=3,ENTRY_COUNT=3,FAULT_BUDGET=0,LATE_REQUESTS=false,REQUESTER_IN_SHARERS=false:pass \
  pipeline_revb:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,LATE_REQUESTS=false:pass \
  pipeline_revb_late:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,BUSY_REQUESTS=2,SINGLE_UPDATE=true:pass \
  pipeline_revb_errors:pipeline_revb:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1:pass \
  protocol_revb_enable:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true:pass \
  protocol_revb_enable_full_bank:protocol_revb:TID_COUNT=2,ENTRY_COUNT=1,FAULT_BUDGET=0,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true:pass \
  protocol_revb_enable_errors:protocol_revb:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true:pass \
  protocol_revb_enable_three:protocol_revb:TID_COUNT=3,ENTRY_COUNT=3,FAULT_BUDGET=0,LATE_REQUESTS=false,REQUESTER_IN_SHARERS=false,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true:pass \
  pipeline_revb_enable:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,LATE_REQUESTS=false,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true:pass \
  pipeline_revb_enable_late:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,BUSY_REQUESTS=2,SINGLE_UPDATE=true,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true:pass \
  pipeline_revb_enable_errors:pipeline_revb:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true:pass

MODEL_FAULTS := \
  dr1_skid:protocol:TID_COUNT=2,ENTRY_COUNT=1,FAULT_BUDGET=0,CREDIT_BEFORE_ACCEPT=false:dropped_although_expected \
  dr5_protocol:protocol:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1,WRITE_AFTER_CHECK=false:line_other_than_the_owner \
  update_not_late:protocol:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,UPDATE_ONLY_WHEN_LATE=false:dropped_although_expected \
  dr4_sent:pipeline:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EXCLUDE_SENT=false:deadlock \
  dr4_selected:pipeline:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EXCLUDE_SELECTED=false:deadlock \
  dr5_pipeline:pipeline:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=1,WRITE_AFTER_CHECK=false:line_other_than_the_owner \
  dr15_first_protocol:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EARLY_AFTER_PREDECESSOR=false:completion_overtook_an_older_request \
  dr15_second_protocol:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,SENT_ON_FINAL=false:completion_overtook_an_older_request \
  data_sent_flag:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,DATA_SENT_FLAG=false:line_reached_the_requester_twice \
  late_agent_read_only:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,LATE_AGENTS_NOT_READ_ONLY=false:agent_that_is_not_read-only_still_owes \
  second_count_update:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,UPDATE_RAISES_SECOND_COUNT=false:second_count_equals \
  early_update_awaited:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EARLY_AFTER_LAST_UPDATE=false:agent_that_is_not_read-only_still_owes \
  dr25_tail:protocol_revb:TID_COUNT=3,ENTRY_COUNT=3,FAULT_BUDGET=0,LATE_REQUESTS=false,REQUESTER_IN_SHARERS=false,TAIL_IS_YOUNGEST=false:completion_overtook_an_older_request \
  dr15_first_pipeline:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,LATE_REQUESTS=false,EARLY_AFTER_PREDECESSOR=false:completion_overtook_an_older_request \
  dr15_second_pipeline:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,LATE_REQUESTS=false,SENT_ON_FINAL=false:completion_overtook_an_older_request \
  dr15_tail_pipeline:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,LATE_REQUESTS=false,TAIL_KEEPS_EARLY_SELECTED=false:completion_overtook_an_older_request \
  second_count_same_cycle:pipeline_revb:TID_COUNT=1,ENTRY_COUNT=1,FAULT_BUDGET=0,SECOND_COUNT_TAKES_BOTH=false:second_count_equals \
  enable_guard_protocol:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true,EARLY_NEEDS_ENABLE=false:early_data_completion_while_the_enable_bit_is_clear \
  enable_guard_pipeline:pipeline_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,LATE_REQUESTS=false,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true,EARLY_NEEDS_ENABLE=false:early_data_completion_while_the_enable_bit_is_clear \
  enable_holds_final:protocol_revb:TID_COUNT=2,ENTRY_COUNT=2,FAULT_BUDGET=0,EARLY_ENABLE_AT_START=false,EARLY_ENABLE_TOGGLES=true,FINAL_IGNORES_ENABLE=false:deadlock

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
	rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m; \
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread; \
	start=$$(date +%s); \
	if timeout 300 $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; then status=pass; else status=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -a -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$$name.log | cut -d' ' -f1); \
	printf '%-24s %-6s %10s states %5s s\n' $$name $$status "$$states" $$seconds; \
	if [ "$$expect" = pass ]; then \
	  test $$status = pass; \
	else \
	  test $$status = fail; \
	  grep -a -i -q "$$expect" $(MODEL_OUT)/$$name.log; \
	  grep -a -i -m1 "$$expect" $(MODEL_OUT)/$$name.log; \
	fi

endef

comma := ,
model_name = $(word 1,$(subst :, ,$(1)))

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	@mkdir -p $(MODEL_OUT)

# one target per run, so that make -k reports every run
model: $(foreach run,$(MODEL_CHECKS),model-run-$(call model_name,$(run)))

model-faults: $(foreach run,$(MODEL_FAULTS),model-run-$(call model_name,$(run)))

model-run-%: model-tools
	$(call model_run,$(filter $*:%,$(MODEL_CHECKS) $(MODEL_FAULTS)))
