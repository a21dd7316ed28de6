# =============================================================================
# macros.tcl            Pipe table macros by lane and way
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_xl core_yl core_xh core_yh
set channel $::env(LOOKUP_CHANNEL)
set halo    $::env(MACRO_HALO)

# Macro pins lie on the west edge in R0, so MY turns them east. Locations
# snap to the site width in x and the M4 pitch in y, which keeps pins on track.
proc place_on_grid {inst x y orient} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Table macros by lane: {lane kind way} -> instance
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_lane(\d)\W.*u_(up|dn)_way(\d)\W} [$inst getName] -> lane kind way]} {
    set table($lane,$kind,$way) $inst
  } elseif {[regexp {u_lane(\d)\W.*u_path\W} [$inst getName] -> lane]} {
    set path($lane) $inst
    lappend lanes $lane
  }
}

set way_width   [expr {[[$table(0,up,0) getMaster] getWidth] / double($dbu)}]
set way_height  [expr {[[$table(0,up,0) getMaster] getHeight] / double($dbu)}]
set path_width  [expr {[[$path(0) getMaster] getWidth] / double($dbu)}]

# -----------------------------------------------------------------------------
# Table blocks
# -----------------------------------------------------------------------------

# Each lane's tables form a block at its outer edge (lane 0 west, lane 1
# east). The four ways stand in a row on the south core edge, uplink then
# downlink, each pair facing its lookup channel, way 0 outside. A row keeps
# the pipe one way high, which its 1.2:1 outline at 63% needs.
#
# The path table stands in the north corner of the block's outer edge, its
# pins toward the lane's confirm and build logic. Above the ways it would
# leave only M6 for the lookup logic's wiring east to the datapath, which
# overflowed at global route (run R07), and under it the channels would have
# no exit.
set offsets [list \
  up,0 0 \
  up,1 [expr {$way_width + $channel}] \
  dn,0 [expr {2 * $way_width + $channel + 2 * $halo}] \
  dn,1 [expr {3 * $way_width + 2 * $channel + 2 * $halo}]]
set path_height [expr {[[$path(0) getMaster] getHeight] / double($dbu)}]
set path_y      [expr {$core_yh - $path_height}]

foreach lane $lanes {
  foreach {way offset} $offsets {
    set facing_east [expr {[lindex [split $way ,] 1] == 0}]
    if {$lane == 0} {
      set x [expr {$core_xl + $offset}]
      set orient [expr {$facing_east ? "MY" : "R0"}]
    } else {
      set x [expr {$core_xh - $offset - $way_width}]
      set orient [expr {$facing_east ? "R0" : "MY"}]
    }
    place_on_grid $table($lane,$way) $x $core_yl $orient
  }
  if {$lane == 0} {
    place_on_grid $path($lane) $core_xl $path_y MY
  } else {
    place_on_grid $path($lane) [expr {$core_xh - $path_width}] $path_y R0
  }
}
