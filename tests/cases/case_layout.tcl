# Layout of a small test netlist

set netlist $env(CASE_NETLIST)
set top $env(CASE_TOP)
set output $env(CASE_OUTPUT)
file mkdir [file dirname $output]

# Read the kit views and the netlist
suppress_message STA 1212
foreach library $env(CHECK_LIBS) {
  read_liberty $library
}
foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $top

# Write the cells unplaced on the outline's die
# The checks that read this case look at connectivity only.
set outline [exec python3 scripts/outline.py tcl $env(OUTLINE)]
set width [dict get $outline die_width]
set height [dict get $outline die_height]
set margin [dict get $outline margin]
initialize_floorplan -die_area "0 0 $width $height" -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site asap7sc7p5t
write_def $output.def

# Give every net a lumped capacitance of 0.5 fF
set handle [open $output.spef w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  puts $handle "*D_NET $name 0.5\n*CONN"
  foreach bterm [$net getBTerms] {
    puts $handle "*P [$bterm getName] [string index [$bterm getIoType] 0]"
  }
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "O" : "I"}]
    puts $handle "*I [[$iterm getInst] getName]:[[$iterm getMTerm] getName] $direction"
  }
  puts $handle "*CAP\n1 $name 0.5\n*END\n"
}
close $handle
