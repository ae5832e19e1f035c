# outline: 444 rows by 5584 sites, 1.59:1 with the die margin on the site and row grid
set margin_x 10.08
set margin_y 11.34
set core_width 2680.32
set core_height 1678.32
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# macros by master and hierarchy
set block [ord::get_db_block]
set lane_snl [dict create]
set lane_mem [dict create]
set history {}
set capture {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set lane estimator
  regexp {lane_?([0-9]+)} $name -> lane
  switch $master {
    RM_IHPSG13_2P_512x32_c2_bm_bist { dict set lane_snl $lane $name }
    RM_IHPSG13_2P_512x16_c2_bm_bist { dict set lane_mem $lane $name }
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend history $name }
    RM_IHPSG13_1P_512x16_c2_bm_bist { lappend capture $name }
  }
}
set history [lsort -dictionary $history]
set capture [lsort -dictionary $capture]
foreach kind {lane_snl lane_mem} {
  if {[lsort [dict keys [set $kind]]] ne {0 1 2 3 estimator}} {
    error "floorplan: $kind copies found: [set $kind]"
  }
}
if {[llength $history] != 2 || [llength $capture] != 2} {
  error "floorplan: record buffers found: $history $capture"
}

# macro sizes from their views
set dbu [$block getDbUnitsPerMicron]
foreach {kind master} {
  snl RM_IHPSG13_2P_512x32_c2_bm_bist
  mem RM_IHPSG13_2P_512x16_c2_bm_bist
  history RM_IHPSG13_1P_512x64_c2_bm_bist
  capture RM_IHPSG13_1P_512x16_c2_bm_bist
} {
  set view [[ord::get_db] findMaster $master]
  set ${kind}_width [expr {[$view getWidth] / double($dbu)}]
  set ${kind}_height [expr {[$view getHeight] / double($dbu)}]
}
set table_height $snl_height
set buffer_height $history_height

# rows A and B: two lanes each, 80 um channel between them
set band_width 190.0
set halo_x 20.0
set halo_y 10.0
# The 140 MHz grade leaves 20 um beside the pin edges: with 10 um, the global
# route after the route stage's repair was 14 gcell edges over the reserves
# along row B's pin edge at the gap and at the estimator's corner, with 20 um
# none.
if {[setting FLOW_GRADE 120] == 140} {
  set halo_y 20.0
}
set lane_width [expr {$snl_width + $mem_width}]
# The channel between the lanes carries every net from the middle band into
# channel AB. At 80 um it held most of the global route's overflow; at 160 and
# 240 um the overflow fell to 708 and 200 tracks.
set lane_gap 200.0
set lane_row_x [expr {($core_width - 2 * $lane_width - $lane_gap) / 2}]
set east_lane_x [expr {$lane_row_x + $lane_width + $lane_gap}]
set row_a_y [expr {$core_height - $table_height}]
# Channel AB holds the four lanes, their collars and the hold buffers ahead of
# eight tables' inputs. At 200 um its ends and its pin edges overflowed (3,581
# tracks in all); at 260 um the overflow fell to 1,499 tracks.
set channel_ab 260.0
set row_b_y [expr {$row_a_y - $channel_ab - $table_height}]

# row C: estimator copies centred, row D: buffers on the south edge
# the middle band gives channel AB its 60 um
set middle_band 390.0
set row_c_y [expr {$row_b_y - $middle_band - $table_height}]
set row_c_x [expr {($core_width - $lane_width) / 2}]
set row_d_y 0.0
set history_x 270.0
set capture_x [expr {$core_width - $band_width - $halo_x - 2 * $capture_width}]

# The 140 MHz grade sets row B's tables and the estimator's on the global
# router's 7.2 um grid of gcells. A macro edge that covers part of a gcell
# takes part of its capacity for the tracks that pass beside the macro:
# release 1.4's route overflowed at the gap in row B, where lane 2's east
# edge covered 4.64 um of its gcell and lane 3's west edge 4.16 um. Here the
# gap's edges and the pin edges cover at most 0.6 um, lane 2 keeps 155 um
# from the core's west edge (150 um is the port band's bar) and the gap is
# 193.4 um; a gap of 464 um, with lane 3 at the core's east edge, overflowed
# by 142 tracks along lane 2's east edge.
set row_b_west_x $lane_row_x
set row_b_east_x $east_lane_x
if {[setting FLOW_GRADE 120] == 140} {
  set row_b_west_x [expr {165.2 - $margin_x}]
  set row_b_east_x [expr {1446.7 - $margin_x}]
  set row_c_y [expr {$row_c_y - 2.0}]
}

# pin edge faces the channel: R0 south, MX north
set macro_places [list \
  [dict get $lane_snl 0] $lane_row_x $row_a_y R0 \
  [dict get $lane_mem 0] [expr {$lane_row_x + $snl_width}] $row_a_y R0 \
  [dict get $lane_snl 1] $east_lane_x $row_a_y R0 \
  [dict get $lane_mem 1] [expr {$east_lane_x + $snl_width}] $row_a_y R0 \
  [dict get $lane_snl 2] $row_b_west_x $row_b_y MX \
  [dict get $lane_mem 2] [expr {$row_b_west_x + $snl_width}] $row_b_y MX \
  [dict get $lane_snl 3] $row_b_east_x $row_b_y MX \
  [dict get $lane_mem 3] [expr {$row_b_east_x + $snl_width}] $row_b_y MX \
  [dict get $lane_snl estimator] $row_c_x $row_c_y MX \
  [dict get $lane_mem estimator] [expr {$row_c_x + $snl_width}] $row_c_y MX \
  [lindex $history 0] $history_x $row_d_y MX \
  [lindex $history 1] [expr {$history_x + $history_width}] $row_d_y MX \
  [lindex $capture 0] $capture_x $row_d_y MX \
  [lindex $capture 1] [expr {$capture_x + $capture_width}] $row_d_y MX]

# positions on the manufacturing grid, counted from the core's corner
foreach {name x y orient} $macro_places {
  set x [format %.3f [expr {round(($margin_x + $x) * 200) / 200.0}]]
  set y [format %.3f [expr {round(($margin_y + $y) * 200) / 200.0}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# halos: wider at the row ends, narrow at the pin edges to keep data-out flops close
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The 140 MHz grade keeps cells off a square beside each corner of a macro,
# where the routes that pass a macro turn; repair buffers placed there took
# the last track of the gcells at the corners of the gap in row B and of
# the estimator's tables.
if {[setting FLOW_GRADE 120] == 140} {
  set corner_keepout 40.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - $corner_keepout * $dbu}] [$box xMax]] {
      foreach y [list [expr {[$box yMin] - $corner_keepout * $dbu}] [$box yMax]] {
        set core [$block getCoreArea]
        set x0 [expr {max(round($x), [$core xMin])}]
        set y0 [expr {max(round($y), [$core yMin])}]
        set x1 [expr {min(round($x + $corner_keepout * $dbu), [$core xMax])}]
        set y1 [expr {min(round($y + $corner_keepout * $dbu), [$core yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} {
          continue
        }
        set keepout [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $keepout setSoft
      }
    }
  }
}

# port flops in the bands at the height of the channel that they serve: codes
# enter channel AB from the west, corrected codes leave it to the east, and the
# loopback samples go to the capture buffers in row D
set channel_ab_low [expr {$row_b_y + $table_height}]
set east_band_x [expr {$core_width - $band_width}]
set port_regions [list \
  seq_* 0 $channel_ab_low $row_a_y \
  dac_* $east_band_x $channel_ab_low $row_a_y \
  adc_* $east_band_x $buffer_height $row_b_y]
# A converter port register stands behind its pin with at most a port buffer,
# and with the buffers and inverters between them in its port band. Release
# 1.2 took into the bands only the registers on a port's own net: the MSB of
# each lane, whose mid-scale reset makes synthesis keep it inverted in a reset
# flop with an inverter behind it, was left to placement, and two of the four
# stood 1,300 um from their pins. Such a flop now drives its pin from its
# inverted output, in the kit's flop with both outputs, and the inverter goes.
proc port_path_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc port_register_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  set pending [list $net]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[port_path_cell $inst]} {
        lappend found $inst
        foreach next [$inst getITerms] {
          if {($output ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

set database [ord::get_db]
set both_outputs [dict create sg13g2_dfrbpq_1 sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_2]
set inverted_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(seq|dac|adc)_} [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set inverter NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "NULL"} {
    continue
  }
  set flop_net [[$inverter findITerm A] getNet]
  set flop NULL
  set loads 0
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$flop eq "NULL" || $loads != 1 || [llength [$flop_net getBTerms]] > 0
      || ![dict exists $both_outputs [[$flop getMaster] getName]]} {
    continue
  }
  # the flop is made anew under its own name, with Q_N on the port's net
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "Q"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set flop_name [$flop getName]
  set twin_master [$database findMaster [dict get $both_outputs [[$flop getMaster] getName]]]
  odb::dbInst_destroy $inverter
  odb::dbInst_destroy $flop
  odb::dbNet_destroy $flop_net
  set twin [odb::dbInst_create $block $twin_master $flop_name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm Q_N] connect $port_net
  puts "floorplan: [$bterm getName] driven from the inverted output of $flop_name"
  incr inverted_ports
}
puts "floorplan: $inverted_ports port registers drive their pins from the inverted output"

foreach {ports x low high} $port_regions {
  set region [odb::dbRegion_create $block [string trim $ports _*]_port_flops]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($margin_x + $x) * $dbu)}] [expr {round(($margin_y + $low) * $dbu)}] \
    [expr {round(($margin_x + $x + $band_width) * $dbu)}] [expr {round(($margin_y + $high) * $dbu)}]
  set members 0
  foreach port [get_ports $ports] {
    foreach inst [port_register_cells [$block findBTerm [get_full_name $port]]] {
      if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr members
      }
    }
  }
  puts "floorplan: [$region getName] holds $members registers and the buffers and inverters ahead of their pins"
}

# The 140 MHz grade takes release 1.5's pins as they stand, so that the chip
# takes either grade without a change.
if {[setting FLOW_GRADE 120] == 140} {
  source $flow_dir/release_1_5_pins.tcl
  return
}

# pins by interface, level with the port flops
set pins_low [expr {$margin_y + $channel_ab_low - 60}]
set pins_high [expr {$margin_y + $row_a_y + 60}]
set channel_middle [expr {$margin_y + $channel_ab_low + $channel_ab / 2}]
set south_end [expr {$margin_x + $history_x - $halo_x}]
set_io_pin_constraint -pin_names [get_ports {seq_*}] -region left:$pins_low-$pins_high
set_io_pin_constraint -pin_names [get_ports {dac_*}] -region right:$pins_low-$pins_high
set_io_pin_constraint -pin_names [get_ports {adc_*}] -region right:[expr {$margin_y + $buffer_height}]-[expr {$margin_y + $row_b_y - 20}]
set_io_pin_constraint -pin_names [get_ports {ring_* status_* scan_* test_mode rst_n}] -region bottom:20-$south_end

# The clock pin is a Metal3 shape four times the layer's width and 4 um deep,
# so that the trunk's double-width wire lands on it. On a pin of the least
# size the router reached it with a minimum-width Metal4 stub.
place_pin -pin_name clk -layer Metal3 -location [list [expr {$die_width - 2.0}] $channel_middle] \
  -pin_size {4.0 0.8} -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 \
  -exclude right:[expr {$channel_middle - 10}]-[expr {$channel_middle + 10}]
