# =============================================================================
# mup_engine_integration.sdc  Chip-side budgets at the engine's ports
# =============================================================================

# Mode from MUP_MODE (a Tcl variable, or else the environment): func, shift,
# capture or mbist. MUP_INSTANCE names the engine's instance in the chip.
set mup_mode func
if {[info exists ::MUP_MODE]} {
  set mup_mode $::MUP_MODE
} elseif {[info exists ::env(MUP_MODE)]} {
  set mup_mode $::env(MUP_MODE)
}
if {$mup_mode ni {func shift capture mbist}} {
  error "mup_engine_integration.sdc: unknown MUP_MODE '$mup_mode'"
}
set engine u_mup_engine
if {[info exists ::MUP_INSTANCE]} {
  set engine $::MUP_INSTANCE
}

proc engine_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $::engine/$pattern]
    if {![llength $found]} {
      error "mup_engine_integration.sdc: no pin $::engine/$pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks are defined at the engine's clock pins, which is where its
# timing views count from. A chip that defines them at its own sources must
# keep these names. The budgets below are shares of an ideal clock edge, as
# in the engine's own constraints, where they count from the clock at the
# engine's registers.
set core_period 678
if {$mup_mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [engine_pins core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

set tck_period 20000
create_clock -name tck -period $tck_period [engine_pins tck]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold  10 [get_clocks tck]

# Every crossing between the two clocks is inside the engine
set_clock_groups -asynchronous -name mup_test_clock -group [get_clocks core_clk] -group [get_clocks tck]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

# The timing views' input checks hold the engine's 5% derates, but the view
# writer of the layout tool leaves them out of the clock-to-output arcs. So
# where the engine is read as its view, its instance takes the cell derate
# here, and a check derate of 1.0 so that the chip's own does not scale the
# checks a second time. An instance derate overrides the chip's design-wide
# one for this instance alone. Where the chip reads the engine's netlist,
# its own derates reach the engine's cells and nets, and nothing is set here.
set engine_cell [get_cells -quiet $engine]
if {[llength $engine_cell] != 1} {
  error "mup_engine_integration.sdc: no instance $engine"
}
if {![get_property $engine_cell is_hierarchical]} {
  set_timing_derate -early 0.95 -cell_delay $engine_cell
  set_timing_derate -late  1.05 -cell_delay $engine_cell
  set_timing_derate -early 1.00 -cell_check $engine_cell
  set_timing_derate -late  1.00 -cell_check $engine_cell
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The scan_mode registers drive their complement on QN, so their case
# values are inverted. They exist only where the chip reads the engine's
# netlist; its timing views hold the functional mode already. mbist_mode is
# held in no mode, since it switches while traffic flows.
set scan_mode_pin [get_pins -quiet [list $engine/u_tap.scan_mode*/QN $engine/u_test_bus.u_mode_sync.stage2*0*/QN]]
set mode_cases [dict get {
  func    {scan_en 0 scan_mode 1}
  shift   {scan_en 1 scan_mode 0}
  capture {scan_en 0 scan_mode 0}
  mbist   {scan_en 0 scan_mode 1}
} $mup_mode]

set_case_analysis [dict get $mode_cases scan_en] [engine_pins scan_en]
if {[llength $scan_mode_pin]} {
  set_case_analysis [dict get $mode_cases scan_mode] $scan_mode_pin
}

# -----------------------------------------------------------------------------
# Lane ports
# -----------------------------------------------------------------------------

# Each budget is the chip's share of the core period at the port: a lane
# input must arrive within 270 ps of the clock at the engine, and a lane
# output leaves the chip 340 ps to its register. The engine keeps the rest.
set lane_input_budget  270
set lane_output_budget 340
set ready_budget       340
set shift_period       10000

set lane_in   [engine_pins {rx*_valid rx*_sop rx*_eop rx*_mty* rx*_data* rx*_side*}]
set lane_out  [engine_pins {tx*_valid tx*_sop tx*_eop tx*_mty* tx*_data* tx*_side*}]
set tx_ready  [engine_pins tx*_ready]
set rx_ready  [engine_pins rx*_ready]

# Receive: the ingress pipeline drives the lane and takes rx_ready
set_output_delay -clock core_clk -max [expr {$core_period - $lane_input_budget}] $lane_in
set_output_delay -clock core_clk -min 0 $lane_in
set_input_delay  -clock core_clk -max [expr {$core_period - $ready_budget}] $rx_ready
set_input_delay  -clock core_clk -min 0 $rx_ready

# Transmit: the traffic manager takes the lane and drives tx_ready
set_input_delay  -clock core_clk -max [expr {$core_period - $lane_output_budget}] $lane_out
set_input_delay  -clock core_clk -min 0 $lane_out
set_output_delay -clock core_clk -max [expr {$core_period - $ready_budget}] $tx_ready
set_output_delay -clock core_clk -min 0 $tx_ready

if {$mup_mode eq "shift"} {
  # Scan shift: the lane flops take their scan inputs, so the lane ports
  # carry no data and are only bounded by one shift period
  set_max_delay -to [concat $lane_in $tx_ready] -ignore_clock_latency $shift_period
  set_false_path -hold -to [concat $lane_in $tx_ready]
  set_max_delay -through [concat $lane_out $rx_ready] -ignore_clock_latency $shift_period
  set_false_path -hold -through [concat $lane_out $rx_ready]
}

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# core_rst_n is synchronized inside the engine. The chip's reset path is
# bounded by one core period so that it is timed, and has no hold relation.
set_output_delay -clock core_clk 0 [engine_pins core_rst_n]
set_max_delay -to [engine_pins core_rst_n] -ignore_clock_latency $core_period
set_false_path -hold -to [engine_pins core_rst_n]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The chip has 40% of the core period on each side of the scan ports
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs  [engine_pins scan_in*]
set scan_outputs [engine_pins scan_out*]

set_output_delay -clock core_clk -max [expr {$core_period - $scan_budget}] [concat $scan_inputs [engine_pins scan_en]]
set_output_delay -clock core_clk -min 0 [concat $scan_inputs [engine_pins scan_en]]
set_input_delay  -clock core_clk -max [expr {$core_period - $scan_budget}] $scan_outputs
set_input_delay  -clock core_clk -min 0 $scan_outputs

if {$mup_mode in {func capture mbist}} {
  # Chain data moves only in shift, so outside it the scan ports are bounded
  # by one shift period and have no hold relation
  set_max_delay -to $scan_inputs -ignore_clock_latency $shift_period
  set_false_path -hold -to $scan_inputs
  set_max_delay -through $scan_outputs -ignore_clock_latency $shift_period
  set_false_path -hold -through $scan_outputs
}

# -----------------------------------------------------------------------------
# TAP ports
# -----------------------------------------------------------------------------

# The chip has 40% of the TCK period on each side of the TAP ports
set tap_budget [expr {0.4 * $tck_period}]
set_output_delay -clock tck -max [expr {$tck_period - $tap_budget}] [engine_pins {tms tdi}]
set_output_delay -clock tck -min 0 [engine_pins {tms tdi}]
set_input_delay  -clock tck -max [expr {$tck_period - $tap_budget}] [engine_pins tdo]
set_input_delay  -clock tck -min 0 [engine_pins tdo]

# trst_n resets the TAP asynchronously. The chip's path is bounded by the
# TAP budget so that it is timed, and has no hold relation.
set_output_delay -clock tck 0 [engine_pins trst_n]
set_max_delay -to [engine_pins trst_n] -ignore_clock_latency $tap_budget
set_false_path -hold -to [engine_pins trst_n]
