# =============================================================================
# clock_balance.tcl     Pipe flop arrival against the top's registers
# =============================================================================

# Midway between early and late arrival at the slow corner, as the port
# budgets count it
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# The flow sources this file inside a procedure, so the view's name is global.
# The view's tree paths give the earliest and latest flop, and the pipe's
# flops lie on average mean_offset_ps from their midpoint (written with the
# views by flow/abstract.tcl).
source $::env(PROJECT_ROOT)/flow/view_insertion.tcl
set ::pipe_view $::env(PIPE_VIEW_DIR)/mup_pipe_slow.lib
set ::pipe_mean_offset [view_mean_offset $::env(PIPE_VIEW_DIR)/mup_pipe_clock.txt]
proc pipe_flops {name} {
  set pin [get_pins $name/core_clk]
  return [expr {[slow_arrival $pin] + [view_insertion $::pipe_view [get_property $pin slew_max_rise]] \
    + $::pipe_mean_offset}]
}

# Pads of one pipe, from its tap back toward the spine
proc pipe_pads {name} {
  set block [ord::get_db_block]
  set pads {}
  set inst [$block findInst ${name}_clock_tap]
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ${name}_clock_pad* [$driver getName]]} {
      return $pads
    }
    lappend pads [$driver getName]
    set inst $driver
  }
}

# The resizer will not remove a buffer on a clock net, so a pad is taken out
# in the database: its loads move to its input net
proc remove_pad {name} {
  set pad [[ord::get_db_block] findInst $name]
  set input  [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# On the routed database each pipe is brought within one pad of the top's
# registers, by taking pads off nearest its tap or adding them there
proc rebalance_pipes {pad_cell step} {
  unset_dont_touch [get_cells {u_pipe*_clock_* top_clock_pad*}]
  set registers [mean_clock_arrival core_clk slow]
  foreach pin [get_pins u_pipe*/core_clk] {
    set name [get_name [get_cells -of_objects $pin]]
    set removed 0
    set added 0
    while {[pipe_flops $name] - $registers > $step} {
      set pads [pipe_pads $name]
      if {![llength $pads]} {
        break
      }
      remove_pad [lindex $pads 0]
      incr removed
    }
    while {$registers - [pipe_flops $name] > $step} {
      set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins ${name}_clock_tap/A] \
        -buffer_name ${name}_clock_pad -net_name ${name}_clock_pad_net]
      incr added
    }
    puts [format "%s: flops %.1f ps against registers %.1f ps, %d pads removed, %d added" \
      $name [pipe_flops $name] $registers $removed $added]
  }

  # Pipes with no pad left may still stand late, since routing puts the
  # top's own tree 30 to 50 ps earlier than the placement estimate did (runs
  # R10 and R12): pads at the root of the top's tree are added one at a time
  # while each brings the pipes closer to the top
  set first [pipe_spread]
  set before $first
  set added 0
  while {1} {
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins [top_roots] \
      -buffer_name top_clock_pad -net_name top_clock_pad_net]
    set after [pipe_spread]
    if {$after >= $before} {
      remove_pad [get_name $pad]
      break
    }
    set before $after
    incr added
  }
  puts [format "top registers: %d pads added, pipes within %.1f ps of them, from %.1f ps" $added $before $first]
  trim_top_pads
  set_dont_touch [get_cells {u_pipe*_clock_* top_clock_pad*}]
}

# A pad moves the top's registers by a whole buffer delay, about 19 ps, which
# left their mean 10 ps after the pipes' flops. The port budgets count from
# the mean of the registers that a timer sees: the top's alone with the
# pipes' views, every flop in flat timing. The pads at the root are given,
# one at a time, the master among these that brings the top's mean nearest
# the pipes' mean, so that both readings take the same origin.
set ::top_pad_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                     BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                     BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

proc top_offset {} {
  set sum 0.0
  set pipes [get_pins u_pipe*/core_clk]
  foreach pin $pipes {
    set sum [expr {$sum + [pipe_flops [get_name [get_cells -of_objects $pin]]]}]
  }
  return [expr {[mean_clock_arrival core_clk slow] - $sum / [llength $pipes]}]
}

proc trim_top_pads {} {
  set first [top_offset]
  foreach pad [get_cells -quiet top_clock_pad*] {
    set name [get_full_name $pad]
    set best_cell [get_property $pad ref_name]
    set best [expr {abs([top_offset])}]
    foreach cell $::top_pad_cells {
      replace_cell $name $cell
      set offset [expr {abs([top_offset])}]
      if {$offset < $best} {
        set best $offset
        set best_cell $cell
      }
    }
    replace_cell $name $best_cell
    puts [format "top pad %s: %s, top registers %.1f ps from the pipes' mean" $name $best_cell [top_offset]]
  }
  puts [format "top registers: %.1f ps from the pipes' flops on average, from %.1f ps" [top_offset] $first]
}

# The largest distance of a pipe's flops from the top's registers
proc pipe_spread {} {
  set registers [mean_clock_arrival core_clk slow]
  set spread 0.0
  foreach pin [get_pins u_pipe*/core_clk] {
    set name [get_name [get_cells -of_objects $pin]]
    set spread [expr {max($spread, abs([pipe_flops $name] - $registers))}]
  }
  return $spread
}

# The net that feeds the top's own tree, behind the hops that follow the
# clock port
proc top_root_net {} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match top_clock_hop_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

# Whether a cell on that net belongs to the top's own tree
proc top_root_cell {name} {
  return [expr {![string match clock_spine_* $name] && ![string match top_clock_hop_* $name]}]
}

# The top tree's root pins
proc top_roots {} {
  set roots {}
  foreach iterm [[top_root_net] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [top_root_cell $name]} {
      lappend roots [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $roots]} {
    error "no root of the top's clock tree found"
  }
  return $roots
}
