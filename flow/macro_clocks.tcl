source [file join [file dirname [file normalize [info script]]] macro_clock_plan.tcl]

# cells beside a macro's pins stand just outside the 20 um halo of its pin edge
set ::macro_pin_gap 22.0

# the plan names macros as the RTL's hierarchy does, the database with escapes
proc macro_plan_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  set names [lsort [lmap inst $found {macro_plan_name $inst}]]
  if {$names ne [lsort [dict keys $::macro_clock_offsets]]} {
    error "macro clocks: the plan names [lsort [dict keys $::macro_clock_offsets]], the layout holds $names"
  }
  return $found
}

proc macro_clock_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc macro_clock_pin_names {inst} {
  return [lmap iterm [macro_clock_iterms $inst] {
    string cat [$inst getName] / [[$iterm getMTerm] getName]
  }]
}

proc macro_clock_name {inst} {
  set name [regsub {\.g_(wide|narrow)\.u_macro$} [macro_plan_name $inst] {}]
  set name [regsub -all {u_} $name {}]
  return clk_macro_[regsub -all {[\[\].]+} $name _]
}

# placement: each macro's clock pins arrive its planned offset early
proc macro_clock_latencies {} {
  foreach inst [macro_instances] {
    set offset [dict get $::macro_clock_offsets [macro_plan_name $inst]]
    set_clock_latency [expr {-$offset}] [get_pins [macro_clock_pin_names $inst]]
  }
}

proc macro_clock_latencies_removed {} {
  foreach inst [macro_instances] {
    unset_clock_latency [get_pins [macro_clock_pin_names $inst]]
  }
}

# The macros' clock pins leave the register tree before it is built.
proc macro_clock_detach {} {
  foreach inst [macro_instances] {
    foreach iterm [macro_clock_iterms $inst] {
      $iterm disconnect
    }
  }
}

proc new_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Place beside a macro's clock pins, outside its halo. The pins stand on the
# macro's pin edge, its south side in R0 and its north side in MX; their
# places come from the macro's view, since a detached pin has no place.
proc macro_clock_spot {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set xs {}
  foreach iterm [macro_clock_iterms $inst] {
    set pin_box [[$iterm getMTerm] getBBox]
    lappend xs [expr {[$box xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set gap [expr {$::macro_pin_gap * $units}]
  switch [$inst getOrient] {
    R0 { set y [expr {[$box yMin] - $gap - 4.0 * $units}] }
    MX { set y [expr {[$box yMax] + $gap}] }
    default { error "macro clocks: [$inst getName] stands [$inst getOrient]" }
  }
  return [list $x $y]
}

# The macro tree is drawn by hand: a root on the clk port's net beside the
# register tree's root, a buffer for each half of the die, one for
# each quarter, and a driver beside the clock pins of each macro, which drives
# all of them. No net spans more than a quarter of the die. The tree builder's
# own tree for the fourteen macros was eight stages deep and clocked them only
# 0.66 to 0.94 ns ahead of their registers; a root driving one buffer per row
# of macros had 0.77 pF on its net and took 0.7 to 0.9 ns to reach them.
proc centre {spots} {
  set count [llength $spots]
  return [list [expr {[tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 1}]] / $count}]]
}

proc macro_clock_tree {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set first NULL
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ne "clk_converter_root"} {
      set first [$iterm getInst]
    }
  }
  if {$first eq "NULL"} {
    error "macro clocks: no tree root on the clk port's net"
  }
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

  # macros by quarter of the die
  set quarters [dict create]
  foreach inst [macro_instances] {
    set spot [macro_clock_spot $inst]
    set quarter [expr {[lindex $spot 1] > $middle_y ? "north" : "south"}][expr {[lindex $spot 0] > $middle_x ? "east" : "west"}]
    dict lappend quarters $quarter [list $inst $spot]
  }

  lassign [$first getLocation] x y
  set root [new_clock_buffer clk_macro_root sg13g2_buf_16 $x [expr {$y + [[$first getMaster] getHeight]}]]
  [$root findITerm A] connect $port_net
  set drivers {}
  foreach half {north south} {
    set half_quarters [lmap quarter [dict keys $quarters] {
      if {![string match ${half}* $quarter]} continue
      set quarter
    }]
    if {![llength $half_quarters]} {
      continue
    }
    set quarter_spots [lmap quarter $half_quarters {centre [lmap member [dict get $quarters $quarter] {lindex $member 1}]}]
    set half_buffer [new_clock_buffer clk_macro_$half sg13g2_buf_16 {*}[centre $quarter_spots]]
    [$half_buffer findITerm A] connect [[$root findITerm X] getNet]
    foreach quarter $half_quarters spot $quarter_spots {
      set quarter_buffer [new_clock_buffer clk_macro_$quarter sg13g2_buf_16 {*}$spot]
      [$quarter_buffer findITerm A] connect [[$half_buffer findITerm X] getNet]
      foreach member [dict get $quarters $quarter] {
        lassign $member inst spot
        set driver [new_clock_buffer [macro_clock_name $inst]_driver sg13g2_buf_8 {*}$spot]
        [$driver findITerm A] connect [[$quarter_buffer findITerm X] getNet]
        foreach iterm [macro_clock_iterms $inst] {
          $iterm connect [[$driver findITerm X] getNet]
        }
        lappend drivers $inst $driver
      }
    }
  }
  return $drivers
}

# Registers that take a macro's read data stand beside the pin that drives
# them, so that the macro's outputs see little load: at 60 fF a read took
# 0.12 ns longer than at the lightest load. They are held there while the
# placement settles around them.
proc macro_data_registers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [lmap load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load
      }]
      if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
        continue
      }
      set register [[lindex $loads 0] getInst]
      lassign [$iterm getAvgXY] found x y
      set height [[$register getMaster] getHeight]
      if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - round($::macro_pin_gap * $units) - $height}]
      } else {
        set y [expr {[$box yMax] + round($::macro_pin_gap * $units)}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      lappend registers $register
    }
  }
  return $registers
}

proc pin_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return {}
  }
  return $time
}

# mean clock arrival of the registers that take the macro's read data
proc macro_capture_arrival {inst} {
  set cell [get_cells [$inst getName]]
  set times {}
  foreach register [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_register_clock]} {
        set time [pin_arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  if {![llength $times]} {
    error "macro clocks: no data-out register of [$inst getName] is clocked"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc macro_clock_arrival {inst} {
  set times [lmap pin [get_pins [macro_clock_pin_names $inst]] {pin_arrival $pin}]
  return [tcl::mathfunc::max {*}$times]
}

# the driver of each macro's clock pins, as the tree stage made it
proc macro_clock_drivers {} {
  set drivers {}
  foreach inst [macro_instances] {
    set driver NULL
    foreach iterm [[[lindex [macro_clock_iterms $inst] 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver getName] ne "[macro_clock_name $inst]_driver"} {
      error "macro clocks: [macro_plan_name $inst] is not driven by its own driver"
    }
    lappend drivers $inst $driver
  }
  return $drivers
}

# A macro found more than half the plan's tolerance ahead of its planned
# offset is delayed by cells ahead of its driver, and one found that far
# behind it takes its clock one stage earlier. Each cell added is the
# largest of the list that keeps the macro no more than half the tolerance
# behind its plan. A macro later than its plan stays as it is, and the clock
# report fails it. On routed wires the new cells' short nets are left to the
# next extraction.
proc macro_clock_tune {drivers estimate} {
  set block [ord::get_db_block]
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
  set margin [expr {$::macro_clock_offset_tolerance / 2}]
  set added 0
  foreach {inst driver} $drivers {
    set name [macro_plan_name $inst]
    set plan [dict get $::macro_clock_offsets $name]
    set stage 0
    set offset [expr {[macro_capture_arrival $inst] - [macro_clock_arrival $inst]}]
    set start $offset

    # A macro more than half the tolerance behind its plan takes its clock
    # from the net above its quarter's buffer, one stage earlier.
    set input [[$driver findITerm A] getNet]
    set quarter NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set quarter [$iterm getInst]
      }
    }
    if {$plan - $offset > $margin && $quarter ne "NULL" && [regexp {^clk_macro_(north|south)(east|west)$} [$quarter getName]]} {
      set upper [[$quarter findITerm A] getNet]
      $driver setDoNotTouch 0
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $upper
      $driver setDoNotTouch 1
      lappend ::rewired $input $upper
      set offset [expr {[macro_capture_arrival $inst] - [macro_clock_arrival $inst]}]
      puts [format "macro clocks: %s taken one stage up the macro tree, from %s to %s" $name [$input getName] [$upper getName]]
    }
    while {$stage < 4 && $offset - $plan > $margin} {
      incr stage
      set delay_name [macro_clock_name $inst]_delay
      $driver setDoNotTouch 0
      insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell sg13g2_buf_4 -buffer_name $delay_name \
        -net_name ${delay_name}_net
      $driver setDoNotTouch 1
      set delay_inst NULL
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set delay_inst [$iterm getInst]
        }
      }
      lassign [$driver getLocation] x y
      $delay_inst setLocation $x $y
      $delay_inst setPlacementStatus PLACED
      if {$estimate} {
        estimate_parasitics -placement
      }
      foreach cell $cells {
        $delay_inst swapMaster [[ord::get_db] findMaster $cell]
        set offset [expr {[macro_capture_arrival $inst] - [macro_clock_arrival $inst]}]
        if {$offset >= $plan - $margin} {
          break
        }
      }
      $delay_inst setDoNotTouch 1
      set driver $delay_inst
      incr added
    }
    puts [format "macro clocks: %-44s offset %.3f ns, plan %.2f, %d delay cells bring it to %.3f ns" $name $start $plan $stage $offset]
  }
  return $added
}
