# Clock tree skew and insertion delay

set check_name clock_tree
source [file join [file dirname [info script]] checks_common.tcl]

set skew_limit_ps 30.0
set insertion_limit_ps 350.0
set clock_names {clk cfg_clk}
if {[info exists env(CHECK_CLOCKS)]} {
  set clock_names $env(CHECK_CLOCKS)
}

read_layout
read_timing

# Measure the tree as built, so drop the on-chip variation derates that the SDC sets
unset_timing_derate

proc picoseconds {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# Report utilization after the tree
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set micron [$block getDbUnitsPerMicron]
puts [format "%s: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $check_name \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {$cell_area / $micron / $micron}] [expr {$macro_area / $micron / $micron}] [expr {$core_area / $micron / $micron}]]

# Collect the latest rising arrival at each clock pin
run_step "time the clock network" {
  report_clock_latency -clocks [all_clocks] > /dev/null
}
array set sinks {}
foreach register [register_cells] {
  foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      lappend sinks([get_property $clock name]) [list [picoseconds [get_property $pin arrival_max_rise]] [get_full_name $pin]]
    }
  }
}
array set macro_sinks {}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      lappend macro_sinks([get_property $clock name]) [picoseconds [get_property $pin arrival_max_rise]]
    }
  }
}

# Judge each clock against the targets
set failures {}
foreach name $clock_names {
  if {[llength [get_clocks -quiet $name]] == 0} {
    check_fail "clock $name is not defined by the SDC"
  }
  if {![info exists sinks($name)]} {
    check_fail "clock $name reaches no register"
  }
  set ordered [lsort -real -index 0 $sinks($name)]
  lassign [lindex $ordered 0] earliest earliest_pin
  lassign [lindex $ordered end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %s %d register sinks, insertion %.1f to %.1f ps, skew %.1f ps" $check_name $name [llength $ordered] $earliest $latest $skew]
  puts "$check_name: $name earliest $earliest_pin, latest $latest_pin"
  puts "$check_name: $name [llength [lsearch -all -glob [lmap sink $sinks($name) {lindex $sink 1}] spare_c*]] spare flop sinks counted in the skew"
  if {[info exists macro_sinks($name)]} {
    set macro_ordered [lsort -real $macro_sinks($name)]
    puts [format "%s: %s %d macro clock pins, insertion %.1f to %.1f ps (not in the skew)" $check_name $name [llength $macro_ordered] [lindex $macro_ordered 0] [lindex $macro_ordered end]]
  }
  if {$skew > $skew_limit_ps} {
    lappend failures [format "%s skew %.1f ps above %.0f ps" $name $skew $skew_limit_ps]
  }
  if {$latest > $insertion_limit_ps} {
    lappend failures [format "%s insertion %.1f ps above %.0f ps" $name $latest $insertion_limit_ps]
  }
}

if {[llength $failures] > 0} {
  check_fail [join $failures ", "]
}
check_pass
