set stage_input placed.odb
set ::clock_tree_built 0
source [file join [file dirname [file normalize [info script]]] load.tcl]
set units [$block getDbUnitsPerMicron]

# converter port registers, found from their ports
set dac_registers [get_fanin -to [get_ports {dac_data[*] dac_valid}] -startpoints_only -only_cells]
set adc_registers [get_fanout -from [get_ports {adc_data[*]}] -endpoints_only -only_cells]
set converter_clock_pins {}
foreach register [concat $dac_registers $adc_registers] {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      lappend converter_clock_pins [get_full_name $pin]
    }
  }
}
if {[llength $converter_clock_pins] != 81} {
  error "cts: [llength $converter_clock_pins] converter port registers found, 81 expected"
}

# The 140 MHz grade takes the macros off the tree: each gets a driver of its
# own, on a tree drawn from the clk pin's net once the register trees stand.
set macro_plan [expr {[setting FLOW_GRADE 120] == 140}]
if {$macro_plan} {
  source $flow_dir/macro_clocks.tcl
  macro_clock_detach
}

# main tree, the macros included
# Liberty allows a fanout of 8 on clock nets too, so leaf clusters hold at
# most 8 sinks. Sign-off holds clock pins to 150 ps of slew at the typical
# corner, about 0.7 times the slow one. With every buffer size the builder
# drove leaves of 8 sinks with sg13g2_buf_1 and reached 240 ps at typical,
# so the tree takes drives of 4 and up, aims at 120 ps and has a buffer at
# least every 800 um. The roots are sg13g2_buf_8, since the port's driver
# (sg13g2_buf_2 in the constraints) reached 150 ps at typical into two
# sg13g2_buf_16.
# Repeaters stand at most 800 um apart. At 400 um the tree of clk was 15 to
# 18 levels deep with 2.4 to 3.1 ns of insertion, and ten stages on the way
# to the reset synchronizer drove a single buffer each; at 800 um it is 9 to
# 10 levels with 1.6 to 2.1 ns, and the placed slack at the slow corner rose
# from 0.78 to 0.95 ns, since far registers pay the on-chip variation on
# less uncommon clock.
# Its skew is bounded at 300 ps: left free, the builder spent 0.67 ns of skew
# on data paths, and port registers must stay within 500 ps of the mean
# arrival.
set fanout_limit 8
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_slew 0.12
set tree_distance 800
set tree_skew 0.3
# Every net above the leaves gets the builder's rule of wider spacing
# (-apply_ndr full): with its default, only 14 of about 320 such nets had
# it, and nets of up to 1.8 mm of route ran at the least spacing beside
# switching wires.
clock_tree_synthesis -sink_clustering_size $fanout_limit -sink_clustering_max_diameter 60 \
  -buf_list $tree_buffers -root_buf sg13g2_buf_8 -distance_between_buffers $tree_distance \
  -max_slew $tree_slew -max_sink_slew $tree_slew -max_skew $tree_skew -apply_ndr full

# converter branch
# The converter ports count from the clock at the block's pin, so their 81
# registers leave the main tree and hang on a short tree of their own, rooted
# beside the clk port on the east edge.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {[$port_box xMin] / double($units)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
set converter_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_converter_root]
set converter_net [odb::dbNet_create $block clk_converter]
$converter_net setSigType CLOCK
[$converter_root findITerm A] connect [$clock_port getNet]
[$converter_root findITerm X] connect $converter_net
foreach name $converter_clock_pins {
  regexp {^(.*)/([^/]+)$} $name -> instance terminal
  set iterm [[$block findInst $instance] findITerm $terminal]
  $iterm disconnect
  $iterm connect $converter_net
}
$converter_root setLocation [expr {round(($port_x - 40.0) * $units)}] [expr {round($port_y * $units)}]
$converter_root setPlacementStatus PLACED
clock_tree_synthesis -sink_clustering_size $fanout_limit -sink_clustering_max_diameter 60 \
  -buf_list $tree_buffers -distance_between_buffers $tree_distance -max_slew $tree_slew -max_sink_slew $tree_slew \
  -apply_ndr full -clk_nets [list [$converter_net getName]]

# Clock buffers keep eight free sites on each side. Packed side by side
# beside the macros' pin edges, their current is more than the rails there
# carry to their stacks within the EM limit. With four sites, 19 clock
# buffers stood on one 50 um rail section beside the middle north tap, and
# the section reached 113.8% of its bound once the taps' joins had taken the
# sideways current off the rails; eight sites brought it to 88.8%.
set_placement_padding -instances [get_cells {clkbuf_* clk_converter_root}] -left 8 -right 8
source $flow_dir/join_regions.tcl
detailed_placement

# The builder balances the macros against the registers, which left some
# macros up to 25 ps later than their own data-out flops. Leaf buffers that
# drive only macro clock pins get the largest drive, so that the macros are
# clocked first and the read path keeps its margin.
set fastest_leaf [[ord::get_db] findMaster sg13g2_buf_16]
set macro_leaves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $macro_plan} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *CLK [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver NULL
    set macro_loads_only 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {![[[$other getInst] getMaster] isBlock]} {
        set macro_loads_only 0
      }
    }
    if {$driver ne "NULL" && $macro_loads_only && [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
      $driver swapMaster $fastest_leaf
      incr macro_leaves
    }
  }
}
puts "cts: $macro_leaves leaf buffers of macro clock pins set to sg13g2_buf_16"

# trunks from the clock ports to the first buffers at twice the minimum width
create_ndr -name clock_trunk -width *2 -spacing *2
foreach trunk_port $trunk_ports {
  assign_ndr -ndr clock_trunk -net [[[$block findBTerm $trunk_port] getNet] getName]
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree

# Every table has its clock pins moved up the tree, to the net that drives
# their leaf buffer, or a level further where that net is full. Routing adds
# about 0.25 ns to a table against its registers: with only the tables within
# 0.2 ns of their first data-out register moved one level, and four left where
# the net above was full, four tables were clocked up to
# 0.2 ns after their registers at the slow corner.
set table_margin 1.0
set raised 0
set tables [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $macro_plan} continue
  set inst
}]
foreach inst $tables {
  set cell [get_cells [$inst getName]]
  set table_latest {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time] && ($table_latest eq "" || $time > $table_latest)} {
        set table_latest $time
      }
    }
  }
  set capture_earliest {}
  foreach register [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_register_clock]} {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && ($capture_earliest eq "" || $time < $capture_earliest)} {
          set capture_earliest $time
        }
      }
    }
  }
  if {$table_latest eq "" || $capture_earliest eq "" || $table_latest < $capture_earliest - $table_margin} {
    continue
  }
  set leaf_nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict lappend leaf_nets [$net getName] $iterm
    }
  }
  dict for {leaf_name table_iterms} $leaf_nets {
    set net [$block findNet $leaf_name]
    set driver NULL
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$inst getName]} {
        incr other_loads
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
      continue
    }
    # one level up, or a level further where that net is full
    set freed [expr {$other_loads == 0 ? 1 : 0}]
    set upper [[$driver findITerm A] getNet]
    set level_driver $driver
    set found 0
    for {set level 1} {$level <= 3 && !$found} {incr level} {
      set upper_loads 0
      set upper_driver NULL
      foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal]} {
          incr upper_loads
        } elseif {[$iterm isOutputSignal]} {
          set upper_driver [$iterm getInst]
        }
      }
      set room [expr {$fanout_limit - $upper_loads + ($level == 1 ? $freed : 0)}]
      if {$room >= [llength $table_iterms]} {
        set found 1
      } elseif {$upper_driver ne "NULL" && [string match sg13g2_buf_* [[$upper_driver getMaster] getName]]} {
        set upper [[$upper_driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {!$found} {
      puts "cts: [$inst getName] stays on $leaf_name, no net within three levels has room"
      continue
    }
    foreach iterm $table_iterms {
      $iterm disconnect
      $iterm connect $upper
    }
    if {$freed} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr raised
    puts [format "cts: %s clock pins moved up to %s (%.3f ns against %.3f ns)" [$inst getName] [$upper getName] $table_latest $capture_earliest]
  }
}
puts "cts: $raised table clock nets moved up"

# register trees to release 1.5's insertion, then the macro tree with a
# driver beside each macro's pins; the ECO stage, on extracted wires, delays
# a macro that is ahead of its plan
if {$macro_plan} {
  source $flow_dir/insertion_trim.tcl
  foreach clock {clk ring_clk} {
    set root NULL
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_converter_root"} {
        set root [$iterm getInst]
      }
    }
    insertion_speedup $clock [dict get $insertion_targets $clock]
    insertion_trim $clock $root [dict get $insertion_targets $clock] $insertion_tolerance
  }
  set macro_drivers [macro_clock_tree]
  foreach {inst driver} $macro_drivers {
    $driver setDoNotTouch 1
  }
  estimate_parasitics -placement
  foreach {inst driver} $macro_drivers {
    set name [macro_plan_name $inst]
    puts [format "cts: %-44s offset %.3f ns on estimated wires, plan %.2f" $name \
      [expr {[macro_capture_arrival $inst] - [macro_clock_arrival $inst]}] [dict get $macro_clock_offsets $name]]
  }
  source $flow_dir/join_regions.tcl
  detailed_placement
}

# Spare flops hang on leaves of the tree like any register, so that a later
# change finds them clocked, and from here on no repair may touch them. They
# were left free until now because the builder reconnects their clock pins.
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver NULL
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    error "cts: spare flop [$inst getName] is not on a leaf of the tree"
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "cts: $spare_flops spare flops on leaves of the tree, kept from repair"

# repair at both corners
# Macro address and data inputs need 0.85 to 1.03 ns of hold at the slow
# corner, so hold is repaired to 0.1 ns of margin.
repair_design
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.1
source $flow_dir/join_regions.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# results
report_corners cts
report_clock_latency
report_cts -out_file $reports_dir/cts.rpt
write_db $results_dir/cts.odb
