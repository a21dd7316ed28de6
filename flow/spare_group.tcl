# =============================================================================
# spare_group.tcl       Spare group contents and grid points
# =============================================================================

# Sourced by the flow inside a procedure and by the spare check, so the
# contents are kept in global variables.
set ::spare_tie   TIELOx1_ASAP7_75t_R
set ::spare_kinds {
  dff   DFFHQNx1_ASAP7_75t_R   2
  nand  NAND2x1_ASAP7_75t_R    4
  nor   NOR2x1_ASAP7_75t_R     4
  inv   INVx1_ASAP7_75t_R      4
  aoi   AOI21x1_ASAP7_75t_R    2
  oai   OAI21x1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R      2
  xor   XOR2x1_ASAP7_75t_R     1
}

# Room a group needs on each side of its point along a row (um)
set ::spare_room 2.0

# Grid points of a level in DBU, one a cell of a near-square grid over the
# core of at most PITCH um a side. A point inside a macro or its halo moves
# to the nearest row point with room for the group, and a moved point that
# lands within a third of the pitch of one already taken is dropped.
proc spare_grid {block pitch halo} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {int(ceil([$core dx] / double($pitch * $dbu)))}]
  set lines   [expr {int(ceil([$core dy] / double($pitch * $dbu)))}]
  set step_x  [expr {[$core dx] / double($columns)}]
  set step_y  [expr {[$core dy] / double($lines)}]
  set margin  [expr {round($halo * $dbu)}]
  set room    [expr {round($::spare_room * $dbu)}]

  # Macros with their halos, and the rows as segments
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
      set blocked 0
      foreach zone $zones {
        lassign $zone xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend points [list $x $y]
        continue
      }

      set best {}
      foreach segment $segments {
        lassign $segment xl xh row_y
        if {$xh - $xl < 2 * $room} {
          set row_x [expr {($xl + $xh) / 2}]
        } else {
          set row_x [expr {min(max($x, $xl + $room), $xh - $room)}]
        }
        set distance [expr {hypot($row_x - $x, $row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_x $row_y]
        }
      }
      lassign $best distance x y
      set taken 0
      foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $pitch * $dbu / 3.0} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        lappend points [list $x $y]
      }
    }
  }

  set numbered {}
  foreach point $points {
    lappend numbered [list [llength $numbered] {*}$point]
  }
  return $numbered
}
