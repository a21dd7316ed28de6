# =============================================================================
# flow.mk               Synthesis and layout of both levels
# =============================================================================

PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES   ?= 4
ASAP7_LIBS    = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Packages first; macro models stay out, since synthesis takes the macros'
# Liberty views
COMMON_RTL   = rtl/common/mup_pkg.sv \
               $(filter-out rtl/common/mup_pkg.sv,$(wildcard rtl/common/*_pkg.sv)) \
               $(filter-out %_pkg.sv rtl/common/fakeram%,$(wildcard rtl/common/*.sv))
PIPE_RTL     = $(COMMON_RTL) $(wildcard rtl/pipe/*.sv)
ENGINE_RTL   = $(COMMON_RTL) rtl/pipe/mup_pipe.sv $(wildcard rtl/top/*.sv)

PIPE_DIR     = build/mup_pipe
ENGINE_DIR   = build/mup_engine

# The pipe's abstract, by which the top places and times it
PIPE_VIEWS   = $(PIPE_DIR)/mup_pipe.lef $(foreach corner,slow typical fast,$(PIPE_DIR)/mup_pipe_$(corner).lib) \
               $(PIPE_DIR)/mup_pipe_clock.txt

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# A stage's inputs are named by a content stamp: the hashes of its input
# files, rewritten only when one of them changes. A checkout laid anew over
# a kept build/ then redoes only what changed in content, not in date.
.PHONY: content-check
content-check:

# CONTENT_STAMP STAMP FILES
define CONTENT_STAMP
$(1): content-check
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

$(eval $(call CONTENT_STAMP,$(PIPE_DIR)/synth.inputs,$(PIPE_RTL) constraints/mup_pipe.sdc tools/synth.tcl))
$(eval $(call CONTENT_STAMP,$(ENGINE_DIR)/synth.inputs,$(ENGINE_RTL) constraints/mup_engine.sdc tools/synth.tcl))

.PHONY: synth synth-pipe synth-engine
synth: synth-pipe synth-engine
synth-pipe: $(PIPE_DIR)/synth.v
synth-engine: $(ENGINE_DIR)/synth.v

$(PIPE_DIR)/synth.v: $(PIPE_DIR)/synth.inputs
	@mkdir -p $(PIPE_DIR)
	@printf '%s\n' $(PIPE_RTL) > $(PIPE_DIR)/files.f
	$(SYNTH_RUN) mup_pipe $(PIPE_DIR) $(PIPE_DIR)/files.f $(FLOW_CORES) > $(PIPE_DIR)/synth.log 2>&1 \
	  || (tail -20 $(PIPE_DIR)/synth.log; exit 1)
	@cat $(PIPE_DIR)/synth_results.txt

# The pipe is a hardened block at the top: only its ports are read
$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/synth.inputs
	@mkdir -p $(ENGINE_DIR)
	@printf '%s\n' $(ENGINE_RTL) > $(ENGINE_DIR)/files.f
	$(SYNTH_RUN) mup_engine $(ENGINE_DIR) $(ENGINE_DIR)/files.f $(FLOW_CORES) mup_pipe > $(ENGINE_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ENGINE_DIR)/synth.log; exit 1)
	@cat $(ENGINE_DIR)/synth_results.txt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# One stock-flow call per level. Each stage saves its database under
# results/, and a later call starts from the last one saved. The netlist and
# constraints are handed over as the flow's synthesis results; a new netlist
# clears the saved stages.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4_* *DFFLQx4_*

# Every file a level's layout reads beside its netlist: constraints, the
# level's configuration and scripts, and the shared stage scripts. Any change
# redoes that level's layout from the floorplan.
LAYOUT_SCRIPTS = flow/tapcell.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/post_global_place.tcl \
                 flow/spare_group.tcl flow/spare_cells.tcl flow/write_placed.tcl \
                 flow/clock_wires.tcl flow/cts.tcl flow/layer_rc.tcl
LAYOUT_INPUTS_mup_pipe   = constraints/mup_pipe.sdc $(wildcard flow/mup_pipe/*) $(LAYOUT_SCRIPTS)
LAYOUT_INPUTS_mup_engine = constraints/mup_engine.sdc $(wildcard flow/mup_engine/*) flow/view_insertion.tcl \
                           $(LAYOUT_SCRIPTS) \
                           $(PIPE_VIEWS)

define level_flow
$(1)_WORK    = $(PROJECT_ROOT)/build/$(1)/orfs
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$$($(1)_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
               OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) SIGNOFF_MODE=flow \
               SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/build/$(1)/synth.v \
               DONT_USE_CELLS="$(FLOW_DONT_USE)" \
               -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

$$(eval $$(call CONTENT_STAMP,build/$(1)/layout.inputs,build/$(1)/synth.v $$(LAYOUT_INPUTS_$(1))))
build/$(1)/layout.inputs: build/$(1)/synth.v

$$($(1)_WORK)/handoff.stamp: build/$(1)/layout.inputs
	mkdir -p $$($(1)_RESULTS)
	rm -f $$($(1)_RESULTS)/[1-6]_*
	cp build/$(1)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	touch $$@
endef
$(eval $(call level_flow,mup_pipe))
$(eval $(call level_flow,mup_engine))

# A new pipe abstract clears the top's saved stages too
$(ENGINE_DIR)/layout.inputs: $(PIPE_VIEWS)

$(mup_pipe_RESULTS)/%.odb: $(mup_pipe_WORK)/handoff.stamp
	$(mup_pipe_FLOW) $@ > $(PIPE_DIR)/$*.log 2>&1 || (tail -30 $(PIPE_DIR)/$*.log; exit 1)

.PHONY: place floorplan-pipe place-pipe cts-pipe floorplan-engine place-engine cts-engine
place: place-pipe place-engine
floorplan-pipe: $(mup_pipe_WORK)/handoff.stamp
	$(mup_pipe_FLOW) floorplan > $(PIPE_DIR)/floorplan.log 2>&1 || (tail -30 $(PIPE_DIR)/floorplan.log; exit 1)
place-pipe: $(mup_pipe_WORK)/handoff.stamp
	$(mup_pipe_FLOW) place > $(PIPE_DIR)/place.log 2>&1 || (tail -30 $(PIPE_DIR)/place.log; exit 1)
cts-pipe: $(mup_pipe_WORK)/handoff.stamp
	$(mup_pipe_FLOW) cts > $(PIPE_DIR)/cts.log 2>&1 || (tail -30 $(PIPE_DIR)/cts.log; exit 1)

# The top places the pipe by its abstract
floorplan-engine: $(mup_engine_WORK)/handoff.stamp
	$(mup_engine_FLOW) floorplan > $(ENGINE_DIR)/floorplan.log 2>&1 || (tail -30 $(ENGINE_DIR)/floorplan.log; exit 1)
place-engine: $(mup_engine_WORK)/handoff.stamp
	$(mup_engine_FLOW) place > $(ENGINE_DIR)/place.log 2>&1 || (tail -30 $(ENGINE_DIR)/place.log; exit 1)
cts-engine: $(mup_engine_WORK)/handoff.stamp
	$(mup_engine_FLOW) cts > $(ENGINE_DIR)/cts.log 2>&1 || (tail -30 $(ENGINE_DIR)/cts.log; exit 1)

# -----------------------------------------------------------------------------
# Routing and final stage
# -----------------------------------------------------------------------------

# Detailed routing runs on its own thread count, fixed so that a run repeats
# exactly. The final stage fills, extracts and streams the GDS; the hand-off
# copies under build/LEVEL/ are what sign-off and the top read. The GDS is
# written again without dates (flow/gds_stream.py), so that a level laid
# out again from the same database gives the same file byte for byte; an
# unchanged file keeps its date, and the top does not merge it again.
ROUTE_CORES ?= 8
KLAYOUT     ?= klayout

.PHONY: route route-pipe route-engine final final-pipe final-engine
route: route-pipe route-engine
final: final-pipe final-engine
route-pipe: $(mup_pipe_WORK)/handoff.stamp
	$(mup_pipe_FLOW) NUM_CORES=$(ROUTE_CORES) route > $(PIPE_DIR)/route.log 2>&1 || (tail -30 $(PIPE_DIR)/route.log; exit 1)
route-engine: $(mup_engine_WORK)/handoff.stamp
	$(mup_engine_FLOW) NUM_CORES=$(ROUTE_CORES) route > $(ENGINE_DIR)/route.log 2>&1 || (tail -30 $(ENGINE_DIR)/route.log; exit 1)

# The engine's ECO repairs setup with a wider margin, with the router's own
# settings, and again after the hold buffers, whose margin is narrow. Its
# setup repair keeps to the flow's cells; hold repair may use delay cells.
# Each tx*_ready port is then left one buffer, chosen for its window
# (flow/mup_engine/ready_window.tcl).
ENGINE_ECO_SETTINGS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=4 ECO_SETUP_AGAIN=1 ECO_HOOK=$(PNR_ECO_HOOK) \
                      ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_HOLD_CELLS="HB*xp67_ASAP7*" ECO_HOLD_KEEP="tx*_ready" \
                      ECO_PORT_BUFFERS="tx0_ready:BUFx2_ASAP7_75t_L tx1_ready:BUFx2_ASAP7_75t_L \
                                        tx2_ready:BUFx2_ASAP7_75t_SL tx3_ready:BUFx3_ASAP7_75t_SL" \
                      ECO_POST_REPAIR="$(PROJECT_ROOT)/flow/hold_trim.tcl $(PROJECT_ROOT)/flow/mup_engine/ready_window.tcl" \
                      READY_HOLD_ALLOWANCE=4 READY_SETUP_ALLOWANCE=2 \
                      READY_TAP_CELLS="$(foreach size,4 4f 5 6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_SL)" \
                      READY_CELLS="$(foreach size,2 3 4 4f 5 6f 8,BUFx$(size)_ASAP7_75t_SL BUFx$(size)_ASAP7_75t_L)"

# The ECO stage starts again from the routed and filled database whenever
# its own scripts change
ECO_INPUTS_mup_pipe   = flow/eco.tcl flow/extract.tcl flow/near_miss.tcl $(PNR_ECO_HOOK)
ECO_INPUTS_mup_engine = flow/eco.tcl flow/extract.tcl flow/mup_engine/clock_balance.tcl flow/view_insertion.tcl \
                        flow/hold_trim.tcl flow/mup_engine/ready_window.tcl \
                        $(PNR_ECO_HOOK)

# The ECO stage repairs the routed database with the first final stage's
# extraction and routes the changed nets again; the final stage then runs
# once more on its result.
HANDOFF_FILES = def v sdc

# Both extractions, the ECO's and the final one, are made from the level's
# DEF by OpenROAD's extractor with the kit's rules, as sign-off makes its
# own. The router's extractor put 8% more capacitance on the engine's nets
# and read the top's clock tree about 7 ps early, so the ECO, the pipe's
# views and flat timing read figures that sign-off did not (run R14).
# LEVEL_EXTRACT LEVEL DEF SPEF
EXTRACT_LEF_mup_pipe   =
EXTRACT_LEF_mup_engine = EXTRA_LEF=$(PROJECT_ROOT)/$(PIPE_DIR)/mup_pipe.lef
define LEVEL_EXTRACT
FINAL_DEF=$(2) SPEF_OUT=$(3).new PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) $(EXTRACT_LEF_$(1)) \
	  $(EXTRACTOR) -exit -no_init -threads $(ROUTE_CORES) flow/extract.tcl > build/$(1)/extract.log 2>&1 \
	  || (tail -20 build/$(1)/extract.log; exit 1)
	mv $(3).new $(3)
endef
PIPE_MACRO_LIBS   = "$(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram7_64x256.lib" \
                    "$(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram7_64x256.lib"
ENGINE_MACRO_LIBS = "$(ASAP7_LIBS)/fakeram7_2048x39.lib $(PIPE_DIR)/mup_pipe_slow.lib" \
                    "$(ASAP7_LIBS)/fakeram7_2048x39.lib $(PIPE_DIR)/mup_pipe_fast.lib"
ECO_FILL_CELLS    = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The ECO's settings are stamped with its scripts, so that a changed setting
# also starts it again
define level_final
build/$(1)/eco.settings: content-check
	@mkdir -p $$(@D)
	@echo '$(4)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: settings changed"; fi

$$(eval $$(call CONTENT_STAMP,build/$(1)/eco.inputs,$(ECO_INPUTS_$(1)) build/$(1)/eco.settings))
build/$(1)/eco.inputs: build/$(1)/eco.settings

$$($(1)_RESULTS)/5_4_eco.odb: $$($(1)_RESULTS)/5_3_fillcell.odb build/$(1)/eco.inputs
	cp $$< $$($(1)_RESULTS)/5_route.odb
	$$($(1)_FLOW) NUM_CORES=$(ROUTE_CORES) finish > build/$(1)/finish.log 2>&1 || (tail -30 build/$(1)/finish.log; exit 1)
	$$(call LEVEL_EXTRACT,$(1),$$($(1)_RESULTS)/6_final.def,$$($(1)_RESULTS)/5_4_eco_input.spef)
	ROUTED_DB=$$< OUT_DB=$$@ SPEF=$$($(1)_RESULTS)/5_4_eco_input.spef LEVEL_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	PROJECT_ROOT=$(PROJECT_ROOT) PIPE_VIEW_DIR=$(PROJECT_ROOT)/$(PIPE_DIR) \
	MACRO_LIBS='$(3)' FILL_CELLS="$(ECO_FILL_CELLS)" REPORTS=$$(subst results,reports,$$($(1)_RESULTS)) \
	$(4) FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -no_init -threads $(ROUTE_CORES) flow/eco.tcl \
	  > build/$(1)/eco.log 2>&1 || (tail -30 build/$(1)/eco.log; exit 1)
	grep '^eco:' build/$(1)/eco.log
	cp $$@ $$($(1)_RESULTS)/5_route.odb

final-$(2): route-$(2) $$($(1)_RESULTS)/5_4_eco.odb
	$$($(1)_FLOW) NUM_CORES=$(ROUTE_CORES) finish > build/$(1)/finish.log 2>&1 || (tail -30 build/$(1)/finish.log; exit 1)
	for kind in $(HANDOFF_FILES); do cp $$($(1)_RESULTS)/6_final.$$$$kind build/$(1)/final.$$$$kind || exit 1; done
	$$(call LEVEL_EXTRACT,$(1),build/$(1)/final.def,build/$(1)/final.spef)
	$(KLAYOUT) -zz -r flow/gds_stream.py -rd in_gds=$$($(1)_RESULTS)/6_final.gds -rd out_gds=build/$(1)/final.gds.new \
	  > build/$(1)/gds_stream.log 2>&1 || (cat build/$(1)/gds_stream.log; exit 1)
	python3 flow/gds_checksum.py build/$(1)/final.gds.new --name final.gds > build/$(1)/final.gds.sha256
	if cmp -s build/$(1)/final.gds.new build/$(1)/final.gds; then rm build/$(1)/final.gds.new; \
	else mv build/$(1)/final.gds.new build/$(1)/final.gds; fi
	cat build/$(1)/final.gds.sha256
endef
# The pipe's hold repair may use delay cells too, and keeps a margin of 4 ps,
# which is what the flow and sign-off differ by, since the transmit flops'
# ready paths have little room between hold at FF and setup at SS. Its hold
# repair times tx*_ready against 420 ps, not the layout's 430, and patches
# take the smaller buffer first, because the engine reads tx*_ready about
# 17 ps later than the pipe and needs that much of the pipe's setup slack.
# Endpoints that the repair leaves within 3 ps of zero get threshold swaps on
# their paths (run R16).
PIPE_ECO_SETTINGS = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=4 ECO_DONT_USE="$(FLOW_DONT_USE)" \
                    ECO_HOLD_CELLS="HB*xp67_ASAP7*" ECO_HOLD_PATCH="BUFx2_ASAP7_75t_SL:22 BUFx2_ASAP7_75t_R:35" \
                    READY_LAYOUT_BUDGET=420 ECO_POST_REPAIR="$(PROJECT_ROOT)/flow/near_miss.tcl" \
                    NEAR_MISS_TARGET=3 NEAR_MISS_SWAPS=40
$(eval $(call level_final,mup_pipe,pipe,$(PIPE_MACRO_LIBS),$(PIPE_ECO_SETTINGS)))
$(eval $(call level_final,mup_engine,engine,$(ENGINE_MACRO_LIBS),$(ENGINE_ECO_SETTINGS)))

# Supply bumps for the engine's drop analysis, from the final strap positions.
# The output is committed, since sign-off reads it from the checkout.
.PHONY: bump-sources
bump-sources:
	python3 flow/bump_sources.py $(ENGINE_DIR)/final.def signoff/mup_engine_bumps.toml

# -----------------------------------------------------------------------------
# Pipe abstract
# -----------------------------------------------------------------------------

# LEF and one Liberty view a corner, each from its own session and from
# constraints without drivers, so that no driver delay enters the arcs. The
# top takes the views that exist: a new pipe netlist reaches the top only
# through make abstract-pipe, which writes them from the saved stage. A view
# whose content is unchanged keeps its file and date, since the stock flow
# lays the top out again from synthesis when a LEF it reads is newer.
PIPE_STAGE ?= 6_final
PIPE_SPEF   = $(if $(filter 6_final,$(PIPE_STAGE)),STAGE_SPEF=$(PIPE_DIR)/final.spef)
$(PIPE_VIEWS):
	$(MAKE) --no-print-directory abstract-pipe

.PHONY: abstract-pipe
abstract-pipe: $(mup_pipe_RESULTS)/$(PIPE_STAGE).odb
	rm -rf $(PIPE_DIR)/views.new; mkdir -p $(PIPE_DIR)/views.new
	for corner in slow typical fast; do \
	  PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DB=$< $(PIPE_SPEF) VIEW_DIR=$(PIPE_DIR)/views.new VIEW_CORNER=$$corner \
	  SDC_NO_DRIVERS=1 FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) flow/abstract.tcl \
	    > $(PIPE_DIR)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	@for view in $(notdir $(PIPE_VIEWS)); do \
	  [ -s $(PIPE_DIR)/views.new/$$view ] || { echo "abstract-pipe: no $$view written"; exit 1; }; \
	  if cmp -s $(PIPE_DIR)/views.new/$$view $(PIPE_DIR)/$$view; then echo "abstract-pipe: $$view unchanged"; \
	  else mv $(PIPE_DIR)/views.new/$$view $(PIPE_DIR)/$$view; echo "abstract-pipe: $$view written"; fi; \
	done
	rm -rf $(PIPE_DIR)/views.new

# -----------------------------------------------------------------------------
# Timing of a saved stage
# -----------------------------------------------------------------------------

# Worst slack and the twenty worst paths in one mode (func by default) at one
# corner (slow by default); a routed stage is read with its extraction
REPORT_MODE   ?= func
REPORT_CORNER ?= slow
ENGINE_STAGE  ?= 6_final
ENGINE_SPEF    = $(if $(filter 6_final,$(ENGINE_STAGE)),STAGE_SPEF=$(ENGINE_DIR)/final.spef)

.PHONY: report-pipe report-engine
report-pipe:
	STAGE_DB=$(mup_pipe_RESULTS)/$(PIPE_STAGE).odb $(PIPE_SPEF) LEVEL_SDC=constraints/mup_pipe.sdc \
	REPORT_FILE=$(PIPE_DIR)/timing_$(PIPE_STAGE)_$(REPORT_MODE)_$(REPORT_CORNER).txt \
	SIGNOFF_MODE=$(REPORT_MODE) REPORT_CORNER=$(REPORT_CORNER) \
	EXTRA_LIBS="$(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram7_64x256.lib" \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) flow/report_timing.tcl > $(PIPE_DIR)/report_timing.log 2>&1
	@head -25 $(PIPE_DIR)/timing_$(PIPE_STAGE)_$(REPORT_MODE)_$(REPORT_CORNER).txt
report-engine:
	STAGE_DB=$(mup_engine_RESULTS)/$(ENGINE_STAGE).odb $(ENGINE_SPEF) LEVEL_SDC=constraints/mup_engine.sdc \
	REPORT_FILE=$(ENGINE_DIR)/timing_$(ENGINE_STAGE)_$(REPORT_MODE)_$(REPORT_CORNER).txt \
	SIGNOFF_MODE=$(REPORT_MODE) REPORT_CORNER=$(REPORT_CORNER) \
	EXTRA_LIBS="$(ASAP7_LIBS)/fakeram7_2048x39.lib $(PIPE_DIR)/mup_pipe_$(REPORT_CORNER).lib" \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) flow/report_timing.tcl > $(ENGINE_DIR)/report_timing.log 2>&1
	@head -25 $(ENGINE_DIR)/timing_$(ENGINE_STAGE)_$(REPORT_MODE)_$(REPORT_CORNER).txt

# -----------------------------------------------------------------------------
# Floorplan and scan checks
# -----------------------------------------------------------------------------

# Spare groups: SPARE_CHECK LAYOUT LEVEL TOOL LOG. The DEF shows contents,
# places, ties and reach; the stage database, read by the layout tool, also
# shows dont_touch, which DEF does not carry. A run passes by its exit status
# together with its closing line.
SPARE_CHECK = SPARE_LAYOUT=$(1) LEVEL_CONFIG=flow/$(2)/config.mk \
              $(if $(filter mup_engine,$(2)),EXTRA_LEF=$(PIPE_DIR)/mup_pipe.lef) \
              $(3) -exit -no_init flow/check_spares.tcl > $(4) 2>&1 && grep -q '^CHECK PASS' $(4); \
              status=$$?; grep -E '^(PASS|FAIL|INFO|FIGURE|CHECK)|^      ' $(4) || tail -5 $(4); \
              echo "check-spares: $(notdir $(1)) $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; exit $$status

.PHONY: check-floorplan check-floorplan-pipe check-floorplan-engine
check-floorplan: check-floorplan-pipe check-floorplan-engine
check-floorplan-pipe:
	PLACED_DEF=$(mup_pipe_RESULTS)/3_place.def LEVEL_CONFIG=flow/mup_pipe/config.mk \
	  $(VIEWER) -exit -no_init flow/check_floorplan.tcl
	@$(call SPARE_CHECK,$(mup_pipe_RESULTS)/3_place.def,mup_pipe,$(VIEWER),$(PIPE_DIR)/spares_placed_def.log)
	@$(call SPARE_CHECK,$(mup_pipe_RESULTS)/3_place.odb,mup_pipe,$(PNR_EXE),$(PIPE_DIR)/spares_placed_db.log)
check-floorplan-engine:
	PLACED_DEF=$(mup_engine_RESULTS)/3_place.def LEVEL_CONFIG=flow/mup_engine/config.mk \
	EXTRA_LEF=$(PIPE_DIR)/mup_pipe.lef \
	  $(VIEWER) -exit -no_init flow/check_floorplan.tcl
	@$(call SPARE_CHECK,$(mup_engine_RESULTS)/3_place.def,mup_engine,$(VIEWER),$(ENGINE_DIR)/spares_placed_def.log)
	@$(call SPARE_CHECK,$(mup_engine_RESULTS)/3_place.odb,mup_engine,$(PNR_EXE),$(ENGINE_DIR)/spares_placed_db.log)

# Routed layouts: macros, placement, supplies, wiring and router markers,
# then the spare groups on the hand-off DEF and the final database
.PHONY: check-routed check-routed-pipe check-routed-engine
check-routed: check-routed-pipe check-routed-engine
check-routed-pipe:
	FINAL_DEF=$(PIPE_DIR)/final.def DRC_REPORT=$(subst results,reports,$(mup_pipe_RESULTS))/5_route_drc.rpt \
	  $(VIEWER) -exit -no_init flow/check_routed.tcl
	@$(call SPARE_CHECK,$(PIPE_DIR)/final.def,mup_pipe,$(VIEWER),$(PIPE_DIR)/spares_final_def.log)
	@$(call SPARE_CHECK,$(mup_pipe_RESULTS)/6_final.odb,mup_pipe,$(PNR_EXE),$(PIPE_DIR)/spares_final_db.log)
check-routed-engine:
	FINAL_DEF=$(ENGINE_DIR)/final.def DRC_REPORT=$(subst results,reports,$(mup_engine_RESULTS))/5_route_drc.rpt \
	EXTRA_LEF=$(PIPE_DIR)/mup_pipe.lef \
	  $(VIEWER) -exit -no_init flow/check_routed.tcl
	@$(call SPARE_CHECK,$(ENGINE_DIR)/final.def,mup_engine,$(VIEWER),$(ENGINE_DIR)/spares_final_def.log)
	@$(call SPARE_CHECK,$(mup_engine_RESULTS)/6_final.odb,mup_engine,$(PNR_EXE),$(ENGINE_DIR)/spares_final_db.log)

# The spare check must fail on the pipe's placed DEF without one group
SPARE_NEGATIVE_DIR = build/negative/spares

.PHONY: check-spares-negative
check-spares-negative:
	@mkdir -p $(SPARE_NEGATIVE_DIR)
	@python3 tests/cut_spare_group.py $(mup_pipe_RESULTS)/3_place.def $(SPARE_NEGATIVE_DIR)/3_place.def --group 5
	@if ($(call SPARE_CHECK,$(SPARE_NEGATIVE_DIR)/3_place.def,mup_pipe,$(VIEWER),$(SPARE_NEGATIVE_DIR)/check.log)) \
	  > $(SPARE_NEGATIVE_DIR)/make.log; then \
	  cat $(SPARE_NEGATIVE_DIR)/make.log; echo "check-spares-negative: FAIL, the check passed a layout without group 5"; exit 1; \
	elif grep -q '^CHECK FAIL' $(SPARE_NEGATIVE_DIR)/check.log; then \
	  grep -E '^FAIL|^FIGURE spare_groups' $(SPARE_NEGATIVE_DIR)/check.log; \
	  echo "check-spares-negative: the check failed without group 5, as it must"; \
	else cat $(SPARE_NEGATIVE_DIR)/make.log; echo "check-spares-negative: FAIL, the check did not run"; exit 1; fi

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

.PHONY: pictures
pictures:
	LAYOUT_DEF=$(PIPE_DIR)/final.def LEVEL_CONFIG=flow/mup_pipe/config.mk \
	PICTURE=$(PIPE_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init flow/picture.tcl > $(PIPE_DIR)/picture.log 2>&1
	LAYOUT_DEF=$(ENGINE_DIR)/final.def LEVEL_CONFIG=flow/mup_engine/config.mk \
	PICTURE=$(ENGINE_DIR)/layout.png EXTRA_LEF=$(PIPE_DIR)/mup_pipe.lef QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init flow/picture.tcl > $(ENGINE_DIR)/picture.log 2>&1
