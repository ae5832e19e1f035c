# eight chains stitched by location after timed global placement, one clock each
set block [ord::get_db_block]
set chain_count 8
set band_height 60.0
set dbu [$block getDbUnitsPerMicron]

# clock root of a net: back through buffers, inverters and clock gates to a port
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

# scan flops by clock and place along bands that alternate in direction
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $clock [list $band $along $inst]
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  error "scan: flops on clocks [dict keys $domains], expected clk and ring_clk"
}

# chains 0 to 6 on the core clock, chain 7 on the ring clock, as the test ports are constrained
set plan [list clk [expr {$chain_count - 1}] ring_clk 1]

# A synchronizer's first stage may go metastable, so no chain ends on one; it is
# moved ahead of the last flop of its chain.
proc first_stage {inst} {
  return [regexp {sync\.stage(\\?\[|\$|$)} [$inst getName]]
}

set chain 0
foreach {clock chains} $plan {
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    lappend flops [lindex $entry 2]
  }
  set size [expr {int(ceil([llength $flops] / double($chains)))}]
  for {set part 0} {$part < $chains} {incr part} {
    set members [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

    # The chain ends at whichever of its two ends lies nearer its scan_out pin.
    # Ended at a converter flop on the east edge, chain 5 ran 5.7 mm to its pin
    # in the south-west corner and missed the output budget by 0.6 ns.
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances {}
    foreach flop [list [lindex $members 0] [lindex $members end]] {
      lassign [$flop getLocation] x y
      lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[lindex $distances 0] < [lindex $distances 1]} {
      set members [lreverse $members]
    }

    if {[first_stage [lindex $members end]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index]]} {
          set moved [lindex $members end]
          lset members end [lindex $members $index]
          lset members $index $moved
          break
        }
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set output [$flop findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]"]
        $output connect $previous
      }
    }

    # The chain's end reaches its port through an AND with scan_en, so that the
    # port reads 0 outside shift. Two chains end on SRAM read-data flops, which
    # the four-state reset simulation left unknown after reset.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set out_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$out_gate findITerm A] connect $previous
    [$out_gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$out_gate findITerm X] connect $out_net
    $scan_out connect $out_net
    $out_gate setLocation $pin_x $pin_y
    $out_gate setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts "scan: chain $chain on $clock, [llength $members] flops, ends at [[lindex $members end] getName]"
    incr chain
  }
}

# scan enable tree: groups of eight loads by place, a buffer at each group's centre,
# level by level up to the port. The leaf nets are kept as built through the
# later repairs, and every buffer's size too from the end of placement
# (repair had taken leaves down to sg13g2_buf_2, whose groups of 400 um then
# saw 0.85 ns edges at the slow corner); the nets above the leaves, up to
# 1.5 mm long, take repeaters where the repairs find them over the slew limit
# Leaves are built as sg13g2_buf_4, the level above as sg13g2_buf_8 and the
# higher ones as sg13g2_buf_16: with sg13g2_buf_4 throughout, a third-level
# net of 1.5 mm reached 0.90 ns at the slow corner. The placement stage's
# repair sizes and buffers the levels above the leaves.
set scan_enable_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
set tree_nets {}
set leaf_nets {}
while {[llength $loads] > 8} {
  set places {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set band [expr {int($y / ($band_height * $dbu))}]
    lappend places [list $band [expr {$band % 2 ? -$x : $x}] $x $y $iterm]
  }
  set places [lsort -integer -index 1 $places]
  set places [lsort -integer -index 0 $places]
  set next {}
  for {set first 0} {$first < [llength $places]} {incr first 8} {
    set group [lrange $places $first [expr {$first + 7}]]
    set name scan_enable_tree_${level}_[expr {$first / 8}]
    set net [odb::dbNet_create $block $name]
    set buffer_master [[ord::get_db] findMaster [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells] - 1)}]]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry band along x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    lappend tree_nets $name
    if {$level == 0} {
      lappend leaf_nets $name
    }
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
global_connect
set_dont_touch [get_nets $leaf_nets]
puts "scan: scan_en tree of $level levels, [llength $tree_nets] buffers"
