# Standalone constraints for the hand-off

set build $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(HANDOFF_MODE)
set design $::env(DESIGN_TOP)
set source_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUTPUT)
puts "handoff sdc: $mode mode at the $corner corner from $source_sdc"

source flow/corner_libraries.tcl

# Read the routed block, its parasitics and the mode's constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_verilog $build/6_final.v
link_design $design
read_spef $build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $source_sdc

# Resolve the latency of each clock's reference register
# The timer adds the late latency of the reference register to every -max delay and the early one to every
# -min delay, for inputs and outputs alike.
set handle [open $source_sdc]
set text [read $handle]
close $handle
set latency {}
foreach {line name clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    set pin [lindex [at_mean_arrival $clock] end]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set latency $name [list $clock $late $early [get_full_name $pin]]
    puts [format "handoff sdc: %s reference %s, late %.2f ps, early %.2f ps" $clock [get_full_name $pin] $late $early]
}
if {![dict size $latency]} {
    puts "handoff sdc: FAIL, $source_sdc names no clock by at_mean_arrival"
    exit 1
}

# Rewrite the port delays as plain numbers from the clock edge at the block's pin
set lines {}
foreach line [split $text \n] {
    if {[regexp {^source .*sdc\.tcl$} $line]} {
        if {[string match "#*" [lindex $lines end]]} {
            set lines [lreplace $lines end end "# Latency of each clock to the register nearest its mean arrival"]
        }
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        lassign [dict get $latency $name] clock late early pin
        lappend lines [format "# %s reaches its reference register %s %.2f ps (late) and %.2f ps (early) after its edge at the pin" \
            $clock $pin $late $early]
        continue
    }
    if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $line -> command direction name side budget ports]} {
        lassign [dict get $latency $name] clock late early pin
        set shift [expr {$side eq "max" ? $late : $early}]
        set delay [expr {$direction eq "input" ? $budget + $shift : $budget - $shift}]
        lappend lines [format "%s -clock %s -%s %.2f %s" $command $clock $side $delay $ports]
        continue
    }
    lappend lines $line
}
set text [join $lines \n]

# Write the configuration's core period as a number
regsub {if \{!\[info exists ::env\(CORE_PERIOD_PS\)\]\} \{\n[^\n]*\n\}\nset core_period \$::env\(CORE_PERIOD_PS\)} $text \
    "set core_period $::env(CORE_PERIOD_PS)" text

# Propagate the clocks of the routed block
regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*(set_propagated_clock \[all_clocks\])\n\}} $text {\1} text
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff {{*}$} ::env} {
    if {[string first $word $text] >= 0} {
        puts "handoff sdc: FAIL, $word is left in the rewritten constraints"
        exit 1
    }
}

# Write the file with a header that says what the numbers count from
set title [lindex [split $text \n] 0]
set body [join [lrange [split $text \n] 1 end] \n]
set handle [open $output w]
puts $handle "$title, $corner corner ([dict get {slow {SS, 0.63 V, 100 C} fast {FF, 0.77 V, 0 C}} $corner])"
puts $handle ""
puts $handle "# Written from $source_sdc for the routed block of commit $::env(HANDOFF_COMMIT). That file counts"
puts $handle "# the port budgets from the mean clock arrival at the registers. Here they are resolved at this corner and"
puts $handle "# count from the clock's edge at the block's clock pin, ahead of the driving cell set below. An input delay"
puts $handle "# is the budget plus the latency of the clock's reference register, and an output delay the budget less"
puts $handle "# it, the late latency for -max and the early one for -min."
puts -nonewline $handle $body
close $handle
puts "handoff sdc: wrote $output"
