# Timing repair on the routed layout: repair and placement

# The stage runs in three sessions. This one repairs setup and hold on
# extracted parasitics, places the new cells, removes the wires of the nets
# that changed and writes 5_3_placed.odb. flow/route_repair_route.tcl then
# routes in a session of its own, and flow/route_repair_finish.tcl times
# the routed layout again and adds the fillers.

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

source flow/route_repair_common.tcl
set spef $results/5_3_repair.spef
annotate $results/5_2_route.odb $spef
time_routed $spef

report_slacks before
report_tns -max -digits 1
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 10
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 100000 > $reports/5_3_repair_hold_before.txt

# Bring late port registers nearer the mean clock arrival, by swapping
# their leaf buffers to SLVT in place (flow/route_repair_ports.tcl), before
# the cells and nets are noted, since the swap changes no wire
source flow/route_repair_ports.tcl
balance_port_registers [expr {0.03 * [get_property [get_clocks clk] period]}]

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
# Hold is repaired to 14 ps at both corners, 4 ps over the 10 ps target.
# Before the repair, this session read the release 1.1 layout's hold at FF
# within 0.01 ps of sign-off's on every endpoint under 20 ps. The 4 ps
# cover the new cells' wires, which the repair can only estimate from the
# global route, and a route of the whole die if the route of the changed
# nets fails: in the release run of 1.2 at a 12 ps margin, the route of the
# changed nets lost 0.5 ps of FF hold in grade g1200 (11.5 ps at sign-off),
# and the whole-die route 2.5 ps in the base grade (9.5 ps).
# Setup is repaired to the grade's target at SS with 10 ps over it for the
# same route: the base grade's goal is +60 ps, so it is repaired to 70 ps,
# and grade g1200 has no goal above 0. Hold cells keep that setup, and in
# grade g1200 60 ps of it, which its worst paths are already below.
set hold_margin 14
if { $::env(FLOW_GRADE) eq "base" } {
  set setup_margin 70
  set setup_reserve 70
} else {
  set setup_margin 0
  set setup_reserve 60
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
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

# Hand the placed database to the route's session
# A detailed route that follows another one in the same session does not
# start from a clean router: in the base grade, a whole-die route that
# followed two stopped ones kept 544 violations through all its passes,
# while the same whole-die route as a session's first ended clean.
orfs_write_db $results/5_3_placed.odb
set listing [open $results/5_3_rerouted.txt w]
puts $listing [join [lsort -unique $rerouted] \n]
close $listing
puts [format "route_repair: %d cells added, %d nets to route, %.1f min" $added [llength [lsort -unique $rerouted]] \
  [expr { ([clock seconds] - $start_time) / 60.0 }]]
