# =============================================================================
# config.mk             Engine top layout settings
# =============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = mup_engine
export DESIGN_NICKNAME        = mup_engine
export SDC_FILE               = $(PROJECT_ROOT)/constraints/mup_engine.sdc
export FLOW_SDC               = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The pipe enters by its abstract and one timing view a corner
export PIPE_VIEW_DIR         ?= $(PROJECT_ROOT)/build/mup_pipe
export ASAP7_USE_VT           = RVT LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PIPE_VIEW_DIR)/mup_pipe.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PIPE_VIEW_DIR)/mup_pipe_slow.lib
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                                $(PIPE_VIEW_DIR)/mup_pipe_slow.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                                $(PIPE_VIEW_DIR)/mup_pipe_fast.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# From west: margin, u_pipe0, u_pipe1, top slot, u_pipe2, u_pipe3 (mirrored),
# margin. The shadow banks (166.6 um) set the core height, 632 rows, which
# leaves strips of about 11 um along the south and north edges. The slot is
# sized for the top's placed cells at about 60% beside the banks, so that
# none of its logic spills into the strips, whose tracks the lane, test and
# configuration wiring needs (run R08).
export DIE_AREA               = 0 0 945.864 172.8
export CORE_AREA              = 1.08 1.08 944.784 171.72
export PIPE_MARGIN            = 10
export PIPE_CHANNEL           = 10
export PIPE_STRIP             = 11.34
export TOP_SLOT               = 150
export MACRO_HALO             = 2
export FOOTPRINT_TCL          = $(PROJECT_ROOT)/flow/mup_engine/floorplan.tcl
export TAPCELL_TCL            = $(PROJECT_ROOT)/flow/tapcell.tcl
export MACRO_ROWS_HALO_X      = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y      = $(MACRO_HALO)
export MACRO_PLACE_HALO       = $(MACRO_HALO) $(MACRO_HALO)
export TAP_DISTANCE           = 25

# Floorplan targets held by the check on the placed design
export TARGET_ASPECT          = 5.0
export ASPECT_TOLERANCE       = 0.75
export PIN_EDGES              = rx*:bottom tx*:top core_clk:bottom scan*:left tck:left \
                                tms:left tdi:left tdo:left trst_n:left core_rst_n:left

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL                = $(PROJECT_ROOT)/flow/mup_engine/pdn.tcl

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains 0 to 15 run through the pipes; the top's own are 16 to 23
export SCAN_CHAINS            = 8
export SCAN_FIRST             = 16
export SCAN_EXCLUDE           = *sync*
export SCAN_BLOCKS            = u_pipe0 u_pipe1 u_pipe2 u_pipe3
export SCAN_BLOCK_CHAINS      = 16
export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/post_global_place.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/write_placed.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

export SPARE_PITCH            = 60
export SPARE_REACH            = 50
export SPARE_TOLERANCE        = 10

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The tree keeps to SLVT buffers and inverters. The lane ports into the pipes
# pay its spread between early and late arrival at both ends, and left to
# itself the builder once took RVT cells and came out 150 ps longer.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                BUFx16f_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL \
                                INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/mup_engine/clock_split.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts.tcl
# The hold delay on the pipes' input ports costs their setup at SS, so the
# margin is only what the flow and sign-off differ by (run R10)
export HOLD_SLACK_MARGIN      = 4
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# -----------------------------------------------------------------------------
# Final stage
# -----------------------------------------------------------------------------

export ADDITIONAL_GDS         = $(PIPE_VIEW_DIR)/final.gds
export PRE_FINAL_REPORT_TCL   = $(PROJECT_ROOT)/flow/layer_rc.tcl
