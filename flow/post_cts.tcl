# Memory clocks and timing repair after the clock tree

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Collect the leaf buffers of the ungated register tree
# Leave out the leaves behind clock gates, which stop while a unit idles and
# would stop its memory too.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_[0-9]+_clk(_regs)?$} [$inst getName]] } {
    lappend leaf_buffers $inst
  }
}
puts "post_cts: [llength $leaf_buffers] leaf buffers in the register tree"

# Hang each memory on the nearest leaf net through a strong buffer of its own
set memories [lsort -unique [lmap pin $::macro_clock_pins { lindex $pin 0 }]]
foreach memory_name $memories {
  set memory [$block findInst $memory_name]
  set first_pin [$memory findITerm [lindex [lsearch -exact -inline -index 0 $::macro_clock_pins $memory_name] 1]]
  lassign [$first_pin getAvgXY] found pin_x pin_y

  # Pick the nearest leaf buffer
  set best ""
  set best_distance 1e12
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm Y] getNet]

  # Add the memory's clock buffer beside its clock pin. Its name leaves out
  # the memory's hierarchy characters, or its SPEF would not read back.
  set buffer_name "clkbuf_memory_[regsub -all {[^A-Za-z0-9_]} $memory_name _]"
  set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
  set buffer_net [odb::dbNet_create $block "clock_memory_[llength [$block getNets]]"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $buffer_net
  foreach pin $::macro_clock_pins {
    if { [lindex $pin 0] eq $memory_name } {
      [$memory findITerm [lindex $pin 1]] connect $buffer_net
    }
  }
  set memory_box [$memory getBBox]
  set middle_x [expr { ([$memory_box xMin] + [$memory_box xMax]) / 2 }]
  set side [expr { $pin_x < $middle_x ? -3000 : 3000 }]
  $buffer setLocation [expr { $pin_x + $side }] $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $memory_name on [$leaf_net getName], [expr { $best_distance / 1000.0 }] um from its leaf buffer"
}
global_connect

# Time with the built tree
set ::clock_tree_built 1
source $::env(JACONET_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners, then hold with a margin at both
repair_timing_helper -setup
set cells_before_hold [llength [$block getInsts]]

# Free the delay cells that HOLD_DELAY_CELLS names for hold repair, which
# the flow's *xp* pattern bars with the weak cells
if { $::env(HOLD_DELAY_CELLS) ne "" } {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper -hold
puts "post_cts: [expr {[llength [$block getInsts]] - $cells_before_hold}] cells added by hold repair"
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "post_cts: hold at $corner"
  report_checks -path_delay min -corner $corner -format end -digits 1
}

source flow/check_place.tcl
