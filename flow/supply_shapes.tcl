# Boxes of the special wires on M8 and M9, for flow/abstract_lef.py
# Vias are left out: their metal lies inside the straps that they join.
proc write_supply_shapes { path } {
  set block [ord::get_db_block]
  set out [open $path w]
  set count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $layer ni {M8 M9} } {
          continue
        }
        puts $out [format "%s %.4f %.4f %.4f %.4f" $layer \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        incr count
      }
    }
  }
  close $out
  puts "supply_shapes: $count boxes on M8 and M9 in $path"
}
