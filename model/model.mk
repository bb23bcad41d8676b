# ===========================================================================
# model.mk -- Murphi models of the pipeline and the commit handshake
# ===========================================================================

MODEL_BUILD    := build/model
MODEL_THREADS  := 4
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -O2 -mcx16
PIPELINE_DEPTH ?= 2

# Constants changed for a run by hand, as NAME=value
MODEL_SET      ?=

MODELS         := ctu_pipeline ctu_commit

# Each mutant turns one check mutant of a model on and must be caught
MODEL_MUTANTS  := ctu_pipeline--READY_FROM_CURRENT \
                  ctu_pipeline--LOOK_PAST_HEAD \
                  ctu_pipeline--FAULT_SHORT_PATH \
                  ctu_pipeline--FAULT_NEEDS_GRANT \
                  ctu_commit--BUSY_WITHOUT_DATA_PHASE \
                  ctu_commit--COMMIT_DURING_INIT \
                  ctu_commit--EDGE_TRIGGERED \
                  ctu_commit--LEVEL_RISES_AT_ONCE \
                  ctu_commit--WRITE_DROPPED_BY_RESET \
                  ctu_commit--ACK_KEPT_IN_RESET

# Mutants that only one check can catch, with that check's message
MUTANT_CATCH_ctu_commit--WRITE_DROPPED_BY_RESET := started commit write dropped by the core reset
MUTANT_CATCH_ctu_commit--ACK_KEPT_IN_RESET      := commit lost: busy cleared before the row was written

.PHONY: model model-mutants model-tool
.PHONY: $(MODELS:%=model-%) $(MODEL_MUTANTS:%=mutant-%)

model: $(MODELS:%=model-%)

model-mutants: $(MODEL_MUTANTS:%=mutant-%)

model-tool:
	@command -v rumur > /dev/null 2>&1 || apt-get install -y rumur \
	  || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur is missing"; exit 1; }

# Generate, compile and run $(MODEL_BUILD)/$(1).m, leaving exit status and seconds
model_run = cd $(MODEL_BUILD) \
  && rumur --threads $(MODEL_THREADS) --pack-state off --colour off \
       --output $(1).c $(1).m \
  && cc $(MODEL_CFLAGS) -o $(1) $(1).c -lpthread \
  && start=$$(date +%s) && status=0 \
  && { timeout $(MODEL_SECONDS) ./$(1) > $(1).log 2>&1 || status=$$?; } \
  && echo "$$status $$(( $$(date +%s) - start ))" > $(1).status

setting_name  = $(firstword $(subst =, ,$(1)))
setting_value = $(lastword $(subst =, ,$(1)))
model_source  = sed -e 's/^  DEPTH: .*/  DEPTH:        $(PIPELINE_DEPTH);/' \
  $(foreach setting,$(MODEL_SET),-e 's/^  $(call setting_name,$(setting)): .*/  $(call setting_name,$(setting)): $(call setting_value,$(setting));/')

# Models as specified
$(MODELS:%=model-%): model-%: model-tool
	@mkdir -p $(MODEL_BUILD)
	@$(model_source) model/$*.m > $(MODEL_BUILD)/$*.m
	@for setting in $(MODEL_SET); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $(MODEL_BUILD)/$*.m \
	    || { echo "model $*: no constant $${setting%%=*}"; exit 1; }; \
	done
	@$(call model_run,$*)
	@set -- $$(cat $(MODEL_BUILD)/$*.status); \
	summary=$$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 \
	  | sed 's/^[[:space:]]*//'); \
	if [ "$$1" = 124 ]; then \
	  echo "model $*: FAIL, over the $(MODEL_SECONDS) s limit"; exit 1; \
	elif [ "$$1" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for\|violated' $(MODEL_BUILD)/$*.log | head -8; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	else \
	  echo "model $*: PASS in $$2 s, $$summary"; \
	fi

# Check mutants
$(MODEL_MUTANTS:%=mutant-%): mutant-%: model-tool
	@mkdir -p $(MODEL_BUILD)
	@flag=$(word 2,$(subst --, ,$*)); \
	$(model_source) -e "s/^  $$flag: *false;/  $$flag: true;/" \
	  model/$(word 1,$(subst --, ,$*)).m > $(MODEL_BUILD)/$*.m; \
	grep -q "^  $$flag: true;" $(MODEL_BUILD)/$*.m \
	  || { echo "mutant $*: no such check mutant"; exit 1; }
	@$(call model_run,$*)
	@set -- $$(cat $(MODEL_BUILD)/$*.status); \
	caught=$$(grep -A2 'error trace for\|violated' $(MODEL_BUILD)/$*.log \
	  | grep -v '^[[:space:]]*$$' | sed -n 2p | sed 's/^[[:space:]]*//'); \
	if [ "$$1" = 0 ] || [ "$$1" = 124 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$*.log; then \
	  echo "mutant $*: NOT CAUGHT, see $(MODEL_BUILD)/$*.log"; exit 1; \
	elif [ -n "$(MUTANT_CATCH_$*)" ] && ! echo "$$caught" | grep -qF "$(MUTANT_CATCH_$*)"; then \
	  echo "mutant $*: caught by another check, $$caught"; exit 1; \
	else \
	  echo "mutant $*: caught, $$caught"; \
	fi
