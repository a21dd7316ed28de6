# =============================================================================
# port_timing.tcl       The engine's own share at each port, from its timing
#                       view or from flat timing, at one corner
# =============================================================================

# Environment: PORT_SOURCE (view or flat), PORT_CORNER (SS or FF),
# INTEGRATION_SDC, OUT_CSV, FLOW_HOME, and
#   view: VIEW_LIB (the engine's Liberty view of that corner), ENGINE_NETLIST
#   flat: ENGINE_NETLIST, PIPE_NETLIST, ENGINE_SPEF, PIPE_SPEF
#
# Both sources are read under one wrapper, mup_chip, with the engine as
# u_mup_engine, and take the integration constraints' clocks, uncertainties
# and functional-mode case values. The constraints' budgets and exceptions
# are the chip's side of each port and are left out: each engine input is
# driven from its wrapper port at 0 ps against its clock, and each engine
# output is captured at its wrapper port at 0 ps. The slack of each port is
# then the engine's own share, which the view models and flat timing
# measures, so the two can be set side by side port by port.
#
# The view takes its on-chip variation from the integration constraints
# alone, as a chip would. Flat timing takes the engine's own derates, as
# sign-off's flat reading does. PORT_SDC_DERATE=0 leaves the integration
# constraints' derates out, to show what they add.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set engine   u_mup_engine
set pipes    {u_pipe0 u_pipe1 u_pipe2 u_pipe3}

proc fail {message} {
  puts "FAIL  $message"
  puts "CHECK FAIL"
  exit 1
}

foreach name {PORT_SOURCE PORT_CORNER INTEGRATION_SDC OUT_CSV ENGINE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set source $::env(PORT_SOURCE)
set corner $::env(PORT_CORNER)
if {$source ni {view flat}} {
  fail "PORT_SOURCE $source is neither view nor flat"
}
if {$corner ni {SS FF}} {
  fail "PORT_CORNER $corner is neither SS nor FF"
}
set inputs [list INTEGRATION_SDC ENGINE_NETLIST]
if {$source eq "view"} {
  lappend inputs VIEW_LIB
} else {
  lappend inputs PIPE_NETLIST ENGINE_SPEF PIPE_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name: no file"
  }
}

# -----------------------------------------------------------------------------
# Wrapper
# -----------------------------------------------------------------------------

# The wrapper's ports carry the engine's names and widths, from the
# engine's netlist
set channel [open $::env(ENGINE_NETLIST)]
set netlist [read $channel]
close $channel
if {![regexp {module mup_engine \((.*?)\);} $netlist -> header]} {
  fail "no module mup_engine in $::env(ENGINE_NETLIST)"
}
set ports {}
set declarations {}
set end [string first "endmodule" $netlist]
foreach {line kind range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} \
    [string range $netlist 0 $end]] {
  lappend ports $name
  lappend declarations "  $kind $range $name;"
}
if {[llength $ports] != [llength [split [string map {" " "" "\n" ""} $header] ,]]} {
  fail "the port declarations of mup_engine do not match its header"
}
set out_dir [file dirname $::env(OUT_CSV)]
file mkdir $out_dir
set wrapper $out_dir/mup_chip_$source.v
set channel [open $wrapper w]
puts $channel "module mup_chip ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  mup_engine $engine ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $channel "endmodule"
close $channel
unset netlist

# -----------------------------------------------------------------------------
# Libraries and netlists, one corner
# -----------------------------------------------------------------------------

if {$source eq "view"} {
  read_liberty $::env(VIEW_LIB)
  read_verilog $wrapper
  link_design mup_chip
} else {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(PIPE_NETLIST)
  read_verilog $::env(ENGINE_NETLIST)
  read_verilog $wrapper
  link_design -hier mup_chip
  foreach pipe $pipes {
    set cell [get_cells -quiet $engine/$pipe]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
      fail "$engine/$pipe is not linked to a pipe netlist"
    }
  }
  read_spef -path $engine $::env(ENGINE_SPEF)
  foreach pipe $pipes {
    read_spef -path $engine/$pipe $::env(PIPE_SPEF)
  }
}

# -----------------------------------------------------------------------------
# Integration constraints without the chip's side
# -----------------------------------------------------------------------------

# The constraints are read whole, with the commands that set budgets and
# exceptions turned into counters for that read only. Their derates are
# counted and kept.
set left_out {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path}
if {[info exists ::env(PORT_SDC_DERATE)] && !$::env(PORT_SDC_DERATE)} {
  lappend left_out set_timing_derate
}
set skipped [dict create]
set sdc_derates 0
set MUP_MODE func
set MUP_INSTANCE $engine
foreach command $left_out {
  rename $command __kept_$command
  proc $command {args} "dict incr ::skipped $command"
}
if {"set_timing_derate" ni $left_out} {
  rename set_timing_derate __kept_set_timing_derate
  proc set_timing_derate {args} {
    incr ::sdc_derates
    uplevel 1 [list __kept_set_timing_derate {*}$args]
  }
}
set status [catch {source $::env(INTEGRATION_SDC)} message]
if {"set_timing_derate" ni $left_out} {
  lappend left_out set_timing_derate
}
foreach command $left_out {
  rename $command {}
  rename __kept_$command $command
}
if {$status} {
  fail "integration constraints: $message"
}
foreach clock {core_clk tck} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "no clock $clock after the integration constraints"
  }
}
set_propagated_clock [all_clocks]

# Flat: on-chip variation as the engine's own constraints state it, 5% each
# way on every cell and net delay and 10% on the pipe's single-view macros
if {$source eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  }
}

# -----------------------------------------------------------------------------
# Probes at the wrapper's ports
# -----------------------------------------------------------------------------

# Each port's clock: the TAP's ports on tck, every other on core_clk
proc port_class {name} {
  foreach {class patterns} {
    lane_in   {rx*_valid rx*_sop rx*_eop rx*_mty* rx*_data* rx*_side*}
    lane_out  {tx*_valid tx*_sop tx*_eop tx*_mty* tx*_data* tx*_side*}
    tx_ready  {tx*_ready}
    rx_ready  {rx*_ready}
    scan      {scan_in* scan_out* scan_en}
    tap       {tms tdi tdo trst_n}
    reset     {core_rst_n}
    clock     {core_clk tck}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return other
}

set probed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set class [port_class [regsub {\[\d+\]$} $name ""]]
  if {$class eq "clock"} {
    continue
  }
  if {$class eq "other"} {
    fail "port $name belongs to no class"
  }
  set clock [expr {$class eq "tap" ? "tck" : "core_clk"}]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock $clock $port
  } else {
    fail "port $name is $direction"
  }
  lappend probed [list $port $name $class $clock $direction]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Worst slack through one port, or NA where no path through it is timed
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![finite $slack]} {
    return NA
  }
  return [format %.2f $slack]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set channel [open $::env(OUT_CSV) w]
puts $channel "port,class,clock,direction,setup_ps,hold_ps"
set timed 0
foreach row $probed {
  lassign $row port name class clock direction
  set setup [port_slack $port max]
  set hold  [port_slack $port min]
  if {$setup ne "NA" || $hold ne "NA"} {
    incr timed
  }
  puts $channel [join [list $name $class $clock $direction $setup $hold] ,]
}
close $channel
set left_out_counts [join [lmap {command count} $skipped {string cat $command " " $count}] ", "]
puts "port timing: $source at $corner, [llength $probed] ports, $timed timed, budgets and exceptions left out:\
  $left_out_counts; derates from the integration constraints: $sdc_derates"
if {!$timed} {
  fail "no port timed"
}
# Full paths of the ports named in PORT_REPORT, for tracing a difference
if {[info exists ::env(PORT_REPORT)] && $::env(PORT_REPORT) ne ""} {
  set paths [file rootname $::env(OUT_CSV)]_paths.txt
  set channel [open $paths w]
  puts $channel "Paths of [join $::env(PORT_REPORT) {, }] from the $source at $corner"
  close $channel
  foreach name $::env(PORT_REPORT) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "PORT_REPORT: no port $name"
    }
    set kind [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks $kind $port -path_delay $side -fields {slew cap input_pins} -digits 2 >> $paths
    }
  }
}

puts "CHECK PASS"
