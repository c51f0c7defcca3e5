# Probe of the repair stage's hold repair, with the resizer's debug output
#
# Reads the routed database of a built variant, extracts and times it as
# flow/route_repair.tcl does, reports one endpoint, runs the stage's hold
# repair with "set_debug_level RSZ repair_hold 3" and reports the endpoint
# again. It writes no database; the SPEF goes to PROBE_SPEF. Run it through
# the flow's own make so that the platform's variables are set, in a
# checkout whose build holds the variant's 5_2_route.odb:
#
#   PROBE_PIN='u_spectral_mul/...$_DFF_P_/D' PROBE_SPEF=/tmp/probe.spef \
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
#     WORK_HOME=build/flow FLOW_VARIANT=g1200 FLOW_GRADE=g1200 NUM_CORES=2 \
#     DESIGN_JSON=design.json DIE_FILE=flow/die.mk VERILOG_TOP_PARAMS="" \
#     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*" \
#     RUN_SCRIPT=scripts/probe_hold_repair.tcl RUN_LOG_NAME_STEM=probe_hold run
#
# The debug lines name each buffer as it is inserted ("insert holdN");
# compare them with the buffers in the stage's database to find any that
# the repair took back (runs/route_repair.rst). With PROBE_BUFFER set to
# such a buffer's name, the probe also says whether the database and
# OpenSTA's netlist still hold it after the repair.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source flow/route_repair_common.tcl
set spef $::env(PROBE_SPEF)
annotate $::env(RESULTS_DIR)/5_2_route.odb $spef
time_routed $spef
set endpoint $::env(PROBE_PIN)
report_checks -path_delay min -corner fast -to $endpoint -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_checks -path_delay max -corner slow -to $endpoint -digits 1 -format end
puts "probe: worst setup [worst_slack max slow] ps at slow"
global_route -start_incremental
set_debug_level RSZ repair_hold 3
# The stage's margins (flow/route_repair.tcl)
repair_timing -hold -hold_margin 14 -setup_margin 60 -verbose
report_checks -path_delay min -corner fast -to $endpoint -digits 1 -format full -fields {cap slew input_pins}
if { [info exists ::env(PROBE_BUFFER)] } {
  set buffer $::env(PROBE_BUFFER)
  puts "probe: database [expr {[[ord::get_db_block] findInst $buffer] eq "NULL" ? "lacks" : "holds"}] $buffer"
  puts "probe: OpenSTA's netlist holds [llength [get_cells -quiet $buffer]] cell named $buffer"
}
