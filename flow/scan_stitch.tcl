# =============================================================================
# scan_stitch.tcl       Scan chains ordered by placement
# =============================================================================

# SDFH drives only QN, so each flop inverts the shifted bit. The chain report
# gives the parity that test patterns must follow.
set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST)] ? $::env(SCAN_FIRST) : 0}]

# -----------------------------------------------------------------------------
# Scan flops by location
# -----------------------------------------------------------------------------

# Spare cells are left out by name, should a spare flop exist already
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set total [llength $flops]

# Groups of equal size (at most one flop apart) by location: columns by x,
# then each column by y, in near-square groups
set columns [expr {int(sqrt($chains))}]
while {$chains % $columns} {
  incr columns -1
}
set per_column [expr {$chains / $columns}]

set groups {}
set flops [lsort -integer -index 0 $flops]
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set size [expr {($total * ($column + 1)) / $columns - $start}]
  set column_flops [lsort -integer -index 1 [lrange $flops $start [expr {$start + $size - 1}]]]
  incr start $size
  set offset 0
  for {set part 0} {$part < $per_column} {incr part} {
    set count [expr {($size * ($part + 1)) / $per_column - $offset}]
    lappend groups [lrange $column_flops $offset [expr {$offset + $count - 1}]]
    incr offset $count
  }
}

# Serpentine over horizontal bands, as many as the square root of a twentieth
# of the group's flops
proc serpentine {group} {
  set row_count [expr {max(1, int(sqrt([llength $group] / 20.0)))}]
  set sorted [lsort -integer -index 1 $group]
  set order {}
  for {set row 0} {$row < $row_count} {incr row} {
    set first [expr {([llength $sorted] * $row) / $row_count}]
    set last  [expr {([llength $sorted] * ($row + 1)) / $row_count - 1}]
    set band [lsort -integer -index 0 [lrange $sorted $first $last]]
    if {$row % 2} {
      set band [lreverse $band]
    }
    lappend order {*}$band
  }
  return $order
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# The RTL ties every scan_out low, and synthesis may drive them all from one
# net: each port gets a net of its own, and the tie logic left without loads
# is removed.
proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_if_unloaded $input
    }
  }
}

proc own_output_net {bterm} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  $bterm disconnect
  set name [$bterm getName]
  # The old net keeps its other loads under a name without brackets, which
  # a bus bit's name would carry into the extraction unescaped
  if {$old ne "NULL" && [$old getName] eq $name} {
    $old rename "[regsub -all {[][]} $name _]tied"
  }
  if {$old ne "NULL"} {
    remove_if_unloaded $old
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-7s %-7s %-40s %s" chain flops inverts first_flop last_flop]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

for {set index 0} {$index < $chains} {incr index} {
  set chain [expr {$first_chain + $index}]
  set order [serpentine [lindex $groups $index]]

  # The chain ends at whichever of its two ends lies nearer its scan_out pin
  set port [$block findBTerm "scan_out\[$chain\]"]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [lindex $order 0] head_x head_y
  lassign [lindex $order end] tail_x tail_y
  if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
    set order [lreverse $order]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Lockup latch beside the last flop, driving scan_out. It takes the core
  # clock ahead of any clock gate, so that it is clocked in every mode; in
  # shift the gates are open and it closes before the gated flop launches.
  set last [lindex $order end 2]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$block findBTerm core_clk] getNet]

  # The port takes a buffer of its own, since the flow buffers its ports
  # before the chains exist
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set latch_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
  [$latch findITerm Q] connect $latch_net
  [$buffer findITerm A] connect $latch_net
  [$buffer findITerm Y] connect [own_output_net $port]

  puts $report [format "%-6d %-7d %-7s %-40s %s" $chain [llength $order] \
    [expr {[llength $order] % 2 ? "yes" : "no"}] \
    [[lindex $order 0 2] getName] [$last getName]]
}
close $report

# -----------------------------------------------------------------------------
# Chains through hardened blocks
# -----------------------------------------------------------------------------

# SCAN_BLOCKS names the blocks in chain order. The RTL feeds every block from
# the level's scan_in; here each block after the first takes its chains from
# the block before it instead, whose lockup latches end them.
if {[info exists ::env(SCAN_BLOCKS)]} {
  set blocks $::env(SCAN_BLOCKS)
  for {set chain 0} {$chain < $::env(SCAN_BLOCK_CHAINS)} {incr chain} {
    for {set index 1} {$index < [llength $blocks]} {incr index} {
      set source [[$block findInst [lindex $blocks [expr {$index - 1}]]] findITerm "scan_out\[$chain\]"]
      set sink   [[$block findInst [lindex $blocks $index]] findITerm "scan_in\[$chain\]"]
      set link [$source getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_link_[lindex $blocks $index]_$chain"]
        $source connect $link
      }
      $sink disconnect
      $sink connect $link
    }
  }
}

global_connect
puts "scan stitch: $total flops in $chains chains"
