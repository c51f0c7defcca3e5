# Hand-off views of the final layout, for the one corner that CORNERS names
#
# The Makefile runs this once a corner, each in a session of its own,
# because with several corners loaded the fast timing model takes the slow
# corner's clock-to-output and hides hold misses at the level above.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corners $::env(CORNERS)
if { [llength $corners] != 1 } {
  utl::error FLW 771 "write_views: one corner at a time, not '$corners'"
}
set corner [lindex $corners 0]
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Functional constraints with the built tree and without the input driver
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The timing model, written at this corner alone
write_timing_model -scene $corner $out/jaconet_eq_$corner.lib
puts "write_views: $out/jaconet_eq_$corner.lib"

# The corner-free views, written with the slow corner's session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/jaconet_eq.lef
  write_verilog $out/jaconet_eq.v
  write_sdc -no_timestamp $out/jaconet_eq.sdc
  puts "write_views: $out/jaconet_eq.lef, jaconet_eq.v and jaconet_eq.sdc"
}
