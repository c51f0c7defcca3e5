# Timing repair on the routed layout: the route, in a session of its own

# REPAIR_ROUTE selects what is routed:
#   changed  the nets whose wires the repair removed (the first try)
#   whole    every signal net, from the kept guides, after removing all
#            signal wires (the fallback when the first try fails)
# The router can stop on a pin without an access point (DRT-1231) on a net
# beside a new cell, as it did twice in the base grade's builds. The Make
# recipe then runs this script again with REPAIR_ROUTE=whole, in a new
# session: a second detailed route in the session of a stopped one kept
# 544 violations through all its passes, and the same whole-die route as a
# session's first ended clean.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set mode $::env(REPAIR_ROUTE)
if { $mode ni {changed whole} } {
  utl::error FLW 796 "route_repair: REPAIR_ROUTE is '$mode', not changed or whole"
}
set start_time [clock seconds]
read_db $results/5_3_placed.odb
set block [ord::get_db_block]

set listing [open $results/5_3_rerouted.txt]
set rerouted [lsearch -all -inline -not -exact [split [read $listing] \n] {}]
close $listing

# Count a DRC report's markers
proc route_violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 797 "route_repair: the router wrote no DRC report ($report)"
  }
  set drc_file [open $report]
  set count [regexp -all {violation type} [read $drc_file]]
  close $drc_file
  return $count
}

if { [llength $rerouted] == 0 } {
  puts "route_repair: no net changed, nothing to route"
} else {
  if { $mode eq "whole" } {
    # Every net keeps its guide, so the whole-die route has the first
    # route's global route, with the new cells' nets from the incremental
    # global route.
    set cleared 0
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getWire] eq "NULL" } {
        continue
      }
      if { [llength [$net getGuides]] == 0 } {
        utl::error FLW 795 "route_repair: net [$net getName] has no guide for the whole-die route"
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "route_repair: wires of all $cleared signal nets removed, routing the whole die from the guides"
  } else {
    puts "route_repair: routing the [llength $rerouted] changed nets"
  }
  set route_drc $reports/5_3_repair_drc_$mode.rpt
  file delete -force $route_drc
  detailed_route -output_drc $route_drc -verbose 1
  set violations [route_violations $route_drc]
  if { ![design_is_routed] } {
    utl::error FLW 792 "route_repair: nets left unrouted ($mode route)"
  }
  if { $violations != 0 } {
    utl::error FLW 793 "route_repair: $violations routing violations after the $mode route, see $route_drc"
  }
}
check_antennas -report_file $reports/5_3_repair_antennas.log
set minutes [expr { ([clock seconds] - $start_time) / 60.0 }]
if { $mode eq "whole" } {
  puts [format "route_repair: whole die routed again in %.1f min, 0 violations" $minutes]
} else {
  puts [format "route_repair: %d nets routed again in %.1f min, 0 violations" [llength $rerouted] $minutes]
}
orfs_write_db $results/5_3_repair.odb
