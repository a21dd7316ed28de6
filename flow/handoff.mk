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
                   mup_engine_pins.csv mup_engine_gds.sha256 mup_pipe.v mup_pipe.spef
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

# ASAP7 has one RC set, so the FF extraction is the SS one. The pipe's
# netlist and extraction are for the chip's flat timing.
handoff-copies:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff: no run name in flow/handoff_run.txt"; exit 1; }
	@for file in $(HANDOFF_DB) $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef $(ENGINE_DIR)/final.gds $(PIPE_VIEWS) \
	    $(PIPE_DIR)/final.v $(PIPE_DIR)/final.spef; do \
	  [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	cp $(ENGINE_DIR)/final.v $(HANDOFF_DIR)/mup_engine.v
	cp $(ENGINE_DIR)/final.spef $(HANDOFF_DIR)/mup_engine_ss.spef
	cp $(ENGINE_DIR)/final.spef $(HANDOFF_DIR)/mup_engine_ff.spef
	cp $(ENGINE_DIR)/final.gds $(HANDOFF_DIR)/mup_engine.gds
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/mup_engine_integration.sdc
	cp $(PIPE_DIR)/final.v $(HANDOFF_DIR)/mup_pipe.v
	cp $(PIPE_DIR)/final.spef $(HANDOFF_DIR)/mup_pipe.spef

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

# -----------------------------------------------------------------------------
# Views against flat timing
# -----------------------------------------------------------------------------

# The engine's Liberty views at SS and FF and its flat timing on the same
# build, timed under the integration constraints' clocks and functional
# case values with each port's budget left to the chip, so that every port
# shows the engine's own share (flow/port_timing.tcl). The views take their
# on-chip variation from the integration constraints alone, and flat timing
# the engine's own derates. Each class must agree within 10 ps. The scan
# inputs, core_rst_n and trst_n have no hold relation in the engine's
# constraints or the integration constraints, and their views carry no
# hold arc.
VIEWS_FLAT_DIR ?= $(HANDOFF_DIR)/views_flat
VIEWS_FLAT_TOLERANCE ?= 10
VIEWS_FLAT_NO_HOLD = scan_in* core_rst_n trst_n
VIEWS_FLAT_COMPARE = python3 tests/view_flat_compare.py --tolerance $(VIEWS_FLAT_TOLERANCE) \
                     $(foreach pattern,$(VIEWS_FLAT_NO_HOLD),--no-hold '$(pattern)')

.PHONY: views-vs-flat views-vs-flat-negative
views-vs-flat:
	@mkdir -p $(VIEWS_FLAT_DIR)
	@for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  PORT_SOURCE=view PORT_CORNER=$$corner VIEW_LIB=$(HANDOFF_DIR)/mup_engine_$$lower.lib \
	  ENGINE_NETLIST=$(HANDOFF_DIR)/mup_engine.v INTEGRATION_SDC=$(HANDOFF_SDC) \
	  OUT_CSV=$(VIEWS_FLAT_DIR)/view_$$lower.csv FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/port_timing.tcl \
	    > $(VIEWS_FLAT_DIR)/view_$$lower.log 2>&1 & view=$$!; \
	  PORT_SOURCE=flat PORT_CORNER=$$corner ENGINE_NETLIST=$(ENGINE_DIR)/final.v PIPE_NETLIST=$(PIPE_DIR)/final.v \
	  ENGINE_SPEF=$(ENGINE_DIR)/final.spef PIPE_SPEF=$(PIPE_DIR)/final.spef INTEGRATION_SDC=$(HANDOFF_SDC) \
	  OUT_CSV=$(VIEWS_FLAT_DIR)/flat_$$lower.csv FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/port_timing.tcl \
	    > $(VIEWS_FLAT_DIR)/flat_$$lower.log 2>&1; flat=$$?; \
	  wait $$view; view=$$?; \
	  for kind in view flat; do \
	    grep -E '^(port timing|FAIL|CHECK)' $(VIEWS_FLAT_DIR)/$${kind}_$$lower.log \
	      || tail -5 $(VIEWS_FLAT_DIR)/$${kind}_$$lower.log; \
	  done; \
	  [ $$view -eq 0 ] && [ $$flat -eq 0 ] || { echo "CHECK FAIL views-vs-flat: a timing run at $$corner failed"; exit 1; }; \
	done
	$(VIEWS_FLAT_COMPARE) --out $(VIEWS_FLAT_DIR)/compare.txt \
	  --case SS=$(VIEWS_FLAT_DIR)/view_ss.csv,$(VIEWS_FLAT_DIR)/flat_ss.csv \
	  --case FF=$(VIEWS_FLAT_DIR)/view_ff.csv,$(VIEWS_FLAT_DIR)/flat_ff.csv

# The comparison must fail on a view whose tx*_ready setup slack is 25 ps
# off, and on the SS view timed without the integration constraints'
# derates, each on the classes that changed. The scan class fails in every
# run, so a verdict alone would prove nothing.
views-vs-flat-negative:
	@awk -F, 'BEGIN { OFS = "," } NR > 1 && $$2 == "tx_ready" && $$5 != "NA" { $$5 += 25 } { print }' \
	  $(VIEWS_FLAT_DIR)/view_ss.csv > $(VIEWS_FLAT_DIR)/view_ss_broken.csv
	@if $(VIEWS_FLAT_COMPARE) --out $(VIEWS_FLAT_DIR)/negative.txt \
	  --case SS=$(VIEWS_FLAT_DIR)/view_ss_broken.csv,$(VIEWS_FLAT_DIR)/flat_ss.csv > $(VIEWS_FLAT_DIR)/negative.log; then \
	  echo "views-vs-flat-negative: FAIL, the comparison passed a view 25 ps off"; exit 1; fi
	@grep '^FAIL  SS tx_ready setup' $(VIEWS_FLAT_DIR)/negative.log \
	  || { echo "views-vs-flat-negative: FAIL, tx*_ready setup 25 ps off went unseen"; exit 1; }
	@PORT_SOURCE=view PORT_SDC_DERATE=0 PORT_CORNER=SS VIEW_LIB=$(HANDOFF_DIR)/mup_engine_ss.lib \
	  ENGINE_NETLIST=$(HANDOFF_DIR)/mup_engine.v INTEGRATION_SDC=$(HANDOFF_SDC) \
	  OUT_CSV=$(VIEWS_FLAT_DIR)/view_ss_no_derate.csv FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/port_timing.tcl \
	    > $(VIEWS_FLAT_DIR)/view_ss_no_derate.log 2>&1 \
	  || { tail -5 $(VIEWS_FLAT_DIR)/view_ss_no_derate.log; \
	       echo "views-vs-flat-negative: FAIL, no SS view timing without derates"; exit 1; }
	@grep '^port timing' $(VIEWS_FLAT_DIR)/view_ss_no_derate.log
	@if $(VIEWS_FLAT_COMPARE) --out $(VIEWS_FLAT_DIR)/negative_derate.txt \
	  --case SS=$(VIEWS_FLAT_DIR)/view_ss_no_derate.csv,$(VIEWS_FLAT_DIR)/flat_ss.csv \
	  > $(VIEWS_FLAT_DIR)/negative_derate.log; then \
	  echo "views-vs-flat-negative: FAIL, the comparison passed a view without derates"; exit 1; fi
	@for class in lane_out rx_ready; do \
	  grep "^FAIL  SS $$class setup" $(VIEWS_FLAT_DIR)/negative_derate.log \
	    || { echo "views-vs-flat-negative: FAIL, $$class without derates went unseen"; exit 1; }; \
	done
	@echo "views-vs-flat-negative: failed, as it must"
