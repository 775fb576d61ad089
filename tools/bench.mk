# TOP-LEVEL TESTBENCH
# Runs and sources come from design.json, so the bench builds as sign-off builds it. BENCH_RTL_DIR points every
# bench of this file at another copy of the RTL.
BENCH_BUILD   = build/tb
BENCH_THREADS = 4
BENCH_RTL_DIR = rtl
BENCH_RTL     = $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,rtl/models/ICGx1_ASAP7_75t_R.sv \
                $(shell jq -r '(.macros[] | select(. != "crb_slice") | "rtl/models/" + . + ".sv"), .files[]' design.json))
BENCH_FILES   = $(shell jq -r '.bench.files[]' design.json)
BENCH_RUNS    = $(shell jq -r '.bench.plusargs[] | gsub(" "; ",")' design.json)
BENCH_BIN     = $(BENCH_BUILD)/obj/crb_tb

.PHONY: bench bench-build reset-x reset-x-fixed memory-gate memory-gate-open tag-count timeout-fold reset-ports \
        unit-bench survivors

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

# PORT-LEVEL BENCHES
# Benches under tests that drive crb_top with the top-level testbench's peers and model, each built in its own folder.
# A run passes only on an exact BENCH PASS line with no ERROR line; a failed build, a crash or a time-out fails.
# timeout-fold runs at the block's 256 tags and at 512.
PORT_PEERS   = $(filter-out tb/crb_tb.sv,$(BENCH_FILES))
PORT_SECONDS = 600

# $(call port_bench,RUN,TOP,BENCH,OPTIONS,PLUSARGS) builds and runs one bench, prints its verdict, and fails if it
# failed.
port_bench = dir=$(BENCH_BUILD)/$(1); mkdir -p $$dir; \
    start=$$(date +%s%N); \
    if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) $(4) \
        --top-module $(2) -Mdir $$dir/obj -o $(2) $(BENCH_RTL) $(PORT_PEERS) $(3) > $$dir/build.log 2>&1; then \
        timeout $(PORT_SECONDS) $$dir/obj/$(2) $(5) > $$dir/run.log 2>&1; code=$$?; \
    else code=build; fi; \
    milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
    if [ "$$code" = 0 ] && grep -qx 'BENCH PASS' $$dir/run.log && ! grep -q '^ERROR' $$dir/run.log; then verdict=PASS; \
    else verdict="FAIL (exit $$code)"; fi; \
    printf '%-20s %4d.%02d s  %s  %s\n' $(1) $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) "$$verdict" \
        "$$(grep -h '^FIGURE' $$dir/run.log 2>/dev/null | tr '\n' ' ')"; \
    grep -h '^ERROR' $$dir/run.log 2>/dev/null | head -10 | sed 's/^/    /'; \
    [ "$$verdict" = PASS ]

# TIMEOUT_FOLD_CASES=+all adds the other periods on each link, which make signoff runs.
TIMEOUT_FOLD_CASES =

timeout-fold:
	@status=0; for tags in 256 512; do \
	    $(call port_bench,timeout_fold_$$tags,crb_timeout_fold_tb,tests/timeout_fold/crb_timeout_fold_tb.sv,-GNUM_TAGS=$$tags,$(TIMEOUT_FOLD_CASES)) \
	    || status=1; \
	done; exit $$status

reset-ports:
	@$(call port_bench,reset_ports,crb_reset_ports_tb,tests/reset_ports/crb_reset_ports_tb.sv,)

# UNIT TESTBENCHES
# Each bench under tb/unit runs alone on one thread with the whole RTL, and passes when the simulator exits 0 and
# prints BENCH PASS with no error. A row unit_NAME in tb/pending excuses those failures of bench NAME whose lines
# contain a message quoted in double quotes in the row's reason, and nothing else. The bench is then a listed miss
# only if it ran to its summary line without a crash or a time-out, every other ERROR or BENCH FAIL line holds a
# quoted message, and a count in the summary line equals the number of those lines. A listed bench that passes
# also fails the target, so that its row is removed.
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_SECONDS = 300
UNIT_SUMMARY = ^(BENCH PASS|BENCH FAIL|BENCH FAIL [0-9]+ errors|ERROR.*: [0-9]+ checks failed)$$

# excused BENCH LOG EXIT_CODE succeeds when the bench's row in tb/pending excuses every failure in its log.
unit_excused = excused() { \
    quotes=$(BENCH_BUILD)/unit/$$1.quotes; \
    sed -n "s/^unit_$$1 //p" tb/pending | grep -o '"[^"]\+"' | tr -d '"' > $$quotes; \
    summary=$$(grep -E '$(UNIT_SUMMARY)' $$2 | tail -1); \
    failures=$$(grep -E '^(ERROR|BENCH FAIL)' $$2 | grep -vxF "$$summary"); \
    count=$$(echo "$$summary" | sed -n 's/.* \([0-9]\+\) \(errors\|checks failed\)$$/\1/p'); \
    matched=$$(echo "$$failures" | grep -cF -f $$quotes); \
    [ $$3 -le 1 ] && [ -s $$quotes ] && [ -n "$$summary" ] && \
    [ -z "$$(echo "$$failures" | grep -vF -f $$quotes)" ] && [ -z "$$count" -o "$$count" = "$$matched" ]; \
}

unit-bench:
	@mkdir -p $(BENCH_BUILD)/unit
	@$(unit_excused); status=0; for bench in $(UNIT_BENCHES); do \
	    log=$(BENCH_BUILD)/unit/$$bench.log; \
	    start=$$(date +%s%N); \
	    timeout $(UNIT_SECONDS) $(SIM) sim --threads 1 --build-threads 1 --top $$bench -I tb/unit \
	        $(BENCH_RTL) tb/unit/$$bench.sv > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	    if grep -q "^unit_$$bench " tb/pending; then \
	        if [ $$verdict = PASS ]; then verdict="PASS, but listed as a miss"; status=1; \
	        elif excused $$bench $$log $$code; then verdict="FAIL, listed miss"; \
	        else verdict="FAIL, not excused by its row in tb/pending"; status=1; fi; \
	    else \
	        [ $$verdict = PASS ] || status=1; \
	    fi; \
	    printf '%-20s %4d.%02d s  %s\n' $$bench $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) "$$verdict"; \
	    grep -h '^ERROR' $$log | head -5 | sed 's/^/    /'; \
	done; exit $$status

# SURVIVING MUTANTS
# The read scheduler's round robin while every slice has reads waiting (tests/survivors).
survivors:
	@$(call port_bench,survivors,crb_survivors_tb,tests/survivors/crb_survivors_tb.sv,)
