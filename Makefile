# =============================================================================
# Makefile              Build, test and sign-off entry points
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tests/unit/unit.mk
-include tools/equiv.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include tests/gate/gate.mk
-include flow/checks.mk
-include flow/handoff.mk

LEVELS := mup_pipe mup_engine

.PHONY: help test signoff-function signoff-early signoff-lock

help:
	@echo "make test             every check that CI runs"
	@echo "make unit | bench     unit tests | engine testbench runs"
	@echo "make synth | place    synthesis | layout to placement, both levels"
	@echo "make signoff-function sign-off lock, design and bench checks"
	@echo "make signoff-early    sign-off constraint checks on the placed layouts"
	@echo "make signoff          both levels rebuilt, signed off whole and recorded, own checks"
	@echo "make model            protocol models (outside CI)"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test:
	tests/run_all.sh

# -----------------------------------------------------------------------------
# Sign-off checks that need no routed layout
# -----------------------------------------------------------------------------

SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

signoff-lock:
	$(SIGNOFF) lock

signoff-function: signoff-lock
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function_$$level \
	    > build/signoff_function_$$level.log 2>&1; status=$$?; \
	  tail -4 build/signoff_function_$$level.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Whole sign-off: every level rebuilt to GDS with its ECO stage and the
# engine's hand-off views written, sign-off run whole on each, the pipe first
# since the top reads its run, then the project's own checks. Each sign-off
# run records its figures in runs/signoff.csv. Every step runs; the closing
# line counts the misses.
SIGNOFF_JOBS_mup_pipe   ?= 8
SIGNOFF_JOBS_mup_engine ?= 12
SIGNOFF_STEPS    = level-checks gate summed-drop

# The own checks read the parasitics of each level's whole run
SIGNOFF_STEP_SETTINGS = CHECK_PIPE_SPEF=build/signoff/mup_pipe/parasitics/SS.spef \
                        CHECK_ENGINE_SPEF=build/signoff/mup_engine/parasitics/SS.spef

.PHONY: signoff
signoff: signoff-lock
	$(MAKE) --no-print-directory final-pipe abstract-pipe final-engine
	$(MAKE) --no-print-directory gate-scan handoff
	@failed=0; \
	for level in $(LEVELS); do \
	  jobs=$(SIGNOFF_JOBS_mup_pipe); [ $$level = mup_engine ] && jobs=$(SIGNOFF_JOBS_mup_engine); \
	  $(SIGNOFF) run signoff/$$level.toml -j $$jobs --record > build/signoff_$$level.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  tail -1 build/signoff_$$level.log; \
	done; \
	$(MAKE) --no-print-directory mbist-drop; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_STEP_SETTINGS) > build/signoff_$$step.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  tail -1 build/signoff_$$step.log; \
	done; \
	echo "signoff: $$failed of $$(( $(words $(LEVELS) $(SIGNOFF_STEPS)) )) steps failed"; [ $$failed -eq 0 ]

# Release: each level judged whole again under the release bars, on the
# build and the committed record of make signoff (a release run compares
# its figures with the record and writes none), each into its own folder,
# build/signoff/release_LEVEL, so that the recorded runs' reports, which the
# engine's level check and the summed drop read, stay. Nothing may be open.
RELEASE_LEVELS ?= $(LEVELS)

.PHONY: release
release: signoff-lock
	@failed=0; \
	for level in $(RELEASE_LEVELS); do \
	  jobs=$(SIGNOFF_JOBS_mup_pipe); [ $$level = mup_engine ] && jobs=$(SIGNOFF_JOBS_mup_engine); \
	  $(SIGNOFF) run signoff/$$level.toml -j $$jobs --release --out build/signoff/release_$$level \
	    > build/signoff_release_$$level.log 2>&1 || failed=$$((failed + 1)); \
	  tail -1 build/signoff_release_$$level.log; \
	done; \
	echo "release: $$failed of $(words $(RELEASE_LEVELS)) levels failed"; [ $$failed -eq 0 ]

# Placed databases, written as DEF by the flow
EARLY_DEF_mup_pipe   ?= build/mup_pipe/orfs/results/asap7/mup_pipe/base/3_place.def
EARLY_DEF_mup_engine ?= build/mup_engine/orfs/results/asap7/mup_engine/base/3_place.def

# Each level's early check, on its own output folder and cores, so that CI
# can start it as soon as that level is placed
EARLY_JOBS ?= 4

.PHONY: signoff-early-pipe signoff-early-engine
signoff-early-pipe signoff-early-engine: signoff-early-%:
	@level=mup_$*; def=$(EARLY_DEF_mup_$*); \
	$(SIGNOFF) run signoff/$$level.toml --early $$def -j $(EARLY_JOBS) --out build/signoff/early_$$level \
	  > build/signoff_early_$$level.log 2>&1; status=$$?; \
	tail -4 build/signoff_early_$$level.log; [ $$status -eq 0 ]

signoff-early:
	@$(MAKE) --no-print-directory signoff-early-pipe & pipe=$$!; \
	$(MAKE) --no-print-directory signoff-early-engine & engine=$$!; \
	wait $$pipe; pipe_status=$$?; wait $$engine; engine_status=$$?; \
	[ $$pipe_status -eq 0 ] && [ $$engine_status -eq 0 ]

# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------

.PHONY: check-docs
check-docs:
	@for file in doc/*.rst tools/README.rst runs/*.rst; do \
	  [ -f "$$file" ] || continue; \
	  python3 -m docutils --halt=2 "$$file" /dev/null || { echo "check-docs: $$file does not parse"; exit 1; }; \
	done
	@echo "check-docs: pass"

# -----------------------------------------------------------------------------
# Flow slack
# -----------------------------------------------------------------------------

# Timing of the final stage in every mode at both corners, then the slack
# check
SLACK_STAGE ?= 6_final

.PHONY: check-slack
check-slack:
	@for mode in func capture mbist shift; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory report-pipe PIPE_STAGE=$(SLACK_STAGE) REPORT_MODE=$$mode \
	      REPORT_CORNER=$$corner > /dev/null || exit 1; \
	    $(MAKE) --no-print-directory report-engine ENGINE_STAGE=$(SLACK_STAGE) REPORT_MODE=$$mode \
	      REPORT_CORNER=$$corner > /dev/null || exit 1; \
	  done; \
	done
	python3 tests/check_slack.py $(SLACK_STAGE)

# -----------------------------------------------------------------------------
# README pictures
# -----------------------------------------------------------------------------

# The committed pictures under doc/images are made by this target from the
# routed layouts, reduced to 64 colours
.PHONY: doc-images
doc-images: pictures
	mkdir -p doc/images
	convert build/mup_engine/layout.png -resize 900x -colors 64 doc/images/engine_layout.png
	convert build/mup_pipe/layout.png -resize 480x -colors 64 doc/images/pipe_layout.png
