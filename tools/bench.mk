# TOP-LEVEL TESTBENCH
# Runs and sources come from design.json, so the bench builds as sign-off builds it.
BENCH_BUILD   = build/tb
BENCH_THREADS = 4
BENCH_RTL     = rtl/models/ICGx1_ASAP7_75t_R.sv \
                $(shell jq -r '(.macros[] | select(. != "crb_slice") | "rtl/models/" + . + ".sv"), .files[]' design.json)
BENCH_FILES   = $(shell jq -r '.bench.files[]' design.json)
BENCH_RUNS    = $(shell jq -r '.bench.plusargs[] | gsub(" "; ",")' design.json)
BENCH_BIN     = $(BENCH_BUILD)/obj/crb_tb

.PHONY: bench bench-build reset-x reset-x-fixed memory-gate memory-gate-open tag-count unit-bench

bench-build: $(BENCH_BIN)

$(BENCH_BIN): design.json $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module crb_tb -Mdir $(BENCH_BUILD)/obj -o crb_tb $(BENCH_RTL) $(BENCH_FILES)

# Every run in turn, each with its own log; the target fails if any run does not end in BENCH PASS.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_BUILD)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH_BUILD)/logs/$$run.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) $$(echo $$run | tr ',' ' ') +period_ns=1 > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf '%-28s %s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

# FOUR-STATE RESET CHECK
# No control output may be unknown after reset. reset-x-fixed runs the same bench on a copy
# whose release sideband flops take the reset, to show that the check can pass.
RESET_X_BENCH = tests/reset_x/crb_reset_x_tb.sv

reset-x:
	@mkdir -p $(BENCH_BUILD)
	poppy sim --threads $(BENCH_THREADS) --top crb_reset_x_tb $(BENCH_RTL) $(RESET_X_BENCH) 2>&1 | tee $(BENCH_BUILD)/reset_x.log
	@grep -q '^BENCH PASS' $(BENCH_BUILD)/reset_x.log

reset-x-fixed:
	@mkdir -p $(BENCH_BUILD)/reset_x_fixed
	sed -e 's/<= next_beat\.\(sop\|eop\|err\);/<= rst ? 1'"'"'b0 : next_beat.\1;/' rtl/crb_merge.sv > $(BENCH_BUILD)/reset_x_fixed/crb_merge.sv
	poppy sim --threads $(BENCH_THREADS) --top crb_reset_x_tb \
	    $(patsubst rtl/crb_merge.sv,$(BENCH_BUILD)/reset_x_fixed/crb_merge.sv,$(BENCH_RTL)) $(RESET_X_BENCH) 2>&1 \
	    | tee $(BENCH_BUILD)/reset_x_fixed.log
	@grep -q '^BENCH PASS' $(BENCH_BUILD)/reset_x_fixed.log

# MEMORY CLOCK GATES
# The gated memory wrappers alone against reference memories: an edge at each macro clock pin in exactly the cycles
# whose port enable or test enable is high. memory-gate-open runs the same bench on copies whose gates (every gate of
# all five wrappers) are held open, and passes only if the bench fails there.
MEMORY_GATE_BENCH = tests/memory_gate/crb_memory_gate_tb.sv
MEMORY_GATE_RTL   = rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_64x28.sv rtl/models/fakeram7_64x256.sv \
                    rtl/models/fakeram7_256x34.sv rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
                    rtl/crb_clock_gate.sv rtl/crb_sram_64x28.sv rtl/crb_sram_64x256.sv rtl/crb_sram_256x34.sv \
                    rtl/crb_sram_rf128x64.sv rtl/crb_sram_rf64x64.sv

memory-gate:
	@mkdir -p $(BENCH_BUILD)
	$(SIM) sim --threads 1 --top crb_memory_gate_tb $(MEMORY_GATE_RTL) $(MEMORY_GATE_BENCH) 2>&1 \
	    | tee $(BENCH_BUILD)/memory_gate.log
	@grep -qx 'BENCH PASS' $(BENCH_BUILD)/memory_gate.log

memory-gate-open:
	@mkdir -p $(BENCH_BUILD)/memory_gate_open
	for size in 64x28 64x256 256x34 rf128x64 rf64x64; do \
	    sed 's/\.enable      (\(read_\|write_\)\{0,1\}enable),/.enable      (1'"'"'b1),/' rtl/crb_sram_$$size.sv \
	        > $(BENCH_BUILD)/memory_gate_open/crb_sram_$$size.sv; \
	done
	$(SIM) sim --threads 1 --top crb_memory_gate_tb \
	    $(patsubst rtl/crb_sram_%,$(BENCH_BUILD)/memory_gate_open/crb_sram_%,$(MEMORY_GATE_RTL)) $(MEMORY_GATE_BENCH) 2>&1 \
	    | tee $(BENCH_BUILD)/memory_gate_open.log
	@grep -q '^BENCH FAIL' $(BENCH_BUILD)/memory_gate_open.log

# TAG COUNT
# The specification gives the block 256 tags. The tags run measures how many reads the block keeps
# in flight when every completion is held, which the tag count bounds below the 512 reorder lines.
TAG_COUNT = 256

tag-count: $(BENCH_BIN)
	@mkdir -p $(BENCH_BUILD)/logs
	$(BENCH_BIN) +test=tags +seed=1 +period_ns=1 > $(BENCH_BUILD)/logs/tag_count.log 2>&1
	@grep '^FIGURE tags_in_flight' $(BENCH_BUILD)/logs/tag_count.log
	@grep -q '^FIGURE tags_in_flight $(TAG_COUNT)$$' $(BENCH_BUILD)/logs/tag_count.log

# UNIT TESTBENCHES
# Each bench under tb/unit runs alone on one thread with the whole RTL, and passes when the simulator exits 0 and
# prints BENCH PASS with no error. A bench with a row unit_NAME in tb/pending is a known miss: it still runs and
# prints, and the target fails if it passes, so that its row is removed.
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_MISSES  = $(shell sed -n 's/^unit_\([a-z0-9_]*\) .*/\1/p' tb/pending)
UNIT_SECONDS = 300

unit-bench:
	@mkdir -p $(BENCH_BUILD)/unit
	@status=0; for bench in $(UNIT_BENCHES); do \
	    log=$(BENCH_BUILD)/unit/$$bench.log; \
	    start=$$(date +%s%N); \
	    timeout $(UNIT_SECONDS) $(SIM) sim --threads 1 --build-threads 1 --top $$bench -I tb/unit \
	        $(BENCH_RTL) tb/unit/$$bench.sv > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	    case " $(UNIT_MISSES) " in \
	        *" $$bench "*) if [ $$verdict = PASS ]; then verdict="PASS, but listed as a miss"; status=1; \
	                       else verdict="FAIL, listed miss"; fi ;; \
	        *) [ $$verdict = PASS ] || status=1 ;; \
	    esac; \
	    printf '%-20s %4d.%02d s  %s\n' $$bench $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) "$$verdict"; \
	    grep -h '^ERROR' $$log | head -5 | sed 's/^/    /'; \
	done; exit $$status
