# =============================================================================
# check_spares.tcl      Spare groups: contents, places, ties and reach
# =============================================================================

# Environment: SPARE_LAYOUT (a DEF, or a database of the layout tool, which
# alone records dont_touch), LEVEL_CONFIG (the level's config.mk), and
# optionally EXTRA_LEF (abstracts of hardened blocks).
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

# The first few names of a list, for a verdict line
proc first_of {items} {
  return [expr {[llength $items] ? ": [lrange $items 0 4]" : ""}]
}

proc setting {name} {
  global config
  if {![dict exists $config $name]} {
    error "check_spares: $name is not set in $::env(LEVEL_CONFIG)"
  }
  return [dict get $config $name]
}

set config {}
set text [read [set channel [open $::env(LEVEL_CONFIG)]]]
close $channel
regsub -all {\\\n} $text " " text
foreach line [split $text "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set value [string map [list {$(PLATFORM_DIR)} $platform {$(PROJECT_ROOT)} [pwd]] $value]
    dict set config $name [regsub -all {\s+} $value " "]
  }
}
set pitch     [setting SPARE_PITCH]
set reach     [setting SPARE_REACH]
set tolerance [setting SPARE_TOLERANCE]
set halo      [setting MACRO_HALO]

source [file dirname [info script]]/spare_group.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

set layout $::env(SPARE_LAYOUT)
set database [string match *.odb $layout]
if {$database} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [concat [setting ADDITIONAL_LEFS] [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : {}}]] {
    if {[string match *.lef $lef] && [file exists $lef]} {
      read_lef $lef
    }
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Groups and masters
# -----------------------------------------------------------------------------

set points [spare_grid $block $pitch $halo]
set expected {}
foreach point $points {
  set group [lindex $point 0]
  dict set expected spare_g${group}_tie $::spare_tie
  foreach {kind master count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      dict set expected spare_g${group}_$kind$index $master
    }
  }
}

set found {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_} [$inst getName]]} {
    dict set found [$inst getName] $inst
  }
}

set missing {}
set resized {}
dict for {name master} $expected {
  if {![dict exists $found $name]} {
    lappend missing $name
  } elseif {[[[dict get $found $name] getMaster] getName] ne $master} {
    lappend resized "$name [[[dict get $found $name] getMaster] getName]"
  }
}
set extra {}
dict for {name inst} $found {
  if {![dict exists $expected $name]} {
    lappend extra $name
  }
}
set group_size [expr {[dict size $expected] / max(1, [llength $points])}]
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[llength $points] groups of $group_size cells on the grid, [llength $missing] missing[first_of $missing], [llength $extra] unplanned[first_of $extra]"
verdict [expr {[llength $resized] == 0}] \
  "spare masters as built, [llength $resized] changed[first_of $resized]"

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# Each cell's centre within SPARE_TOLERANCE of its group's grid point
set moved 0
set largest 0.0
set area 0.0
foreach point $points {
  lassign $point group x y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {name inst} $found {
    if {![string match spare_g${group}_* $name]} {
      continue
    }
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [um [expr {hypot($center_x - $x, $center_y - $y)}]]
    set largest [expr {max($largest, $distance)}]
    if {$distance > $tolerance || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      incr moved
      if {$moved <= 5} {
        puts [format "      %s %.1f um from its grid point, %s" $name $distance [$inst getPlacementStatus]]
      }
    }
    set sum_x [expr {$sum_x + $center_x}]
    set sum_y [expr {$sum_y + $center_y}]
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$count} {
    set centre($group) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
verdict [expr {$moved == 0}] \
  [format "spares placed within %s um of their grid points (%d beyond, largest %.1f um)" $tolerance $moved $largest]

# -----------------------------------------------------------------------------
# Ties and outputs
# -----------------------------------------------------------------------------

# Every input on the group's own tie net, which holds nothing else; every
# output open. Clock and scan nets are then out of reach.
set untied   {}
set foreign  {}
set driven   {}
set inputs   0
set outputs  0
foreach point $points {
  set group [lindex $point 0]
  set tie_name spare_g${group}_tie
  if {![dict exists $found $tie_name]} {
    continue
  }
  set net [[dict get $found $tie_name] findITerm L]
  set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
  if {$net eq "NULL"} {
    lappend untied "$tie_name/L"
    continue
  }
  if {[$net getSigType] ni {SIGNAL TIEOFF} || [llength [$net getBTerms]]} {
    lappend foreign "[$net getName] [$net getSigType]"
  }
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![string match spare_g${group}_* $owner] || ($owner ne $tie_name && ![$iterm isInputSignal])} {
      lappend foreign "$owner/[[$iterm getMTerm] getName]"
    }
  }
  dict for {name inst} $found {
    if {![string match spare_g${group}_* $name] || $name eq $tie_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
        if {[$iterm getNet] ne $net} {
          lappend untied "$name/[$mterm getName]"
        }
      } else {
        incr outputs
        if {[$iterm getNet] ne "NULL"} {
          lappend driven "$name/[$mterm getName] [[$iterm getNet] getName]"
        }
      }
    }
  }
}
verdict [expr {[llength $untied] == 0}] \
  "$inputs spare inputs, clock pins included, on their group's tie-low net, [llength $untied] not[first_of $untied]"
verdict [expr {[llength $foreign] == 0}] \
  "tie nets hold only their group, off clock and scan, [llength $foreign] foreign pins[first_of $foreign]"
verdict [expr {[llength $driven] == 0}] \
  "$outputs spare outputs open, [llength $driven] connected[first_of $driven]"

# -----------------------------------------------------------------------------
# dont_touch
# -----------------------------------------------------------------------------

if {!$database} {
  puts "INFO  dont_touch is not written to DEF; the check on the stage database judges it"
} else {
  set loose {}
  dict for {name inst} $found {
    if {![$inst isDoNotTouch]} {
      lappend loose $name
    }
    if {[string match *_tie $name] && [[$inst findITerm L] getNet] ne "NULL" &&
        ![[[$inst findITerm L] getNet] isDoNotTouch]} {
      lappend loose "[[[$inst findITerm L] getNet] getName] (net)"
    }
  }
  verdict [expr {[llength $loose] == 0}] \
    "spare cells and tie nets dont_touch, [llength $loose] not[first_of $loose]"
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Row points every 2 um, and each row's ends, outside the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set step [expr {2 * $dbu}]
set farthest 0.0
set far_point {}
set samples 0
if {[array size centre]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend xs $x
    }
    lappend xs [$box xMax]
    foreach x $xs {
      set inside 0
      foreach macro $macros {
        if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      incr samples
      set nearest {}
      foreach {group location} [array get centre] {
        set distance [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_point [format "(%.1f, %.1f)" [um $x] [um $y]]
      }
    }
  }
}
set farthest [um $farthest]
verdict [expr {$samples > 0 && $farthest <= $reach}] \
  [format "every row point within %s um of a group: farthest %.1f um at %s, %d points" \
     $reach $farthest $far_point $samples]

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

puts "FIGURE spare_groups [llength [array names centre]]"
puts "FIGURE spare_cells [dict size $found]"
puts [format "FIGURE spare_area_um2 %.2f" $area]
puts [format "FIGURE spare_largest_move_um %.2f" $largest]
puts [format "FIGURE spare_max_distance_um %.2f" $farthest]
puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
