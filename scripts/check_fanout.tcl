# Register fanout on the routed block

set check_name fanout
source [file join [file dirname [info script]] checks_common.tcl]

set limit 32
if {[info exists env(CHECK_FANOUT_LIMIT)]} {
  set limit $env(CHECK_FANOUT_LIMIT)
}

read_layout

# Count every input pin and output port on a register's output net. Clock,
# scan and macro pins count like any other load.
set registers [register_cells]
if {[llength $registers] == 0} {
  check_fail "no flip-flop or latch in the design"
}
puts "$check_name: [llength $registers] registers"

set worst_count 0
set worst_pin ""
set over {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > $worst_count} {
      set worst_count $loads
      set worst_pin [get_full_name $pin]
    }
    if {$loads > $limit} {
      lappend over [list $loads [get_full_name $pin] [get_full_name $net]]
    }
  }
}

# List offenders
foreach item [lsort -integer -decreasing -index 0 $over] {
  lassign $item loads pin net
  puts "$check_name: $pin drives $loads loads on $net"
}
puts "$check_name: largest register fanout $worst_count ($worst_pin), limit $limit"
puts "$check_name: spare flops drive no net, and spare tie cells are not registers"

if {[llength $over] > 0} {
  check_fail "[llength $over] register outputs drive more than $limit loads, worst $worst_count at $worst_pin"
}
check_pass
