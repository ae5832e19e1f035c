# D pins behind inputs that reach more than one register switch within a
# slew window at the slow corner, so that the hold requirements of one
# input's registers do not spread with placement.
#
# A register's hold time falls as the edge at its D pin slows, by about
# 0.17 ps for each ps of slew at the slow corner. In release 1.3 the D pins
# behind ring_shift switched in 0.040 to 0.237 ns and the 172 registers' hold
# requirements spread over 42 ps. The D pins' drivers are whatever synthesis
# mapped each register's input mux to: an sg13g2_inv_1 gives about 0.045 ns,
# an sg13g2_o21ai_1 or sg13g2_a22oi_1, whose rising edge comes through two
# p-transistors in series, 0.07 to 0.13 ns. A D pin over the window's top
# gets an sg13g2_buf_1 beside its register (0.04 to 0.06 ns into a D pin),
# which no later repair removes. The window keeps one input's hold times
# within about 8 ps; the registers' clock arrivals add up to 15 ps more.
set input_slew_window {0.02 0.07}

# the layout's instance of a timing cell, whose name may hold escaped brackets
proc input_slew_db_inst {cell} {
  set block [ord::get_db_block]
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "input_slews: no instance $name in the layout"
  }
  return $inst
}

# the data pins of the registers that each input reaches, for every input
# that reaches more than one register
proc input_slew_endpoints {} {
  set endpoints {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk rst_n ring_rst_n scan_en test_mode}} {
      continue
    }
    set pins {}
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [input_slew_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] > 1} {
      dict set endpoints $name $pins
    }
  }
  return $endpoints
}

# the worst edge at a pin, at whichever corner is slowest
proc input_slew_of {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

# Counts the D pins over the window and, with repair, puts a buffer in front
# of each. Returns the count before repair.
proc input_slew_window {stage repair} {
  global input_slew_window
  set block [ord::get_db_block]
  set high [lindex $input_slew_window 1]
  set over {}
  set counted {}
  set lowest 1e9
  set highest 0.0
  dict for {port pins} [input_slew_endpoints] {
    set port_low 1e9
    set port_high 0.0
    foreach pin $pins {
      set slew [input_slew_of $pin]
      set port_low [expr {min($port_low, $slew)}]
      set port_high [expr {max($port_high, $slew)}]
      set name [get_full_name $pin]
      if {$slew > $high && $name ni $counted} {
        lappend over [list $pin $slew]
        lappend counted $name
      }
    }
    puts [format "input_slews: %s %s, %d registers, D-pin slew %.3f .. %.3f ns" $stage $port [llength $pins] $port_low $port_high]
  }
  puts [format "input_slews: %s %d D pins over %.3f ns" $stage [llength $over] $high]
  if {!$repair} {
    return [llength $over]
  }
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  foreach entry $over {
    lassign $entry pin slew
    set inst [input_slew_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set index 0
    while {[$block findInst input_slew_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master input_slew_buffer_$index]
    set buffered [odb::dbNet_create $block input_slew_net_$index]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      $region addInst $buffer
    }
    puts [format "input_slews: %s %s %.3f ns, buffered by input_slew_buffer_%d" $stage [get_full_name $pin] $slew $index]
  }
  return [llength $over]
}
