# =============================================================================
# bench.mk              Engine testbench runs in both simulators
# =============================================================================

BENCH_LIST   := tb/mup_engine_tb.f
BENCH_TOP    := mup_engine_tb
BENCH_DIR    := build/bench
BENCH_SEED   ?= 1
BENCH_PERIOD ?= 0.678
BENCH_RUNS   := workload mbist mbist_fault resets config ecc backpressure onebeat \
                families tap inflight writeback_queue command_ready \
                stray_beat config_short source_reset mbist_abort ack_behind_packet \
                row_write_mark mbist_held
BENCH_MISSES :=
VERILATOR    ?= verilator

# Kit cells that the RTL instantiates (the clock gate), for local runs
BENCH_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-misses bench-verilator $(addprefix bench-run-,$(BENCH_RUNS))

# ------------------------------------------------------------------------------
# Four-state simulation, one run per target
# ------------------------------------------------------------------------------

bench: $(addprefix bench-run-,$(BENCH_RUNS))

$(addprefix bench-run-,$(BENCH_RUNS)): bench-run-%:
	@mkdir -p $(BENCH_DIR)
	@$(SIM) -f $(BENCH_LIST) $(BENCH_CELLS) --top $(BENCH_TOP) +test=$* +seed=$(BENCH_SEED) --seed $(BENCH_SEED) \
	    +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/$*.log; echo "bench $*: simulator failed"; exit 1)
	@grep '^BENCH ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' \
	    || (tail -20 $(BENCH_DIR)/$*.log; echo "bench $*: no BENCH PASS"; exit 1)
	@echo "bench $*: pass"

# ------------------------------------------------------------------------------
# Peak-load variant of the workload
# ------------------------------------------------------------------------------

# The workload with the smallest translated IPv4 uplink frame (style 8, one
# beat in and two out) on every lane, the heaviest load that the
# requirements' peak load allows; it reports the same FIGURE lines
.PHONY: bench-peak
bench-peak:
	@mkdir -p $(BENCH_DIR)
	@$(SIM) -f $(BENCH_LIST) $(BENCH_CELLS) --top $(BENCH_TOP) +test=workload +workload_style=8 +seed=$(BENCH_SEED) \
	    --seed $(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/workload_peak.log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/workload_peak.log; echo "bench peak: simulator failed"; exit 1)
	@grep '^FIGURE ' $(BENCH_DIR)/workload_peak.log
	@grep '^BENCH ' $(BENCH_DIR)/workload_peak.log | tail -1 | grep -qx 'BENCH PASS' \
	    || (tail -20 $(BENCH_DIR)/workload_peak.log; echo "bench peak: no BENCH PASS"; exit 1)
	@echo "bench peak: pass"

# ------------------------------------------------------------------------------
# Known misses of the frozen RTL, kept out of the sign-off runs
# ------------------------------------------------------------------------------

# Each listed run must still fail; one that passes is reported and fails the
# target, so that a fixed design takes it off the list
bench-misses:
	@mkdir -p $(BENCH_DIR)
	@passed=0; \
	for run in $(BENCH_MISSES); do \
	    $(SIM) -f $(BENCH_LIST) $(BENCH_CELLS) --top $(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) --seed $(BENCH_SEED) \
	        +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	    if grep '^BENCH ' $(BENCH_DIR)/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
	        echo "MISS $$run: now passes, take it off the list"; passed=1; \
	    else \
	        grep -m 1 '^ERROR' $(BENCH_DIR)/$$run.log; \
	        echo "MISS $$run: fails as listed"; \
	    fi; \
	done; \
	exit $$passed

# ------------------------------------------------------------------------------
# Two-state compiled model, built once, as sign-off runs it
# ------------------------------------------------------------------------------

bench-verilator:
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
	    --top-module $(BENCH_TOP) -f $(BENCH_LIST) $(BENCH_CELLS) \
	    --Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || (grep -m 20 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/verilator/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_DIR)/$$run.verilator.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    cycles=$$(grep -m 1 '^FIGURE cycles' $(BENCH_DIR)/$$run.verilator.log | cut -d' ' -f3); \
	    if grep '^BENCH ' $(BENCH_DIR)/$$run.verilator.log | tail -1 | grep -qx 'BENCH PASS'; then \
	        echo "bench $$run: pass, $$cycles cycles, $$seconds s"; \
	    else \
	        echo "bench $$run: FAIL, $$cycles cycles, $$seconds s"; failed=1; \
	    fi; \
	done; \
	exit $$failed
