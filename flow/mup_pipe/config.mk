# =============================================================================
# config.mk             Pipe partition layout settings
# =============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = mup_pipe
export DESIGN_NICKNAME        = mup_pipe
export SDC_FILE               = $(PROJECT_ROOT)/constraints/mup_pipe.sdc
export FLOW_SDC               = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

export ASAP7_USE_VT           = RVT LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export MACRO_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LIBS        = $(MACRO_LIBS)
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core of 3369 sites by 544 rows (181.9 x 146.9 um) holds the routed cells at
# 63% of the area outside the macros. It starts on a common multiple of the
# row and M4 pitches, so that macro pins stay on track, and the outline's
# width grew from R11's by four steps of 1.728 um, the top's placement grid,
# so that mirrored copies keep their pins on the top's tracks. The core comes
# within 1.08 um of the north and east edges, since the write-back entries
# of R13 added 375 um2 of cells inside the same outline.
export DIE_AREA               = 0 0 184.086 150.12
export CORE_AREA              = 1.08 2.16 183.006 149.04
export LOOKUP_CHANNEL         = 10
export MACRO_HALO             = 2
export FOOTPRINT_TCL          = $(PROJECT_ROOT)/flow/mup_pipe/pins.tcl
export MACRO_PLACEMENT_TCL    = $(PROJECT_ROOT)/flow/mup_pipe/macros.tcl
export TAPCELL_TCL            = $(PROJECT_ROOT)/flow/tapcell.tcl
export MACRO_ROWS_HALO_X      = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y      = $(MACRO_HALO)
export MACRO_PLACE_HALO       = $(MACRO_HALO) $(MACRO_HALO)
export TAP_DISTANCE           = 25

# Floorplan targets held by the check on the placed design
export TARGET_UTILIZATION     = 63
export TARGET_ASPECT          = 1.2
export ASPECT_TOLERANCE       = 0.05
export PIN_EDGES              = rx*:bottom core_clk:bottom tx*:top cfg_req*:right \
                                tbl_wr*:right ack*:right scan*:right mbist*:right \
                                core_rst*:right

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL                = $(PROJECT_ROOT)/flow/mup_pipe/pdn.tcl

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

export SCAN_CHAINS            = 16
export SCAN_EXCLUDE           = *u_sync*
export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/post_global_place.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.70
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/write_placed.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spare groups stand on a grid of at most SPARE_PITCH um. The spare check
# holds each cell within SPARE_TOLERANCE um of its grid point and every row
# point within SPARE_REACH um of a group.
export SPARE_PITCH            = 60
export SPARE_REACH            = 50
export SPARE_TOLERANCE        = 10

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The tree keeps to the top's SLVT buffers, so that both levels' trees scale
# alike between SS and FF. With RVT buffers here the top's registers, balanced
# to the pipes at SS, came 24 ps late at FF, and the top over-buffered hold
# on the transmit outputs (run R12).
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                BUFx16f_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL \
                                INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/clock_wires.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# -----------------------------------------------------------------------------
# Final stage
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_ROOT)/flow/layer_rc.tcl
