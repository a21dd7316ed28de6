# =============================================================================
# clock_spine.tcl       Engine clock spine in the south strip
# =============================================================================

# Environment: PIPE_VIEW_DIR. Sourced after the tree, with the constraints
# read and the clock propagated.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

set spine_cell BUFx12f_ASAP7_75t_SL
set tap_cell   BUFx6f_ASAP7_75t_SL
set pad_cell   BUFx2_ASAP7_75t_SL
set spine_step 70.0
set spine_y    4.5
set tap_y      8.5

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
    [expr {round($y * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# -----------------------------------------------------------------------------
# Pipe clock pins
# -----------------------------------------------------------------------------

set pipes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pipe\d$} [$inst getName]]} {
    set box [[$inst findITerm core_clk] getBBox]
    lappend pipes [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$inst getName]]
  }
}
set pipes [lsort -real -index 0 $pipes]
set spine_end [lindex $pipes end 0]

# -----------------------------------------------------------------------------
# Spine
# -----------------------------------------------------------------------------

# Buffers every 70 um east from the clock pin at the southwest corner to the
# last pipe pin. The spine runs on a double-width, double-spacing rule.
create_ndr -name clock_spine -width {M4:M7 *2} -spacing {M4:M7 *2}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {[microns [$pin_box xMax]] + 2.0}]
set previous $clock_net
set index 0
set segments {}
while {1} {
  set buffer [new_buffer $spine_cell clock_spine_$index $x $spine_y]
  [$buffer findITerm A] connect $previous
  set previous [new_clock_net clock_spine_net_$index]
  [$buffer findITerm Y] connect $previous
  assign_ndr -ndr clock_spine -net clock_spine_net_$index
  lappend segments [list $x $previous]
  incr index
  if {$x >= $spine_end - $spine_step / 2} {
    break
  }
  set x [expr {min($x + $spine_step, $spine_end)}]
}

# Each pipe's tap hangs on the last spine segment that starts west of its pin
foreach pipe $pipes {
  lassign $pipe pin_x name
  set feed [lindex $segments 0 1]
  foreach segment $segments {
    if {[lindex $segment 0] <= $pin_x + 1.0} {
      set feed [lindex $segment 1]
    }
  }
  set tap [new_buffer $tap_cell ${name}_clock_tap $pin_x $tap_y]
  [$tap findITerm A] connect $feed
  set tap_net [new_clock_net ${name}_clock]
  [$tap findITerm Y] connect $tap_net
  [[$block findInst $name] findITerm core_clk] connect $tap_net
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/mup_engine/clock_balance.tcl

# The latest of the pipes' flops and the top's registers sets the target.
# Every pipe tap, and the root of the top's own tree, is padded one buffer at
# a time until it is within one pad of the target, never past it.
set target [mean_clock_arrival core_clk slow]
foreach pipe $pipes {
  set target [expr {max($target, [pipe_flops [lindex $pipe 1]])}]
}
set step 15.0

foreach pipe $pipes {
  set name [lindex $pipe 1]
  set tap_pin [get_pins ${name}_clock_tap/A]
  set count 0
  while {$target - [pipe_flops $name] > $step} {
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins $tap_pin \
      -buffer_name ${name}_clock_pad -net_name ${name}_clock_pad_net]
    estimate_parasitics -placement
    set tap_pin [get_pins [get_name $pad]/A]
    incr count
  }
  puts [format "%s: flops %.1f ps against a target of %.1f ps, %d pad buffers" \
    $name [pipe_flops $name] $target $count]
}

# The top's tree hangs on the clock net beside the spine
set count 0
while {$target - [mean_clock_arrival core_clk slow] > $step} {
  set roots {}
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "clock_spine_0"} {
      lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set pad [insert_buffer -buffer_cell $pad_cell -load_pins $roots \
    -buffer_name top_clock_pad -net_name top_clock_pad_net]
  estimate_parasitics -placement
  incr count
}
puts [format "top registers: %.1f ps against a target of %.1f ps, %d pad buffers" \
  [mean_clock_arrival core_clk slow] $target $count]

# Repair leaves the spine, taps and pads as built
set_dont_touch [get_cells {clock_spine_* u_pipe*_clock_tap u_pipe*_clock_pad* top_clock_pad*}]
