# Each lane's registers and the logic that feeds only them stay in channel AB,
# where the pins of both lane rows face. Without this the placer spread the
# lanes' arithmetic into the middle band, so that about 1,600 nets crossed row
# B and the read data of the tables ran a millimetre to their adders. The
# record buffers' registers stay in channel CD, beside their macros' pins.
# The regions are made from the row positions of floorplan.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# cells in the fan-in of the given registers, back to registers, macros and ports
proc fan_in_cells {registers} {
  set found [dict create]
  set pending {}
  foreach inst $registers {
    lappend pending $inst
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[is_register $source] || [dict exists $found $name]} {
          continue
        }
        dict set found $name $source
        lappend pending $source
      }
    }
  }
  return $found
}

# registers by unit, from the hierarchy kept in their names
set groups [dict create lanes_west {} lanes_east {} record_buffers {} bist {} other {}]

# The 140 MHz grade keeps the ring_clk registers in the south-west corner
# beside the ring's pins, so that the ring_clk tree comes out short enough to
# be brought to release 1.5's insertion. Left free they were placed up to
# 1.6 mm from the ring_clk pin, and in the middle band's west end 0.4 to
# 0.9 mm from it; the tree then took 0.1 to 0.3 ns longer than release 1.5's.
set ring_region [expr {[setting FLOW_GRADE 120] == 140}]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
if {$ring_region} {
  dict set groups ring {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lane([0-3])\.} $name -> lane]} {
    set group [expr {$lane % 2 ? "lanes_east" : "lanes_west"}]
  } elseif {[string match u_buffers.* $name]} {
    set group record_buffers
  } elseif {[string match u_bist.* $name]} {
    set group bist
  } elseif {$ring_region && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq $ring_clock_net} {
    set group ring
  } elseif {[$inst getRegion] ne "NULL"} {
    set group [[$inst getRegion] getName]
  } else {
    set group other
  }
  dict lappend groups $group $inst
}

# logic shared with another group stays free
set cones [dict create]
dict for {group registers} $groups {
  dict set cones $group [fan_in_cells $registers]
}
set owners [dict create]
dict for {group cells} $cones {
  foreach name [dict keys $cells] {
    dict lappend owners $name $group
  }
}

# lanes 0 and 2 under the west half of rows A and B, lanes 1 and 3 under the
# east half; the regions are made with the floorplan, and cells that later
# steps make or rebuild join them when the placement sources this again
if {[$block findRegion lanes_west] eq "NULL"} {
  set channel_ab_low [expr {$row_b_y + $table_height}]
  set lane_split [expr {$core_width / 2}]
  set middle_centre [expr {($row_c_y + $table_height + $row_b_y) / 2}]
  set region_boxes [dict create \
    lanes_west [list $band_width $channel_ab_low $lane_split $row_a_y] \
    lanes_east [list $lane_split $channel_ab_low [expr {$core_width - $band_width}] $row_a_y] \
    record_buffers [list $band_width $buffer_height [expr {$core_width - $band_width}] $row_c_y] \
    bist [list [expr {$core_width / 2 - 150}] [expr {$middle_centre - 75}] [expr {$core_width / 2 + 150}] [expr {$middle_centre + 75}]]]
  if {$ring_region} {
    dict set region_boxes ring [list 0 0 [expr {$band_width - 5}] [expr {$row_c_y + $table_height}]]
  }
  dict for {group box} $region_boxes {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(($margin_x + $x0) * $dbu)}] [expr {round(($margin_y + $y0) * $dbu)}] \
      [expr {round(($margin_x + $x1) * $dbu)}] [expr {round(($margin_y + $y1) * $dbu)}]
  }
}

# the port flops' own logic, such as the converter's valid gates, joins them too
foreach group [dict keys $groups] {
  set region [$block findRegion $group]
  if {$region eq "NULL"} {
    continue
  }
  set members [dict get $groups $group]
  dict for {name inst} [dict get $cones $group] {
    if {[dict get $owners $name] eq $group} {
      lappend members $inst
    }
  }
  set added 0
  set area 0.0
  foreach inst $members {
    if {[$inst getRegion] eq "NULL"} {
      $region addInst $inst
      incr added
    }
    if {[$inst getRegion] eq $region} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set box [lindex [$region getBoundaries] 0]
  set room [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  puts [format "regions: %s takes %d cells, holds %.0f um2 in %.0f um2 (%.0f%%, halos included)" \
    $group $added $area $room [expr {100.0 * $area / $room}]]
}
