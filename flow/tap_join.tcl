# A tap feeds only its own TopMetal1 strap, and every other strap of its net
# took its current sideways through the Metal5 mesh and, in parallel, through
# the rows' Metal1 rails. Each net's straps are therefore joined on TopMetal1
# along both quarter lines, through the taps: a bar of each net, VDD
# below the line and VSS above it, with a 15 um gap between them in which the
# straps of both nets keep a stub that holds the tap's 10 um square. A strap
# that crosses the other net's bar is cut there and bridged under the bar on
# Metal5. Mesh straps of the other net that cross a bridge are cut around
# it, and the strap's own TopVia1 cuts under the other net's bar are removed.
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set die [$block getDieArea]

set strap_width [expr {round(10.0 * $dbu)}]
# The 140 MHz grade's bars are 30 um wide. A bar carries each tap's current
# sideways to the straps, and the voltage that this sets between neighbouring
# straps drives current along every rail that joins them. With 10 um bars the
# grade's rails beside them reached 140% (VDD) and 147% (VSS) of the EM limit
# in the power analysis.
set join_width [expr {round(([setting FLOW_GRADE 120] == 140 ? 30.0 : 10.0) * $dbu)}]
set join_gap [expr {round(15.0 * $dbu)}]
set cut_space [expr {round(2.5 * $dbu)}]
set bridge_overlap [expr {round(4.0 * $dbu)}]
set metal5_space [expr {round(0.6 * $dbu)}]

# TopVia1 array of a bridge end: 3 rows of 11 cuts under a 10 um strap
set bridge_via [odb::dbVia_create $block tap_join_via]
set params [$bridge_via getViaParams]
$params setBottomLayer $metal5
$params setCutLayer [$tech findLayer TopVia1]
$params setTopLayer $top_metal
$params setXCutSize 420
$params setYCutSize 420
$params setXCutSpacing 420
$params setYCutSpacing 420
$params setXTopEnclosure 430
$params setYTopEnclosure 430
$params setXBottomEnclosure 100
$params setYBottomEnclosure 100
$params setNumCutRows 3
$params setNumCutCols 11
$bridge_via setViaParams $params
$bridge_via setViaGenerateRule [$tech findViaGenerateRule viagen56]

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc via_has_layer {box layer} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}
}

proc via_metal5_overlaps {box x1 y1 x2 y2} {
  foreach part [$box getViaBoxes] {
    if {[[$part getTechLayer] getName] eq "Metal5" && [overlaps $part $x1 $y1 $x2 $y2]} {
      return 1
    }
  }
  return 0
}

proc via_top_layer {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [$via getTopLayer]
}

# the vertical TopMetal1 straps of each net
set strap_boxes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set low ""
  set high ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal || [$box getDX] >= [$box getDY]} {
        continue
      }
      lappend strap_boxes [list $name $swire $box]
      if {$low eq "" || [$box xMin] < $low} {
        set low [$box xMin]
      }
      if {$high eq "" || [$box xMax] > $high} {
        set high [$box xMax]
      }
    }
  }
  dict set strap_span $name [list $low $high]
}

# the bars, VDD below each quarter line and VSS above it
set bars {}
foreach fraction {0.25 0.75} {
  set line [expr {round([$die yMin] + $fraction * [$die dy])}]
  set vdd_top [expr {$line - $join_gap / 2}]
  set vss_bottom [expr {$line + $join_gap / 2}]
  lappend bars [list VDD [expr {$vdd_top - $join_width}] $vdd_top]
  lappend bars [list VSS $vss_bottom [expr {$vss_bottom + $join_width}]]
}
foreach bar $bars {
  lassign $bar name y1 y2
  lassign [dict get $strap_span $name] x1 x2
  set swire [lindex [[$block findNet $name] getSWires] 0]
  odb::dbSBox_create $swire $top_metal $x1 $y1 $x2 $y2 STRIPE
}

# cut each strap at the other net's bars and bridge the cut on Metal5, once
# for each place, since every pass of the grid drew the straps again
set cuts {}
set cut_places [dict create]
foreach strap $strap_boxes {
  lassign $strap name swire box
  set x1 [$box xMin]
  set x2 [$box xMax]
  set segments [list [list [$box yMin] [$box yMax]]]
  foreach bar $bars {
    lassign $bar bar_net bar_y1 bar_y2
    if {$bar_net eq $name || $bar_y2 <= [$box yMin] || $bar_y1 >= [$box yMax]} {
      continue
    }
    set cut_y1 [expr {$bar_y1 - $cut_space}]
    set cut_y2 [expr {$bar_y2 + $cut_space}]
    set kept {}
    foreach segment $segments {
      lassign $segment low high
      if {$high <= $cut_y1 || $low >= $cut_y2} {
        lappend kept $segment
        continue
      }
      if {$low < $cut_y1} {
        lappend kept [list $low $cut_y1]
      }
      if {$high > $cut_y2} {
        lappend kept [list $cut_y2 $high]
      }
    }
    set segments $kept
    if {![dict exists $cut_places [list $name $x1 $cut_y1]]} {
      dict set cut_places [list $name $x1 $cut_y1] 1
      lappend cuts [list $name $swire $x1 $cut_y1 $x2 $cut_y2]
    }
  }
  if {[llength $segments] == 1} {
    continue
  }
  odb::dbSBox_destroy $box
  foreach segment $segments {
    odb::dbSBox_create $swire $top_metal $x1 [lindex $segment 0] $x2 [lindex $segment 1] STRIPE
  }
}

# the block pins follow the straps
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $top_metal} {
        continue
      }
      set segments [list [list [$box yMin] [$box yMax]]]
      foreach cut $cuts {
        lassign $cut cut_net - x1 cut_y1 x2 cut_y2
        if {$cut_net ne $name || $x1 != [$box xMin] || $x2 != [$box xMax]} {
          continue
        }
        set kept {}
        foreach segment $segments {
          lassign $segment low high
          if {$high <= $cut_y1 || $low >= $cut_y2} {
            lappend kept $segment
            continue
          }
          if {$low < $cut_y1} {
            lappend kept [list $low $cut_y1]
          }
          if {$high > $cut_y2} {
            lappend kept [list $cut_y2 $high]
          }
        }
        set segments $kept
      }
      if {[llength $segments] == 1} {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      odb::dbBox_destroy $box
      foreach segment $segments {
        odb::dbBox_create $bpin $top_metal $x1 [lindex $segment 0] $x2 [lindex $segment 1]
      }
    }
  }
}

# clear the cuts and the bridges of the other net's shapes
set reach [expr {$cut_space + $bridge_overlap + 2 * $metal5_space}]
foreach name {VDD VSS} {
  set near {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      foreach bar $bars {
        if {[$box yMin] < [lindex $bar 2] + $reach && [$box yMax] > [lindex $bar 1] - $reach} {
          lappend near [list $swire $box]
          break
        }
      }
    }
  }
  dict set near_bars $name $near
}
set destroyed [dict create]
set removed_vias 0
set cut_wires 0
foreach cut $cuts {
  lassign $cut name - x1 cut_y1 x2 cut_y2
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set clear_x1 [expr {$x1 - $metal5_space}]
  set clear_x2 [expr {$x2 + $metal5_space}]
  set clear_y1 [expr {$cut_y1 - $bridge_overlap - $metal5_space}]
  set clear_y2 [expr {$cut_y2 + $bridge_overlap + $metal5_space}]

  # the strap's own TopVia1 cuts under the other net's bar, and those whose
  # Metal5 touches the bridge, which the bridge's arrays replace: a rail's
  # stack of 6 cuts at the bridge's end took 3.1 mA of the bridge's current
  # beside a tap. A stack just past the bridge stays, as its rail's only way
  # up.
  set via_y1 [expr {$cut_y1 - $bridge_overlap}]
  set via_y2 [expr {$cut_y2 + $bridge_overlap}]
  foreach item [dict get $near_bars $name] {
    lassign $item swire box
    if {[dict exists $destroyed $box] || ![$box isVia]} {
      continue
    }
    if {[via_top_layer $box] eq $top_metal && [via_metal5_overlaps $box $x1 $via_y1 $x2 $via_y2]} {
      dict set destroyed $box 1
      odb::dbSBox_destroy $box
      incr removed_vias
    }
  }

  # the other net's Metal5 across the bridge
  set added {}
  foreach item [dict get $near_bars $other] {
    lassign $item swire box
    if {[dict exists $destroyed $box] || ![overlaps $box $clear_x1 $clear_y1 $clear_x2 $clear_y2]} {
      lappend added $item
      continue
    }
    if {[$box isVia]} {
      if {[via_has_layer $box $metal5]} {
        dict set destroyed $box 1
        odb::dbSBox_destroy $box
        incr removed_vias
      } else {
        lappend added $item
      }
      continue
    }
    if {[$box getTechLayer] ne $metal5} {
      lappend added $item
      continue
    }
    set wire_x1 [$box xMin]
    set wire_y1 [$box yMin]
    set wire_x2 [$box xMax]
    set wire_y2 [$box yMax]
    dict set destroyed $box 1
    odb::dbSBox_destroy $box
    # a piece without a via of its own, or shorter than a strap's width,
    # would float, and a new box can take a destroyed box's handle
    foreach {low high} [list $wire_x1 $clear_x1 $clear_x2 $wire_x2] {
      set held 0
      foreach other_item [dict get $near_bars $other] {
        set via [lindex $other_item 1]
        if {[dict exists $destroyed $via] || ![$via isVia] || ![via_has_layer $via $metal5]} {
          continue
        }
        set centre_x [expr {([$via xMin] + [$via xMax]) / 2}]
        if {$centre_x > $low && $centre_x < $high && [overlaps $via $low $wire_y1 $high $wire_y2]} {
          set held 1
          break
        }
      }
      if {$held && $high - $low >= $strap_width} {
        set piece [odb::dbSBox_create $swire $metal5 $low $wire_y1 $high $wire_y2 STRIPE]
        dict unset destroyed $piece
        lappend added [list $swire $piece]
      }
    }
    incr cut_wires
  }
  dict set near_bars $other $added
}

# the bridges and their TopVia1 arrays
set via_height [expr {[[$bridge_via getBBox] yMax] - [[$bridge_via getBBox] yMin]}]
foreach cut $cuts {
  lassign $cut name swire x1 cut_y1 x2 cut_y2
  set bridge_y1 [expr {$cut_y1 - $bridge_overlap}]
  set bridge_y2 [expr {$cut_y2 + $bridge_overlap}]
  odb::dbSBox_create $swire $metal5 $x1 $bridge_y1 $x2 $bridge_y2 STRIPE
  set centre_x [expr {($x1 + $x2) / 2}]
  odb::dbSBox_create $swire $bridge_via $centre_x [expr {$bridge_y1 + $bridge_overlap / 2}] STRIPE
  odb::dbSBox_create $swire $bridge_via $centre_x [expr {$bridge_y2 - $bridge_overlap / 2}] STRIPE
}

puts "tap_join: [llength $bars] bars, [llength $cuts] strap cuts bridged, $cut_wires Metal5 wires cut, $removed_vias vias removed"
