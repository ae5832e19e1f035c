set stage_input routed.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

# extracted parasitics of the routed layout
# Sign-off times the slow corner with the extraction's capacitance times 1.12
# and the fast one with it times 0.88. Read at nominal, the final layout was
# 0.6 ns better at the slow corner than sign-off found it.
proc read_corner_parasitics {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::root_dir/scripts/scale_spef.py $spef [file rootname $spef]_$corner.spef $factor
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports_dir/routed.spef
read_corner_parasitics $reports_dir/routed.spef
report_corners routed
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $reports_dir/routed_paths.rpt

# cells before the edits, to find what they touch
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the routed design
# Cells that stay keep their places: only new and resized cells move.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05
source $flow_dir/join_regions.tcl

# Tie cells of unused macro inputs that stand over 50 um from their pin go
# beside it, in the lane's region, as at placement. Left to the legalizer, two
# that the route stage's repair made for row B's tables stood below the row,
# and their 1.6 mm wires broke the slew limit of the pins at the typical and
# fast corners.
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

# nets whose pins changed or moved lose their wires
set touched {}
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
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# detailed route of the touched nets, then antennas until none is left, and fill
detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set drc_count [detailed_route_num_drvs]
puts "eco: drc $drc_count, antenna $antenna_count"

# the deliverables, written before the extraction that judges them
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final.pg.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/final.spef
read_corner_parasitics $results_dir/final.spef
report_corners final
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $reports_dir/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $reports_dir/final_hold_paths.rpt
report_clock_latency
