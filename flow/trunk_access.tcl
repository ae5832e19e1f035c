# The router enters the clock port and the first buffers' input pins with
# pieces of the least width, which the trunk's rule does not reach. Metal at
# the rule's width covers them from the trunk into each pin's shape: a
# special wire at the port, and a patch of the net's own wiring at the
# buffers, since a special wire on Metal2 over a cell fails the placement
# check's blocked layers (clkbuf_0_clk and clk_converter_root in the first
# clean build with such covers).
set trunk_net [[$block findBTerm $trunk_port] getNet]
set port_box [[lindex [[$block findBTerm $trunk_port] getBPins] 0] getBBox]
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set special [lindex [$trunk_net getSWires] 0]
if {$special eq ""} {
  set special [odb::dbSWire_create $trunk_net ROUTED]
}

# tapered wires and patches as metal boxes, each with the axis it runs along
set decoder [odb::dbWireDecoder]
$decoder begin [$trunk_net getWire]
set pieces {}
set layer ""
set tapered 0
set previous {}
while {1} {
  set opcode [$decoder next]
  if {$opcode == $odb::dbWireDecoder_END_DECODE} {
    break
  }
  if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
    set layer [$decoder getLayer]
    set tapered 1
    set previous {}
    if {$opcode != $odb::dbWireDecoder_PATH} {
      set previous [$decoder getPoint]
    }
  } elseif {$opcode == $odb::dbWireDecoder_RULE} {
    set tapered 0
  } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
    set point [lrange [$decoder getPoint] 0 1]
    if {$tapered && [llength $previous] == 2 && $point ne $previous} {
      lassign $previous x1 y1
      lassign $point x2 y2
      set half [expr {[$layer getWidth] / 2}]
      lappend pieces [list wire $layer [expr {$y1 == $y2 ? "x" : "y"}] [expr {min($x1, $x2) - $half}] \
        [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    }
    set previous $point
  } elseif {$opcode == $odb::dbWireDecoder_RECT && $tapered && [llength $previous] == 2} {
    lassign $previous x y
    lassign [$decoder getRect] left bottom right top
    set axis [expr {$right - $left >= $top - $bottom ? "x" : "y"}]
    lappend pieces [list patch $layer $axis [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
  } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
    set previous [lrange [$decoder getPoint] 0 1]
  }
}

# patches already at twice the least width count as covers
set wide_patches {}
foreach piece $pieces {
  lassign $piece kind layer axis x1 y1 x2 y2
  if {$kind eq "patch" && min($x2 - $x1, $y2 - $y1) >= 2 * [$layer getWidth]} {
    lappend wide_patches [list $layer $x1 $y1 $x2 $y2]
  }
}

proc covered {net layer box} {
  lassign $box x1 y1 x2 y2
  foreach patch $::wide_patches {
    lassign $patch patch_layer px1 py1 px2 py2
    if {$patch_layer eq $layer && $px1 <= $x1 && $py1 <= $y1 && $px2 >= $x2 && $py2 >= $y2} {
      return 1
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox xMin] <= $x1 && [$sbox yMin] <= $y1 &&
          [$sbox xMax] >= $x2 && [$sbox yMax] >= $y2} {
        return 1
      }
    }
  }
  return 0
}

# port: each wire piece within 2 um of the port's shape, covered whole
set cover_boxes {}
set covered 0
foreach piece $pieces {
  lassign $piece kind layer axis x1 y1 x2 y2
  if {$kind ne "wire" || $x2 < [$port_box xMin] - $reach || $x1 > [$port_box xMax] + $reach ||
      $y2 < [$port_box yMin] - $reach || $y1 > [$port_box yMax] + $reach} {
    continue
  }
  set half [expr {[$layer getWidth] / 2}]
  set box [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]]
  if {![covered $trunk_net $layer $box]} {
    odb::dbSBox_create $special $layer {*}$box NONE
    lappend cover_boxes [list $layer {*}$box]
    incr covered
  }
}
puts "trunk: $trunk_port, $covered pieces at the port covered at twice the least width"

# pin shapes of the port and of every input pin on the trunk
set pin_boxes {}
foreach bpin [[$block findBTerm $trunk_port] getBPins] {
  foreach box [$bpin getBoxes] {
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

# Shapes of other nets and of cells on the layer near a box: wires and vias,
# special wires and vias, pins and obstructions.
proc foreign_shapes {block net layer window} {
  lassign $window wx1 wy1 wx2 wy2
  set found {}
  foreach other [$block getNets] {
    if {$other eq $net} {
      continue
    }
    set wire [$other getWire]
    if {$wire ne "NULL"} {
      set bbox [$wire getBBox]
      if {[$bbox xMax] >= $wx1 && [$bbox xMin] <= $wx2 && [$bbox yMax] >= $wy1 && [$bbox yMin] <= $wy2} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {![$shape isVia]} {
            if {[$shape getTechLayer] eq $layer} {
              lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            continue
          }
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        }
      }
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[$sbox getTechLayer] eq $layer} {
            lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        lassign [$sbox getViaXY] x y
        if {$x < $wx1 - 10000 || $x > $wx2 + 10000 || $y < $wy1 - 10000 || $y > $wy2 + 10000} {
          continue
        }
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $wx1 || [$bbox xMin] > $wx2 || [$bbox yMax] < $wy1 || [$bbox yMin] > $wy2} {
      continue
    }
    set transform [$inst getTransform]
    set boxes [[$inst getMaster] getObstructions]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        foreach mpin [[$iterm getMTerm] getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $found
}

# First buffers: each piece that is not wholly inside a pin shape gets a
# cover of twice the least width over its full length, into the pin's shape.
# A cover that stopped at the pin's edge left a 35 nm notch against the via's
# metal at clkbuf_0_clk. The cover sits on the piece's middle, or flush with
# one of its sides where other metal would come closer than the layer's
# spacing.
set buffer_covers {}
foreach piece $pieces {
  lassign $piece kind layer axis x1 y1 x2 y2
  if {min($x2 - $x1, $y2 - $y1) >= 2 * [$layer getWidth]} {
    continue
  }
  set inside 0
  foreach pin $pin_boxes {
    lassign $pin px1 py1 px2 py2
    if {$px1 <= $x1 && $py1 <= $y1 && $px2 >= $x2 && $py2 >= $y2} {
      set inside 1
    }
  }
  if {$inside} {
    continue
  }

  set width [expr {2 * [$layer getWidth]}]
  lassign [expr {$axis eq "x" ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] start end side_low side_high
  # a cover is at least as long as it is wide: as a patch of the net it is
  # judged by its shorter side
  if {$end - $start < $width} {
    set centre [expr {($start + $end) / 2}]
    set start [expr {$centre - $width / 2}]
    set end [expr {$start + $width}]
  }
  set spacing [$layer getSpacing $width [expr {$end - $start}]]
  set middle [expr {($side_low + $side_high) / 2}]
  set placed ""
  foreach across [list [expr {$middle - $width / 2}] $side_low [expr {$side_high - $width}]] {
    set box [expr {$axis eq "x" ? [list $start $across $end [expr {$across + $width}]] :
                                  [list $across $start [expr {$across + $width}] $end]}]
    if {[covered $trunk_net $layer $box]} {
      set placed covered
      break
    }
    lassign $box bx1 by1 bx2 by2
    set clear 1
    foreach shape [foreign_shapes $block $trunk_net $layer [list [expr {$bx1 - $spacing}] [expr {$by1 - $spacing}] \
                                                               [expr {$bx2 + $spacing}] [expr {$by2 + $spacing}]]] {
      lassign $shape sx1 sy1 sx2 sy2
      if {$sx2 > $bx1 - $spacing && $sx1 < $bx2 + $spacing && $sy2 > $by1 - $spacing && $sy1 < $by2 + $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend buffer_covers [list $layer {*}$box]
      lappend cover_boxes [list $layer {*}$box]
      lappend wide_patches [list $layer {*}$box]
      set placed $box
      break
    }
  }
  if {$placed eq ""} {
    puts "trunk: no clear place for a cover of the [$layer getName] $kind at ($x1 $y1 $x2 $y2)"
  }
}
if {[llength $buffer_covers]} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$trunk_net getWire]
  foreach cover $buffer_covers {
    lassign $cover layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  }
  $encoder end
}
puts "trunk: $trunk_port, [llength $buffer_covers] pieces into the first buffers' pins covered at twice the least width"

# Other nets' wires closer to a cover than the layer's spacing are routed
# again around it. The port's cover of the first clean build stood 0.09 um
# from a Metal4 wire of dac_data[63] (M4.b: 0.21 um).
set crowded [dict create]
foreach cover $cover_boxes {
  lassign $cover layer x1 y1 x2 y2
  set spacing [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
  foreach other [$block getNets] {
    set wire [$other getWire]
    if {$other eq $trunk_net || $wire eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    set bbox [$wire getBBox]
    if {[$bbox xMax] < $x1 - $spacing || [$bbox xMin] > $x2 + $spacing ||
        [$bbox yMax] < $y1 - $spacing || [$bbox yMin] > $y2 + $spacing} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
      foreach box $boxes {
        lassign $box sx1 sy1 sx2 sy2
        if {$sx2 > $x1 - $spacing && $sx1 < $x2 + $spacing && $sy2 > $y1 - $spacing && $sy1 < $y2 + $spacing} {
          dict set crowded [$other getName] $other
        }
      }
    }
  }
}
if {[dict size $crowded] > 0} {
  puts "trunk: [join [dict keys $crowded] {, }] routed again clear of the covers"
  global_route -start_incremental
  foreach net [dict values $crowded] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/trunk_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "trunk: $trunk_port, [dict size $crowded] nets routed again clear of the covers"
