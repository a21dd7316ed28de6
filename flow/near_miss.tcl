# =============================================================================
# near_miss.tcl         Threshold swaps on paths the repair leaves short
# =============================================================================

# Sourced by eco.tcl after the repairs. The repair can leave a few endpoints
# within a picosecond or two of their setup margin, where each of its moves,
# timed in full, ends worse and is taken back. Here the slowest cell of each
# such path is changed to the faster threshold of the same footprint, one cell
# at a time. Pins keep their shapes, so the routes stay. A swap is kept only
# if its endpoint gains, the worst setup slack does not fall, and the worst
# hold slack stays at the hold margin or above what it was. Cells between a
# port and a register are left alone, since the engine reads those paths
# through the pipe's views (tx*_ready's window, run R16). Environment:
# NEAR_MISS_TARGET (ps), the setup slack to reach, and NEAR_MISS_SWAPS, the
# most swaps.

# Faster threshold of a master: R to L to SL
proc near_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
    }
  }
  return ""
}

# Cells between a port and a register, which the parent's timing reads
# through the level's views
proc near_port_cells {} {
  set cells [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -trace_arcs timing] \
                       [get_fanin -to [all_outputs] -only_cells -trace_arcs timing]] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}

# Swaps until every endpoint reaches the target or no swap gains
proc near_miss {near_target near_limit hold_floor} {
  set swaps 0
  set tried {}
  set port_cells [near_port_cells]
  while {$swaps < $near_limit} {
    set paths [find_timing_paths -path_delay max -slack_max $near_target -group_path_count 200 -endpoint_path_count 1]
    set changed 0
    set worst_before [sta::worst_slack -max]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set near_before [get_property $path slack]

      # Cells of the path's data part that have a faster threshold, slowest first
      set candidates {}
      set last_arrival ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last_arrival ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set faster [near_faster [get_property $cell ref_name]]
          if {$faster ne "" && [lsearch -exact $tried [get_full_name $cell]] < 0
            && ![dict exists $port_cells [get_full_name $cell]]} {
            lappend candidates [list [expr {$arrival - $last_arrival}] [get_full_name $cell] $faster]
          }
        }
        set last_arrival $arrival
      }

      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate delay name faster
        set master [get_property [get_cells $name] ref_name]
        lappend tried $name
        replace_cell $name $faster
        set near_after [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
        if {$near_after <= $near_before || [sta::worst_slack -max] < $worst_before || [sta::worst_slack -min] < $hold_floor} {
          replace_cell $name $master
          continue
        }
        puts [format "near miss: %s %s to %s, %s %.1f to %.1f ps" $name $master $faster \
          [get_full_name $endpoint] $near_before $near_after]
        incr swaps
        set changed 1
        break
      }
      if {$changed} {
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  puts [format "near miss: %d swaps, worst setup %.1f ps, worst hold %.1f ps" $swaps \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

near_miss [expr {$::env(NEAR_MISS_TARGET) * 1.0}] $::env(NEAR_MISS_SWAPS) \
  [expr {min($hold_margin, [sta::worst_slack -min])}]
