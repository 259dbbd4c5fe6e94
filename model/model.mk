# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
MODEL_BUILD ?= $(BUILD)/model
MODEL_NAMES := index_ports probe_pipeline
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model model-rumur $(MODEL_NAMES:%=model-%)
model: $(MODEL_NAMES:%=model-%)

model-rumur:
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

# Generate and compile the verifiers
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-rumur
	@mkdir -p $(@D)
	@echo "model: generating $*"
	@rumur --threads $(MODEL_THREADS) --output $@ $< > $(MODEL_BUILD)/$*.rumur.log 2>&1 || { cat $(MODEL_BUILD)/$*.rumur.log >&2; rm -f $@; exit 1; }

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	@cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier. A time-out, a crash or a log without the verifier's
# closing verdict fails the same way as an error trace.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/% | model-rumur
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s, $(MODEL_THREADS) threads)"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish within $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E -A2 'error trace for the error|violated' $(MODEL_BUILD)/$*.log | head -4 >&2; \
	  echo "model: $* failed (exit $$status), trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	echo "model: $* passed"
