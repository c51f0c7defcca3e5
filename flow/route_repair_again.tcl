# Timing repair on the routed layout: second round
#
# The first round (flow/route_repair.tcl) repairs on the extracted layout,
# but the nets that it changes, the port registers' clock trunks among
# them, are timed on estimates until they are routed. In a base layout
# after the stream_in change, whose first round hung port registers on new
# clock buffers, that round left +55.5 ps of setup at SS (repaired to 70)
# and +3.8 ps of hold at FF (repaired to 14) once routed; on that layout
# this round's repair read the same figures and added 38 hold buffers.
# This round reads the first round's routed layout (5_3_route.odb), takes
# the fillers out, extracts it in a session of its own and, where hold at
# FF is under 10 ps or the base grade's setup at SS under 60 ps, repairs
# setup and hold again with the same margins, places the new cells, removes the
# wires of the nets that changed and writes 5_3_placed.odb and
# 5_3_rerouted.txt, as the first round does. The same route session
# (flow/route_repair_route.tcl) then routes those nets, and the same finish
# session (flow/route_repair_finish.tcl) times, fills and writes
# 5_route.odb.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start_time [clock seconds]
read_db $results/5_3_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers

source flow/route_repair_common.tcl
set spef $results/5_4_repair.spef
annotate $results/5_3_route.odb $spef
time_routed $spef

report_slacks "round 2 before"
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 10
report_checks -path_delay max -corner slow -format end -digits 1 -group_path_count 10

# Note each cell's master and place, and each net's pins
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

# Repair only where the first round missed a goal once routed: hold at
# either corner under 10 ps, or in the base grade setup at SS under 60 ps.
# Otherwise the layout goes on unchanged, and the route session has nothing
# to route.
set hold_worst [expr {min([worst_slack min slow], [worst_slack min fast])}]
set setup_worst [worst_slack max slow]
set setup_goal [expr {$::env(FLOW_GRADE) eq "base" ? 60 : 0}]
if { $hold_worst >= 10 && $setup_worst >= $setup_goal } {
  puts "route_repair: round 2: hold $hold_worst ps and setup $setup_worst ps meet the goals, nothing to repair"
  orfs_write_db $results/5_3_placed.odb
  close [open $results/5_3_rerouted.txt w]
  puts [format "route_repair: round 2: 0 cells added, 0 nets to route, %.1f min" [expr { ([clock seconds] - $start_time) / 60.0 }]]
  exit
}
puts "route_repair: round 2: hold $hold_worst ps or setup $setup_worst ps misses a goal, repairing again"

# Repair setup, then hold, with the first round's margins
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

# Place only the new and resized cells; every other cell stays where it is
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
puts "route_repair: round 2: $added cells added, $resized resized"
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
global_route -end_incremental -congestion_report_file $reports/5_4_repair_congestion.rpt
foreach name $rerouted {
  if { [llength [[$block findNet $name] getGuides]] == 0 } {
    utl::error FLW 787 "route_repair: round 2: net $name has no global route"
  }
}

orfs_write_db $results/5_3_placed.odb
set listing [open $results/5_3_rerouted.txt w]
puts $listing [join [lsort -unique $rerouted] \n]
close $listing
puts [format "route_repair: round 2: %d cells added, %d nets to route, %.1f min" $added [llength [lsort -unique $rerouted]] \
  [expr { ([clock seconds] - $start_time) / 60.0 }]]
