# =============================================================================
# gate.mk               Gate-level runs on the engine netlists
# =============================================================================

# The negative runs call this file on its own, without the top Makefile
ifndef SIM
include tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

GATE_PIPE_NETLIST   ?= build/mup_pipe/final.v
GATE_ENGINE_NETLIST ?= build/mup_engine/final.v
GATE_PIPE_CHAINS    ?= build/mup_pipe/orfs/reports/asap7/mup_pipe/base/scan_chains.txt
GATE_ENGINE_CHAINS  ?= build/mup_engine/orfs/reports/asap7/mup_engine/base/scan_chains.txt
GATE_CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

GATE_DIR            := build/gate
GATE_MACRO_MODELS   := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_2048x39.sv
GATE_BENCH          := tb/mup_ref_pkg.sv tb/mup_bench_pkg.sv tb/mup_engine_tb.sv

GATE_PERIOD         ?= 0.678
GATE_SHIFT_PERIOD   ?= 10
GATE_RESET_CYCLES   ?= 2600
GATE_FAULT_SEEDS    ?= 1 3 5
GATE_MBIST_LIMIT    ?= 25000

# A variant is a prepared copy of both netlists, with GATE_FAULT applied for
# the negative runs
GATE_VARIANT        ?= good
GATE_FAULT          ?=
GATE_WORK            = $(GATE_DIR)/$(GATE_VARIANT)
GATE_FILES           = $(GATE_WORK)/cells.v tb/models/mup_fault_pkg.sv $(GATE_MACRO_MODELS) \
                       $(GATE_WORK)/mup_pipe.v $(GATE_WORK)/mup_engine.v
GATE_TIMER           = $(if $(wildcard /usr/bin/time),/usr/bin/time -f '%e s %M KB' -o $(1),)

.PHONY: gate gate-prepare gate-scan gate-reset gate-mbist gate-tap gate-negative \
        gate-scan-bad gate-reset-bad gate-mbist-bad gate-tap-bad gate-spares-kept gate-cts-netlists

gate: gate-scan gate-reset gate-mbist gate-tap

# -----------------------------------------------------------------------------
# Netlist copies
# -----------------------------------------------------------------------------

gate-prepare:
	@mkdir -p $(GATE_WORK)
	@for netlist in $(GATE_PIPE_NETLIST) $(GATE_ENGINE_NETLIST); do \
	  [ -f $$netlist ] || { echo "GATE prepare FAIL no netlist $$netlist"; exit 1; }; \
	done
	@python3 tests/gate/prepare_netlists.py --pipe $(GATE_PIPE_NETLIST) --engine $(GATE_ENGINE_NETLIST) \
	    --cells $(GATE_CELL_MODELS) --models $(GATE_MACRO_MODELS) --out $(GATE_WORK) $(GATE_FAULT) \
	    > $(GATE_WORK)/prepare.log 2>&1 || { cat $(GATE_WORK)/prepare.log; echo "GATE prepare FAIL"; exit 1; }

# Netlists written from the clock-tree stage, for runs before routing ends
GATE_CTS_DIR := $(GATE_DIR)/cts
gate-cts-netlists:
	@mkdir -p $(GATE_CTS_DIR)
	STAGE_DB=build/mup_pipe/orfs/results/asap7/mup_pipe/base/4_cts.odb NETLIST=$(GATE_CTS_DIR)/mup_pipe.v \
	  $(PNR_EXE) -exit -no_init tests/gate/write_netlist.tcl > $(GATE_CTS_DIR)/mup_pipe.log 2>&1
	STAGE_DB=build/mup_engine/orfs/results/asap7/mup_engine/base/4_cts.odb NETLIST=$(GATE_CTS_DIR)/mup_engine.v \
	  $(PNR_EXE) -exit -no_init tests/gate/write_netlist.tcl > $(GATE_CTS_DIR)/mup_engine.log 2>&1
	@echo "make gate GATE_PIPE_NETLIST=$(GATE_CTS_DIR)/mup_pipe.v GATE_ENGINE_NETLIST=$(GATE_CTS_DIR)/mup_engine.v"

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Enough shift cycles to fill the longest engine chain, four pipe chains or
# one top chain, and compare a window of 256 bits behind it
GATE_LONGEST = FNR > 1 && FILENAME == ARGV[1] && 4 * $$2 > n { n = 4 * $$2 } \
               FNR > 1 && FILENAME == ARGV[2] && $$2 > n { n = $$2 } END { print n + 256 }

gate-scan: gate-prepare
	@for report in $(GATE_PIPE_CHAINS) $(GATE_ENGINE_CHAINS); do \
	  [ -f $$report ] || { echo "GATE scan FAIL no stitching report $$report"; exit 1; }; \
	done
	@cycles=$$(awk '$(GATE_LONGEST)' $(GATE_PIPE_CHAINS) $(GATE_ENGINE_CHAINS)); \
	$(call GATE_TIMER,$(GATE_WORK)/scan.time) \
	$(SIM) $(GATE_FILES) tests/gate/gate_engine_tb.sv --top gate_engine_tb $(GATE_SIM_FLAGS) \
	    +test=scan +period_ns=$(GATE_SHIFT_PERIOD) +shift_cycles=$$cycles +record=$(GATE_WORK)/scan_record.txt \
	    > $(GATE_WORK)/scan.log 2>&1 || { tail -20 $(GATE_WORK)/scan.log; echo "GATE scan FAIL simulator"; exit 1; }
	@python3 tests/gate/scan_chains.py --pipe $(GATE_WORK)/mup_pipe.v --engine $(GATE_WORK)/mup_engine.v \
	    --models $(GATE_WORK)/cells.v $(GATE_MACRO_MODELS) --pipe-report $(GATE_PIPE_CHAINS) \
	    --engine-report $(GATE_ENGINE_CHAINS) --record $(GATE_WORK)/scan_record.txt > $(GATE_WORK)/scan_chains.txt; \
	  status=$$?; grep -v '^FIGURE\|^GATE' $(GATE_WORK)/scan_chains.txt; grep '^FIGURE\|^GATE' $(GATE_WORK)/scan_chains.txt; \
	  [ -f $(GATE_WORK)/scan.time ] && echo "scan run: $$(cat $(GATE_WORK)/scan.time)"; exit $$status

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

GATE_RESET_ARGS ?=

gate-reset: gate-prepare
	@$(call GATE_TIMER,$(GATE_WORK)/reset.time) \
	$(SIM) $(GATE_FILES) tests/gate/gate_engine_tb.sv --top gate_engine_tb $(GATE_SIM_FLAGS) \
	    +test=reset +period_ns=$(GATE_PERIOD) +run_cycles=$(GATE_RESET_CYCLES) $(GATE_RESET_ARGS) \
	    > $(GATE_WORK)/reset.log 2>&1; status=$$?; \
	  grep '^ERROR' $(GATE_WORK)/reset.log | head -20; grep '^FIGURE\|^GATE' $(GATE_WORK)/reset.log; \
	  [ -f $(GATE_WORK)/reset.time ] && echo "reset run: $$(cat $(GATE_WORK)/reset.time)"; \
	  [ $$status -eq 0 ] && grep -qx 'GATE reset PASS' $(GATE_WORK)/reset.log

# -----------------------------------------------------------------------------
# MBIST and TAP through the engine testbench
# -----------------------------------------------------------------------------

# One testbench run: GATE_BENCH_RUN NAME PLUSARGS. The verdict is the
# bench's last BENCH line, since the simulator may print a summary of its
# warnings after it.
define GATE_BENCH_RUN
	$(call GATE_TIMER,$(GATE_WORK)/$(1).time) \
	$(SIM) $(GATE_FILES) $(GATE_BENCH) --top mup_engine_tb $(GATE_SIM_FLAGS) +test=$(2) \
	    +period_ns=$(GATE_PERIOD) $(3) > $(GATE_WORK)/$(1).log 2>&1; \
	  status=$$?; grep '^ERROR\|MBIST:' $(GATE_WORK)/$(1).log | head -10; \
	  [ -f $(GATE_WORK)/$(1).time ] && echo "$(1) run: $$(cat $(GATE_WORK)/$(1).time)"; \
	  [ $$status -eq 0 ] && grep '^BENCH ' $(GATE_WORK)/$(1).log | tail -1 | grep -qx 'BENCH PASS'
endef

gate-mbist: gate-prepare
	@if $(call GATE_BENCH_RUN,mbist,mbist,+seed=1); then \
	  cycles=$$(grep -m 1 '^FIGURE mbist_cycles' $(GATE_WORK)/mbist.log | cut -d' ' -f3); \
	  echo "FIGURE mbist_cycles $$cycles"; \
	  if [ -n "$$cycles" ] && [ $$cycles -lt $(GATE_MBIST_LIMIT) ]; then echo "GATE mbist PASS"; \
	  else echo "GATE mbist FAIL done after $$cycles cycles, limit $(GATE_MBIST_LIMIT)"; exit 1; fi; \
	else echo "GATE mbist FAIL (see $(GATE_WORK)/mbist.log)"; exit 1; fi
	@failed=0; for seed in $(GATE_FAULT_SEEDS); do \
	  if $(call GATE_BENCH_RUN,mbist_fault_$$seed,mbist_fault,+seed=$$seed); then \
	    echo "GATE mbist_fault PASS seed $$seed"; \
	  else echo "GATE mbist_fault FAIL seed $$seed (see $(GATE_WORK)/mbist_fault_$$seed.log)"; failed=1; fi; \
	done; exit $$failed

gate-tap: gate-prepare
	@if $(call GATE_BENCH_RUN,tap,tap,+seed=1); then echo "GATE tap PASS"; \
	else echo "GATE tap FAIL (see $(GATE_WORK)/tap.log)"; exit 1; fi

# -----------------------------------------------------------------------------
# Negative runs
# -----------------------------------------------------------------------------

# Each breaks its check's input and passes only when the check itself
# fails: GATE_NEGATIVE TARGET CHECK VARIABLES
GATE_NEGATIVE = $(MAKE) --no-print-directory -f tests/gate/gate.mk $(1) $(3) > $(GATE_DIR)/$@.log 2>&1; \
	status=$$?; grep -v '^FIGURE scan_chain' $(GATE_DIR)/$@.log | tail -12; \
	if [ $$status -ne 0 ] && grep -q '^GATE $(2) FAIL' $(GATE_DIR)/$@.log; then \
	  echo "$@: the check failed, as it must"; \
	else echo "$@: FAIL, the check did not fail on a broken input"; exit 1; fi

gate-negative: gate-scan-bad gate-reset-bad gate-mbist-bad gate-tap-bad gate-spares-kept

# Scan inputs of pipe chain 3 at flop 100 and chain 4 at flop 500 exchanged
GATE_SWAP := --swap-scan 3:100,4:500
gate-scan-bad:
	@mkdir -p $(GATE_DIR)
	@$(call GATE_NEGATIVE,gate-scan,scan,GATE_VARIANT=swapped_scan GATE_FAULT="$(GATE_SWAP)")

# Reset input of u_pipe1 forced unknown
gate-reset-bad:
	@mkdir -p $(GATE_DIR)
	@$(call GATE_NEGATIVE,gate-reset,reset,GATE_VARIANT=unknown_reset GATE_RESET_ARGS=+reset_fault=1)

# One read data bit of shadow bank 1 stuck at 1 at the macro pin
gate-mbist-bad:
	@mkdir -p $(GATE_DIR)
	@$(call GATE_NEGATIVE,gate-mbist,mbist,GATE_VARIANT=stuck_macro GATE_FAULT_SEEDS= \
	    GATE_FAULT="--stuck-pin mup_engine/u_shadow.u_bank1.u_macro/rd_out[5]=1")

# tdo stuck at 0
gate-tap-bad:
	@mkdir -p $(GATE_DIR)
	@$(call GATE_NEGATIVE,gate-tap,tap,GATE_VARIANT=stuck_tdo GATE_FAULT="--stuck-net mup_engine/tdo=0")

# A spare group with one cell in use must stay in the simulation copies:
# spare_g5_inv0 of the pipe moved onto scan_en
GATE_SPARES_DIR := $(GATE_DIR)/used_spare
gate-spares-kept:
	@mkdir -p $(GATE_SPARES_DIR)
	@grep -q 'spare_g5_inv0 (.A(spare_g5_tie_low));' $(GATE_PIPE_NETLIST) \
	  || { echo "$@: FAIL, spare_g5_inv0 not found idle in $(GATE_PIPE_NETLIST)"; exit 1; }
	@sed 's/spare_g5_inv0 (.A(spare_g5_tie_low));/spare_g5_inv0 (.A(scan_en));/' $(GATE_PIPE_NETLIST) \
	  > $(GATE_SPARES_DIR)/mup_pipe_used.v
	@python3 tests/gate/prepare_netlists.py --pipe $(GATE_SPARES_DIR)/mup_pipe_used.v --engine $(GATE_ENGINE_NETLIST) \
	    --cells $(GATE_CELL_MODELS) --models $(GATE_MACRO_MODELS) --out $(GATE_SPARES_DIR) \
	    > $(GATE_SPARES_DIR)/prepare.log 2>&1 || { cat $(GATE_SPARES_DIR)/prepare.log; exit 1; }
	@grep '^prepare: mup_pipe' $(GATE_SPARES_DIR)/prepare.log
	@grep -q '^prepare: mup_pipe, .* 1 kept (5)$$' $(GATE_SPARES_DIR)/prepare.log \
	  && grep -q 'spare_g5_inv0 (.A(scan_en));' $(GATE_SPARES_DIR)/mup_pipe.v \
	  && echo "$@: the group in use was kept, as it must" \
	  || { echo "$@: FAIL, a spare group in use was left out"; exit 1; }
