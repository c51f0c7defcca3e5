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

# Repair hold on the input ports to 15 ps more than the rest
# A port's budget follows the mean clock arrival at the registers, which
# routing moved by about 15 ps against the flow's estimate (scan_in[4] in
# the first clean rebuild).
set outside [at_mean_arrival clk]
set input_ports [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min -add_delay -15 $input_ports
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Advance each memory's clock up the register tree
# The memories need 50 ps of hold on every input and are clocked through a
# buffer of their own below a leaf, so their inputs missed hold by up to
# 70 ps and took five hold buffers each. Their input and read paths have
# 280 ps of setup slack or more at SS at 1,067 MHz, so the clock is taken
# from the lowest net above the leaf that clears the hold target at both
# corners, as long as the input paths keep the setup reserve. A buffer of its own
# at the tapped net's driver takes the long wire to the memory, because
# that wire on a trunk net made the register tree's east half 40 ps late
# and broke the port skew limit in a trial.
set memory_hold_target 20
set memory_setup_reserve 150
set tap_buffer_delay {slow 25 fast 15}
proc clock_arrivals {pin_name} {
  set pin [expr { [string match */* $pin_name] ? [get_pins $pin_name] : [get_ports $pin_name] }]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set arrivals {}
  dict for {corner seconds} [dict get $found clk] {
    dict set arrivals $corner [sta::time_sta_ui $seconds]
  }
  return $arrivals
}
proc memory_slacks {memory_name} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells $memory_name]] {
    if { [get_property $pin direction] ne "input" || [get_property $pin is_clock] } {
      continue
    }
    set hold [expr { min($hold, [get_property $pin slack_min]) }]
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
  }
  return [list $hold $setup]
}
foreach memory_name $memories {
  set buffer [$block findInst "clkbuf_memory_[regsub -all {[^A-Za-z0-9_]} $memory_name _]"]
  set tap_net [[$buffer findITerm A] getNet]
  lassign [memory_slacks $memory_name] hold setup

  # Walk up from the leaf, one driver at a time
  foreach it [$tap_net getITerms] {
    if { [$it isOutputSignal] } { set leaf_driver $it }
  }
  set leaf_arrivals [clock_arrivals "[[$leaf_driver getInst] getName]/Y"]
  set chosen $tap_net
  set chosen_driver ""
  set advance 0
  set net $tap_net
  while { 1 } {
    set driver ""
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } { set driver $it }
    }
    if { $driver eq "" } {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_driver ""
    foreach it [$parent getITerms] {
      if { [$it isOutputSignal] } { set parent_driver $it }
    }
    if { $parent_driver ne "" } {
      set parent_arrivals [clock_arrivals "[[$parent_driver getInst] getName]/Y"]
    } else {
      set parent_arrivals [clock_arrivals [[lindex [$parent getBTerms] 0] getName]]
    }
    set gain_slow [expr { [dict get $leaf_arrivals slow] - [dict get $parent_arrivals slow] - [dict get $tap_buffer_delay slow] }]
    set gain_fast [expr { [dict get $leaf_arrivals fast] - [dict get $parent_arrivals fast] - [dict get $tap_buffer_delay fast] }]
    if { $setup - $gain_slow < $memory_setup_reserve } {
      break
    }
    set chosen $parent
    set chosen_driver $parent_driver
    set advance $gain_fast
    if { $hold + $gain_fast >= $memory_hold_target } {
      break
    }
    set net $parent
  }
  if { $chosen ne $tap_net } {
    set tap_name "clkbuf_memory_tap_[regsub -all {[^A-Za-z0-9_]} $memory_name _]"
    set tap_buffer [odb::dbInst_create $block $leaf_master $tap_name]
    set tap_output [odb::dbNet_create $block "clock_memory_tap_[llength [$block getNets]]"]
    $tap_output setSigType CLOCK
    [$tap_buffer findITerm A] connect $chosen
    [$tap_buffer findITerm Y] connect $tap_output
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_output
    if { $chosen_driver ne "" } {
      lassign [[$chosen_driver getInst] getLocation] tap_x tap_y
    } else {
      set box [[lindex [[lindex [$chosen getBTerms] 0] getBPins] 0] getBBox]
      set tap_x [$box xMin]
      set tap_y [expr { [$box yMax] + 2000 }]
    }
    $tap_buffer setLocation $tap_x $tap_y
    $tap_buffer setPlacementStatus PLACED
  }
  puts [format "post_cts: %s hold %.1f setup %.1f ps on its leaf, clock taken from %s (%.1f ps earlier at FF)" \
    $memory_name $hold $setup [$chosen getName] $advance]
}
global_connect
estimate_parasitics -placement
foreach memory_name $memories {
  lassign [memory_slacks $memory_name] hold setup
  puts [format "post_cts: %s hold %.1f setup %.1f ps on its new tap" $memory_name $hold $setup]
}

# Repair the memory inputs to 10 ps more than the rest
# On the release 1.0 layout, global-route estimates read the memory inputs'
# hold up to 13.6 ps higher than the extracted layout did, twice the error
# at the registers, so their clock pins carry 18 ps of hold uncertainty
# instead of 8.
set memory_clock_pins {}
foreach pin $::macro_clock_pins {
  lappend memory_clock_pins [get_pins "[lindex $pin 0]/[lindex $pin 1]"]
}
set_clock_uncertainty -hold 18 $memory_clock_pins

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
