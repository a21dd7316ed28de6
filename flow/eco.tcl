# =============================================================================
# eco.tcl               Timing repair on the routed database
# =============================================================================

# Environment: ROUTED_DB, OUT_DB, SPEF (the final extraction of that routing),
# LEVEL_SDC, MACRO_LIBS (a "slow fast" pair of lists of the macros' and
# blocks' views), FILL_CELLS, REPORTS, and PIPE_VIEW_DIR at the engine;
# optional ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_SETUP_AGAIN,
# ECO_HOOK, ECO_DONT_USE (cell patterns barred from the setup repair, as in
# the flow's own stages) and ECO_HOLD_CELLS (patterns among them that the
# hold repair may still use).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries, database, constraints, parasitics
# -----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} flavour {SS FF} macro_libs $::env(MACRO_LIBS) {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTED_DB)

# The extraction is read before the constraints, since the port budgets take
# their reference register from the clock arrivals as the SDC is read, and
# again after them, since a load set later is otherwise timed without it
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set block [ord::get_db_block]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each cell's master and place before the repair, to find the nets to reroute
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Engine: the pipes' clock pads are set again with the extracted clock
# arrival, since placement estimates put the top's tree about 30 ps later
# against the spine than routing does (run R10)
if {[llength [get_pins -quiet u_pipe*/core_clk]]} {
  source $::env(PROJECT_ROOT)/flow/mup_engine/clock_balance.tcl
  rebalance_pipes BUFx2_ASAP7_75t_SL 15.0
}
# ECO_PORT_BUFFERS (PORTS:CELL) gives the input buffer of each matching port
# that master. The engine's tx*_ready buffers take an SLVT buffer, since the
# pipe's transmit flops leave that path almost no room between setup at SS
# and hold at FF. BUFx2_R spent 39 ps at SS, and BUFx12f_SL left hold 1 ps
# short at FF. The west pipes, whose hold is the shorter, take BUFx2_L, the
# east ones BUFx2_SL, and tx3_ready, which sign-off read 1.0 ps short of
# setup with BUFx2_SL, BUFx3_SL (run R13).
if {[info exists ::env(ECO_PORT_BUFFERS)]} {
  foreach entry $::env(ECO_PORT_BUFFERS) {
    lassign [split $entry :] pattern master
    set resized 0
    foreach port [get_ports $pattern] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        if {[get_property $pin direction] eq "input" && [string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
          replace_cell [get_full_name [get_cells -of_objects $pin]] $master
          incr resized
        }
      }
    }
    if {!$resized} {
      error "eco: ECO_PORT_BUFFERS $pattern finds no input buffer"
    }
    puts "eco: $resized input buffers of $pattern made $master"
  }
}

# At the engine, hold buffers take setup slack on short port paths, so setup
# is repaired again after them
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}
# The flow's barred cells stay barred in setup repair: without the list, the
# engine's repair once made a port's input buffer a delay cell (tx3_ready
# into u_pipe3, run R10). Hold repair may use the delay cells among them.
proc eco_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_lib_cells -quiet */$pattern]]
  }
  return $cells
}
set dont_use  [expr {[info exists ::env(ECO_DONT_USE)] ? [eco_cells $::env(ECO_DONT_USE)] : {}}]
set hold_only [expr {[info exists ::env(ECO_HOLD_CELLS)] ? [eco_cells $::env(ECO_HOLD_CELLS)] : {}}]
if {[info exists ::env(ECO_DONT_USE)] && ![llength $dont_use]} {
  error "eco: ECO_DONT_USE matches no cell"
}
if {[llength $dont_use]} {
  set_dont_use $dont_use
  puts "eco: [llength $dont_use] cells barred from setup repair"
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
if {[llength $hold_only]} {
  unset_dont_use $hold_only
}
# Ports whose hold delay lies inside the pipes by their budgets keep their
# buffers out of hold repair: at the engine it once slowed tx1_ready's input
# buffer and took 14 ps of its setup slack (run R12)
set hold_kept {}
if {[info exists ::env(ECO_HOLD_KEEP)]} {
  foreach port [get_ports $::env(ECO_HOLD_KEEP)] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      lappend hold_kept [get_cells -of_objects $pin]
    }
  }
  if {![llength $hold_kept]} {
    error "eco: ECO_HOLD_KEEP matches no port buffer"
  }
  set_dont_touch $hold_kept
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_kept]} {
  unset_dont_touch $hold_kept
}
if {[llength $hold_only]} {
  set_dont_use $hold_only
}

# Hold repair leaves some endpoints short even where their setup slack pays
# for the delay (RSZ-0064 on the pipe's transmit flops, run R12). Each is
# given one buffer at its own pin, in up to three rounds: the first cell of
# ECO_HOLD_PATCH (CELL:PS, its delay at SS) whose delay leaves the endpoint
# its setup margin.
if {[info exists ::env(ECO_HOLD_PATCH)] && $::env(ECO_HOLD_PATCH) ne ""} {
  set patched 0
  for {set round 0} {$round < 3} {incr round} {
    set short [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 1e-3}] \
      -group_path_count 5000 -endpoint_path_count 1]
    set count 0
    foreach path $short {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      foreach patch $::env(ECO_HOLD_PATCH) {
        lassign [split $patch :] patch_cell patch_delay
        if {$setup >= $setup_margin + $patch_delay} {
          insert_buffer -buffer_cell $patch_cell -load_pins $pin \
            -buffer_name hold_patch_${round}_$count -net_name hold_patch_net_${round}_$count
          incr count
          break
        }
      }
    }
    incr patched $count
    if {!$count} {
      break
    }
  }
  puts "eco: $patched hold patch buffers"
}
if {[info exists ::env(ECO_SETUP_AGAIN)] && $::env(ECO_SETUP_AGAIN)} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
# A level's own steps after the repairs
if {[info exists ::env(ECO_POST_REPAIR)]} {
  foreach script $::env(ECO_POST_REPAIR) {
    source $script
  }
}
puts [format "eco: after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
detailed_placement
check_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![info exists before($name)] || $before($name) ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_pipe*_clock_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to reroute"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(OUT_DB)
