set stage_input floorplan.def
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# The 140 MHz grade places with each macro clocked its planned offset early,
# as a clock latency on its clock pins; the tree stage builds the offsets and
# its session never sets the latencies.
if {[setting FLOW_GRADE 120] == 140} {
  source $flow_dir/macro_clocks.tcl
  macro_clock_latencies
}

# macro read data go straight into their flops, with no repair buffer between
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# The chains are stitched in the order of the timed placement and then placed
# again from there. Stitched after an untimed first placement, they tied lane
# registers in channel AB to correlator registers that the timed placement
# then moved below row B.
#
# The timed placement weights nets by slack but leaves the netlist alone
# (-keep_resize_below_overflow 0); buffers are planned once the cells have
# their places. Its own repair passes, kept at overflows of 0.3 and 0.18
# while cells still moved by hundreds of microns, left the select of the
# record buffers' read mux (u_buffers.read_pair[2], 88 gate inputs in two
# groups 1.4 mm apart) on a string of eight sg13g2_buf_1 and inverters that
# wandered with their loads, and placed timing at -0.879 ns (release 1.3).
set placement_density 0.6
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density
source $flow_dir/scan_stitch.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/regions.tcl

# Every output port gets a buffer, as sign-off asks of each switching port;
# the converter flops drove theirs directly. The buffers join their
# registers' regions.
buffer_ports -outputs
source $flow_dir/join_regions.tcl
if {[setting FLOW_GRADE 120] == 140} {
  set data_registers [macro_data_registers]
  foreach register $data_registers {
    $register setPlacementStatus FIRM
  }
  puts "place: [llength $data_registers] macro data-out registers beside their pins"
}
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $placement_density
if {[setting FLOW_GRADE 120] == 140} {
  foreach register $data_registers {
    $register setPlacementStatus PLACED
  }
}
reset_tree_settle

# Long nets are cut at 800 um. An unbuffered net of 1.5 mm from a lane to a
# converter flop ran on Metal5 to 2.4 times the antenna limit, and no diode
# could be placed beside its pin.
estimate_parasitics -placement
repair_design -max_wire_length 800

# Each reset port drives one buffer beside its pin, and no later repair may
# change that: the repairs hung the core synchronizer's first flop straight
# on rst_n, which sign-off's port check fails.
set port_block [ord::get_db_block]
foreach port {rst_n ring_rst_n} {
  set bterm [$port_block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $port_block [[ord::get_db] findMaster sg13g2_buf_4] ${port}_buffer]
  set buffered [odb::dbNet_create $port_block ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$port_block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}

# Every data input but scan_en, whose tree is built from its pin, drives one
# buffer beside its pin, so that the chip's driver sees one cell input. The
# pins drove their first gates over wires of up to 0.08 pF (ring_shift, an
# inv_1 of four loads). Later repairs may size and move these buffers.
set input_buffers 0
foreach bterm [$port_block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(seq_|adc_|ring_in$|ring_shift$|ring_update$|scan_in|test_mode$)} $port]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set name [regsub -all {[][]} $port _]
  set buffer [odb::dbInst_create $port_block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_input_buffer]
  set buffered [odb::dbNet_create $port_block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$port_block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr input_buffers
}
puts "place: $input_buffers data inputs buffered beside their pins"

# D pins behind inputs that reach more than one register, within their slew window
source $flow_dir/input_slews.tcl
estimate_parasitics -placement
input_slew_window place 1

# Tie cells of unused macro inputs go beside their pins, in the region of
# the macro's unit. Repair left those of row A's tables below row B, 440 um
# from the pins, and the legalizer keeps a cell out of a region it does not
# belong to, so a record buffer's tie landed above the estimator's table.
set block [ord::get_db_block]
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
  set box [$macro getBBox]
  set offset [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -12000 : 12000}]
  $inst setLocation $x [expr {$y + $offset}]
  if {[regexp {^u_lane([0-3])\.} [$macro getName] -> lane]} {
    [$block findRegion [expr {$lane % 2 ? "lanes_east" : "lanes_west"}]] addInst $inst
  } elseif {[string match u_buffers.* [$macro getName]]} {
    [$block findRegion record_buffers] addInst $inst
  }
}

# the scan enable tree's buffers keep their size from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_tree_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# spare cells, placed after the chains and every repair of this stage
source $flow_dir/spare_cells.tcl
detailed_placement
check_placement -verbose
global_connect

write_def $results_dir/placed.def
write_db $results_dir/placed.odb
write_verilog $results_dir/placed.v

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
puts [format "place slow: setup %.3f ns (tns %.2f)" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports_dir/placed_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end -digits 3
report_design_area > $reports_dir/placed_area.rpt
report_worst_slack -max -digits 3 >> $reports_dir/placed_area.rpt
report_tns -max -digits 3 >> $reports_dir/placed_area.rpt

# the run fails on an untimed endpoint or a supply that does not reach every cell,
# judged with scan_en held at 0 as the functional constraints have it
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose -unconstrained_endpoints > $reports_dir/unconstrained.rpt
if {[file size $reports_dir/unconstrained.rpt] > 0} {
  error "place: unconstrained endpoints, see $reports_dir/unconstrained.rpt"
}
set unsupplied {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unsupplied] > 0} {
  error "place: [llength $unsupplied] supply pins unconnected, such as [lrange $unsupplied 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS
