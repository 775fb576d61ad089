# SAME-EDGE REGISTER FILE READS
# The top-level testbench, built once for each model variant under tests/same_edge in place of the register file
# models. A variant's read of the word written at the same edge returns the new word (new_word) or unknown bits
# under the write mask (unknown) instead of the old word. Every run of design.json must pass as in make bench, and
# over all runs the variant must have met at least one such read whose word differs from the old word. Each model
# prints its counts in its final block, and every one of the 40 register files (eight reorder, one bitmap and one
# state memory in each of the four slices) must print them.
SAME_EDGE_VARIANTS = new_word unknown
SAME_EDGE_MODELS   = tests/same_edge
SAME_EDGE_BUILD    = $(BENCH_BUILD)/same_edge
SAME_EDGE_RTL      = $(filter-out %/fakeregfile_128x64.sv %/fakeregfile_64x64.sv,$(BENCH_RTL))
SAME_EDGE_MACROS   = 40
SAME_EDGE_SECONDS  = 600

.PHONY: same-edge same-edge-fault

# The awk script prints the number of count lines, the reads per memory and the changed words, or "unparsed" for a
# count line it cannot read.
same_edge_counts = awk '/^NOTE same_word_reads / { \
        if (NF != 6 || $$4 !~ /^[0-9]+$$/ || $$5 != "changed" || $$6 !~ /^[0-9]+$$/) bad = 1; \
        else if ($$3 ~ /\.u_reorder\.u_macro$$/) reorder += $$4; \
        else if ($$3 ~ /\.u_bitmap_mem\.u_macro$$/) bitmap += $$4; \
        else if ($$3 ~ /\.u_state_mem\.u_macro$$/) state += $$4; \
        else bad = 1; \
        changed += $$6; \
        lines++ } \
    END { if (bad) print "unparsed"; else printf "%d %d %d %d %d\n", lines, reorder, bitmap, state, changed }'

same-edge:
	@status=0; for variant in $(SAME_EDGE_VARIANTS); do \
	    dir=$(SAME_EDGE_BUILD)/$$variant; \
	    mkdir -p $$dir/logs; \
	    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	        --top-module crb_tb -Mdir $$dir/obj -o crb_tb $(SAME_EDGE_RTL) \
	        $(SAME_EDGE_MODELS)/$$variant/fakeregfile_128x64.sv $(SAME_EDGE_MODELS)/$$variant/fakeregfile_64x64.sv \
	        $(BENCH_FILES) > $$dir/build.log 2>&1; then \
	        echo "$$variant build FAIL, see $$dir/build.log"; status=1; continue; \
	    fi; \
	    total_reorder=0; total_bitmap=0; total_state=0; total_changed=0; \
	    for run in $(BENCH_RUNS); do \
	        log=$$dir/logs/$$run.log; \
	        start=$$(date +%s%N); \
	        timeout $(SAME_EDGE_SECONDS) $$dir/obj/crb_tb $$(echo $$run | tr ',' ' ') +period_ns=1 > $$log 2>&1; \
	        code=$$?; \
	        milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	        counts=$$($(same_edge_counts) $$log); \
	        last=$$(grep -v '^- \|^NOTE same_word_reads ' $$log | tail -1); \
	        if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log && \
	            [ "$${counts%% *}" = $(SAME_EDGE_MACROS) ]; then verdict=PASS; \
	        else verdict="FAIL (exit $$code)"; status=1; fi; \
	        if [ "$${counts%% *}" = $(SAME_EDGE_MACROS) ]; then \
	            read lines reorder bitmap state changed <<< "$$counts"; \
	            total_reorder=$$((total_reorder + reorder)); total_bitmap=$$((total_bitmap + bitmap)); \
	            total_state=$$((total_state + state)); total_changed=$$((total_changed + changed)); \
	            reads="same-word reads: reorder $$reorder, bitmap $$bitmap, state $$state ($$changed changed)"; \
	        elif [ "$$counts" = unparsed ]; then reads="a same-word count line could not be read"; \
	        else reads="$${counts%% *} of $(SAME_EDGE_MACROS) same-word count lines"; \
	        fi; \
	        printf '%-9s %-28s %4d.%02d s  %s  %s\n' $$variant "$$run" $$((milliseconds / 1000)) \
	            $$((milliseconds % 1000 / 10)) "$$verdict" "$$reads"; \
	        grep -h '^ERROR' $$log | head -5 | sed 's/^/    /'; \
	    done; \
	    echo "$$variant total same-word reads: reorder $$total_reorder, bitmap $$total_bitmap, state $$total_state" \
	        "($$total_changed changed)"; \
	    if [ $$total_changed -eq 0 ]; then \
	        echo "$$variant FAIL: no run read a changed word at the edge that wrote it, so the variant went unused"; \
	        status=1; \
	    fi; \
	done; exit $$status

# A copy of the RTL in which a bitmap fold for the slot that is being fetched writes ones over the whole word. The word
# is not read again before the slot is allocated anew, so the copy works as long as that read returns the old word.
# same-edge-fault passes only if make bench passes on the copy and a run of make same-edge fails on it.
SAME_EDGE_FAULT = $(SAME_EDGE_BUILD)/fault

same-edge-fault:
	@rm -rf $(SAME_EDGE_FAULT); mkdir -p $(SAME_EDGE_FAULT); cp -r rtl $(SAME_EDGE_FAULT)/rtl
	sed -i "s/mem_write_mask   = mask_fresh ? '1/mem_write_mask   = (mask_fresh || hit_fetch) ? '1/" \
	    $(SAME_EDGE_FAULT)/rtl/slc_bitmap.sv
	@test "$$(grep -c 'mask_fresh || hit_fetch' $(SAME_EDGE_FAULT)/rtl/slc_bitmap.sv)" = 1 || \
	    { echo "rtl/slc_bitmap.sv: the write mask line was not found"; exit 1; }
	$(MAKE) --no-print-directory bench BENCH_RTL_DIR=$(SAME_EDGE_FAULT)/rtl BENCH_BUILD=$(SAME_EDGE_FAULT)/stock
	-$(MAKE) --no-print-directory same-edge BENCH_RTL_DIR=$(SAME_EDGE_FAULT)/rtl BENCH_BUILD=$(SAME_EDGE_FAULT) \
	    2>&1 | tee $(SAME_EDGE_FAULT)/same_edge.log
	@! grep -q ' build FAIL' $(SAME_EDGE_FAULT)/same_edge.log
	@grep -q '^[a-z_]\+ \+.* FAIL (exit' $(SAME_EDGE_FAULT)/same_edge.log
