# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start_time [clock seconds]
read_db $results/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extract and annotate both corners
# Sign-off extracts with the same rules and the same via resistances that
# setRC.tcl gives the cut layers, and reads that one SPEF at every corner.
set spef $results/5_3_repair.spef
proc annotate {database spef} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/extract_spef.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
annotate $results/5_2_route.odb $spef

# Time with the built tree and the grade's constraints
# Read the SPEF again after the SDC, because the SDC's clock arrivals fix
# each net's reduced model before set_load reaches it.
set ::clock_tree_built 1
source $::env(JACONET_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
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
report_slacks before
report_tns -max -digits 1
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 10
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 100000 > $reports/5_3_repair_hold_before.txt

# Note each cell's master and place, to find what the repair changes
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [pin_signature $net]
  }
}

# Repair setup, then hold
# Hold is repaired to 12 ps at both corners, 2 ps over the 10 ps target.
# Before the repair, this session read the release 1.1 layout's hold at FF
# within 0.01 ps of sign-off's on every endpoint under 20 ps, and the 2 ps
# cover the new cells' wires, which the repair can only estimate from the
# global route. Hold cells keep 60 ps of setup at SS, the release's setup
# target.
set hold_margin 12
set setup_reserve 60
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_reserve -verbose

# Place only the new and resized cells
# Every other cell is locked while the placer runs and set back to PLACED
# after it, so that no routed cell moves.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location status
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
    continue
  }
  if { $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr { [dict size $cells_before] + $added - [llength [$block getInsts]] }]
puts "route_repair: $added cells added, $resized resized, $removed removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq [pin_signature $net] } {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_repair_congestion.rpt

# Keep the stored guides of every net
# A trial that kept guides on the changed nets alone was left with about
# 280 markers on old wires after three passes, since the router cannot
# rip up a net without a guide.
set unguided 0
foreach name $rerouted {
  if { [llength [[$block findNet $name] getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  utl::error FLW 794 "route_repair: $unguided nets to route have no global route"
}

# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231) on a net
# next to a new cell. That net's wires are removed too and the router runs
# again. In the base grade's first build of this stage it then stopped on
# another pin, and on the third try it kept 544 violations between clock
# nets and the rails through all its passes. So when the second try does
# not end clean, every signal wire is removed and the whole die is routed
# from the kept guides, as a fresh detailed route does.
proc route_violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set drc_file [open $report]
  set count [regexp -all {violation type} [read $drc_file]]
  close $drc_file
  return $count
}
set route_start [clock seconds]
set route_log $reports/5_3_repair_route.log
set route_drc $reports/5_3_repair_drc.rpt
set route_args [list -output_drc $route_drc -verbose 1]
set route_mode changed
set violations 0
if { [llength $rerouted] > 0 } {
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $route_drc
    set stopped [catch { tee -file $route_log [list detailed_route {*}$route_args] } message]
    set violations [expr { $stopped ? -1 : [route_violations $route_drc] }]
    if { $violations == 0 } {
      break
    }
    set tried $reports/5_3_repair_route_$attempt.log
    file copy -force $route_log $tried
    if { $route_mode eq "whole" } {
      utl::error FLW 791 "route_repair: whole-die route did not end clean ([expr { $stopped ? $message : "$violations violations" }]), see $tried"
    }
    set stranded {}
    if { $stopped } {
      set route_text [read [set route_file [open $route_log]]]
      close $route_file
      foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_text] {
        # Keep the router's escapes, which the database's names carry too
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
        if { $inst ne "NULL" } {
          set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
          set net [$iterm getNet]
        } else {
          set net [[$block findBTerm $pin] getNet]
        }
        if { $net ne "NULL" && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          lappend stranded [$net getName]
        }
      }
    }
    if { $attempt == 1 && [llength $stranded] > 0 } {
      puts "route_repair: DRT-1231 on [join $stranded {, }], their wires removed, routing again"
      lappend rerouted {*}$stranded
      continue
    }
    set cleared 0
    foreach net [$block getNets] {
      if { [$net isSpecial] } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        if { [llength [$net getGuides]] == 0 } {
          utl::error FLW 795 "route_repair: net [$net getName] has no guide for the whole-die route"
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    set route_mode whole
    puts "route_repair: try $attempt ended with [expr { $stopped ? $message : "$violations violations" }]; wires of all $cleared signal nets removed, routing the whole die from the guides"
  }
}
set route_minutes [expr { ([clock seconds] - $route_start) / 60.0 }]
if { ![design_is_routed] } {
  utl::error FLW 792 "route_repair: nets left unrouted"
}
if { $violations != 0 } {
  utl::error FLW 793 "route_repair: routing violations, see $route_drc"
}
check_antennas -report_file $reports/5_3_repair_antennas.log
if { $route_mode eq "whole" } {
  puts [format "route_repair: whole die routed again in %.1f min, 0 violations" $route_minutes]
} else {
  puts [format "route_repair: %d nets routed again in %.1f min, 0 violations" [llength [lsort -unique $rerouted]] $route_minutes]
}
orfs_write_db $results/5_3_repair.odb

# Time again on new parasitics
annotate $results/5_3_repair.odb $spef
source $::env(JACONET_SDC)
set_propagated_clock [all_clocks]
report_slacks after
report_tns -max -digits 1
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 10
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 100000 > $reports/5_3_repair_hold_after.txt

# Fill the rows and write what the final stage reads
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $results/5_route.odb
file copy -force $results/5_1_grt.sdc $results/5_route.sdc
puts [format "route_repair: %d cells added, %s routed again, %.1f min in all" $added \
  [expr { $route_mode eq "whole" ? "the whole die" : "[llength [lsort -unique $rerouted]] nets" }] \
  [expr { ([clock seconds] - $start_time) / 60.0 }]]
