# =============================================================================
# mup_pipe.sdc          Pipe partition constraints, every mode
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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have one typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Test modes
# -----------------------------------------------------------------------------

# mbist_mode switches while traffic flows and is registered at its pin, so
# it is timed as a bus input in every mode, and func and mbist hold the same
# test controls.
if {$mode eq "func"} {
  # Functional mode: chains and scan bypass off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: macro outputs not bypassed
  set_case_analysis 0 [get_ports scan_mode]
}

if {$mode eq "shift"} {
  # Scan shift: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: test mode from the TAP holds the macro bypass
  set_case_analysis 1 [get_ports scan_mode]
}

if {$mode eq "capture"} {
  # At-speed capture: flops take functional data
  set_case_analysis 0 [get_ports scan_en]
  # At-speed capture: macro outputs come from the bypass registers
  set_case_analysis 1 [get_ports scan_mode]
}

if {$mode eq "mbist"} {
  # MBIST: chains off
  set_case_analysis 0 [get_ports scan_en]
  # MBIST: macro outputs read directly by the collars
  set_case_analysis 0 [get_ports scan_mode]
}

if {$mode eq "flow"} {
  # Layout only: scan_mode is static within every mode and held by case
  # analysis at sign-off, so its fan-out to the macro bypass is not timed
  set_false_path -from [get_ports scan_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Timing views of the block are written without drivers (SDC_NO_DRIVERS set),
# because the driver's delay would otherwise enter every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# exists (::clock_tree_built set), and from the clock before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set shift_period 10000
set lane_in  [get_ports {rx*_valid rx*_sop rx*_eop rx*_mty* rx*_data* rx*_side*}]
set lane_out [get_ports {tx*_valid tx*_sop tx*_eop tx*_mty* tx*_data* tx*_side*}]
set lane_inputs  [concat $lane_in [get_ports tx*_ready]]
set lane_outputs [concat $lane_out [get_ports rx*_ready]]

# Lane receive: 270 ps outside the engine, plus 60 ps for the top's
# buffered wire from the engine pin to this pin
set_input_delay {*}$outside -max 330 $lane_in
set_input_delay {*}$outside -min 0   $lane_in

# The EtherType bytes (12, 13, 16 and 17) also feed the rx*_ready decision.
# Layout only, from the tree on, they are repaired against 45 ps more: the
# engine reads them about 37 ps later than this pipe does, as the tx*_ready
# note below explains, and the top puts a hold buffer on some of them (run
# R13).
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set ethertype_bits {}
  foreach byte {12 13 16 17} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend ethertype_bits [expr {511 - 8 * $byte - $bit}]
    }
  }
  foreach bit $ethertype_bits {
    set_input_delay {*}$outside -max 375 [get_ports "rx*_data\[$bit\]"]
  }
}

# Lane transmit: 340 ps outside the engine plus 60 ps of top wire
set lane_out_budget 400
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  # Layout only, from the tree on: the transmit outputs are repaired against
  # 25 ps more. The engine reads them about 21 ps later than this pipe does,
  # since their budget there counts from a top register (run R15).
  set lane_out_budget 425
}
set_output_delay {*}$outside -max $lane_out_budget $lane_out
set_output_delay {*}$outside -min 0   $lane_out

# Ready signals: 340 ps outside the engine plus 60 ps of top wire
set ready_budget 400
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  # Layout only, from the tree on: tx*_ready is repaired against 30 ps more.
  # At the top its launch counts from the late arrival of a top register that
  # shares no clock path with the pipe, and the pipe's view hides the
  # pipe's own tree, so the engine reads this path about 19 ps later once
  # vias are extracted (run R13; 12 ps without them in run R12).
  set ready_budget 430
  # The ECO stage repairs hold against a smaller figure, since hold delay on
  # these paths takes the setup slack that the larger one keeps for the top
  if {[info exists ::env(READY_LAYOUT_BUDGET)]} {
    set ready_budget $::env(READY_LAYOUT_BUDGET)
  }
}
set_input_delay  {*}$outside -max $ready_budget [get_ports tx*_ready]
# tx*_ready may change up to 18 ps before this pipe's mean clock arrival.
# The engine's budget counts from its own mean, whose early arrival at FF
# leads a pipe's late transmit flops by the derates on the whole engine's
# latency, and the top's wire to this pin is one buffer. The hold delay is so
# placed inside the pipe, on the late transmit flops alone. At -21 ps the
# engine kept 6.5 ps of hold on these pins and missed setup by 2.4 ps, since
# the same flops bound both (run R13).
set_input_delay  {*}$outside -min -18 [get_ports tx*_ready]
set_output_delay {*}$outside -max 400 [get_ports rx*_ready]
set_output_delay {*}$outside -min 0   [get_ports rx*_ready]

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

# Configuration, table write, acknowledgment, MBIST and reset buses have a
# flop at both ends, so the top's wire and flop take half a cycle
set half_cycle [expr {$core_period / 2.0}]
set bus_in  [get_ports {cfg_req_ready tbl_wr_valid tbl_wr_cmd tbl_wr_data* ack_* core_rst_n}]
set bus_in  [concat $bus_in [get_ports {mbist_valid mbist_write mbist_addr* mbist_data mbist_clear mbist_mode}]]
set bus_out [get_ports {cfg_req_valid cfg_req_last cfg_req_data* tbl_wr_done mbist_fail* mbist_idle core_rst_done}]
set_input_delay  {*}$outside -max $half_cycle $bus_in
set_input_delay  {*}$outside -min 0           $bus_in
set_output_delay {*}$outside -max $half_cycle $bus_out
set_output_delay {*}$outside -min 0           $bus_out

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Scan ports: 40% of the period, as at the engine. The test controls are
# held by case analysis at sign-off.
set scan_budget [expr {0.4 * $core_period}]
set test_inputs [concat $scan_inputs [get_ports {scan_en scan_mode}]]
set_input_delay  {*}$outside -max $scan_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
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
  # Lockup latches feed scan_out, bounded likewise
  set_max_delay -to $scan_outputs -ignore_clock_latency $shift_period
  # Scan outputs have no hold relation outside shift
  set_false_path -hold -to $scan_outputs
}
