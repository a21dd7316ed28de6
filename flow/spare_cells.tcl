# =============================================================================
# spare_cells.tcl       Spare groups for metal-only changes
# =============================================================================

source $::env(PROJECT_ROOT)/flow/spare_group.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set points [spare_grid $block $::env(SPARE_PITCH) $::env(MACRO_HALO)]

# Cells in rows of about 4.5 um, centred on the point; placement legalizes
# them with the rest. With rows of 3 um the pipe's ECO left two tx0_ready
# endpoints 0.5 ps short of hold at FF.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width  [expr {round(4.5 * $dbu)}]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Each group has its own tie-low cell on every input, the flops' clock pins
# included, so that no spare is clocked or observed. Outputs stay open.
set spare_names {}
set tie_names   {}
set report [open $::env(REPORTS_DIR)/spare_groups.txt w]
puts $report [format "%-6s %-6s %10s %10s" group cells x_um y_um]

foreach point $points {
  lassign $point group x y
  set prefix spare_g${group}

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L] connect $net
  set cells [list $tie]
  foreach {kind master count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
  }

  set offset_x 0
  set offset_y 0
  set placed {}
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$offset_x > 0 && $offset_x + $width > $row_width} {
      set offset_x 0
      incr offset_y $row_height
    }
    lappend placed [list $inst $offset_x $offset_y]
    incr offset_x $width
  }
  set start_x [expr {$x - $row_width / 2}]
  set start_y [expr {$y - ($offset_y + $row_height) / 2}]
  foreach entry $placed {
    lassign $entry inst offset_x offset_y
    $inst setLocation [expr {$start_x + $offset_x}] [expr {$start_y + $offset_y}]
    $inst setPlacementStatus PLACED
    lappend spare_names [$inst getName]
  }
  lappend tie_names [$net getName]
  puts $report [format "%-6d %-6d %10.3f %10.3f" $group [llength $cells] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

# -----------------------------------------------------------------------------
# Supplies and dont_touch
# -----------------------------------------------------------------------------

# Supply pins, then dont_touch. The flops take it here too: with their
# clock pins tied, the tree builder of both levels passed them by.
global_connect
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_names]

puts "spare cells: [llength $points] groups, [llength $spare_names] cells, pitch $::env(SPARE_PITCH) um"
