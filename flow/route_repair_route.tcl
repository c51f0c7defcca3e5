# Timing repair on the routed layout: the route, in a session of its own

# REPAIR_ROUTE selects what is routed:
#   changed  the nets whose wires the repair removed (the first try)
#   whole    every signal net, from the kept guides, after removing all
#            signal wires (the fallback when the first try fails)
# The router can stop on a pin without an access point (DRT-1231), as it
# did in every base-grade build, on a net that the repair did not touch.
# The Make recipe then runs this script again in a new session, with the
# wires of the named pin's net removed as well (5_3_access_pins.txt), up
# to three sessions in all; if those fail, it runs it with
# REPAIR_ROUTE=whole. Each retry is a session of its own, because a second
# detailed route in the session of a stopped one kept 544 violations
# through all its passes, and the same whole-die route as a session's
# first ended clean.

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

# Pins that an earlier session's route of the changed nets named in
# DRT-1231 (a pin without access point), one a line: the wires of their
# nets are removed too, so that this session routes those nets afresh.
set access_pins $results/5_3_access_pins.txt
if { $mode eq "changed" && [file exists $access_pins] } {
  set listing [open $access_pins]
  set pins [lsearch -all -inline -not -exact [split [read $listing] \n] {}]
  close $listing
  foreach pin $pins {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr { $cut - 1 }]]
    set term_name [string range $pin [expr { $cut + 1 }] end]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {"\\" ""} $inst_name]]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 798 "route_repair: no instance for the pin '$pin' that DRT-1231 named"
    }
    set iterm [$inst findITerm $term_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 799 "route_repair: the pin '$pin' that DRT-1231 named has no net"
    }
    set net [$iterm getNet]
    if { [llength [$net getGuides]] == 0 } {
      utl::error FLW 795 "route_repair: net [$net getName] has no guide for its route"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    puts "route_repair: wires of net [$net getName] removed, since DRT-1231 named its pin $pin"
  }
  set rerouted [lsort -unique $rerouted]
}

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
