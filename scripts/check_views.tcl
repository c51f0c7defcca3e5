# Port timing of the hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set part $::env(VIEWS_CHECK_PART)
set work $::env(VIEWS_CHECK_WORK)
set views $::env(VIEWS_DIR)
set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  error "check_views: one corner a session, not '$view_corner'"
}
set out [open $work/$part.$view_corner.txt w]

# Route a wrapper's port nets to one copy of the abstract
# The copy sits on every layer's track grid (8.64 um is a multiple of each
# pitch of M1 to M9), as the integration guide asks; the wrapper's own pins
# take M4 and M5. OpenROAD's detailed router stops with DRT-0073 on a pin
# that it can't reach.
if { $part eq "route" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $views/jaconet_eq.lef
  read_verilog $work/wrapper.v
  link_design jaconet_eq_wrapper
  set origin 43.2
  set master [[ord::get_db] findMaster jaconet_eq]
  set die_x [expr { 2 * $origin + [ord::dbu_to_microns [$master getWidth]] }]
  set die_y [expr { 2 * $origin + [ord::dbu_to_microns [$master getHeight]] }]
  initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 10.044 10.26 [expr { $die_x - 10.044 }] [expr { $die_y - 10.26 }]] \
    -site $::env(PLACE_SITE)
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set inst [[ord::get_db_block] findInst block]
  $inst setOrigin [ord::microns_to_dbu $origin] [ord::microns_to_dbu $origin]
  $inst setPlacementStatus FIRM
  puts $out "FIGURE origin_um $origin"
  place_pins -hor_layers M4 -ver_layers M5
  set_thread_count $::env(NUM_CORES)
  set_routing_layers -signal M2-M7
  puts "check_views: route of [llength [[ord::get_db_block] getNets]] wrapper nets"
  global_route
  detailed_route -output_drc $work/route.drc
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      incr routed
    }
  }
  puts $out "FIGURE nets [llength [[ord::get_db_block] getNets]]"
  puts $out "FIGURE routed_nets $routed"
  puts $out "FIGURE route_violations [detailed_route_num_drvs]"
  close $out
  puts "check_views: route written to $work/$part.$view_corner.txt"
  exit
}

# Read the timing model as a chip does, with the supplies connected
# A supply that the model gives as a signal pin is an input of the copy
# that no port delay reaches.
if { $part eq "supply" } {
  read_lef $::env(TECH_LEF)
  read_lef $views/jaconet_eq.lef
  read_liberty $views/jaconet_eq_$view_corner.lib
  read_verilog $work/wrapper_supply.v
  link_design jaconet_eq_wrapper
  read_sdc $work/constraints.model.sdc
  set data_inputs {}
  foreach port [all_inputs] {
    if { [get_name $port] ni {clk VDD VSS} } {
      lappend data_inputs $port
    }
  }
  set_input_delay 0 -clock clk $data_inputs
  set_output_delay 0 -clock clk [all_outputs]
  report_worst_slack -max -digits 1
  foreach name {VDD VSS} {
    set pin [get_lib_pins -quiet jaconet_eq/jaconet_eq/$name]
    if { $pin ne "" } {
      puts $out "PIN [get_property $pin direction] $name"
    }
  }
  set inputs 0
  foreach pin [get_pins block/*] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    incr inputs
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e20 } {
      puts $out "UNCONSTRAINED [get_full_name $pin]"
    }
  }
  puts $out "FIGURE block_inputs $inputs"
  close $out
  puts "check_views: supply at $view_corner written to $work/$part.$view_corner.txt"
  exit
}

# Load the block (netlist and SPEF) or the wrapper around the timing model
if { $part in {block shift shift_arcs} } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/jaconet_eq.v
  link_design jaconet_eq
  read_spef $views/jaconet_eq.spef
} elseif { $part eq "model" } {
  read_lef $::env(TECH_LEF)
  read_lef $views/jaconet_eq.lef
  read_liberty $views/jaconet_eq_$view_corner.lib
  read_verilog $work/wrapper.v
  link_design jaconet_eq_wrapper
  set model_cell [get_lib_cells jaconet_eq/jaconet_eq]
  foreach pin [get_lib_pins -of_objects $model_cell] {
    puts $out "PIN [get_property $pin direction] [get_name $pin]"
  }
} else {
  error "check_views: unknown part '$part'"
}
# The shift mode's constraints, as delivered, give that mode's slack
if { $part eq "shift" } {
  read_sdc $views/jaconet_eq_shift.sdc
  set_propagated_clock [get_clocks clk]
  puts "check_views: shift at $view_corner loaded"
  puts $out "FIGURE setup_slack_ps [format %.2f [worst_slack -max]]"
  puts $out "FIGURE hold_slack_ps [format %.2f [worst_slack -min]]"
  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so
  # count the registers that this SDC leaves without a clock.
  set registers 0
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    incr registers
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e20 } {
      incr unclocked
    }
  }
  puts $out "FIGURE register_clock_pins $registers"
  puts $out "FIGURE unclocked_register_pins $unclocked"
  close $out
  puts "check_views: shift at $view_corner written to $work/$part.$view_corner.txt"
  exit
}

# The scan ports' arcs in the shift mode, from the delivered constraints
# without their port delays, without derates or uncertainty, and with
# scan_en free, so that the clock passes the clock gates (unset_input_delay
# after the delivered delays stopped with ORD-2018 in OpenROAD 26Q2, so
# this takes a session of its own).
if { $part eq "shift_arcs" } {
  read_sdc $work/constraints.shift_arcs.sdc
  set_propagated_clock [get_clocks clk]
  unset_timing_derate
  set_clock_uncertainty 0 [get_clocks clk]
  set_input_delay 0 -clock clk [get_ports {scan_in[*]}]
  set_output_delay 0 -clock clk [get_ports {scan_out[*]}]
  set period [get_property [get_clocks clk] period]
  foreach port [get_ports {scan_in[*]}] {
    foreach transition {rise fall} {
      set setup_slack [get_property $port slack_max_$transition]
      set hold_slack [get_property $port slack_min_$transition]
      puts $out "ARC setup [get_name $port] $transition [format %.3f [expr { $period - $setup_slack }]]"
      puts $out "ARC hold [get_name $port] $transition [format %.3f [expr { -$hold_slack }]]"
    }
  }
  foreach port [get_ports {scan_out[*]}] {
    foreach transition {rise fall} {
      set late_slack [get_property $port slack_max_$transition]
      set early_slack [get_property $port slack_min_$transition]
      puts $out "ARC output_late [get_name $port] $transition [format %.3f [expr { $period - $late_slack }]]"
      puts $out "ARC output_early [get_name $port] $transition [format %.3f $early_slack]"
    }
  }
  close $out
  puts "check_views: shift arcs at $view_corner written to $work/$part.$view_corner.txt"
  exit
}
read_sdc $work/constraints.$part.sdc
puts "check_views: $part at $view_corner loaded"

# Propagate the wrapper's clock too
# With an ideal clock, OpenSTA takes the model's clock-tree path as already
# balanced and moves every arc by it.
if { $part eq "model" } {
  set_propagated_clock [get_clocks clk]
}

# Count drivers of loaded nets that the SPEF leaves out
# Dummy clock loads and unused memory outputs drive no net, so they don't count.
if { $part eq "block" } {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  foreach line [split $listing "\n"] {
    if { ![string match " *" $line] } {
      continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_pins -quiet [string map {\\ ""} $name]]
    }
    if { $pin eq "" } {
      incr unannotated
      puts $out "UNANNOTATED $name"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1 } {
      incr unannotated
      puts $out "UNANNOTATED [get_full_name $pin]"
    }
  }
  puts $out "FIGURE unannotated_drivers $unannotated"
  puts "check_views: $unannotated loaded drivers without parasitics"
}

# Check that every reference pin of the delivered port delays exists
if { $part eq "block" } {
  set pins_file [open $work/reference_pins.txt r]
  foreach name [split [string trim [read $pins_file]] "\n"] {
    set found [llength [get_pins -quiet $name]]
    puts $out "REFERENCE $found $name"
  }
  close $pins_file
}

# Measure the insertion delay at the registers
# The mean takes the delivered derates, as the port budgets do, and the
# earliest and latest arrivals are taken without them, as in the model.
if { $part eq "block" } {
  source /opt/signoff/sdc.tcl
  puts $out "FIGURE mean_arrival_ps [format %.2f [mean_clock_arrival clk]]"
}
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]
if { $part eq "block" } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    foreach property {arrival_max_rise arrival_min_rise} {
      set value [get_property $pin $property]
      if { $value ne "" && [string is double $value] } {
        lappend arrivals $value
      }
    }
  }
  if { [llength $arrivals] } {
    puts $out "FIGURE register_arrival_min_ps [format %.2f [tcl::mathfunc::min {*}$arrivals]]"
    puts $out "FIGURE register_arrival_max_ps [format %.2f [tcl::mathfunc::max {*}$arrivals]]"
  }
}

# Set every port delay to 0 at the clk port
# The timing model states its arcs so, without derates or uncertainty, and
# each arc then reads straight off its port's slack.
set data_inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ne "clk" } {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set period [get_property [get_clocks clk] period]
puts $out "FIGURE period_ps $period"

# Write each port's arcs
proc write_arc { out kind port transition value } {
  if { $value eq "" || ![string is double $value] || abs($value) > 1e20 } {
    puts $out "ARC $kind [get_name $port] $transition none"
  } else {
    puts $out "ARC $kind [get_name $port] $transition [format %.3f $value]"
  }
}

proc slack_or_empty { port property } {
  set value [get_property $port $property]
  if { $value eq "" || ![string is double $value] || abs($value) > 1e20 } {
    return ""
  }
  return $value
}

foreach port $data_inputs {
  foreach transition {rise fall} {
    set setup_slack [slack_or_empty $port slack_max_$transition]
    set hold_slack [slack_or_empty $port slack_min_$transition]
    write_arc $out setup $port $transition [expr { $setup_slack eq "" ? "" : $period - $setup_slack }]
    write_arc $out hold $port $transition [expr { $hold_slack eq "" ? "" : -$hold_slack }]
  }
}
foreach port [all_outputs] {
  foreach transition {rise fall} {
    set late_slack [slack_or_empty $port slack_max_$transition]
    set early_slack [slack_or_empty $port slack_min_$transition]
    write_arc $out output_late $port $transition [expr { $late_slack eq "" ? "" : $period - $late_slack }]
    write_arc $out output_early $port $transition [expr { $early_slack eq "" ? "" : $early_slack }]
  }
}

# Count paths from an input straight to an output
set through [llength [find_timing_paths -from $data_inputs -to [all_outputs] -group_path_count 1]]
puts $out "FIGURE input_to_output_paths $through"

close $out
puts "check_views: $part at $view_corner written to $work/$part.$view_corner.txt"
