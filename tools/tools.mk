# =============================================================================
# tools.mk              Tool commands used by the project's make targets
# =============================================================================

# Simulation: four-state event simulation and a two-state compiled model
SIM          ?= poppy sim
SIM_COMPILED ?= poppy verilate

# Gate-level runs: timing checks and specify paths off, since the netlists
# run without delays, and four threads
GATE_SIM_FLAGS ?= +nospecify --threads 4

# Synthesis, place and route, equivalence
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck

# Open tools. OpenROAD's extractor makes the levels' parasitics: the
# router's own read 8% more capacitance than sign-off's on the same layout.
VIEWER       ?= openroad
EXTRACTOR    ?= openroad
SIGNOFF      ?= signoff

# -----------------------------------------------------------------------------
# Synthesis and layout runs
# -----------------------------------------------------------------------------

# One level: SYNTH_RUN TOP OUT_DIR FILE_LIST THREADS [BLACKBOX ...]
SYNTH_RUN    ?= $(SYNTH) tools/synth.tcl

# The flow's OPENROAD_EXE: the router takes OpenROAD's commands and Tcl
PNR_EXE      ?= $(shell command -v $(PNR))

# Settings of the router's own for the repairs of the ECO stage, sourced by
# flow/eco.tcl before them
PNR_ECO_HOOK ?= tools/eco_hook.tcl
