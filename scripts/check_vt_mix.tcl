# Threshold-voltage mix of the standard cells

set check_name vt_mix
source [file join [file dirname [info script]] checks_common.tcl]

set limit_pct 35.0

read_layout 0

# Sort cells by the kit's threshold tag
# Fill, decap and tap cells are left out because they have no logic
# function, and macros because they are not standard cells.
array set count {SL 0 L 0 R 0 SRAM 0}
set untagged {}
set physical 0
set macros 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[is_physical_only $master]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> tag]} {
    incr count($tag)
  } else {
    lappend untagged [$master getName]
  }
}

set cells [expr {$count(SL) + $count(L) + $count(R) + $count(SRAM) + [llength $untagged]}]
set spares [llength [lsearch -all -glob [lmap instance [[ord::get_db_block] getInsts] {$instance getName}] spare_c*]]
puts "$check_name: $spares spare and spare tie cells counted with the rest, decaps left out with the fill"
puts "$check_name: $cells standard cells, $physical physical-only cells and $macros macros not counted"
foreach {tag label} {L LVT R RVT SL SLVT SRAM SRAM} {
  if {$cells > 0} {
    puts [format "%s: %-5s %7d  %5.1f%%" $check_name $label $count($tag) [expr {100.0 * $count($tag) / $cells}]]
  }
}

if {[llength $untagged] > 0} {
  check_fail "[llength $untagged] cells carry no threshold tag, such as [lindex [lsort -unique $untagged] 0]"
}
if {$cells == 0} {
  check_fail "no standard cell in the design"
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit_pct} {
  check_fail [format "SLVT is %.1f%% of %d cells, above %.0f%%" $share $cells $limit_pct]
}
puts [format "%s: SLVT share %.1f%%, limit %.0f%%" $check_name $share $limit_pct]
check_pass
