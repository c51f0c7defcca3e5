# Hold cells by endpoint class
#
# Usage: openroad -no_init -exit scripts/hold_classes.tcl with HOLD_DB set
# to a database after the clock tree. Hold repair names its buffers holdN.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr { [string match SDFH* $name] || [string match DFF* $name] }]
}

# Follow a hold chain to the pins it ends on
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_hold $inst] } {
      lappend found {*}[sinks_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found port
    }
  }
  return $found
}

# Follow a hold chain back to its driver
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return input_port
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [is_hold $inst] } {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return [expr { [is_flop $inst] ? "flop" : "logic" }]
    }
  }
  return none
}

# Count each hold cell once, in the first class that its chain reaches
set counts [dict create memory_input 0 port_input 0 scan_input 0 functional_data 0 output_port 0]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set kinds {}
  foreach sink [sinks_of [[$inst findITerm Y] getNet]] {
    if { $sink eq "port" } {
      lappend kinds output_port
    } elseif { [[[$sink getInst] getMaster] isBlock] } {
      lappend kinds memory_input
    } elseif { [is_flop [$sink getInst]] && [[$sink getMTerm] getName] eq "SI" } {
      lappend kinds scan_input
    } else {
      lappend kinds other
    }
  }
  if { "memory_input" in $kinds } {
    set class memory_input
  } elseif { [source_of [[$inst findITerm A] getNet]] eq "input_port" } {
    set class port_input
  } elseif { "scan_input" in $kinds } {
    set class scan_input
  } elseif { "output_port" in $kinds } {
    set class output_port
  } else {
    set class functional_data
  }
  dict incr counts $class
}
puts "hold_classes: $total hold cells in $::env(HOLD_DB)"
dict for {class count} $counts {
  puts [format "hold_classes: %-16s %6d" $class $count]
}
