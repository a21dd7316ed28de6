# =============================================================================
# view_insertion.tcl    A pipe's clock insertion from its timing view
# =============================================================================

# A pipe's own tree, midway between early and late, from its slow view at the
# slew on its clock pin
proc view_insertion {view slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set sum 0.0
  foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path" $text]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template values
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]+)"} $text -> index
    set slews  [split $index ,]
    set delays [split $values ,]
    set delay  [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low   [lindex $slews [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
        set delay [expr {[lindex $delays [expr {$i - 1}]] * (1 - $share) + [lindex $delays $i] * $share}]
        break
      }
    }
    set sum [expr {$sum + $delay}]
  }
  return [expr {$sum / 2.0}]
}

# The pipe's mean flop arrival less that midpoint, from the file written
# beside the views
proc view_mean_offset {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_offset_ps\s+([-0-9.]+)} $text -> offset]} {
    error "no mean_offset_ps in $file"
  }
  return $offset
}
