set stage_input routed.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/decap.tcl
source $flow_dir/input_slews.tcl

proc violating_nets {report} {
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $stream
  return $names
}

# Sign-off times the slow corner with the extraction's capacitance times 1.12
# and the fast one with it times 0.88. Read at nominal, the final layout was
# 0.6 ns better at the slow corner than sign-off found it.
proc read_corner_parasitics {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::root_dir/scripts/scale_spef.py $spef [file rootname $spef]_$corner.spef $factor
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Up to six rounds of repair, each on the extraction of the layout before it,
# until an extraction shows no slew, load or timing miss. Nets that a round
# reroutes can come out longer than their estimate: two register outputs of
# signoff-7 ended 4% and 5% over the 300 fF limit, and in the clean build of
# 3fab3f7 two hold buffers of the third and last round left a table's data
# pins at 0.689 and 0.645 ns (limit 0.595). Each round therefore repairs
# slews and loads again after its hold buffers, and the rounds after the
# third repair without moving clock pins.
foreach round {1 2 3 4 5 6} {
  extract_rc $reports_dir/eco_$round.spef
  read_corner_parasitics $reports_dir/eco_$round.spef
  report_corners "eco $round start"
  set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set timing_misses [expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0}]
  set window_misses [input_slew_window "eco $round start" 0]

  # The grade's register trees must also stand within half the clock
  # report's tolerance of release 1.5's mean insertion. The second round's
  # sizes are chosen on wires that its own reroute then changes, and in the
  # clean build of commit 91f3452 ring_clk ended 0.034 ns later than that
  # round had read, 0.059 ns above release 1.5's.
  set insertion_misses 0
  if {[setting FLOW_GRADE 120] == 140} {
    source $flow_dir/macro_clock_plan.tcl
    source $flow_dir/insertion_trim.tcl
    dict for {clock targets} $insertion_references {
      if {[lindex [insertion_miss $clock $targets] 0] > 0.025} {
        incr insertion_misses
      }
    }
  }
  puts "eco: round $round starts with $limit_misses slew or load misses, $window_misses D pins over the input slew window, $insertion_misses register trees off their insertion, timing [expr {$timing_misses ? {missed} : {met}}]"
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports_dir/eco_${round}_limits.rpt
  if {$round == 1} {
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end -digits 3 \
      > $reports_dir/routed_paths.rpt
  } elseif {$limit_misses == 0 && $window_misses == 0 && $insertion_misses == 0 && !$timing_misses &&
            ($round > 2 || [setting FLOW_GRADE 120] != 140)} {
    break
  }
  set moves_clocks [expr {$round <= 3}]

  # cells before the edits, to find what they touch
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Register clock pins over the slew aim move to the nearest leaf within 100 um
  # whose clock arrives within 50 ps of theirs and that has room under the
  # fanout limit. The tree builder left some registers on a leaf across a macro
  # row, where the routed wire reached 1.4 mm and 218 ps of slew at the typical
  # corner (at most 150, about 0.24 ns at the slow corner).
  set clock_slew_aim 0.2
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    set sinks [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {$driver ne "NULL" && [llength $sinks]} {
      set arrival [get_property [lindex $sinks 0] arrival_max_rise]
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y $loads $arrival]
    }
  }
  set rewired {}
  foreach pin [expr {$moves_clocks ? [all_registers -clock_pins] : {}}] {
    if {[get_property $pin slew_max] <= $clock_slew_aim} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set arrival [get_property $pin arrival_max_rise]
    lassign [$iterm getAvgXY] found x y
    set best -1
    set best_distance [expr {100.0 * [$block getDbUnitsPerMicron]}]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found driver_x driver_y
        set best_distance [expr {min($best_distance, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] other other_x other_y other_loads other_arrival
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other ne $net && $other_loads < 8 && abs($other_arrival - $arrival) < 0.05 && $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      puts "eco: [get_full_name $pin] has no leaf to move to"
      continue
    }
    set target [lindex $leaves $best]
    # a spare flop is kept from repair, which also bars its pins from another net
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [lindex $target 0]
    $inst setDoNotTouch $kept
    lset leaves $best 3 [expr {[lindex $target 3] + 1}]
    lappend rewired $net [lindex $target 0]
    puts [format "eco: %s moved from %s to %s, %.0f um from its buffer" [get_full_name $pin] [$net getName] \
      [[lindex $target 0] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }

  # Tables whose clock pins arrive less than 50 ps ahead of their first
  # data-out register at the slow corner, or 30 ps at the fast one, move up the
  # tree by one more level where the net there has room. The tree stage moves
  # every table up on estimated wires, and tables of the routed layout still
  # came up to 67 ps late at the slow corner and 10 ps at the fast one. The
  # late arrivals are the slow corner's and the early ones the fast corner's.
  # The 140 MHz grade's macros keep the taps of their planned offsets.
  foreach inst [expr {$moves_clocks && [setting FLOW_GRADE 120] != 140 ? [$block getInsts] : {}}] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set table {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend table $pin
      }
    }
    set capture {}
    foreach register [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] {
      foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin is_register_clock]} {
          lappend capture $pin
        }
      }
    }
    set late 0
    foreach {property margin pick} {arrival_max_rise 0.05 max arrival_min_rise 0.03 min} {
      set table_times [lmap pin $table {
        set time [get_property $pin $property]
        if {![string is double -strict $time] || abs($time) > 1e6} continue
        set time
      }]
      set capture_times [lmap pin $capture {
        set time [get_property $pin $property]
        if {![string is double -strict $time] || abs($time) > 1e6} continue
        set time
      }]
      if {[llength $table_times] && [llength $capture_times] &&
          [tcl::mathfunc::max {*}$table_times] > [tcl::mathfunc::min {*}$capture_times] - $margin} {
        set late 1
        set table_latest [tcl::mathfunc::max {*}$table_times]
        set capture_earliest [tcl::mathfunc::min {*}$capture_times]
      }
    }
    if {!$late} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
      }
      # one level up, or up to two more where the net above is full; with one
      # level only, lane 1's SNL table of the first clean build with the
      # fitted wire values stayed 0.051 ns behind its first data-out register
      # at the fast corner
      set upper [[$driver findITerm A] getNet]
      set found 0
      for {set level 1} {$level <= 3 && !$found} {incr level} {
        set upper_loads 0
        set upper_driver NULL
        foreach other [$upper getITerms] {
          if {[$other isInputSignal]} {
            incr upper_loads
          } elseif {[$other isOutputSignal]} {
            set upper_driver [$other getInst]
          }
        }
        if {$upper_loads < 8} {
          set found 1
        } elseif {$upper_driver ne "NULL" && [string match sg13g2_buf_* [[$upper_driver getMaster] getName]]} {
          set upper [[$upper_driver findITerm A] getNet]
        } else {
          break
        }
      }
      if {!$found} {
        puts "eco: [$inst getName] [[$iterm getMTerm] getName] stays, no net within three levels has room"
        continue
      }
      $iterm disconnect
      $iterm connect $upper
      lappend rewired $net $upper
      puts [format "eco: %s %s moved up to %s (%.3f ns against %.3f ns)" [$inst getName] \
        [[$iterm getMTerm] getName] [$upper getName] $table_latest $capture_earliest]
    }
  }

  # The 140 MHz grade's register trees are brought to release 1.5's mean
  # insertion, and its macros to their planned clock offsets, on the
  # extraction of each of the first three rounds; the second round always
  # runs, since the first round's repairs move the means by a few tens of ps.
  if {$moves_clocks && [setting FLOW_GRADE 120] == 140} {
    source $flow_dir/macro_clocks.tcl
    source $flow_dir/insertion_trim.tcl
    dict for {clock targets} $insertion_references {
      insertion_retrim $clock $targets
    }
    puts "eco: [macro_clock_tune [macro_clock_drivers] 0] delay cells ahead of macro drivers"
  }

  # repair on the routed design
  # Cells that stay keep their places: only new and resized cells move. The
  # decap cells leave with the fill cells and come back after legalization
  # wherever no new or moved cell stands, before the touched nets are routed.
  set saved_decaps [decap_save]
  remove_fillers
  global_route -start_incremental
  repair_loads -slew_margin 10 -cap_margin 10
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05
  # hold buffers drive wires of their own: their slews and loads are repaired too
  repair_loads -slew_margin 10 -cap_margin 10
  input_slew_window "eco $round" 1
  source $flow_dir/join_regions.tcl

  # Tie cells of unused macro inputs that stand over 50 um from their pin go
  # beside it, in the region of the lane or the record buffers, as at
  # placement. Left to the legalizer, two that the route stage's repair made
  # for row B's tables stood below the row, and their 1.6 mm wires broke the
  # slew limit of the pins at the typical and fast corners.
  set moved_ties [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pins $load
          }
        }
      }
    }
    if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
      continue
    }
    set macro [[lindex $pins 0] getInst]
    lassign [[lindex $pins 0] getAvgXY] found x y
    lassign [$inst getLocation] tie_x tie_y
    if {[info exists before([$inst getName])] && abs($tie_x - $x) + abs($tie_y - $y) < 50000} {
      continue
    }
    set box [$macro getBBox]
    set offset [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -12000 : 12000}]
    $inst setLocation $x [expr {$y + $offset}]
    dict set moved_ties [$inst getName] 1
    if {[regexp {^u_lane([0-3])\.} [$macro getName] -> lane]} {
      [$block findRegion [expr {$lane % 2 ? "lanes_east" : "lanes_west"}]] addInst $inst
    } elseif {[string match u_buffers.* [$macro getName]]} {
      [$block findRegion record_buffers] addInst $inst
    }
  }

  puts "eco: [dict size $moved_ties] tie cells moved beside their pins"
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && ![[$inst getMaster] isBlock] && ![dict exists $moved_ties [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # A tie cell that the legalizer left over 50 um from its macro pin hands the
  # pin to the nearest tie of its kind within 30 um of the pin that has room,
  # and is removed. With the cells around them locked, 339 ties of the first
  # clean build with the tree at 800 um were moved up to 595 um away, and one
  # tie net ended at 0.601 ns of slew at a record buffer's mask pin (limit
  # 0.595).
  set dbu [$block getDbUnitsPerMicron]
  # spare cells' ties are kept from repair and hand out no pins
  set ties [lmap inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set inst
  }]
  proc tie_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    return $loads
  }
  set shared 0
  foreach inst $ties {
    set loads [tie_loads $inst]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set pin [lindex $loads 0]
    lassign [$pin getAvgXY] found x y
    lassign [$inst getLocation] tie_x tie_y
    if {abs($tie_x - $x) + abs($tie_y - $y) <= 50 * $dbu} {
      continue
    }
    set best NULL
    set best_distance [expr {30 * $dbu}]
    foreach other $ties {
      if {$other eq $inst || [$other getMaster] ne [$inst getMaster] || [llength [tie_loads $other]] >= 8} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    set far_net [$pin getNet]
    set near_net NULL
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set near_net [$iterm getNet]
      }
    }
    $pin disconnect
    $pin connect $near_net
    lappend rewired $near_net
    set ties [lsearch -all -inline -not -exact $ties $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $far_net
    incr shared
  }
  puts "eco: $shared far tie cells replaced by a tie beside their pin"

  decap_restore $saved_decaps

  # nets whose pins changed or moved lose their wires
  set touched {}
  foreach net $rewired {
    dict set touched [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets rerouted"
  set listing [open $reports_dir/eco_${round}_rerouted.txt w]
  puts $listing [join [lsort [dict keys $touched]] \n]
  close $listing
  global_route -end_incremental
  if {[dict size $touched] == 0} {
    break
  }

  # detailed route of the touched nets, then antennas until none is left, and fill
  detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
  for {set pass 1} {$antenna_count > 0 && $pass <= 3} {incr pass} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
  }

  # The router stops a call when its count of violations no longer falls.
  # With the platform's cell views a round's reroute over the estimator's
  # table stopped at 577 violations, and further calls only crept down
  # (443 after five), so the nets left in violation are routed again from
  # the global route.
  for {set call 1} {[detailed_route_num_drvs] > 0 && $call <= 4} {incr call} {
    set names [violating_nets $reports_dir/eco_drc.rpt]
    puts "eco: round $round, [detailed_route_num_drvs] violations, [llength $names] nets routed again"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
foreach trunk_port $trunk_ports {
  source $flow_dir/trunk_access.tcl
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
set drc_count [detailed_route_num_drvs]
puts "eco: drc $drc_count, antenna $antenna_count"

# the deliverables, written before the extraction that judges them
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final.pg.v
extract_rc $results_dir/final.spef
read_corner_parasitics $results_dir/final.spef
report_corners final
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $reports_dir/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $reports_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_count 10 -corner slow -digits 3 \
  > $reports_dir/final_limits.rpt
input_slew_window final 0
report_clock_latency
