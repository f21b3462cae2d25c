# Idle against full-load power

set check_name power
source [file join [file dirname [info script]] checks_common.tcl]
package require json

set limit_pct 15.0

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

# Hash the layout that both sign-off runs must have read
set def [input_files CHECK_DEF]
run_step "hash $def" {
  set layout_hash [lindex [exec sha256sum $def] 0]
}

# Read the power check of the sign-off run on each window
# The sign-off command measures each window in a run of its own (the configuration's window variable),
# so both runs must show the same layout, corner and mode before their figures are compared.
foreach mode {full idle} {
  set file [input_files CHECK_[string toupper $mode]_REPORT]
  run_step "read $file" {
    set handle [open $file]
    set report($mode) [json::json2dict [read $handle]]
    close $handle
  }
  if {![dict exists $report($mode) checks power status]} {
    check_fail "$file holds no power check"
  }
  set power [dict get $report($mode) checks power]
  if {[dict get $power status] ne "pass"} {
    check_fail "the power check in $file did not pass"
  }

  # Match the counted window to the workload run's figures
  set from ""
  foreach note [dict get $power notes] {
    regexp {activity is counted from ([0-9.]+) to ([0-9.]+) ns} $note -> from to
  }
  if {$from eq ""} {
    check_fail "$file does not state the window of its activity"
  }
  if {abs($from - $figure(${mode}_start_ns)) > 1.0 || abs($to - $figure(${mode}_end_ns)) > 1.0} {
    check_fail "$file counts activity from $from to $to ns, not over the $mode window ($figure(${mode}_start_ns) to $figure(${mode}_end_ns) ns)"
  }
  puts [format "%s: %s window %.0f to %.0f ns, from %s" $check_name $mode $from $to $file]

  set basis($mode) ""
  foreach item [dict get $power items] {
    if {[dict get $item name] eq "total"} {
      regexp {mW on (.*)$} [dict get $item text] -> basis($mode)
    }
  }
  if {$basis($mode) eq ""} {
    check_fail "$file does not name the run, mode and corner of its power"
  }

  if {![dict exists $report($mode) inputs $def]} {
    check_fail "$file does not list $def among its inputs"
  }
  if {[dict get $report($mode) inputs $def] ne $layout_hash} {
    check_fail "$file was made from another version of $def"
  }

  foreach name {power sequential_power combinational_power clock_power macro_power pad_power} {
    if {![dict exists $power figures ${name}_mw value]} {
      check_fail "$file has no figure ${name}_mw"
    }
    set value($mode,$name) [dict get $power figures ${name}_mw value]
  }
}

# Compare the runs' inputs, file by file
if {$basis(full) ne $basis(idle)} {
  check_fail "full load was measured on $basis(full), but idle on $basis(idle)"
}
dict for {path hash} [dict get $report(full) inputs] {
  if {[dict exists $report(idle) inputs $path] && [dict get $report(idle) inputs $path] ne $hash} {
    check_fail "the two runs read different versions of $path"
  }
}

# Split each total into standard cells and macros
foreach mode {full idle} {
  set cells($mode) [expr {$value($mode,sequential_power) + $value($mode,combinational_power) + $value($mode,clock_power)}]
  set sum [expr {$cells($mode) + $value($mode,macro_power) + $value($mode,pad_power)}]
  if {abs($sum - $value($mode,power)) > 0.001 * $value($mode,power) + 1e-6} {
    check_fail [format "the %s groups add up to %.3f mW, not to the total of %.3f mW" $mode $sum $value($mode,power)]
  }
  puts [format "%s: %s %.3f mW on %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
    $check_name $mode $value($mode,power) $basis($mode) $cells($mode) $value($mode,sequential_power) \
    $value($mode,combinational_power) $value($mode,clock_power) $value($mode,macro_power)]
}

if {$cells(full) <= 0.0} {
  check_fail "full-load standard-cell power is zero"
}
set ratio [expr {100.0 * $cells(idle) / $cells(full)}]
puts [format "%s: idle is %.1f%% of full load in all, with the macros" $check_name [expr {100.0 * $value(idle,power) / $value(full,power)}]]
puts [format "%s: idle standard cells are %.1f%% of full load, limit %.0f%%" $check_name $ratio $limit_pct]

if {$ratio > $limit_pct} {
  check_fail [format "idle standard-cell power is %.1f%% of full load, above %.0f%%" $ratio $limit_pct]
}
check_pass
