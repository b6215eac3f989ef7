# ============================================================================
# model.mk
# Murphi models of segment ordering and the classifier
# ============================================================================

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 2
MODEL_CFLAGS  := -O2 -mcx16
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# Runs: model source and constant overrides
# ----------------------------------------------------------------------------

MODEL_RUNS := ordering_traffic ordering_power ordering_data pipeline

ordering_traffic_SRC := ordering.m
ordering_traffic_SET := POWER_EVENTS=false DATA_ERRORS=false
ordering_power_SRC   := ordering.m
ordering_power_SET   := POWER_EVENTS=true DATA_ERRORS=false FLOW_COUNT=1
ordering_data_SRC    := ordering.m
ordering_data_SET    := POWER_EVENTS=false DATA_ERRORS=true FLOW_COUNT=1
pipeline_SRC         := pipeline.m
pipeline_SET         :=

# Each fault run sets one fix back to the earlier behaviour and must fail.
# FIX_RELEASE_REPLACE has no fault run, because no error follows without it.
MODEL_FAULTS := \
  ordering_traffic:FIX_COVERED_PIECE \
  ordering_data:FIX_STARTED_SEGMENT \
  ordering_power:FIX_LEVEL_POWER_UP \
  ordering_traffic:FIX_HEAD_OFFSET \
  ordering_traffic:FIX_RELEASE_START \
  ordering_power:FIX_LIST_VALID \
  ordering_power:FIX_HOLD_ABORT \
  ordering_traffic:FIX_RELEASE_DONE \
  ordering_power:FIX_RELEASE_BEATS \
  pipeline:FIX_DROP_VECTOR \
  pipeline:FIX_SKID_WAIT \
  pipeline:FIX_BYPASS_UPDATE \
  pipeline:FIX_QUEUE_STALL

# ----------------------------------------------------------------------------
# Build and run one configuration
# ----------------------------------------------------------------------------

# $(1) run name, $(2) source, $(3) overrides, $(4) expected result (pass or fail)
define model_run
	@mkdir -p $(MODEL_OUT)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@cp $(MODEL_SRC)/$(2) $(MODEL_OUT)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^ +$$name +:" $(MODEL_OUT)/$(1).m || { echo "model: no constant $$name"; exit 1; }; \
	  sed -Ei "s/^( +$$name +: *)[^;]+;/\1$$value;/" $(MODEL_OUT)/$(1).m; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_OUT)/$(1).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $(1): time-out"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_OUT)/$(1).log; then echo "model $(1): pass"; \
	  else grep -A2 "error trace for" $(MODEL_OUT)/$(1).log; echo "model $(1): FAIL"; exit 1; fi; \
	else \
	  if grep -q "error trace for" $(MODEL_OUT)/$(1).log; then \
	    grep -A2 "error trace for" $(MODEL_OUT)/$(1).log | tail -1; echo "model $(1): error found as expected"; \
	  else echo "model $(1): FAIL, no error found"; exit 1; fi; \
	fi
endef

.PHONY: model model-faults model-fault $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	$(call model_run,$*,$($*_SRC),$($*_SET),pass)

model-faults:
	@for fault in $(MODEL_FAULTS); do \
	  run=$${fault%%:*}; fix=$${fault#*:}; \
	  $(MAKE) --no-print-directory model-fault RUN=$$run FIX=$$fix || exit 1; \
	done

model-fault:
	$(call model_run,$(RUN)_$(FIX),$($(RUN)_SRC),$($(RUN)_SET) $(FIX)=false,fail)
