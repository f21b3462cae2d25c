# Idle against full-load power

set check_name power
source [file join [file dirname [info script]] checks_common.tcl]

set limit_pct 15.0
set macro_mw 3.0
set scope replica_subtractor_tb/dut
if {[info exists env(CHECK_ACTIVITY_SCOPE)]} {
  set scope $env(CHECK_ACTIVITY_SCOPE)
}

# Read the windows that the workload run printed
set log [input_files CHECK_WORKLOAD_LOG]
set handle [open $log]
set text [read $handle]
close $handle
foreach name {full_start_ns full_end_ns idle_start_ns idle_end_ns} {
  if {![regexp -line "^FIGURE $name (\[0-9.\]+)\\s*$" $text -> figure($name)]} {
    check_fail "$log has no FIGURE $name"
  }
}
set window(full) [expr {$figure(full_end_ns) - $figure(full_start_ns)}]
set window(idle) [expr {$figure(idle_end_ns) - $figure(idle_start_ns)}]
foreach mode {full idle} {
  if {$window($mode) <= 0} {
    check_fail "the $mode window of $log is empty"
  }
  puts [format "%s: %s window %.0f ns" $check_name $mode $window($mode)]
}

set activity(full) [input_files CHECK_FULL_ACTIVITY]
set activity(idle) [input_files CHECK_IDLE_ACTIVITY]

read_layout
read_timing

# Clock ports keep the activity of their clock definition
proc is_clock_source {port} {
  foreach clock [all_clocks] {
    if {[lsearch -exact [get_property $clock sources] $port] >= 0} {
      return 1
    }
  }
  return 0
}

# Annotate the driver of every net listed under the scope
# The simulator writes activity for nets, but the timer looks activity up
# by pin, so each net's figures are set on its driving pin or input port.
proc annotate {file} {
  global scope check_name annotated annotated_ports drivers input_ports
  set seconds_per_unit [sta::time_ui_sta 1.0]
  set handle [open $file]
  set path {}
  set in_nets 0
  set duration ""
  set seconds_per_tick ""
  set count 0
  set annotated {}
  set annotated_ports {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+([0-9.eE+]+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us|ms|s)\)} $line -> number unit]} {
      set scale [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0} $unit]
      set seconds_per_tick [expr {$number * $scale}]
      continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path $name
      continue
    }
    if {$line eq "(NET" || $line eq "(PORT"} {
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
    if {!$in_nets || [join $path /] ne $scope} {
      continue
    }
    if {![regexp {^\((\S+)\s+(.*)\)$} $line -> name figures]} {
      continue
    }
    if {$duration eq "" || $seconds_per_tick eq ""} {
      close $handle
      check_fail "$file has no DURATION or TIMESCALE ahead of its nets"
    }
    set high 0
    set low 0
    set toggles 0
    regexp {\(T1\s+([0-9]+)\)} $figures -> high
    regexp {\(T0\s+([0-9]+)\)} $figures -> low
    regexp {\(TC\s+([0-9]+)\)} $figures -> toggles
    set key [string map {\\ ""} $name]
    set pins {}
    set ports {}
    if {[dict exists $drivers $key]} {
      set pins [dict get $drivers $key]
    } elseif {[dict exists $input_ports $key]} {
      set ports [dict get $input_ports $key]
    } else {
      continue
    }
    set density [expr {$toggles / ($duration * $seconds_per_tick / $seconds_per_unit)}]
    set duty [expr {$high + $low > 0 ? double($high) / ($high + $low) : 0.5}]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
      lappend annotated {*}$pins
    }
    if {[llength $ports] > 0} {
      set_power_activity -input_ports $ports -density $density -duty $duty
      lappend annotated_ports {*}$ports
    }
    incr count
  }
  close $handle
  if {$count == 0} {
    check_fail "$file holds no net under $scope"
  }
  return [list $count [expr {$duration * $seconds_per_tick * 1e9}]]
}

# Map each net and input port to the pins that take its activity
# Names are compared without escapes, because the simulator and the layout escape bus bits differently.
run_step "map net drivers" {
  set drivers [dict create]
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pins] > 0} {
      dict set drivers [string map {\\ ""} [get_full_name $net]] $pins
    }
  }
  set input_ports [dict create]
  foreach port [all_inputs] {
    set name [string map {\\ ""} [get_full_name $port]]
    if {![is_clock_source $port] && ![dict exists $drivers $name]} {
      dict set input_ports $name $port
    }
  }
}
set driven [expr {[dict size $drivers] + [dict size $input_ports]}]

# List the macros apart at the specification's figure
set macros {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend macros $cell
  }
}
foreach cell $macros {
  puts [format "%s: macro %s (%s) counted at %.1f mW" $check_name [get_full_name $cell] [get_property $cell ref_name] $macro_mw]
}

# Compute standard-cell power in each window
foreach mode {full idle} {
  run_step "annotate the $mode window" {
    lassign [annotate $activity($mode)] nets covered_ns
  }
  puts [format "%s: %s activity on %d of %d driven nets, %.0f ns" $check_name $mode $nets $driven $covered_ns]
  if {$nets < 0.95 * $driven} {
    check_fail "$activity($mode) covers $nets of $driven driven nets under $scope"
  }
  if {abs($covered_ns - $window($mode)) > 0.01 * $window($mode) + 2.0} {
    check_fail [format "%s covers %.0f ns, but the %s window is %.0f ns" $activity($mode) $covered_ns $mode $window($mode)]
  }

  run_step "compute $mode power" {
    set groups [sta::design_power [sta::cmd_scene]]
  }

  # Hold the groups (total, sequential, combinational, clock, macro, pad) to their sum
  if {[llength $groups] != 24} {
    check_fail "the power report has [llength $groups] figures, not 24"
  }
  set sum 0.0
  foreach index {7 11 15 19 23} {
    set sum [expr {$sum + [lindex $groups $index]}]
  }
  if {abs($sum - [lindex $groups 3]) > 0.01 * abs([lindex $groups 3]) + 1e-12} {
    check_fail "the power groups do not add up to the total"
  }
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  set cells($mode) [expr {1e3 * ($total - $macro - $pad)}]
  puts [format "%s: %s load standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f), macros by Liberty %.3f mW" \
    $check_name $mode $cells($mode) [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
    [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * ([lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22])}] [expr {1e3 * $macro}]]

  unset_power_activity -pins $annotated
  if {[llength $annotated_ports] > 0} {
    unset_power_activity -input_ports $annotated_ports
  }
}

if {$cells(full) <= 0.0} {
  check_fail "full-load standard-cell power is zero"
}
set ratio [expr {100.0 * $cells(idle) / $cells(full)}]
puts [format "%s: full load %.3f mW, idle %.3f mW, %d macros at %.1f mW each (%.1f mW) not counted" \
  $check_name $cells(full) $cells(idle) [llength $macros] $macro_mw [expr {[llength $macros] * $macro_mw}]]
puts [format "%s: idle is %.1f%% of full load, limit %.0f%%" $check_name $ratio $limit_pct]

if {$ratio > $limit_pct} {
  check_fail [format "idle standard-cell power is %.1f%% of full load, above %.0f%%" $ratio $limit_pct]
}
check_pass
