# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {round(2.7 * $dbu)}]

# Collect the scan flops with their placed centres and clock nets
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 741 "only $flop_count scan flops for $chain_count chains"
}

# Order a group of flops as a snake through horizontal bands
proc snake { group band_height upward } {
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set sweep [expr {($band % 2 == 0) == $upward ? $x : -$x}]
    set rank [expr {$upward ? $band : -$band}]
    lappend keyed [list $rank $sweep $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Group the flops by clock net, that is by clock gate, so that a chain
# crosses from one gated branch to another only where a group ends. Shift
# paths inside a group see little skew, and need few hold buffers.
set domains [dict create]
foreach flop $flops {
  dict lappend domains [lindex $flop 3] $flop
}

# Take the groups from west to east by their centres, and snake through
# each, up and down in turn
set keyed {}
dict for {domain group} $domains {
  set sum_x 0
  foreach flop $group {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
  }
  lappend keyed [list [expr {$sum_x / [llength $group]}] $domain]
}
set order {}
set upward 1
foreach entry [lsort -integer -index 0 $keyed] {
  set order [concat $order [snake [dict get $domains [lindex $entry 1]] $band_height $upward]]
  set upward [expr {!$upward}]
}
puts "stitch_scan: [dict size $domains] clock nets among the scan flops"

# Cut the order into chains of equal length
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Place a port buffer beside its pin, inside the core
proc place_port_buffer { buffer bterm } {
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  set core [$block getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Find or make the net on an output pin
proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in[i] to scan_out[i]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of jaconet_eq, written by flow/stitch_scan.tcl after global placement"
puts $chain_file "# Each SDFHx1 inverts from SI to QN, so a chain of odd length inverts scan_in at scan_out"
puts $chain_file "# Lines: chain, position from scan_in, instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_in getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }

  # Take scan_in through a port buffer beside the pin, as the flow buffers
  # the other ports, because a chain's first scan input may otherwise sit
  # straight on the port
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_port_buffer $buffer $scan_in

  # Link each flop's scan input to the previous output
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # Drive scan_out from the last flop through a port buffer beside the pin,
  # since the flow buffers the ports before the chains exist
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  place_port_buffer $buffer $scan_out
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $driver
  }
  set crossings 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set clock_before [[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet]
    set clock_here [[[lindex $order $position] findITerm CLK] getNet]
    if { $clock_before ne $clock_here } {
      incr crossings
    }
  }
  puts "stitch_scan: chain $chain, [llength $order] flops, $crossings changes of clock net, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $chain_file

# Remove the temporary tie of the scan inputs
set tie_net [$block findNet scan_tie_lo]
if { $tie_net != "NULL" } {
  if { [llength [$tie_net getITerms]] > 1 } {
    utl::error FLW 742 "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
  }
  odb::dbNet_destroy $tie_net
  odb::dbInst_destroy [$block findInst scan_tie]
}
puts "stitch_scan: $flop_count flops in $chain_count chains, order in $::env(SCAN_CHAIN_FILE)"

# Connect the supplies of the port buffers
global_connect
