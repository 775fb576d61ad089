# SUSTAINED RATE AGAINST THE ROUND TRIP
# The workload run on a copy of the testbench whose host draws ROUND_TRIP_DELAY instead of 466, so that reads reach
# the pins ROUND_TRIP_DELAY + 2 to ROUND_TRIP_DELAY + 65 cycles after their post. Only the workload's delay changes.
ROUND_TRIP_DELAY = 466
ROUND_TRIP_SEED  = 1
ROUND_TRIP_BUILD = build/round_trip/delay_$(ROUND_TRIP_DELAY)
ROUND_TRIP_TB    = $(ROUND_TRIP_BUILD)/crb_tb.sv
ROUND_TRIP_FILES = $(patsubst tb/crb_tb.sv,$(ROUND_TRIP_TB),$(BENCH_FILES))
ROUND_TRIP_BIN   = $(ROUND_TRIP_BUILD)/obj/crb_tb
ROUND_TRIP_LOG   = $(ROUND_TRIP_BUILD)/workload_seed$(ROUND_TRIP_SEED).log

.PHONY: round-trip

# The workload sets both bounds of the host's delay to 466 and no other run uses that value, so the copy is made only
# when exactly those two lines match.
$(ROUND_TRIP_TB): tb/crb_tb.sv
	@mkdir -p $(@D)
	@test "$$(grep -c 'u_host\.delay_m\(in\|ax\) *= 466;' $<)" = 2 || \
	    { echo "$<: expected the workload's two host delay lines at 466"; exit 1; }
	sed 's/\(u_host\.delay_m\(in\|ax\) *= \)466;/\1$(ROUND_TRIP_DELAY);/' $< > $@

$(ROUND_TRIP_BIN): design.json $(BENCH_RTL) $(ROUND_TRIP_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module crb_tb -Mdir $(@D) -o crb_tb $(BENCH_RTL) $(ROUND_TRIP_FILES)

round-trip: $(ROUND_TRIP_BIN)
	$(ROUND_TRIP_BIN) +test=workload +seed=$(ROUND_TRIP_SEED) +period_ns=1 > $(ROUND_TRIP_LOG) 2>&1
	@echo "host delay $(ROUND_TRIP_DELAY), reads at the pins $$(($(ROUND_TRIP_DELAY) + 2)) to $$(($(ROUND_TRIP_DELAY) + 65)) cycles after their post"
	@grep -h '^NOTE workload\|^FIGURE \(cpl\|rel\)_' $(ROUND_TRIP_LOG)
	@grep -qx 'BENCH PASS' $(ROUND_TRIP_LOG)
