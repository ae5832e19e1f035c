set root_dir [file dirname [file dirname [file normalize [info script]]]]
set results_dir $root_dir/build/flow
if {[info exists ::env(RESULTS_DIR)] && $::env(RESULTS_DIR) ne ""} {
  set results_dir $::env(RESULTS_DIR)
}
set def_file $results_dir/placed.def
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set def_file $::env(CHECK_DEF)
}

set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $library_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $library_dir/sg13g2_sram/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc microns {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# outline and utilization
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {$aspect >= 1.5 && $aspect <= 1.7}] \
  "die [microns [$die dx]] x [microns [$die dy]] um, aspect [format %.3f $aspect] (1.5 to 1.7)"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - 52.0) <= 5.0}] \
  "[format %.1f $utilization]% of the core (52% planned, 5 points allowed), cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2, macros [format %.0f [expr {$macro_area / $dbu / $dbu}]] um2"

# macros: rows by function, pin edge toward the channel
set expected_rows [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set lane estimator
  regexp {lane_?([0-9]+)} $name -> lane
  if {[string match RM_IHPSG13_1P_* $master]} {
    dict lappend expected_rows D $inst
  } elseif {$lane eq "estimator"} {
    dict lappend expected_rows C $inst
  } elseif {$lane < 2} {
    dict lappend expected_rows A $inst
  } else {
    dict lappend expected_rows B $inst
  }
}
set counts {}
foreach row {A B C D} {
  lappend counts $row [llength [expr {[dict exists $expected_rows $row] ? [dict get $expected_rows $row] : {}}]]
}
verdict macro_count [expr {$counts eq {A 4 B 4 C 2 D 4}}] "rows $counts (A 4, B 4, C 2, D 4)"

set pin_side_misses {}
set placement_misses {}
foreach row {A B C D} {
  if {![dict exists $expected_rows $row]} {
    continue
  }
  set facing [expr {$row eq "A" ? "south" : "north"}]
  foreach inst [dict get $expected_rows $row] {
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set side [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? "south" : "north"}]
    if {$side ne $facing} {
      lappend pin_side_misses "[$inst getName] [$inst getOrient] pins $side"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend placement_misses "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
      lappend placement_misses "[$inst getName] outside the core"
    }
  }
}
verdict macro_orientation [expr {[llength $pin_side_misses] == 0}] \
  "row A pins south, rows B to D pins north; misses: [expr {[llength $pin_side_misses] ? $pin_side_misses : {none}}]"

foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[string compare [$first getName] [$second getName]] < 0
        && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend placement_misses "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macro_placement [expr {[llength $placement_misses] == 0}] \
  "fixed, inside the core, no overlap; misses: [expr {[llength $placement_misses] ? $placement_misses : {none}}]"

# rows in order from north to south, A on the north edge and D on the south edge
set row_tops {}
set row_bottoms {}
foreach row {A B C D} {
  set top 0
  set bottom $core_y1
  if {[dict exists $expected_rows $row]} {
    foreach inst [dict get $expected_rows $row] {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
      set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
    }
  }
  dict set row_tops $row $top
  dict set row_bottoms $row $bottom
}
set channel_ab [expr {[dict get $row_bottoms A] - [dict get $row_tops B]}]
set middle_band [expr {[dict get $row_bottoms B] - [dict get $row_tops C]}]
set channel_cd [expr {[dict get $row_bottoms C] - [dict get $row_tops D]}]
verdict rows [expr {[dict get $row_tops A] == $core_y1 && [dict get $row_bottoms D] == $core_y0
                    && $channel_ab >= 250 * $dbu && $middle_band >= 380 * $dbu && $channel_cd >= 150 * $dbu}] \
  "A flush north, D flush south; channel AB [microns $channel_ab] um (250 or more), middle band [microns $middle_band] um (380 or more), channel CD [microns $channel_cd] um (150 or more)"

# 200 um vertical channel between the lanes of rows A and B
set lane_gaps {}
foreach row {A B} {
  set boxes [lsort -integer -index 0 [lmap inst [dict get $expected_rows $row] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  set widest 0
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  lappend lane_gaps $widest
}
verdict lane_channel [expr {[lindex $lane_gaps 0] >= 190 * $dbu && [lindex $lane_gaps 1] >= 190 * $dbu}] \
  "row A [microns [lindex $lane_gaps 0]] um, row B [microns [lindex $lane_gaps 1]] um (200 planned, 190 or more)"

# west and east bands of 190 um plus the 20 um halo stay free of macros
set band_misses {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] - $core_x0 < 150 * $dbu || $core_x1 - [$box xMax] < 150 * $dbu} {
    lappend band_misses [$inst getName]
  }
}
verdict bands [expr {[llength $band_misses] == 0}] \
  "no macro within 150 um of the west or east core edge; misses: [expr {[llength $band_misses] ? $band_misses : {none}}]"

# halos: 20 um at the row ends, 10 um at the pin and back edges, 20 um in
# the 140 MHz grade
set halo_x [expr {round(20 * $dbu)}]
set halo_y [expr {round(10 * $dbu)}]
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "140"} {
  set halo_y [expr {round(20 * $dbu)}]
}
set halo_misses {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x
        && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
      lappend halo_misses "[$inst getName] at [$macro getName]"
    }
  }
}
verdict halos [expr {[llength $halo_misses] == 0}] \
  "[llength $halo_misses] cells in a macro halo [lrange $halo_misses 0 4]"

# pin sides by interface
set side_misses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  switch -glob $name {
    seq_* { set expected west }
    dac_* - adc_* - clk { set expected east }
    default { set expected south }
  }
  if {$side ne $expected} {
    lappend side_misses "$name $side"
  }
}
verdict pin_sides [expr {[llength $side_misses] == 0}] \
  "seq west, dac, adc and clk east, the rest south; misses: [expr {[llength $side_misses] ? [lrange $side_misses 0 9] : {none}}]"

# routing layers Metal1 to TopMetal1: pins and supply wires in the layout, and the flow's settings
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set layer_misses {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend layer_misses "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $allowed} {
        lappend layer_misses "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach script [glob $root_dir/flow/*.tcl] {
  set text [open $script]
  foreach line [split [read $text] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> settings]} {
      foreach {option range} $settings {
        lassign [split $range -] bottom top
        if {$bottom ni $allowed || $top ni $allowed || [lsearch $allowed $bottom] > [lsearch $allowed $top]} {
          lappend layer_misses "[file tail $script] $option $range"
        }
      }
    }
  }
  close $text
}
verdict routing_layers [expr {[llength $layer_misses] == 0}] \
  "pins, grid and router settings within Metal1 to TopMetal1; misses: [expr {[llength $layer_misses] ? [lrange $layer_misses 0 9] : {none}}]"

# converter and sequencer port registers in their bands: every register behind
# a seq_ pin (west band) or a dac_ or adc_ pin (east band), found through the
# buffers and inverters between it and the pin, with those cells, lies wholly
# within 190 um of its core edge
proc path_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
set band_limit [expr {round(190 * $dbu)}]
set port_misses {}
set port_registers 0
set port_cells 0
set unregistered {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(seq|dac|adc)_} $port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set pending [list [$bterm getNet]]
  set registers 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # registers by master name, since no Liberty is read here
      set sequential [regexp {^sg13g2_s?df} [$master getName]]
      if {!$sequential && ![path_cell $inst]} {
        continue
      }
      if {$sequential} {
        incr registers
        incr port_registers
      } else {
        incr port_cells
        foreach next [$inst getITerms] {
          if {($output ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
      set box [$inst getBBox]
      if {[string match seq_* $port]} {
        set inside [expr {[$box xMax] <= $core_x0 + $band_limit}]
      } else {
        set inside [expr {[$box xMin] >= $core_x1 - $band_limit}]
      }
      if {!$inside} {
        lappend port_misses "$port [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]])"
      }
    }
  }
  if {$registers == 0} {
    lappend unregistered $port
  }
}
foreach miss $port_misses {
  puts "port register outside its band: $miss"
}
verdict port_registers [expr {[llength $port_misses] == 0 && $port_registers > 0}] \
  "$port_registers registers and $port_cells buffers and inverters behind the seq_, dac_ and adc_ pins, each within 190 um of its core edge (seq west, dac and adc east); ports with no register behind buffers: [expr {[llength $unregistered] ? $unregistered : {none}}]; misses: [expr {[llength $port_misses] ? [lrange $port_misses 0 5] : {none}}]"

# scan chains: from each scan_in through buffers to scan_out, one clock a chain
set clock_roots [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "unknown" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

# the AND with scan_en at each chain's end, which holds scan_out at 0 outside shift
proc scan_gate {inst net} {
  if {![string match sg13g2_and2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin {A B} {
    set other [[$inst findITerm $pin] getNet]
    set inverted 0
    # back through the scan_en tree to the port, its repeaters and the
    # inverter pairs that repair puts on its upper nets included
    for {set depth 0} {$other ne "NULL" && $other ne $net && $depth < 40} {incr depth} {
      foreach bterm [$other getBTerms] {
        if {[$bterm getName] eq "scan_en" && !$inverted} {
          return 1
        }
      }
      set driver NULL
      foreach iterm [$other getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL" && [string match sg13g2_inv* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set other [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
    }
  }
  return 0
}

# scan data pins and scan outputs that a net reaches, through buffers, the
# inverter pairs that timing repair puts in and the scan_en gate at the end
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lassign $current current inverted
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [scan_gate $inst $current]} {
        set flip [string match sg13g2_inv* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

# an unused spare flop, whose output is open, stays off the chains
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_g* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set chained 0
set chain_misses {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_misses "chain $chain: scan_in unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last NULL
  set ended 0
  set clocks {}
  set inversions 0
  while {$length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_misses "chain $chain: [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set ended [expr {$target eq "scan_out\[$chain\]"}]
      if {!$ended} {
        lappend chain_misses "chain $chain: ends at port $target"
      }
      break
    }
    incr length
    set last $target
    set clock [clock_root [[$target findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_misses "chain $chain: [$target getName] drives nothing"
      break
    }
  }
  incr chained $length
  if {$clocks ne [list $expected_clock]} {
    lappend chain_misses "chain $chain: clocks $clocks, expected $expected_clock"
  }
  if {$last ne "NULL" && [regexp {sync\.stage(\\?\[|\$|$)} [$last getName]]} {
    lappend chain_misses "chain $chain: ends on synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $length flops on $clocks, $inversions inverting links"
}
if {$chained != $scan_flops} {
  lappend chain_misses "$chained of $scan_flops scan flops on the chains"
}
verdict scan_chains [expr {[llength $chain_misses] == 0}] \
  "8 chains, 0 to 6 on clk and 7 on ring_clk, ending on no synchronizer's first stage, $chained of $scan_flops flops ($spare_flops unused spares off the chains); misses: [expr {[llength $chain_misses] ? $chain_misses : {none}}]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
