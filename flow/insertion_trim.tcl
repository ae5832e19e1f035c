# mean late arrival at the register clock pins of a clock, macros and the
# converter branch left out
proc insertion_mean {clock} {
  set converter [dict create]
  foreach register [concat [get_fanin -to [get_ports {dac_data[*] dac_valid}] -startpoints_only -only_cells] \
                      [get_fanout -from [get_ports {adc_data[*]}] -endpoints_only -only_cells]] {
    dict set converter [get_full_name $register] 1
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $converter [get_full_name $cell]] || [get_property $cell is_memory]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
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

# The chip balances its clocks to release 1.5's mean insertion, so the 140
# MHz grade brings each tree to that figure with buffers ahead of the tree's
# root buffer, of the tree's own kind so that the corners scale alike. Each is
# the size that brings the mean nearest the target; buffers are added while
# the mean is more than the tolerance below it.
proc insertion_trim {clock root target tolerance} {
  set block [ord::get_db_block]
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
  puts [format "insertion %s: mean %.3f ns, %d cells ahead of its root bring it to %.3f ns (target %.3f)" \
    $clock $start $stage $mean $target]
  return $root
}
