# Shared procedures of the timing repair on the routed layout

# Extract and annotate both corners
# Sign-off extracts with the same rules and the same via resistances that
# setRC.tcl gives the cut layers, and reads that one SPEF at every corner.
proc annotate {database spef} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract_spef.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Time with the built tree and the grade's constraints
# Read the SPEF again after the SDC, because the SDC's clock arrivals fix
# each net's reduced model before set_load reaches it.
proc time_routed {spef} {
  set ::clock_tree_built 1
  source $::env(JACONET_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report worst setup and hold at each corner, in the functional mode too
# The mode file leaves scan_en under case analysis, which the flow's own
# constraints take off again. The shift mode is left to sign-off, because
# with the clock gates' SE held at 1 OpenSTA stops their clocks and leaves
# the gated registers untimed.
proc worst_slack {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  if { [llength $ends] == 0 } {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
proc report_slacks {label} {
  foreach mode {flow func} {
    if { $mode ne "flow" } {
      source $::env(CONSTRAINTS_DIR)/$mode.sdc
      set_propagated_clock [all_clocks]
    }
    foreach corner {slow fast} {
      puts "route_repair: $label $mode $corner setup [worst_slack max $corner] hold [worst_slack min $corner] ps"
    }
  }
  unset_case_analysis [get_ports scan_en]
  source $::env(JACONET_SDC)
  set_propagated_clock [all_clocks]
}
