# This file is included ahead of the top's first target, so it hands the default goal back.
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR        ?= model
MODEL_BUILD      ?= build/model
MODEL_NAMES      ?= tag_protocol bitmap_pipeline
MODEL_THREADS    ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_RUNS        = $(MODEL_NAMES:%=model-%)

.PHONY: model rate-bound $(MODEL_RUNS)

model: $(MODEL_RUNS)

# A checker passes only on exit status 0 with its summary line in the log.
$(MODEL_RUNS): model-%: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model $*: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off \
	  --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "error trace for|failed|states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, $$seconds s), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s"

# Best rate of any block with the 512 reorder lines against the workload's host, five seeds.
rate-bound:
	python3 $(MODEL_DIR)/rate_bound.py --seeds 5

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
