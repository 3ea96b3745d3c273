# Murphi models of the slice ordering rules, run with `make -f model/model.mk model`
# MESSAGES_FAULT or PIPELINE_FAULT set to a fault number (see each model's FAULT constant) runs that
# variant, which must fail.

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MESSAGES_FAULT := 0
PIPELINE_FAULT := 0

# constants of each message-model run
MESSAGES_RUNS := messages_main messages_bist messages_reset messages_buffer1
messages_main_SET := REQUESTS=3 BIST_EVENT=0
messages_bist_SET := REQUESTS=2 BIST_EVENT=1
messages_reset_SET := REQUESTS=2 BIST_EVENT=0 RESET_EVENT=1
messages_buffer1_SET := REQUESTS=3 BIST_EVENT=0 BUFFER_LINES=1

set_constants = sed $(foreach c,$(1),-e 's/^  $(word 1,$(subst =, ,$(c))): [0-9]*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/')

.PHONY: model FORCE
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .done,$(MESSAGES_RUNS) pipeline))
	@echo "model: every run passed"

$(MODEL_BUILD)/messages_%.done: $(MODEL_DIR)/merc_messages.m $(MODEL_DIR)/model.mk FORCE
	@mkdir -p $(MODEL_BUILD)
	$(call set_constants,$(messages_$*_SET) FAULT=$(MESSAGES_FAULT)) $< > $(MODEL_BUILD)/messages_$*.m
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/messages_$*.c $(MODEL_BUILD)/messages_$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/messages_$* $(MODEL_BUILD)/messages_$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/messages_$* > $(MODEL_BUILD)/messages_$*.log 2>&1 || { grep -A3 'error trace for\|Status' $(MODEL_BUILD)/messages_$*.log | head -8; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/messages_$*.log
	grep -A2 'State Space' $(MODEL_BUILD)/messages_$*.log | tail -1
	touch $@

$(MODEL_BUILD)/pipeline.done: $(MODEL_DIR)/merc_pipeline.m $(MODEL_DIR)/model.mk FORCE
	@mkdir -p $(MODEL_BUILD)
	$(call set_constants,FAULT=$(PIPELINE_FAULT)) $< > $(MODEL_BUILD)/pipeline.m
	rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/pipeline.c $(MODEL_BUILD)/pipeline.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/pipeline $(MODEL_BUILD)/pipeline.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/pipeline > $(MODEL_BUILD)/pipeline.log 2>&1 || { grep -A3 'error trace for\|Status' $(MODEL_BUILD)/pipeline.log | head -8; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/pipeline.log
	grep -A2 'State Space' $(MODEL_BUILD)/pipeline.log | tail -1
	touch $@
