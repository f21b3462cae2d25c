# Share of flip-flops behind clock gates

set check_name gating
source [file join [file dirname [info script]] checks_common.tcl]

set limit_pct 90.0

read_layout

# Walk back from a clock net through buffers and inverters
# A flop counts as gated when the walk ends on an integrated clock gate.
# It ends anywhere else (a port, other logic, a register) as ungated.
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set result "undriven"
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set result "gate [get_full_name $cell]"
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set result [clock_source [get_nets -of_objects $input]]
    } else {
      set result "cell [get_property $cell ref_name]"
    }
  } elseif {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]] > 0} {
    set result "port [get_full_name [get_ports -of_objects $net -filter {direction == input}]]"
  }
  set source_of($net) $result
  return $result
}

set flops [register_cells -edge_triggered]
if {[llength $flops] == 0} {
  check_fail "no flip-flop in the design"
}
puts "$check_name: [llength $flops] flip-flops"

# Sort flops by what drives their clock
set gated 0
array set ungated {}
foreach flop $flops {
  set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    check_fail "[get_full_name $flop] has no single clock pin"
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    set source "undriven"
  } else {
    set source [clock_source $net]
  }
  if {[string match "gate *" $source]} {
    incr gated
  } else {
    incr ungated($source)
  }
}

# List ungated flops by source
# Spare flops are counted like the others: they hang ungated on the clock root until a fix takes them.
foreach source [lsort [array names ungated]] {
  puts "$check_name: $ungated($source) flops clocked from $source without a gate"
}
set spare_flops [llength [lsearch -all -glob [lmap flop $flops {get_full_name $flop}] spare_c*]]
puts "$check_name: $spare_flops spare flops among the flops, counted as ungated"
set share [expr {100.0 * $gated / [llength $flops]}]
puts [format "%s: %d of %d flops behind clock gates (%.1f%%), limit %.0f%%" $check_name $gated [llength $flops] $share $limit_pct]

if {$share < $limit_pct} {
  check_fail [format "%.1f%% of flops behind clock gates, below %.0f%%" $share $limit_pct]
}
check_pass
