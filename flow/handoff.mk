# =============================================================================
# handoff.mk            Engine views for the chip, from the routed build
# =============================================================================

HANDOFF_DIR      = build/handoff
HANDOFF_CHECK    = $(HANDOFF_DIR)/check
HANDOFF_RUN     ?= $(shell cat flow/handoff_run.txt)
HANDOFF_THREADS ?= 4
HANDOFF_DB       = $(mup_engine_RESULTS)/6_final.odb
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC      = constraints/mup_engine_integration.sdc
HANDOFF_MODES    = func shift capture mbist

HANDOFF_VIEWS    = mup_engine.lef mup_engine_ss.lib mup_engine_tt.lib mup_engine_ff.lib mup_engine.v \
                   mup_engine_ss.spef mup_engine_ff.spef mup_engine.gds mup_engine_integration.sdc \
                   mup_engine_pins.csv mup_engine_gds.sha256
HANDOFF_CHAINS   = $(foreach chain,$(shell seq -w 0 23),scan/chain_$(chain).txt)

# Small text views, committed under handoff/ by handoff-commit
HANDOFF_COMMITTED = mup_engine.lef mup_engine_integration.sdc mup_engine_pins.csv manifest.txt \
                    mup_engine_gds.sha256

.PHONY: handoff handoff-copies handoff-abstract handoff-timing handoff-pins handoff-integration \
        handoff-manifest handoff-commit chain-files

handoff: handoff-manifest
	@echo "handoff: views of run $(HANDOFF_RUN) in $(HANDOFF_DIR)"

# -----------------------------------------------------------------------------
# Copies of the routed build
# -----------------------------------------------------------------------------

# ASAP7 has one RC set, so the FF extraction is the SS one
handoff-copies:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff: no run name in flow/handoff_run.txt"; exit 1; }
	@for file in $(HANDOFF_DB) $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef $(ENGINE_DIR)/final.gds $(PIPE_VIEWS); do \
	  [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	cp $(ENGINE_DIR)/final.v $(HANDOFF_DIR)/mup_engine.v
	cp $(ENGINE_DIR)/final.spef $(HANDOFF_DIR)/mup_engine_ss.spef
	cp $(ENGINE_DIR)/final.spef $(HANDOFF_DIR)/mup_engine_ff.spef
	cp $(ENGINE_DIR)/final.gds $(HANDOFF_DIR)/mup_engine.gds
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/mup_engine_integration.sdc

# -----------------------------------------------------------------------------
# Abstract and timing views
# -----------------------------------------------------------------------------

handoff-abstract: handoff-copies
	STAGE_DB=$(HANDOFF_DB) VIEW_FILE=$(HANDOFF_DIR)/mup_engine.lef \
	VIEW_NOTE="mup_engine abstract from the routed layout of run $(HANDOFF_RUN), written by make handoff" \
	  $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/engine_abstract.tcl \
	  > $(HANDOFF_CHECK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_CHECK)/abstract.log; exit 1)
	@grep '^engine abstract:' $(HANDOFF_CHECK)/abstract.log

# One corner a session
handoff-timing: handoff-copies
	for corner in ss tt ff; do \
	  PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DB=$(HANDOFF_DB) STAGE_SPEF=$(ENGINE_DIR)/final.spef \
	  PIPE_VIEW_DIR=$(PIPE_DIR) VIEW_CORNER=$$corner VIEW_FILE=$(HANDOFF_DIR)/mup_engine_$$corner.lib \
	  SDC_NO_DRIVERS=1 FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/engine_timing_view.tcl \
	    > $(HANDOFF_CHECK)/timing_$$corner.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/timing_$$corner.log; exit 1; }; \
	  grep -q '^library (mup_engine_'$$corner')' $(HANDOFF_DIR)/mup_engine_$$corner.lib \
	    || { echo "handoff: no library in mup_engine_$$corner.lib"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------

handoff-pins: handoff-abstract
	python3 flow/handoff_pins.py --lef $(HANDOFF_DIR)/mup_engine.lef --def $(ENGINE_DIR)/final.def \
	  --config flow/mup_engine/config.mk --platform $(HANDOFF_PLATFORM) --out $(HANDOFF_DIR)/mup_engine_pins.csv

# The integration constraints in every mode, on the abstract and the SS view
handoff-integration: handoff-pins handoff-timing
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK) INTEGRATION_SDC=$(HANDOFF_SDC) MUP_MODE=$$mode \
	  FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/integration_check.tcl \
	    > $(HANDOFF_CHECK)/integration_$$mode.log 2>&1; \
	  grep '^integration check' $(HANDOFF_CHECK)/integration_$$mode.log \
	    || { tail -20 $(HANDOFF_CHECK)/integration_$$mode.log; echo "integration check FAIL mode $$mode: no verdict"; exit 1; }; \
	  grep -q '^integration check PASS' $(HANDOFF_CHECK)/integration_$$mode.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# Scan chain files
# -----------------------------------------------------------------------------

# Traced in both netlists and both DEFs, and compared with the stitching
# reports and the last gate-level scan run (make gate-scan)
CHAIN_GATE_DIR ?= build/gate/good

chain-files:
	@mkdir -p $(HANDOFF_DIR)/scan
	@rm -f $(HANDOFF_DIR)/scan/chain_*.txt
	python3 tests/gate/chain_files.py --engine-def $(ENGINE_DIR)/final.def --pipe-def $(PIPE_DIR)/final.def \
	  --engine-netlist $(ENGINE_DIR)/final.v --pipe-netlist $(PIPE_DIR)/final.v \
	  --engine-report $(subst results,reports,$(mup_engine_RESULTS))/scan_chains.txt \
	  --pipe-report $(subst results,reports,$(mup_pipe_RESULTS))/scan_chains.txt \
	  --pipe-lef $(PIPE_DIR)/mup_pipe.lef --gate-dir $(CHAIN_GATE_DIR) --platform $(HANDOFF_PLATFORM) \
	  --run $(HANDOFF_RUN) --out $(HANDOFF_DIR)/scan

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

handoff-manifest: handoff-integration chain-files
	python3 flow/gds_checksum.py $(HANDOFF_DIR)/mup_engine.gds --name mup_engine.gds \
	  > $(HANDOFF_DIR)/mup_engine_gds.sha256
	python3 flow/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  --gds-checksum mup_engine_gds.sha256 $(HANDOFF_VIEWS) $(HANDOFF_CHAINS)

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------

# Run after a closing build: the text views and chain files go under
# handoff/, where sign-off compares them with the built ones
handoff-commit:
	@for file in $(HANDOFF_COMMITTED) $(HANDOFF_CHAINS); do \
	  [ -f $(HANDOFF_DIR)/$$file ] || { echo "handoff-commit: no $(HANDOFF_DIR)/$$file (make handoff)"; exit 1; }; \
	done
	mkdir -p handoff/scan
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) handoff/
	rm -f handoff/scan/chain_*.txt
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CHAINS)) handoff/scan/
