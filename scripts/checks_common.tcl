# Shared steps of the layout checks

proc check_fail {reason} {
  puts "CHECK $::check_name FAIL: $reason"
  exit 1
}

proc check_pass {} {
  puts "CHECK $::check_name PASS"
  exit 0
}

# Return the files named by an environment variable, each of which must exist
proc input_files {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    check_fail "$variable is not set"
  }
  set files {}
  foreach file $::env($variable) {
    if {![file readable $file]} {
      check_fail "$variable names $file, which cannot be read"
    }
    lappend files $file
  }
  return $files
}

# Catch every tool error so that a check that cannot run still gives its verdict line
proc run_step {label body} {
  puts "$::check_name: $label"
  if {[catch {uplevel 1 $body} message]} {
    check_fail "$label: $message"
  }
}

proc read_layout {{with_liberty 1}} {
  if {$with_liberty} {
    set libraries [input_files CHECK_LIBS]
  }
  set lefs [input_files CHECK_LEFS]
  set def [input_files CHECK_DEF]

  if {$with_liberty} {
    # The kit's Liberty files give timing groups from output ports
    suppress_message STA 1212
    run_step "read Liberty" {
      foreach library $libraries {
        read_liberty $library
      }
    }
  }

  run_step "read LEF" {
    foreach lef $lefs {
      read_lef $lef
    }
  }

  run_step "read DEF" {
    read_def $def
  }

  if {[ord::get_db_block] eq "NULL"} {
    check_fail "no design in $def"
  }
}

proc read_timing {} {
  set sdc [input_files CHECK_SDC]
  set spef [input_files CHECK_SPEF]

  # Read the constraints as they stand after the clock tree
  set ::clock_tree_built 1
  run_step "read SDC" {
    foreach file $sdc {
      read_sdc $file
    }
  }

  run_step "read SPEF" {
    read_spef $spef
  }

  set_propagated_clock [all_clocks]
}

# Kit cells with no logic function (fill, decap, well taps)
proc is_physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}]
}

# Flip-flops and latches, without macros and clock gates
proc register_cells {args} {
  set registers {}
  foreach cell [all_registers -cells {*}$args] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend registers $cell
  }
  return $registers
}
