# Power of every instance on a finished database

set check_name power_report
source [file join [file dirname [info script]] checks_common.tcl]

set annotated_limit_pct 95.0
set saif [input_files POWER_SAIF]
set scope replica_subtractor_tb/dut
if {[info exists env(POWER_SCOPE)]} {
  set scope $env(POWER_SCOPE)
}
if {![info exists env(POWER_DIR)] || ![file isdirectory $env(POWER_DIR)]} {
  check_fail "POWER_DIR is not set or is not a folder"
}
set power_dir $env(POWER_DIR)

read_layout
read_timing
set scene [lindex [sta::scenes] 0]

# Annotate the cell pins that the activity file lists by instance
run_step "read $saif, scope $scope" {
  read_saif -scope $scope $saif
}

# Read the net entries of the scope itself
# The simulator writes most nets once at the scope, not on the pins of each cell, and read_saif skips them.
# Every pin on such a net gets the net's toggles and time high, which holds in a run without delays.
set handle [open $saif]
set path {}
set in_nets 0
set duration ""
set line_number 0
array set net_activity {}
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend path [string map {\\ ""} $name]
    continue
  }
  if {$line eq "(NET"} {
    set in_nets 1
    continue
  }
  if {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      set path [lrange $path 0 end-1]
    }
    continue
  }
  if {$in_nets} {
    if {![regexp {^\((\S+)\s+(\(.*\))\)$} $line -> name fields]
        || ![regexp {\(T1 (\d+)\)} $fields -> high] || ![regexp {\(TC (\d+)\)} $fields -> toggles]} {
      close $handle
      check_fail "$saif line $line_number: cannot read \"$line\""
    }
    if {[join $path /] eq $scope} {
      set net_activity([string map {\\ ""} $name]) [list $high $toggles]
    }
  }
}
close $handle
if {$duration eq "" || $duration <= 0} {
  check_fail "$saif has no DURATION"
}
puts [format "%s: %s lasts %.3f ns, %d nets listed at %s" $check_name $saif [expr {$duration / 1000.0}] [array size net_activity] $scope]

# Give the pins of listed nets the activity of their net
# Setting pins one by one takes hours, so they are written as cell entries of a second file and read in one pass.
proc saif_name {name} {
  return [regsub -all {([^A-Za-z0-9_])} $name {\\\1}]
}
set pin_count 0
set by_file 0
set by_net 0
set net_file $power_dir/net_pins.saif
set handle [open $net_file w]
puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $duration)"
foreach element [split $scope /] {
  puts $handle "(INSTANCE [saif_name $element]"
}
foreach net [get_nets *] {
  set name [get_full_name $net]
  foreach pin [get_pins -of_objects $net] {
    incr pin_count
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr by_file
    } elseif {[info exists net_activity($name)]} {
      lassign $net_activity($name) high toggles
      set cell [get_full_name [get_cells -of_objects $pin]]
      puts $handle "(INSTANCE [saif_name $cell]\n(NET\n([saif_name [get_property $pin lib_pin_name]] (T0 [expr {$duration - $high}]) (T1 $high) (TX 0) (TC $toggles))\n)\n)"
    }
  }
}
puts $handle [string repeat ")" [expr {[llength [split $scope /]] + 1}]]
close $handle
run_step "read $net_file" {
  read_saif -scope $scope $net_file
}
foreach net [get_nets *] {
  foreach pin [get_pins -of_objects $net] {
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr by_net
    }
  }
}
set by_net [expr {$by_net - $by_file}]
set annotated_pct [expr {$pin_count > 0 ? 100.0 * ($by_file + $by_net) / $pin_count : 0.0}]
puts [format "%s: annotated %d of %d pins (%.2f%%): %d by instance, %d by net, limit %.0f%%" $check_name \
  [expr {$by_file + $by_net}] $pin_count $annotated_pct $by_file $by_net $annotated_limit_pct]
set handle [open $power_dir/annotation.tsv w]
puts $handle "source\tpins"
puts $handle "instance\t$by_file"
puts $handle "net\t$by_net"
puts $handle "none\t[expr {$pin_count - $by_file - $by_net}]"
puts $handle "duration_ps\t$duration"
close $handle
if {$annotated_pct < $annotated_limit_pct} {
  check_fail [format "only %.2f%% of pins annotated from %s at scope %s, below %.0f%%" $annotated_pct $saif $scope $annotated_limit_pct]
}

# Match each clock's toggle rate in the activity file to its period
foreach clock [all_clocks] {
  set period [expr {[sta::time_ui_sta [get_property $clock period]] * 1e12}]
  foreach port [get_property $clock sources] {
    set density [lindex [get_property $port activity] 0]
    if {$density <= 0} {
      check_fail "clock port [get_full_name $port] does not toggle in $saif"
    }
    set simulated [expr {2.0e12 / $density}]
    puts [format "%s: %s toggles with a %.1f ps period, constrained to %.1f ps" $check_name [get_full_name $port] $simulated $period]
    if {abs($simulated - $period) > 0.01 * $period} {
      check_fail [format "%s runs at %.1f ps in %s, not at its constrained %.1f ps" [get_full_name $port] $simulated $saif $period]
    }
  }
}

# Sort the instances by kind
array set kind {}
foreach register [register_cells] {
  set kind([get_full_name $register]) register
}
set cells [get_cells *]
foreach cell $cells {
  set name [get_full_name $cell]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    set kind($name) macro
  } elseif {[is_physical_only $master] || [catch {get_property $cell liberty_cell} library_cell] || $library_cell eq ""} {
    set kind($name) other
  } elseif {[get_property $cell is_clock_gate]} {
    set kind($name) clock_gate
  } elseif {![info exists kind($name)]} {
    set kind($name) combinational
  }
}

# Mark the buffers and inverters of each clock tree
# The walk follows the clock from its port through buffers, inverters and gates, and stops at any other cell.
set queue {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend queue [get_nets -of_objects $port]
  }
}
array set stops {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set port [get_property $pin lib_pin_name]
    if {$kind($name) eq "clock_gate" && [get_property $pin is_clock]} {
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {$kind($name) eq "combinational" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind($name) clock_buffer
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {$kind($name) in {register macro}} {
      continue
    } else {
      incr stops([get_property $cell ref_name]/$port)
    }
  }
}
foreach stop [lsort [array names stops]] {
  puts "$check_name: the clock walk stops at $stops($stop) pins $stop"
}

# Write the power of each instance
set handle [open $power_dir/cells.tsv w]
puts $handle [join {instance master kind internal_w switching_w leakage_w total_w} \t]
foreach cell $cells {
  set name [get_full_name $cell]
  set power [sta::instance_power $cell $scene]
  if {[llength $power] != 4} {
    check_fail "no power for $name"
  }
  puts $handle [join [list $name [get_property $cell ref_name] $kind($name) {*}$power] \t]
}
close $handle
puts "$check_name: wrote [llength $cells] instances to $power_dir/cells.tsv"
report_power

# Write the connections that the unit walk and the clock branches need
set handle [open $power_dir/pins.tsv w]
puts $handle [join {net instance pin direction clock} \t]
foreach net [get_nets *] {
  set name [get_full_name $net]
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    puts $handle [join [list $name [get_full_name $cell] [get_property $pin lib_pin_name] [get_property $pin direction] \
      [expr {[get_property $pin is_clock] ? 1 : 0}]] \t]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    puts $handle [join [list $name "" [get_full_name $port] [get_property $port direction] 0] \t]
  }
}
close $handle

# Separate the clock pins' internal power of registers and macros
# Every other pin of these cells is held still, so what remains of their internal power is clocking alone.
# A macro with a second clock pin is measured once with each of its clock pins held.
# Reading a pin's activity after a change propagates the whole design again, so every value is read first.
proc hold_pins {pins} {
  foreach pin $pins {
    set_power_activity -pins $pin -density 0 -duty $::saved_duty($pin)
  }
}
proc restore_pins {pins} {
  foreach pin $pins {
    set_power_activity -pins $pin -density [expr {$::saved_density($pin) * 1e-12}] -duty $::saved_duty($pin)
  }
}
set registers {}
set macros {}
set still {}
set first_clocks {}
set second_clocks {}
set partners {}
foreach cell $cells {
  set name [get_full_name $cell]
  if {$kind($name) ni {register macro}} {
    continue
  }
  if {$kind($name) eq "register"} {
    lappend registers $cell
  } else {
    lappend macros $cell
  }
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend still $pin
    }
  }
  if {[llength $clock_pins] == 0 || [llength $clock_pins] > 2} {
    check_fail "$name has [llength $clock_pins] clock pins"
  }
  lappend first_clocks [lindex $clock_pins 0]
  if {[llength $clock_pins] == 2} {
    lappend second_clocks [lindex $clock_pins 1]
    lappend partners [lindex $clock_pins 0]
  }
}
foreach pin [concat $first_clocks $second_clocks $still] {
  lassign [get_property $pin activity] saved_density($pin) saved_duty($pin)
}
run_step "hold the other pins of [llength $registers] registers and [llength $macros] macros" {
  hold_pins $still
  hold_pins $second_clocks
}
foreach pin $first_clocks {
  set pin_internal($pin) [lindex [sta::instance_power [get_cells -of_objects $pin] $scene] 0]
}
run_step "measure the second clock pins of [llength $second_clocks] macros" {
  restore_pins $second_clocks
  hold_pins $partners
}
foreach pin $second_clocks {
  set pin_internal($pin) [lindex [sta::instance_power [get_cells -of_objects $pin] $scene] 0]
}

set handle [open $power_dir/clock_pins.tsv w]
puts $handle [join {instance master kind pin edges_per_s internal_w} \t]
foreach pin [concat $first_clocks $second_clocks] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  puts $handle [join [list $name [get_property $cell ref_name] $kind($name) [get_property $pin lib_pin_name] \
    $saved_density($pin) $pin_internal($pin)] \t]
}
close $handle
puts "$check_name: wrote [llength [concat $first_clocks $second_clocks]] clock pins to $power_dir/clock_pins.tsv"
check_pass
