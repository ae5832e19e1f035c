# mean arrival at the register clock pins of a clock, macros and the
# converter branch left out: late arrivals, or early ones with -early
proc insertion_mean {clock {edge late}} {
  set converter [dict create]
  foreach register [concat [get_fanin -to [get_ports {dac_data[*] dac_valid}] -startpoints_only -only_cells] \
                      [get_fanout -from [get_ports {adc_data[*]}] -endpoints_only -only_cells]] {
    dict set converter [get_full_name $register] 1
  }
  set property [expr {$edge eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $converter [get_full_name $cell]] || [get_property $cell is_memory]} {
      continue
    }
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "insertion: no register of $clock is clocked"
  }
  return [expr {$sum / $count}]
}

# the tree's buffers by level, the root's first
proc insertion_tree_levels {clock} {
  set levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^clkbuf_(\[0-9\]+|leaf)_.*_${clock}\$" $name -> level] || ($clock eq "clk" && [regexp {ring_clk$} $name])} {
      continue
    }
    if {$level eq "leaf"} {
      set level 99
    }
    dict lappend levels $level $inst
  }
  return [lmap level [lsort -integer [dict keys $levels]] {dict get $levels $level}]
}

# A tree that comes out later than its target is made faster level by level
# from the root, each level's buffers one size up, until it is not.
proc insertion_speedup {clock target} {
  set larger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set start [insertion_mean $clock]
  set mean $start
  set swapped 0
  foreach buffers [insertion_tree_levels $clock] {
    if {$mean <= $target} {
      break
    }
    foreach inst $buffers {
      set master [[$inst getMaster] getName]
      if {[dict exists $larger $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        incr swapped
      }
    }
    set mean [insertion_mean $clock]
  }
  puts [format "insertion %s: mean %.3f ns, %d tree buffers one size up bring it to %.3f ns (target %.3f)" \
    $clock $start $swapped $mean $target]
}

# The chip balances its clocks to release 1.5's mean insertion, so the 140
# MHz grade brings each tree to that figure with buffers ahead of the tree's
# root buffer. Each is the size that brings the mean nearest the target;
# buffers are added while the mean is more than the tolerance below it.
proc insertion_trim {clock root target tolerance} {
  set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set stage 0
  set added {}
  set mean [insertion_mean $clock]
  set start $mean
  while {$stage < 8 && $mean < $target - $tolerance} {
    incr stage
    set name ${clock}_insertion_$stage
    insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_net
    set delay NULL
    foreach iterm [[[$root findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay [$iterm getInst]
      }
    }
    lassign [$root getLocation] x y
    $delay setLocation $x [expr {$y - [[$delay getMaster] getHeight]}]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set best {}
    foreach cell $cells {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      set trial [insertion_mean $clock]
      if {$best eq "" || abs($trial - $target) < abs($best_mean - $target)} {
        set best $cell
        set best_mean $trial
      }
    }
    $delay swapMaster [[ord::get_db] findMaster $best]
    set mean $best_mean
    lappend added $delay
    set root $delay
  }
  foreach delay $added {
    $delay setDoNotTouch 1
  }
  puts [format "insertion %s: mean %.3f ns, %d buffers ahead of its root bring it to %.3f ns (target %.3f)" \
    $clock $start $stage $mean $target]
}

# On extracted wires each buffer of the chain, from the pin on, takes the
# size that brings the slow corner's late mean and the fast corner's nearest
# their targets, the larger of the two misses counted. The fast corner's late
# mean is its early one times 1.05 / 0.95, the derates of the constraints.
proc insertion_miss {clock targets} {
  set slow [insertion_mean $clock]
  set fast [expr {[insertion_mean $clock early] * 1.05 / 0.95}]
  return [list [expr {max(abs($slow - [dict get $targets slow]), abs($fast - [dict get $targets fast]))}] $slow $fast]
}

proc insertion_chain {clock} {
  return [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ${clock}_insertion_* [$inst getName]]} continue
    set inst
  }]]
}

# The chain's buffer nearest the pin is taken out where the slow corner's
# mean stands more than half a buffer's delay (0.05 ns) above its target, and
# a buffer is put ahead of the chain where it stands that far below; then
# every buffer of the chain and of the tree's first two levels
# takes its size, which moves the mean in steps of about 0.01 ns, where a
# whole buffer moves it by about 0.1 ns. The net that a removed buffer
# drove is joined to the clock pin's net and routed again.
proc insertion_retrim {clock targets} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  lassign [insertion_miss $clock $targets] miss slow fast
  set start [list $slow $fast]
  set changes 0
  for {set step 0} {$step < 1} {incr step} {
    set chain [insertion_chain $clock]
    if {$slow > [dict get $targets slow] + 0.05 && [llength $chain]} {
      set head [lindex $chain end]
      set output [[$head findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
          set kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $port_net
          $load setDoNotTouch $kept
        }
      }
      $head setDoNotTouch 0
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output
      lappend ::rewired $port_net
    } elseif {$slow < [dict get $targets slow] - 0.05} {
      set head NULL
      foreach iterm [$port_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && $name ni {clk_converter_root clk_macro_root}} {
          set head [$iterm getInst]
        }
      }
      set kept [$head isDoNotTouch]
      $head setDoNotTouch 0
      set name ${clock}_insertion_[expr {[llength $chain] + 1}]
      insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_net
      $head setDoNotTouch $kept
      lassign [$head getLocation] x y
      foreach iterm [[[$head findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setLocation $x [expr {$y - [[[$iterm getInst] getMaster] getHeight]}]
          [$iterm getInst] setPlacementStatus PLACED
        }
      }
    } else {
      break
    }
    incr changes
    lassign [insertion_miss $clock $targets] miss slow fast
  }
  set chain [insertion_chain $clock]
  set sized [concat $chain [lrange [insertion_tree_levels $clock] 0 1]]
  foreach inst [concat {*}$sized] {
    $inst setDoNotTouch 0
    set best [[$inst getMaster] getName]
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set trial [lindex [insertion_miss $clock $targets] 0]
      if {$trial < $miss} {
        set best $cell
        set miss $trial
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {[string match ${clock}_insertion_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lassign [insertion_miss $clock $targets] miss slow fast
  puts [format "insertion %s: slow %.3f and fast %.3f ns, %d buffers added or taken out and %d sized give %.3f and %.3f (targets %.3f and %.3f)" \
    $clock {*}$start $changes [llength [concat {*}$sized]] $slow $fast [dict get $targets slow] [dict get $targets fast]]
}
