# =============================================================================
# checks.mk             Flat timing, clock, SLVT and utilization checks
# =============================================================================

export FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR      = build/flat
CHECK_THREADS ?= 4
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_PIPE_BASE   = build/mup_pipe/orfs/results/asap7/mup_pipe/base
CHECK_ENGINE_BASE = build/mup_engine/orfs/results/asap7/mup_engine/base

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# Slack at least CHECK_SLACK_PS in every mode (setup at SS, hold at SS and
# FF). The floorplan targets come from each level's config.mk, with the
# tolerances of the placed-design check.
CHECK_SLACK_PS        ?= 0
CHECK_INSERTION_PS    ?= 650
CHECK_SKEW_PS         ?= 120
CHECK_SLVT_PCT        ?= 32
CHECK_UTILIZATION_PTS ?= 1
CHECK_ASPECT_PCT      ?= 15
# LEVEL=PCT in place of a level's own target, for the negative run
CHECK_UTILIZATION_TARGETS ?=

# -----------------------------------------------------------------------------
# Results under check
# -----------------------------------------------------------------------------

# By default the routed netlists, layouts and extracted parasitics of both
# levels. CHECK_RESULTS=stage takes a saved stage of each level, exported
# below with parasitics estimated from the placement, and every path can be
# set on its own.
CHECK_RESULTS ?= final
CHECK_STAGE   ?= 4_cts

ifeq ($(CHECK_RESULTS),final)
CHECK_PIPE_NETLIST   ?= build/mup_pipe/final.v
CHECK_PIPE_DEF       ?= build/mup_pipe/final.def
CHECK_PIPE_SPEF      ?= build/mup_pipe/final.spef
CHECK_ENGINE_NETLIST ?= build/mup_engine/final.v
CHECK_ENGINE_DEF     ?= build/mup_engine/final.def
CHECK_ENGINE_SPEF    ?= build/mup_engine/final.spef
CHECK_PARASITICS     ?= extracted from the routed layouts
else
CHECK_PIPE_NETLIST   ?= $(CHECK_DIR)/stage/mup_pipe.v
CHECK_PIPE_DEF       ?= $(CHECK_DIR)/stage/mup_pipe.def
CHECK_PIPE_SPEF      ?= $(CHECK_DIR)/stage/mup_pipe.spef
CHECK_ENGINE_NETLIST ?= $(CHECK_DIR)/stage/mup_engine.v
CHECK_ENGINE_DEF     ?= $(CHECK_DIR)/stage/mup_engine.def
CHECK_ENGINE_SPEF    ?= $(CHECK_DIR)/stage/mup_engine.spef
CHECK_PARASITICS     ?= estimated from the $(CHECK_STAGE) placement without routed wires
endif

# The pipe's abstract, by which the top places it
CHECK_PIPE_LEF ?= build/mup_pipe/mup_pipe.lef

# -----------------------------------------------------------------------------
# Stage export
# -----------------------------------------------------------------------------

# Netlist, DEF and placement parasitics of each level, from one read of its
# saved stage, so that the three agree while the flow runs on
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM

$(CHECK_DIR)/stage/mup_pipe.v $(CHECK_DIR)/stage/mup_pipe.def $(CHECK_DIR)/stage/mup_pipe.spef &: \
    $(CHECK_PIPE_BASE)/$(CHECK_STAGE).odb flow/stage_export.tcl
	@mkdir -p $(CHECK_DIR)/stage
	STAGE_DB=$< LEVEL_SDC=constraints/mup_pipe.sdc EXPORT_PREFIX=$(CHECK_DIR)/stage/mup_pipe \
	EXTRA_LIBS="$(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram7_64x256.lib" \
	  $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/stage_export.tcl \
	  > $(CHECK_DIR)/stage/mup_pipe.log 2>&1 || (tail -20 $(CHECK_DIR)/stage/mup_pipe.log; exit 1)

$(CHECK_DIR)/stage/mup_engine.v $(CHECK_DIR)/stage/mup_engine.def $(CHECK_DIR)/stage/mup_engine.spef &: \
    $(CHECK_ENGINE_BASE)/$(CHECK_STAGE).odb flow/stage_export.tcl
	@mkdir -p $(CHECK_DIR)/stage
	STAGE_DB=$< LEVEL_SDC=constraints/mup_engine.sdc EXPORT_PREFIX=$(CHECK_DIR)/stage/mup_engine \
	EXTRA_LIBS="$(CHECK_LIB_DIR)/fakeram7_2048x39.lib $(wildcard build/mup_pipe/mup_pipe_slow.lib)" \
	  $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/stage_export.tcl \
	  > $(CHECK_DIR)/stage/mup_engine.log 2>&1 || (tail -20 $(CHECK_DIR)/stage/mup_engine.log; exit 1)

# -----------------------------------------------------------------------------
# Check runner
# -----------------------------------------------------------------------------

# A run passes only by its exit status together with its closing line, so
# that a crash after the verdict still fails. Its summary lines are echoed.
define check_run
start=$$(date +%s); \
if $(2) > $(1) 2>&1 && grep -q '^CHECK PASS' $(1); then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
grep -E '^(FIGURE|PASS|FAIL|INFO|CHECK)' $(1) || tail -5 $(1); \
echo "$(3): $$result ($$(( $$(date +%s) - start )) s)"
endef

CHECK_FLAT_ENV = ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) PIPE_NETLIST=$(CHECK_PIPE_NETLIST) \
                 ENGINE_SPEF=$(CHECK_ENGINE_SPEF) PIPE_SPEF=$(CHECK_PIPE_SPEF) \
                 ENGINE_SDC=constraints/mup_engine.sdc PARASITICS="$(CHECK_PARASITICS)"
CHECK_FLAT_INPUTS = $(CHECK_ENGINE_NETLIST) $(CHECK_PIPE_NETLIST) $(CHECK_ENGINE_SPEF) $(CHECK_PIPE_SPEF)

CHECK_LEFS = $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_2048x39,$(CHECK_PLATFORM)/lef/$(macro).lef) \
             $(CHECK_PIPE_LEF)
CHECK_SHARE = python3 tests/cell_share.py --def mup_pipe=$(CHECK_PIPE_DEF) --def mup_engine=$(CHECK_ENGINE_DEF) \
              $(addprefix --lef ,$(CHECK_LEFS)) \
              --config mup_pipe=flow/mup_pipe/config.mk --config mup_engine=flow/mup_engine/config.mk \
              --slvt-limit $(CHECK_SLVT_PCT) --utilization-points $(CHECK_UTILIZATION_PTS) \
              --aspect-percent $(CHECK_ASPECT_PCT) \
              $(addprefix --utilization-target ,$(CHECK_UTILIZATION_TARGETS))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

FLAT_MODES   ?= func shift capture mbist
FLAT_CORNERS ?= SS FF

.PHONY: flat-timing clock-hierarchy slvt-share utilization level-checks

# One session for each mode and corner
flat-timing: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    tag=$${mode}_$$(echo $$corner | tr A-Z a-z); \
	    $(call check_run,$(CHECK_DIR)/timing_$$tag.log,$(CHECK_FLAT_ENV) SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner \
	      REPORT_FILE=$(CHECK_DIR)/timing_$$tag.txt SLACK_LIMIT=$(CHECK_SLACK_PS) \
	      $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/flat_timing.tcl,flat-timing $$mode $$corner); \
	  done; \
	done; \
	echo "flat-timing: $$failed failed"; [ $$failed -eq 0 ]

# Insertion and skew at both corners; the limits bind at each
CLOCK_CORNERS ?= SS FF

clock-hierarchy: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  tag=$$(echo $$corner | tr A-Z a-z); \
	  $(call check_run,$(CHECK_DIR)/clock_$$tag.log,$(CHECK_FLAT_ENV) SIGNOFF_MODE=func FLAT_CORNER=$$corner \
	    REPORT_FILE=$(CHECK_DIR)/clock_$$tag.txt INSERTION_LIMIT=$(CHECK_INSERTION_PS) SKEW_LIMIT=$(CHECK_SKEW_PS) \
	    $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/clock_hierarchy.tcl,clock-hierarchy $$corner); \
	done; \
	[ $$failed -eq 0 ]

slvt-share: $(CHECK_PIPE_DEF) $(CHECK_ENGINE_DEF)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_run,$(CHECK_DIR)/slvt.log,$(CHECK_SHARE) slvt,slvt-share); \
	[ $$failed -eq 0 ]

utilization: $(CHECK_PIPE_DEF) $(CHECK_ENGINE_DEF)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_run,$(CHECK_DIR)/utilization.log,$(CHECK_SHARE) utilization,utilization); \
	[ $$failed -eq 0 ]

# Both levels' GDS files carry no dates, so that a plain SHA-256 names
# each layout (flow/gds_stream.py writes them)
GDS_CHECK_FILES ?= build/mup_pipe/final.gds build/mup_engine/final.gds

.PHONY: gds-check gds-repeat
gds-check: $(GDS_CHECK_FILES)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_run,$(CHECK_DIR)/gds.log,(for file in $(GDS_CHECK_FILES); do \
	  python3 flow/gds_checksum.py $$file || exit 1; done; \
	  echo "CHECK PASS gds: $(words $(GDS_CHECK_FILES)) files without dates"),gds-check); \
	[ $$failed -eq 0 ]

# The pipe's final DEF streamed twice by the flow, a second apart, and each
# stream written again without dates: the flow's two streams must differ
# (else the run shows nothing) and the two undated files must be equal
GDS_REPEAT_DIR = $(CHECK_DIR)/gds_repeat

gds-repeat: $(mup_pipe_RESULTS)/6_final.def
	@rm -rf $(GDS_REPEAT_DIR); mkdir -p $(GDS_REPEAT_DIR)
	@for stream in a b; do \
	  $(mup_pipe_FLOW) do-gds-merged GDS_MERGED_FILE=$(PROJECT_ROOT)/$(GDS_REPEAT_DIR)/flow_$$stream.gds \
	    > $(GDS_REPEAT_DIR)/flow_$$stream.log 2>&1 || { tail -20 $(GDS_REPEAT_DIR)/flow_$$stream.log; exit 1; }; \
	  $(KLAYOUT) -zz -r flow/gds_stream.py -rd in_gds=$(GDS_REPEAT_DIR)/flow_$$stream.gds \
	    -rd out_gds=$(GDS_REPEAT_DIR)/undated_$$stream.gds >> $(GDS_REPEAT_DIR)/flow_$$stream.log 2>&1 \
	    || { tail -5 $(GDS_REPEAT_DIR)/flow_$$stream.log; exit 1; }; \
	  sleep 2; \
	done
	@cd $(GDS_REPEAT_DIR) && sha256sum flow_a.gds flow_b.gds undated_a.gds undated_b.gds | tee sha256.txt
	@if cmp -s $(GDS_REPEAT_DIR)/flow_a.gds $(GDS_REPEAT_DIR)/flow_b.gds; then \
	  echo "CHECK FAIL gds-repeat: the flow's two streams are equal, so the run shows nothing"; exit 1; \
	elif ! cmp -s $(GDS_REPEAT_DIR)/undated_a.gds $(GDS_REPEAT_DIR)/undated_b.gds; then \
	  echo "CHECK FAIL gds-repeat: the undated streams differ"; exit 1; \
	else echo "CHECK PASS gds-repeat: two streams of the pipe, one SHA-256 once undated"; fi

# Each level's final extraction equals, header aside, the one that its
# whole sign-off run made from the same DEF, so that the flow, the pipe's
# views and flat timing read what sign-off reads
EXTRACTION_PAIRS ?= mup_pipe=build/mup_pipe/final.spef,build/signoff/mup_pipe/parasitics/SS.spef \
                    mup_engine=build/mup_engine/final.spef,build/signoff/mup_engine/parasitics/SS.spef

.PHONY: extraction-check
extraction-check:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_run,$(CHECK_DIR)/extraction.log,python3 tests/spef_match.py $(addprefix --pair ,$(EXTRACTION_PAIRS)),extraction-check); \
	[ $$failed -eq 0 ]

# Every check runs, and the summary counts the misses
LEVEL_CHECKS = extraction-check flat-timing clock-hierarchy slvt-share utilization gds-check

level-checks:
	@failed=0; \
	for check in $(LEVEL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "level-checks: $$failed of $(words $(LEVEL_CHECKS)) failed"; [ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Summed drop
# -----------------------------------------------------------------------------

# The two levels' drops add, so their sum is held to the whole limit: 3% at
# 1.25 times the peak, which is 2.4% at the workload's power. The workload
# case reads each level's whole sign-off run, the MBIST case the drop runs
# below.
DROP_LIMIT_PCT ?= 2.4
DROP_CASES     ?= workload=build/signoff/mup_pipe/report.json,build/signoff/mup_engine/report.json \
                  mbist=build/signoff/mbist_mup_pipe/report.json,build/signoff/mbist_mup_engine/report.json

.PHONY: summed-drop mbist-drop
summed-drop:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(call check_run,$(CHECK_DIR)/drop.log,python3 tests/summed_drop.py $(addprefix --case ,$(DROP_CASES)) \
	  --limit $(DROP_LIMIT_PCT),summed-drop); \
	[ $$failed -eq 0 ]

# Sign-off's power and drop checks with the all-macro MBIST run as workload
mbist-drop:
	@for level in mup_pipe mup_engine; do \
	  $(SIGNOFF) run signoff/mbist/$$level.toml --only power,ir -j $(CHECK_THREADS) \
	    --out build/signoff/mbist_$$level > build/signoff_mbist_$$level.log 2>&1; \
	  tail -3 build/signoff_mbist_$$level.log; \
	done

# -----------------------------------------------------------------------------
# Negative runs
# -----------------------------------------------------------------------------

# Each check must fail once on a broken input: limits no layout can meet, a
# pipe extraction without one loaded net, a level's report without its
# drop figure, the flow's own dated stream of the pipe, or the router's own
# extraction of the pipe against sign-off's
.PHONY: level-checks-negative
level-checks-negative:
	@mkdir -p $(CHECK_DIR)/negative
	@python3 -c "import json; json.dump({'name': 'no_drop', 'checks': {}, 'figures': {}}, open('$(CHECK_DIR)/negative/no_drop.json', 'w'))"
	@python3 tests/cut_spef_net.py $(CHECK_PIPE_SPEF) $(CHECK_DIR)/negative/mup_pipe_cut.spef
	@failed=0; \
	for run in "flat-timing CHECK_SLACK_PS=1000 FLAT_MODES=func FLAT_CORNERS=SS" \
	           "flat-timing CHECK_PIPE_SPEF=$(CHECK_DIR)/negative/mup_pipe_cut.spef FLAT_MODES=func FLAT_CORNERS=SS" \
	           "clock-hierarchy CHECK_INSERTION_PS=100 CHECK_SKEW_PS=1 CLOCK_CORNERS=SS" \
	           "slvt-share CHECK_SLVT_PCT=0.1" \
	           "utilization CHECK_UTILIZATION_TARGETS=mup_pipe=65" \
	           "utilization CHECK_ASPECT_PCT=0" \
	           "summed-drop DROP_LIMIT_PCT=0.001" \
	           "summed-drop DROP_CASES=workload=$(CHECK_DIR)/negative/no_drop.json,$(CHECK_DIR)/negative/no_drop.json" \
	           "gds-check GDS_CHECK_FILES=$(CHECK_PIPE_BASE)/6_final.gds" \
	           "extraction-check EXTRACTION_PAIRS=mup_pipe=$(CHECK_PIPE_BASE)/6_final.spef,build/signoff/mup_pipe/parasitics/SS.spef"; do \
	  set -- $$run; \
	  log=$(CHECK_DIR)/negative/$$1.log; \
	  if ! $(MAKE) --no-print-directory CHECK_DIR=$(CHECK_DIR)/negative $$run > $$log 2>&1 \
	     && grep -q '^CHECK FAIL' $$log; then \
	    grep -m 3 -E '^FAIL' $$log; \
	    echo "$$run: failed, as it must"; \
	  else \
	    echo "$$run: FAIL, the check did not report a miss"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "level-checks-negative: $$failed checks passed a broken input"; [ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# tx*_ready trace
# -----------------------------------------------------------------------------

# Each tx*_ready pin's slack in every mode, setup at SS and hold at FF, in
# the layout's timer and in OpenROAD, on the engine's DEF with the pipes'
# views and one extraction (READY_SPEF: the flow's by default, or the one
# that sign-off wrote), and flat through both levels in the layout's timer
# (timer "flat"), with each worst path arc by arc under
# $(READY_DIR)/TIMER_MODE_CORNER.txt. Not a pass or fail check: the table
# sets the timers, the extractions and flat timing side by side.
READY_DIR    ?= $(CHECK_DIR)/ready
READY_SPEF   ?= $(ENGINE_DIR)/final.spef
READY_PIPE_SPEF ?= $(PIPE_DIR)/final.spef
READY_MODES  ?= func capture mbist shift
READY_TIMERS ?= layout openroad flat

.PHONY: ready-trace
ready-trace:
	@mkdir -p $(READY_DIR)
	@for timer in $(READY_TIMERS); do \
	  exe=$(PNR_EXE); [ $$timer = openroad ] && exe=$(VIEWER); \
	  for mode in $(READY_MODES); do \
	    for corner in SS FF; do \
	      tag=$${timer}_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	      setup=views; [ $$timer = flat ] && setup=flat; \
	      READY_SETUP=$$setup $(CHECK_FLAT_ENV) \
	      FLAT_CORNER=$$corner ENGINE_DEF=$(ENGINE_DIR)/final.def ENGINE_SPEF=$(READY_SPEF) PIPE_SPEF=$(READY_PIPE_SPEF) \
	      ENGINE_SDC=constraints/mup_engine.sdc PIPE_VIEW_DIR=$(PIPE_DIR) SIGNOFF_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	      REPORT_FILE=$(READY_DIR)/$$tag.txt $$exe -exit -no_init -threads $(CHECK_THREADS) flow/ready_trace.tcl \
	        > $(READY_DIR)/$$tag.log 2>&1 & \
	    done; \
	    wait; \
	  done; \
	done
	@{ echo "tx*_ready slack (ps), extraction $(READY_SPEF), pipe extraction for flat $(READY_PIPE_SPEF)"; \
	  printf '%-9s %-8s %-9s %-6s %9s\n' timer mode pin check slack; \
	  for timer in $(READY_TIMERS); do for mode in $(READY_MODES); do for corner in ss ff; do \
	    log=$(READY_DIR)/$${timer}_$${mode}_$$corner.log; \
	    grep -q '^CHECK PASS' $$log || { echo "ready-trace: FAIL $$log"; tail -5 $$log; exit 1; }; \
	    grep '^READY' $$log | while read tag pin check slack end; do \
	      printf '%-9s %-8s %-9s %-6s %9s\n' $$timer $$mode $$pin $$check $$slack; done; \
	  done; done; done; } | tee $(READY_DIR)/table.txt

# -----------------------------------------------------------------------------
# Boundary classes
# -----------------------------------------------------------------------------

# The worst path of each pipe-boundary class (flow/boundary_timing.tcl) in
# every mode, setup at SS and hold at FF: flat through both levels, and on
# the engine with the pipes' views in the layout's timer and in OpenROAD,
# with the flow's extraction. Not a pass or fail check: the table sets the
# three readings side by side.
BOUNDARY_DIR   ?= $(CHECK_DIR)/boundary
BOUNDARY_MODES ?= func capture mbist shift

.PHONY: boundary-timing
boundary-timing: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(BOUNDARY_DIR)
	@for reading in flat views openroad; do \
	  exe=$(PNR_EXE); setup=views; \
	  [ $$reading = openroad ] && exe=$(VIEWER); [ $$reading = flat ] && setup=flat; \
	  for mode in $(BOUNDARY_MODES); do \
	    for corner in SS FF; do \
	      tag=$${reading}_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	      BOUNDARY_SETUP=$$setup $(CHECK_FLAT_ENV) FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode \
	      ENGINE_DEF=$(ENGINE_DIR)/final.def PIPE_VIEW_DIR=$(PIPE_DIR) FLOW_HOME=$(FLOW_HOME) \
	      REPORT_FILE=$(BOUNDARY_DIR)/$$tag.txt $$exe -exit -no_init -threads $(CHECK_THREADS) flow/boundary_timing.tcl \
	        > $(BOUNDARY_DIR)/$$tag.log 2>&1 & \
	    done; \
	    wait; \
	  done; \
	done
	@{ echo "Worst slack of each pipe-boundary class (ps): setup at SS, hold at FF"; \
	  printf '%-9s %-8s %-6s %-9s %9s  %s\n' reading mode check class slack path; \
	  for reading in flat views openroad; do for mode in $(BOUNDARY_MODES); do for corner in ss ff; do \
	    log=$(BOUNDARY_DIR)/$${reading}_$${mode}_$$corner.log; \
	    grep -q '^CHECK PASS' $$log || { echo "boundary-timing: FAIL $$log"; tail -5 $$log; exit 1; }; \
	    check=setup; [ $$corner = ff ] && check=hold; \
	    grep '^CLASS' $$log | while read tag class side slack path; do \
	      printf '%-9s %-8s %-6s %-9s %9s  %s\n' $$reading $$mode $$check $$class $$slack "$$path"; done; \
	  done; done; done; } | tee $(BOUNDARY_DIR)/table.txt
