# ECO on the routed design
#
# Mends what sign-off found on the routed layout, without a new placement:
#   - slew over the 320 ps limit at SS on the twiddle tables' fanout nets,
#     which the flow's placement estimate had under the Liberty limit: the
#     design is repaired again against a tighter max transition;
#   - the scan outputs, which the stitching joins straight to the last flop
#     of each chain: each gets a port buffer;
#   - the memories' clock buffers and nets, whose names held the memories'
#     hierarchical names and so did not survive a SPEF round trip: they are
#     renamed to plain names.
# Wires are destroyed on every net whose pins were added, resized or moved,
# and the router repairs only those. The result is written as the fill
# stage's database of the ECO variant, and the flow's final report and GDS
# steps follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(JACONET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 3

# Rename the memories' clock buffers and nets
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clkbuf_memory_* $name] } {
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    if { $plain ne $name } {
      $inst rename $plain
    }
    set net [[$inst findITerm Y] getNet]
    regsub -all {[^A-Za-z0-9_]} "clock_memory_[string range $plain 14 end]" _ net_plain
    $net rename $net_plain
    incr renamed
  }
}
puts "eco: $renamed memory clock buffers renamed"
if { $renamed != 9 } {
  utl::error FLW 781 "eco: expected 9 memory clock buffers, renamed $renamed"
}

# Snapshot of every instance, to find what the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Port buffers on the scan outputs
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match scan_out* $port] } {
    continue
  }
  set net [$bterm getNet]
  set driver_name ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_name [[$iterm getInst] getName]
    }
  }
  if { [string match eco_port_buffer_* $driver_name] } {
    incr buffered
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr { $x / 1000.0 }] [expr { max($y / 1000.0, 3.0) }]]
  regsub -all {[^A-Za-z0-9_]} $port _ plain
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name eco_port_buffer_$plain -net_name eco_port_net_$plain
  incr buffered
}
puts "eco: $buffered scan outputs buffered"
if { $buffered != 8 } {
  utl::error FLW 782 "eco: expected 8 scan outputs, buffered $buffered"
}

# Slew repair against a tighter limit than sign-off's 320 ps
# repair_design estimates the wires itself and, from the placement or the
# global route, finds these nets within the limit. So the drivers of the
# pins that the extracted parasitics put over ECO_MAX_TRANSITION at the slow
# corner are upsized here, to the next drive of their family with at least
# twice the strength, and then repair_design takes what is left.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
set slew_report [file join $::env(REPORTS_DIR) eco_slew_before.rpt]
report_check_types -max_slew -violators -digits 1 > $slew_report
set drivers [dict create]
set report_handle [open $slew_report]
while { [gets $report_handle line] >= 0 } {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if { $pin eq "" } {
    utl::error FLW 783 "eco: pin $pin_name of the slew report not found"
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
close $report_handle
set upsized 0
dict for {inst_name cell} $drivers {
  set master [get_property $cell ref_name]
  if { ![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family drive suffix flavour] } {
    puts "eco: no family for $inst_name ($master), left to repair_design"
    continue
  }
  set choice ""
  foreach candidate {2 3 4 5 6 8 10 11 12 13 16} {
    if { $candidate < 2 * $drive } {
      continue
    }
    foreach name [list ${family}x${candidate}_$flavour ${family}x${candidate}f_$flavour] {
      if { [[ord::get_db] findMaster $name] != "NULL" } {
        set choice $name
        break
      }
    }
    if { $choice ne "" } {
      break
    }
  }
  if { $choice eq "" } {
    puts "eco: no stronger cell for $inst_name ($master), left to repair_design"
    continue
  }
  replace_cell $cell $choice
  puts "eco: $inst_name $master -> $choice"
  incr upsized
}
puts "eco: [dict size $drivers] drivers of pins over the slew target, $upsized upsized"
repair_design -verbose
detailed_placement
check_placement -verbose

# Destroy the wires of every net on a new, resized or moved instance, and
# on every instance within ECO_HALO um of one: a router run on a routed block
# otherwise stops on neighbouring pins that its old wires leave without an
# access point (DRT-1231).
set halo [expr { int($::env(ECO_HALO) * [$block getDbUnitsPerMicron]) }]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                              [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
set touched [dict create]
set near 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set hit 0
  foreach changed $changed_boxes {
    lassign $changed x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
      set hit 1
      break
    }
  }
  if { !$hit } {
    continue
  }
  incr near
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed_boxes] instances changed, $near instances within the halo"
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental

# Detailed route with the flow's settings, then fill and supplies
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
