# Bring late port registers nearer the mean clock arrival
#
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival at the registers, at every corner, because the port
# budgets count from that mean. The tree builder balances the ungated
# register tree (the leaves named clkbuf_leaf_N_clk_regs) as a whole, and
# in a layout after the stream_in change that tree reached the stream_in
# control registers, reset_early and two scan-chain ends 48 to 51 ps after
# the mean at SS, over the 46.85 ps limit of the base grade.
#
# The leaf buffers of the ungated register tree that clock a port register
# more than a threshold (3% of the period) after the mean at SS are swapped
# to the SLVT flavour of the same buffer, whose layout differs only in its
# threshold-voltage implant, so no wire changes and every register stays
# on its leaf. The swap runs before the stage notes its nets, so it
# reroutes nothing, and the timing after it rests on the extracted wires.
# Hanging the late registers on new buffers from a trunk net, tried first,
# brought them near the mean but loaded the trunk and made half the tree
# 19 ps later once routed, which cost setup and hold across the block.
# Early port registers are only reported.

# Arrival of the clock at a register's clock pin at a corner, in ps: the
# midpoint of its earliest and latest propagated arrival, as the mean is
proc clock_pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lsearch -exact $tag $corner] >= 0 && [string match "*clock prop*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

# Registers on a timed path from an input port or to an output port
# scan_en is left out: the functional mode holds it by case analysis.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set cells [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return ""
}

proc balance_port_registers {threshold} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk slow]
  set registers [port_registers]
  puts [format "route_repair: %d port registers, mean clock arrival %.1f ps at SS, speeding the leaves of those more than %.1f ps after it" \
    [dict size $registers] $mean $threshold]
  set groups [dict create]
  set worst_before -1e9
  dict for {name cell} $registers {
    set inst [sta::sta_to_db_inst $cell]
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} {
      continue
    }
    set arrival [clock_pin_arrival [get_pins $name/[[$iterm getMTerm] getName]] slow]
    if {$arrival eq ""} {
      continue
    }
    set late [expr {$arrival - $mean}]
    set worst_before [expr {max($worst_before, abs($late))}]
    if {$late <= $threshold} {
      continue
    }
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {![regexp {^clkbuf_leaf_[0-9]+_clk_regs$} [$leaf getName]]} {
      puts [format "route_repair: port register %s %+.1f ps, on %s, not on the ungated register tree, left" $name $late [$leaf getName]]
      continue
    }
    puts [format "route_repair: port register %s %+.1f ps, on %s" $name $late [$leaf getName]]
    dict lappend groups [$leaf getName] $iterm
  }
  puts [format "route_repair: largest port register offset before %.1f ps" $worst_before]

  set count 0
  dict for {leaf_name iterms} $groups {
    set leaf [$block findInst $leaf_name]
    set master_name [[$leaf getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} faster_name]} {
      puts "route_repair: $leaf_name is $master_name already, left"
      continue
    }
    set faster [[ord::get_db] findMaster $faster_name]
    if {$faster eq "NULL"} {
      utl::error FLW 788 "route_repair: no master $faster_name for $leaf_name"
    }
    $leaf swapMaster $faster
    incr count
    puts "route_repair: $leaf_name from $master_name to $faster_name, for [llength $iterms] port registers"
  }
  if {$count > 0} {
    foreach corner {slow fast} {
      report_port_registers $corner
    }
  }
  puts "route_repair: $count leaf buffers swapped to SLVT"
}

# Report the port registers farthest from the mean at a corner
proc report_port_registers {corner} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  dict for {name cell} [port_registers] {
    set iterm [clock_iterm [sta::sta_to_db_inst $cell]]
    if {$iterm eq ""} {
      continue
    }
    set arrival [clock_pin_arrival [get_pins $name/[[$iterm getMTerm] getName]] $corner]
    if {$arrival ne ""} {
      lappend offsets [list [expr {$arrival - $mean}] $name]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  foreach entry [concat [lrange $offsets 0 1] [lrange $offsets end-2 end]] {
    puts [format "route_repair: port register at %s %+.1f ps from the mean: %s" $corner {*}$entry]
  }
}
