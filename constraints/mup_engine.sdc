# =============================================================================
# mup_engine.sdc        Engine top constraints, every mode
# =============================================================================

# Mode from SIGNOFF_MODE: func, shift, capture, mbist, or flow (test controls
# left free, so that layout repairs the shift paths too)
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

set core_period 678
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Test clock
# -----------------------------------------------------------------------------

set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold  10 [get_clocks tck]

# TCK is asynchronous to the core clock, and every crossing goes through a
# synchronizer or carries a static mode bit. In place of a clock group, which
# would leave them unbounded, each crossing keeps a bound of one core period
# and no hold check. Core status into the TAP's data register:
set_max_delay -from [get_clocks core_clk] -to [get_clocks tck] -ignore_clock_latency $core_period
# TAP mode bits and the MBIST start toggle into their synchronizers
set_max_delay -from [get_clocks tck] -to [get_clocks core_clk] -ignore_clock_latency $core_period
# Asynchronous clocks: no hold relation from the core clock to TCK
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
# Asynchronous clocks: no hold relation from TCK to the core clock
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have one typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# -----------------------------------------------------------------------------
# Test modes
# -----------------------------------------------------------------------------

# scan_mode is a TAP register, with a copy synchronized into the core clock
# that drives the pipes and collars. Each register stores the value and
# drives its complement on QN, so the case values on QN are inverted.
# mbist_mode is held in no mode: it switches while traffic flows, so its
# crossing into the core clock and the paths from its synchronized copy to
# the pipes and the top's own loads are timed in every mode.
set scan_mode_pin  [get_pins {u_tap.scan_mode*/QN u_test_bus.u_mode_sync.stage2*0*/QN}]

if {$mode eq "func"} {
  # Functional mode: chains off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: scan_mode registers hold 0, macro outputs not bypassed
  set_case_analysis 1 $scan_mode_pin
}

if {$mode eq "shift"} {
  # Scan shift: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: scan_mode registers hold 1 (IR = SCAN)
  set_case_analysis 0 $scan_mode_pin
}

if {$mode eq "capture"} {
  # At-speed capture: flops take functional data
  set_case_analysis 0 [get_ports scan_en]
  # At-speed capture: scan_mode registers hold 1, macro outputs bypassed
  set_case_analysis 0 $scan_mode_pin
}

if {$mode eq "mbist"} {
  # MBIST: chains off
  set_case_analysis 0 [get_ports scan_en]
  # MBIST: scan_mode registers hold 0
  set_case_analysis 1 $scan_mode_pin
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Lane ports
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the top's registers once the
# tree exists (::clock_tree_built set), and from the clock before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_period 10000

set lane_in  [get_ports {rx*_valid rx*_sop rx*_eop rx*_mty* rx*_data* rx*_side*}]
set lane_out [get_ports {tx*_valid tx*_sop tx*_eop tx*_mty* tx*_data* tx*_side*}]
set lane_inputs  [concat $lane_in [get_ports tx*_ready]]
set lane_outputs [concat $lane_out [get_ports rx*_ready]]

# Receive: the ingress pipeline abuts
set_input_delay  {*}$outside -max 270 $lane_in
set_input_delay  {*}$outside -min 0   $lane_in
set_output_delay {*}$outside -max 340 [get_ports rx*_ready]
set_output_delay {*}$outside -min 0   [get_ports rx*_ready]

# Transmit: the traffic manager is across the die
set_output_delay {*}$outside -max 340 $lane_out
set_output_delay {*}$outside -min 0   $lane_out
set_input_delay  {*}$outside -max 340 [get_ports tx*_ready]
set_input_delay  {*}$outside -min 0   [get_ports tx*_ready]

if {$mode eq "shift"} {
  # Scan shift: every lane flop takes its scan input, so lane inputs carry no
  # data and are only bounded by one shift period
  set_max_delay -from $lane_inputs -ignore_clock_latency $shift_period
  # Scan shift: lane inputs have no hold relation
  set_false_path -hold -from $lane_inputs
  # Scan shift: lane outputs toggle with the chains and are not sampled
  set_max_delay -to $lane_outputs -ignore_clock_latency $shift_period
  # Scan shift: lane outputs have no hold relation
  set_false_path -hold -to $lane_outputs
}

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# core_rst_n is asynchronous and reaches only the top's reset synchronizer.
# It is timed from the core clock's edge so that its path exists, and its
# bound of one core period replaces the clock relation.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -from [get_ports core_rst_n] -ignore_clock_latency $core_period
# Asynchronous reset input: no hold relation to the core clock
set_false_path -hold -from [get_ports core_rst_n]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# 40% of the period; scan_en is held by case analysis at sign-off
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$outside -max $scan_budget [concat $scan_inputs [get_ports scan_en]]
set_input_delay  {*}$outside -min 0            [concat $scan_inputs [get_ports scan_en]]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

if {$mode eq "flow"} {
  # Layout only: scan_en switches between shift and capture at the shift
  # rate, and is held by case analysis in every sign-off mode
  set_multicycle_path -setup 14 -from [get_ports scan_en]
  # Hold of the multicycle above stays on the launch edge
  set_multicycle_path -hold 13 -from [get_ports scan_en]
  # Layout only: scan inputs have 6,000 ps in shift (60% of 10 ns), close to
  # 9 core periods less their 40% budget here
  set_multicycle_path -setup 9 -from $scan_inputs
  # Hold of the multicycle above stays on the launch edge
  set_multicycle_path -hold 8 -from $scan_inputs
  # Layout only: a link from one pipe's lockup latch to the next pipe has
  # 5,000 ps in shift, half the period: 8 core periods less the half cycle
  set_multicycle_path -setup 8 -to [get_pins u_pipe*/scan_in*]
  # Hold of the multicycle above stays on the launch edge
  set_multicycle_path -hold 7 -to [get_pins u_pipe*/scan_in*]
  # Layout only: the lockup latches open on the falling edge, which leaves
  # scan_out 1,000 ps in shift (60% of 10 ns less the half cycle). Two core
  # periods less a 17 ps port delay give the same after the half cycle.
  set_output_delay {*}$outside -max 17 $scan_outputs
  set_multicycle_path -setup 2 -to $scan_outputs
  # Hold of the multicycle above stays on the launch edge
  set_multicycle_path -hold 1 -to $scan_outputs
}

if {$mode in {func capture mbist}} {
  # scan_en holds every flop on its functional input, so chain data moves
  # only in shift: the scan ports are bounded by one shift period
  set_max_delay -from $scan_inputs -ignore_clock_latency $shift_period
  # Scan inputs have no hold relation outside shift
  set_false_path -hold -from $scan_inputs
  # Links from one pipe's lockup latch to the next pipe, bounded likewise
  set_max_delay -to [get_pins u_pipe*/scan_in*] -ignore_clock_latency $shift_period
  # The links have no hold relation outside shift
  set_false_path -hold -to [get_pins u_pipe*/scan_in*]
  # Lockup latches feed scan_out, bounded likewise
  set_max_delay -to $scan_outputs -ignore_clock_latency $shift_period
  # Scan outputs have no hold relation outside shift
  set_false_path -hold -to $scan_outputs
}

# -----------------------------------------------------------------------------
# TAP ports
# -----------------------------------------------------------------------------

# Against the tck pin: TCK has no balanced tree at the chip pins
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay  -clock tck -max $tap_budget [get_ports {tms tdi}]
set_input_delay  -clock tck -min 0           [get_ports {tms tdi}]
set_output_delay -clock tck -max $tap_budget [get_ports tdo]
set_output_delay -clock tck -min 0           [get_ports tdo]

# trst_n resets the TAP alone, asynchronously. It is timed from TCK so that
# its path exists, and its delay to the TAP's reset pins is bounded by the
# TAP budget in place of the clock relation.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -from [get_ports trst_n] -ignore_clock_latency $tap_budget
# Asynchronous TAP reset: no hold relation to TCK
set_false_path -hold -from [get_ports trst_n]
