# =============================================================================
# ready_window.tcl      tx*_ready port buffers set inside their window
# =============================================================================

# Sourced by eco.tcl after the repairs. A tx*_ready pin has a few picoseconds
# between setup at SS and hold at FF, and hold repair had put two buffers on
# the west pipes' pins, which left no setup. Each port keeps one buffer, the
# master among READY_CELLS, and its pipe's clock tap one among
# READY_TAP_CELLS, that give the largest of the smaller of its setup slack
# less READY_SETUP_ALLOWANCE and its hold slack less READY_HOLD_ALLOWANCE.
# The ECO times the flow's mode only: sign-off reads these pins' setup in
# mbist up to 1.5 ps worse, and flat timing their hold up to 3.4 ps worse
# than the pipes' views do (run R15).
set ready_cells       $::env(READY_CELLS)
set ready_tap_cells   $::env(READY_TAP_CELLS)
set ready_allowance   $::env(READY_HOLD_ALLOWANCE)
set ready_setup_allowance $::env(READY_SETUP_ALLOWANCE)
set ready_floor       1.0

proc port_slack {port side} {
  set path [lindex [find_timing_paths -path_delay $side -from $port -sort_by_slack] 0]
  if {$path eq ""} {
    error "ready window: no $side path from [get_full_name $port]"
  }
  return [get_property $path slack]
}

foreach port [get_ports tx*_ready] {
  set port_name [get_full_name $port]

  # Buffers from the port to the pipe's pin
  set chain {}
  set net [get_nets $port_name]
  while {1} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_macro] && [string match BUF* [get_property $cell ref_name]]} {
        set next $cell
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain [get_full_name $next]
    set net [get_nets -of_objects [get_pins [get_full_name $next]/Y]]
  }
  if {![llength $chain]} {
    error "ready window: no buffer on $port_name"
  }
  if {[llength $chain] > 1} {
    remove_buffers {*}[lrange $chain 1 end]
  }
  set buffer [lindex $chain 0]

  # The pipe behind the port, and its clock tap
  set pipe ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      set pipe [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set tap [get_cells -quiet ${pipe}_clock_tap]
  if {$pipe eq "" || ![llength $tap]} {
    error "ready window: no pipe or clock tap behind $port_name"
  }
  set tap [get_full_name $tap]
  unset_dont_touch [get_cells $tap]

  # Buffer and tap masters with the widest smaller margin. A tap moves the
  # pipe's clock by a picosecond or two, which the buffers' steps cannot, so
  # it is changed only where the worst setup and hold of the whole design
  # stay where they were.
  set setup_floor [expr {min([sta::worst_slack -max], $ready_floor)}]
  set hold_floor  [expr {min([sta::worst_slack -min], $ready_floor)}]
  set tap_cell    [get_property [get_cells $tap] ref_name]
  set buffer_cell [get_property [get_cells $buffer] ref_name]
  set best [list -1e9 $buffer_cell $tap_cell]
  foreach tap_master [concat $tap_cell $ready_tap_cells] {
    replace_cell $tap $tap_master
    replace_cell $buffer $buffer_cell
    if {$tap_master ne $tap_cell && ([sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor)} {
      continue
    }
    foreach cell $ready_cells {
      replace_cell $buffer $cell
      set score [expr {min([port_slack $port max] - $ready_setup_allowance, [port_slack $port min] - $ready_allowance)}]
      if {$score > [lindex $best 0]} {
        set best [list $score $cell $tap_master]
      }
    }
  }
  lassign $best score best_cell best_tap
  replace_cell $tap $best_tap
  replace_cell $buffer $best_cell
  set_dont_touch [get_cells $tap]
  puts [format "eco: %s buffer %s of %d, %s, tap %s, setup %.1f ps, hold %.1f ps" $port_name $buffer \
    [llength $chain] $best_cell $best_tap [port_slack $port max] [port_slack $port min]]
}
