# Slew repair ahead of global routing

# repair_design leaves some drivers over the flow's max transition: four
# INVx1 in the twiddle tables, each driving 22 loads, stayed at 283 ps with
# placement wires and 310 ps with global-route wires at SS under a 270 ps
# limit, and reached 372 ps once routed. Size every inverter or buffer that drives a slew
# violator up the drive ladder of its kind until the limit holds.
set ladders {
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
}

# Read back the violators that report_check_types lists
proc slew_violators { report_file } {
  report_check_types -max_slew -violators -digits 1 > $report_file
  set pins {}
  set report [open $report_file]
  while { [gets $report line] >= 0 } {
    if { [string match *VIOLATED* $line] } {
      lappend pins [lindex $line 0]
    }
  }
  close $report
  return $pins
}

estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/pre_global_route_slew.rpt
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators $report_file]
  puts "pre_global_route: round $round, [llength $violators] pins over the slew limit"
  if { [llength $violators] == 0 } {
    break
  }

  # Find the driver of each violator's net
  set drivers [dict create]
  foreach name $violators {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }

  # Take each inverter or buffer one step up its ladder
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { ![regexp {^(INV|BUF)(x[0-9]+f?)_ASAP7_75t_(.*)$} $master -> kind size flavour] } {
      puts "pre_global_route: $name ($master) is not an inverter or buffer, left as it is"
      continue
    }
    set ladder [dict get $ladders $kind]
    set step [lsearch -exact $ladder "$kind$size"]
    if { $step < 0 || $step == [llength $ladder] - 1 } {
      puts "pre_global_route: $name ($master) has no larger size"
      continue
    }
    set larger "[lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavour"
    replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    puts "pre_global_route: $name $master -> $larger"
    incr resized
  }
  if { $resized == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
