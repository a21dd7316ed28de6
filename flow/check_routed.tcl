# =============================================================================
# check_routed.tcl      Routed design: placement, wiring, supplies, DRC
# =============================================================================

# Environment: FINAL_DEF, DRC_REPORT (the router's last violation report),
# and optionally EXTRA_LEF (abstracts of hardened blocks).
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  read_lef $::env(EXTRA_LEF)
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Every macro fixed, inside the core, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" ||
      !$inside} {
    lappend illegal [$inst getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend illegal "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict [expr {[llength $illegal] == 0}] \
  "[llength $macros] macros fixed inside the core without overlap[expr {[llength $illegal] ? ": [lrange $illegal 0 9]" : ""}]"

# -----------------------------------------------------------------------------
# Standard-cell placement
# -----------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] "$unplaced instances unplaced"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every instance, macros included, on a supply net
set open_supplies 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {$open_supplies == 0}] "$open_supplies supply pins unconnected $example"

# -----------------------------------------------------------------------------
# Signal wiring
# -----------------------------------------------------------------------------

# A signal or clock net with two or more pins must have wires
set unrouted {}
set routed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK" && $type ne "RESET" && $type ne "SCAN"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
verdict [expr {[llength $unrouted] == 0 && $routed > 0}] \
  "$routed nets routed, [llength $unrouted] unrouted [lrange $unrouted 0 4]"

# -----------------------------------------------------------------------------
# Router violations
# -----------------------------------------------------------------------------

# The router writes its last iteration's markers; a missing report fails
if {![file exists $::env(DRC_REPORT)]} {
  verdict 0 "no router violation report $::env(DRC_REPORT)"
} else {
  set channel [open $::env(DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  verdict [expr {$markers == 0}] "$markers router violations in [file tail $::env(DRC_REPORT)]"
}

if {$failures} {
  puts "check_routed: $failures failed"
  exit 1
}
puts "check_routed: pass"
