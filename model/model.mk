# Protocol models and the reference model

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MURPHI_MODELS := merge_messages bitmap_pipeline

# Design switches that each give a counterexample when turned off. A constant after a plus sign is set
# for that run only. The message model's switches run without the sequence bit error, so that each trace
# is the switch's own.
MURPHI_VARIANTS := \
	merge_messages:CONDITIONAL_CLEAR+SEQUENCE_ERRORS=0 \
	merge_messages:USE_LATE_STORE+SEQUENCE_ERRORS=0 \
	merge_messages:CLOSE_WAITS_FOR_HEAD+SEQUENCE_ERRORS=0 \
	merge_messages:ENGINE_CHECKS_CLOSING+SEQUENCE_ERRORS=0 \
	merge_messages:REBASE_NEEDS_EMPTY_WINDOW+SEQUENCE_ERRORS=0 \
	merge_messages:SLIDE_NEEDS_ARRIVAL+SEQUENCE_ERRORS=0 \
	merge_messages:REBASE_OVER_WAITING_CELLS+SEQUENCE_ERRORS=0 \
	merge_messages:JUMP_MOVES_E+SEQUENCE_ERRORS=0 \
	bitmap_pipeline:FORWARDING \
	bitmap_pipeline:STALL_ON_WRITE \
	bitmap_pipeline:ADVANCE_THROUGH_PIPE

.PHONY: model model-variants model-check model-tools

model-tools:
	@command -v rumur >/dev/null || apt-get install -y rumur

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.pass)

# Fail on a model error and on a run past the time limit, since a slower model must be cut down.
$(MODEL_BUILD)/%.pass: model/murphi/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $(MODEL_BUILD)/$*.c $<
	$(CC) -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A4 "^State Space Explored" $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -A2 "error trace for" $(MODEL_BUILD)/$*.log; \
	    echo "$*: FAIL (status $$status, log $(MODEL_BUILD)/$*.log)"; \
	    exit 1; \
	  fi
	@echo "$*: PASS"
	@touch $@

# Check that each switch is needed: every variant must end in an error trace.
model-variants: | model-tools
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for variant in $(MURPHI_VARIANTS); do \
	  name=$${variant%%:*}; \
	  rest=$${variant#*:}; \
	  switch=$${rest%%+*}; \
	  settings=$$(echo "$$rest" | tr '+' ' ' | cut -s -d' ' -f2-); \
	  tag=$(MODEL_BUILD)/$${name}_$$switch; \
	  script="s/^  $$switch: true;/  $$switch: false;/"; \
	  for setting in $$settings; do \
	    script="$$script;s/^  $${setting%%=*}: [0-9]*;/  $${setting%%=*}: $${setting#*=};/"; \
	  done; \
	  sed "$$script" model/murphi/$$name.m > $$tag.m; \
	  for check in "$$switch=false" $$settings; do \
	    if ! grep -q "^  $${check%%=*}: $${check#*=};" $$tag.m; then \
	      echo "$$name: $${check%%=*} not set in $$tag.m"; \
	      exit 1; \
	    fi; \
	  done; \
	  rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $$tag.c $$tag.m || exit 1; \
	  $(CC) -std=gnu11 -O2 -mcx16 -o $$tag $$tag.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$tag > $$tag.log 2>&1; \
	  label="$$name without $$switch$${settings:+ ($$settings)}"; \
	  if grep -q "error trace for" $$tag.log; then \
	    echo "$$label: counterexample, $$(grep -A2 'error trace for' $$tag.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$label: FAIL, no counterexample"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

model-check:
	python3 model/check_model.py
