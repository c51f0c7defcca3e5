# Hand-off views of the final layout, for the one corner that CORNERS names
# and the one mode that VIEWS_MODE names (func by default)
#
# The Makefile runs this once a corner, each in a session of its own,
# because with several corners loaded the fast timing model takes the slow
# corner's clock-to-output and hides hold misses at the level above. The
# shift mode's session writes only that mode's constraints.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corners $::env(CORNERS)
if { [llength $corners] != 1 } {
  utl::error FLW 771 "write_views: one corner at a time, not '$corners'"
}
set corner [lindex $corners 0]
set mode func
if { [info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne "" } {
  set mode $::env(VIEWS_MODE)
}
if { $mode ni {func shift} } {
  utl::error FLW 772 "write_views: unknown mode '$mode'"
}
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The mode's constraints with the built tree and without the input driver
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if { $mode eq "shift" } {
  write_sdc -no_timestamp $out/jaconet_eq_shift.sdc
  puts "write_views: $out/jaconet_eq_shift.sdc"
  exit
}

# The timing model, written at this corner alone
# write_timing_model lists VDD and VSS as plain inputs, so they are turned
# into supply pins at the voltage of the corner's first cell library.
write_timing_model -scene $corner $out/jaconet_eq_$corner.lib
set kit_library [lindex $::env([string toupper $corner]_LIB_FILES) 0]
exec python3 flow/liberty_supply.py $out/jaconet_eq_$corner.lib $kit_library >@ stdout
puts "write_views: $out/jaconet_eq_$corner.lib"

# The corner-free views, written with the slow corner's session
# The abstract's M8 and M9 obstructions are the supply straps themselves,
# and its pin layer is cut out round each signal pin (flow/abstract_lef.py).
if { $corner eq "slow" } {
  source flow/supply_shapes.tcl
  source flow/pin_shapes.tcl
  write_abstract_lef -bloat_occupied_layers $out/jaconet_eq.lef.raw
  write_supply_shapes $out/jaconet_eq.lef.shapes
  write_pin_shapes $out/jaconet_eq.lef.pins 0.3
  exec python3 flow/abstract_lef.py $out/jaconet_eq.lef.raw $out/jaconet_eq.lef.shapes $out/jaconet_eq.lef.pins \
    $out/jaconet_eq.lef >@ stdout
  file delete $out/jaconet_eq.lef.raw $out/jaconet_eq.lef.shapes $out/jaconet_eq.lef.pins
  write_verilog $out/jaconet_eq.v
  write_sdc -no_timestamp $out/jaconet_eq_func.sdc
  puts "write_views: $out/jaconet_eq.lef, jaconet_eq.v and jaconet_eq_func.sdc"
}
