# =============================================================================
# picture.tcl           Picture of a level's layout
# =============================================================================

# Environment: LAYOUT_DEF, LEVEL_CONFIG, PICTURE, and optionally EXTRA_LEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set text [read [set channel [open $::env(LEVEL_CONFIG)]]]
close $channel
foreach lef [regexp -all -inline {\S+\.lef} [string map [list {$(PLATFORM_DIR)} $platform] $text]] {
  if {[file exists $lef]} {
    read_lef $lef
  }
}
if {[info exists ::env(EXTRA_LEF)]} {
  read_lef $::env(EXTRA_LEF)
}
read_def $::env(LAYOUT_DEF)

# About 1,000 pixels wide
# The engine's M8 and M9 straps cover nearly the whole die, so the picture
# leaves those layers and their vias out
set hidden {}
foreach layer {V7 M8 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0}] {*}$hidden $::env(PICTURE)
