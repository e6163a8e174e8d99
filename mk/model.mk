# -----------------------------------------------------------------------------
# model.mk    Murphi checks of the L2 messages and pipeline
# -----------------------------------------------------------------------------

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -O2 -mcx16
MODEL_THREADS  ?= 4
MODEL_SOURCE   := model
MODEL_BUILD    := build/model

# model, then the faults that each check must catch, as model:fault:message
MODEL_NAMES    := tl1_l2_messages tl1_pipeline
MODEL_FAULTS   := \
  tl1_l2_messages:1:stub and block agree on owed lines \
  tl1_pipeline:1:pass reads a line slot given to another address \
  tl1_pipeline:2:lookup at A disagrees with the tag array \
  tl1_pipeline:3:deadlock \
  tl1_pipeline:4:merged slot retires with a pass missing \
  tl1_pipeline:5:two output-queue pushes on one edge \
  tl1_pipeline:6:no entry replayed twice \
  tl1_pipeline:7:lines owed exceed the depth \
  tl1_pipeline:8:use count overflow \
  tl1_pipeline:9:entry pushed while valid

.PHONY: model model-check-rumur

model-check-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }

# generate, compile and run one model; $(1) source, $(2) binary name
define model_run
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$(2).c $(1) && \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread && \
	( cd $(MODEL_BUILD) && /usr/bin/time -f "%e" -o $(2).time ./$(2) > $(2).log 2>&1 ; \
	  echo $$? > $(2).status )
endef

model: model-check-rumur
	@mkdir -p $(MODEL_BUILD)
	@fail=0; \
	for name in $(MODEL_NAMES); do \
	  $(call model_run,$(MODEL_SOURCE)/$$name.m,$$name) || exit 1; \
	  states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.log); \
	  seconds=$$(cat $(MODEL_BUILD)/$$name.time); \
	  if [ "$$(cat $(MODEL_BUILD)/$$name.status)" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    printf '%-18s %10s states %8s s  pass\n' $$name "$$states" "$$seconds"; \
	  else \
	    printf '%-18s %10s states %8s s  FAIL (see %s)\n' $$name "$$states" "$$seconds" $(MODEL_BUILD)/$$name.log; \
	    fail=1; \
	  fi; \
	done; \
	exit $$fail
	@$(model_fault_loop)

# each fault must stop its model with the expected message
define model_fault_loop
printf '%s\n' "$(MODEL_FAULTS)" | sed 's/ \(tl1_[a-z0-9_]*:[0-9]*:\)/\n\1/g' | \
while IFS=: read -r name fault message; do \
  sed "s/^  FAULT      : 0;/  FAULT      : $$fault;/" $(MODEL_SOURCE)/$$name.m > $(MODEL_BUILD)/$$name.fault$$fault.m; \
  $(call model_run,$(MODEL_BUILD)/$$name.fault$$fault.m,$$name.fault$$fault) || exit 1; \
  states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.fault$$fault.log); \
  if grep -q -i "$$message" $(MODEL_BUILD)/$$name.fault$$fault.log && \
     [ "$$(cat $(MODEL_BUILD)/$$name.fault$$fault.status)" != 0 ]; then \
    printf '%-18s fault %s %10s states  caught: %s\n' $$name $$fault "$$states" "$$message"; \
  else \
    printf '%-18s fault %s %10s states  NOT CAUGHT\n' $$name $$fault "$$states"; \
    exit 1; \
  fi; \
done
endef

.PHONY: model-faults
model-faults: model-check-rumur
	@mkdir -p $(MODEL_BUILD)
	@$(model_fault_loop)
