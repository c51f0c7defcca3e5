# Shapes round the signal pins, for flow/abstract_lef.py

# Record a box in um if it lies on one of the layers and inside a band
proc pin_shapes_box { out layer owner x0 y0 x1 y1 } {
  upvar #0 pin_shapes_bands bands pin_shapes_layers layers pin_shapes_count count
  if { $layer ni $layers } {
    return
  }
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if { $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1 } {
      puts $out [format "SHAPE %s %s %.4f %.4f %.4f %.4f" $owner $layer \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      incr count
      return
    }
  }
}

# Record a via's boxes at a point
proc pin_shapes_via { out owner via x y } {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" } {
      continue
    }
    pin_shapes_box $out [$layer getName] $owner \
      [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]
  }
}

# Write every shape on the signal pins' layers within REACH um of a pin
# Wires are decoded opcode by opcode, because dbWirePathItr leaves out the
# RECT patches that detailed routing adds. A segment ends half its width
# past each point unless the point gives its own extension, as in DEF.
# getRect takes output arguments that Tcl can't pass, so a patch's four
# offsets are read from the wire's data at the opcode's index, after
# checking that they are a RECT opcode (14) and its operands (11).
proc write_pin_shapes { path reach } {
  global pin_shapes_bands pin_shapes_layers pin_shapes_count
  set block [ord::get_db_block]
  set out [open $path w]
  set pin_shapes_count 0
  set margin [ord::microns_to_dbu $reach]
  set die [$block getDieArea]

  # Write the signal pins and the band of each edge
  set edges {}
  set layers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net_name [[$bterm getNet] getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $layer ni $layers } {
          lappend layers $layer
        }
        puts $out [format "PIN %s %s %s %.4f %.4f %.4f %.4f" [$bterm getName] $net_name $layer \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        set grown [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
          [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
        if { [$box yMax] >= [$die yMax] } {
          set edge north
        } elseif { [$box yMin] <= [$die yMin] } {
          set edge south
        } elseif { [$box xMin] <= [$die xMin] } {
          set edge west
        } else {
          set edge east
        }
        if { ![dict exists $edges $edge] } {
          dict set edges $edge $grown
        } else {
          lassign [dict get $edges $edge] x0 y0 x1 y1
          lassign $grown gx0 gy0 gx1 gy1
          dict set edges $edge [list [expr { min($x0, $gx0) }] [expr { min($y0, $gy0) }] \
            [expr { max($x1, $gx1) }] [expr { max($y1, $gy1) }]]
        }
      }
    }
  }
  set pin_shapes_bands [dict values $edges]
  set pin_shapes_layers $layers

  # Write each pin layer's minimum spacing
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    puts $out [format "SPACING %s %.4f" $name [ord::dbu_to_microns [$layer getSpacing]]]
  }

  # Decode the signal wires
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set name [$net getName]
    $decoder begin $wire
    set layer ""
    set width 0
    set rule "NULL"
    set last {}
    while { 1 } {
      set opcode [$decoder next]
      if { $opcode == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
          set width [$layer getWidth]
          set rule "NULL"
          set last {}
        } \
        $odb::dbWireDecoder_RULE {
          set width [[$decoder getRule] getWidth]
          set rule [[$decoder getRule] getNonDefaultRule]
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [$decoder getPoint]
          if { $opcode == $odb::dbWireDecoder_POINT_EXT } {
            set point [$decoder getPoint_ext]
          } else {
            lappend point [expr { $width / 2 }]
          }
          if { [llength $last] } {
            lassign $last x0 y0 e0
            lassign $point x1 y1 e1
            set half [expr { $width / 2 }]
            if { $x0 == $x1 } {
              pin_shapes_box $out [$layer getName] $name [expr { $x0 - $half }] \
                [expr { min($y0, $y1) - ($y0 < $y1 ? $e0 : $e1) }] [expr { $x0 + $width - $half }] \
                [expr { max($y0, $y1) + ($y0 < $y1 ? $e1 : $e0) }]
            } else {
              pin_shapes_box $out [$layer getName] $name \
                [expr { min($x0, $x1) - ($x0 < $x1 ? $e0 : $e1) }] [expr { $y0 - $half }] \
                [expr { max($x0, $x1) + ($x0 < $x1 ? $e1 : $e0) }] [expr { $y0 + $width - $half }]
            }
          }
          set last $point
        } \
        $odb::dbWireDecoder_TECH_VIA - \
        $odb::dbWireDecoder_VIA {
          if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
            set via [$decoder getTechVia]
          } else {
            set via [$decoder getVia]
          }
          lassign $last x y
          pin_shapes_via $out $name $via $x $y
          if { [[$via getBottomLayer] getName] eq [$layer getName] } {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
          set width [$layer getWidth]
          if { $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL" } {
            set width [[$rule getLayerRule $layer] getWidth]
          }
        } \
        $odb::dbWireDecoder_RECT {
          set index [$decoder getJunctionId]
          set operands [list [$wire getOpcode $index] [$wire getOpcode [expr { $index + 1 }]] \
            [$wire getOpcode [expr { $index + 2 }]] [$wire getOpcode [expr { $index + 3 }]]]
          if { $operands ne {14 11 11 11} } {
            error "pin_shapes: RECT of net $name at index $index has opcodes $operands"
          }
          set dx0 [$wire getData $index]
          set dy0 [$wire getData [expr { $index + 1 }]]
          set dx1 [$wire getData [expr { $index + 2 }]]
          set dy1 [$wire getData [expr { $index + 3 }]]
          lassign $last x y
          pin_shapes_box $out [$layer getName] $name [expr { $x + $dx0 }] [expr { $y + $dy0 }] \
            [expr { $x + $dx1 }] [expr { $y + $dy1 }]
        }
    }
  }

  # Add the special wires
  foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          pin_shapes_via $out $name $via $x $y
        } else {
          pin_shapes_box $out [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Add the instances' pins and obstructions, under the pin's net or OBS
  set shape [odb::dbShape]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach band $pin_shapes_bands {
      lassign $band bx0 by0 bx1 by1
      if { [$box xMax] > $bx0 && [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1 } {
        set near 1
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set owner [expr { [$iterm getNet] eq "NULL" ? "UNCONNECTED" : [[$iterm getNet] getName] }]
      set iterator [odb::dbITermShapeItr 0]
      $iterator begin $iterm
      while { [$iterator next $shape] } {
        if { ![$shape isVia] } {
          pin_shapes_box $out [[$shape getTechLayer] getName] $owner [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    set iterator [odb::dbInstShapeItr 0]
    $iterator begin $inst $odb::dbInstShapeItr_OBSTRUCTIONS
    while { [$iterator next $shape] } {
      if { ![$shape isVia] } {
        pin_shapes_box $out [[$shape getTechLayer] getName] OBS [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  close $out
  puts "pin_shapes: $pin_shapes_count boxes on $layers within $reach um of the signal pins in $path"
}
