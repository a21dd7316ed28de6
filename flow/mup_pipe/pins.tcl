# =============================================================================
# pins.tcl              Pipe pins by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set mid_x [expr {$die_width / 2.0}]

# Lane datapaths run between the table blocks at the outer edges (lane 0
# west, lane 1 east), a row of four ways and two lookup channels wide. The
# lanes share that span equally, each with its pins over its own part.
set way [[ord::get_db] findMaster fakeram_256x128]
set way_width [expr {[$way getWidth] / double($dbu)}]
lassign $::env(CORE_AREA) core_xl core_yl core_xh core_yh
set table_block [expr {4 * $way_width + 2 * $::env(LOOKUP_CHANNEL) + 3 * $::env(MACRO_HALO)}]
set lanes 0
foreach bterm [$block getBTerms] {
  if {[string match rx*_valid [$bterm getName]]} {
    incr lanes
  }
}
set span_start [expr {$core_xl + $table_block}]
set span_end   [expr {$lanes > 1 ? $core_xh - $table_block : $core_xh - 2.0}]
set span_width [expr {($span_end - $span_start) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x1 [expr {$span_start + $lane * $span_width + 1.0}]
  set x2 [expr {$span_start + ($lane + 1) * $span_width - 1.0}]

  # The clock pin keeps the middle of the south edge
  if {$x1 < $mid_x - 0.5 && $x2 > $mid_x + 0.5} {
    set x1 [expr {$mid_x + 1.0}]
  }
  set lane_span($lane) [list $x1 $x2]
}

# Port names of one interface, bus bits from the top down
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary -decreasing $matched]
  }
  return $names
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign $lane_span($lane) x1 x2
  set receive [ports_like [list rx${lane}_ready rx${lane}_valid rx${lane}_sop rx${lane}_eop \
                               rx${lane}_mty* rx${lane}_data* rx${lane}_side*]]
  set_io_pin_constraint -group -order -pin_names $receive -region bottom:$x1-$x2

  set transmit [ports_like [list tx${lane}_ready tx${lane}_valid tx${lane}_sop tx${lane}_eop \
                                tx${lane}_mty* tx${lane}_data* tx${lane}_side*]]
  set_io_pin_constraint -group -order -pin_names $transmit -region top:$x1-$x2
}

# -----------------------------------------------------------------------------
# Clock and reset
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names core_clk -region bottom:[expr {$mid_x - 0.5}]-[expr {$mid_x + 0.5}]

set reset [ports_like {core_rst_n core_rst_done}]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -group -order -pin_names $reset \
  -region right:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]

# -----------------------------------------------------------------------------
# Configuration, table write, acknowledgment: east edge, north end
# -----------------------------------------------------------------------------

set configuration [ports_like {cfg_req_* tbl_wr_* ack_*}]
set_io_pin_constraint -group -order -pin_names $configuration \
  -region right:[expr {$die_height - 62.0}]-[expr {$die_height - 4.0}]

# -----------------------------------------------------------------------------
# Test: east edge, south end
# -----------------------------------------------------------------------------

set test [ports_like {scan_en scan_mode scan_in* scan_out* mbist_*}]
set_io_pin_constraint -group -order -pin_names $test -region right:4-58

# Right-edge pins use M6, which also crosses a second lane's table block above
# the macros' M1 to M4 obstruction. South and north pins use M3 alone: in the
# top's mirrored copies an M3 pin stays on an M3 track, since the pipe's width
# is an odd number of half M3 pitches, but an M5 pin falls between tracks and
# has no access point.
place_pins -hor_layers M6 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

# Fixed, so that later pin placement leaves them
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
