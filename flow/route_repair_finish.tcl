# Timing repair on the routed layout: timing after the route, and fillers

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_3_repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Time again on new parasitics
source flow/route_repair_common.tcl
set spef $results/5_3_repair.spef
annotate $results/5_3_repair.odb $spef
time_routed $spef
report_slacks after
source flow/route_repair_ports.tcl
foreach corner {slow fast} {
  report_port_registers $corner
}
report_tns -max -digits 1
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 10
report_checks -path_delay min -corner fast -format end -digits 1 -group_path_count 100000 > $reports/5_3_repair_hold_after.txt

# Fill the rows and write what the final stage reads
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $results/5_route.odb
file copy -force $results/5_1_grt.sdc $results/5_route.sdc
puts "route_repair: fillers placed, 5_route.odb written"
