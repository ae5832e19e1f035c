set script_file [file normalize [info script]]
set root_dir [file dirname [file dirname $script_file]]
set design brioude_cal
set results_dir $root_dir/build/flow
if {[info exists ::env(RESULTS_DIR)] && $::env(RESULTS_DIR) ne ""} {
  set results_dir $::env(RESULTS_DIR)
}
set final_db $results_dir/final.odb
if {[info exists ::env(CLOCK_REPORT_FINAL_DB)] && $::env(CLOCK_REPORT_FINAL_DB) ne ""} {
  set final_db $::env(CLOCK_REPORT_FINAL_DB)
}
set final_def $results_dir/final.def
if {[info exists ::env(CLOCK_REPORT_FINAL_DEF)] && $::env(CLOCK_REPORT_FINAL_DEF) ne ""} {
  set final_def $::env(CLOCK_REPORT_FINAL_DEF)
}
set parasitics_dir $root_dir/build/signoff/$design/parasitics
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
  set parasitics_dir $::env(PARASITICS_DIR)
}
set modes {func shift bist}
if {[info exists ::env(CLOCK_REPORT_MODES)] && $::env(CLOCK_REPORT_MODES) ne ""} {
  set modes $::env(CLOCK_REPORT_MODES)
}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# one session for each mode and corner, as sign-off times them
if {![info exists ::env(CLOCK_REPORT_MODE)]} {
  set failed 0
  set report [open $results_dir/reports/clock_report.txt w]
  foreach name {CLOCK_REPORT_PLAN CLOCK_REPORT_INSERTION} {
    if {[info exists ::env($name)] && $::env($name) ne "" && "func" ni $modes} {
      set line "clock_report FAIL: $name is set, but the functional mode that it is checked in is not run"
      puts $line
      puts $report $line
      set failed 1
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      set status [catch {
        exec env CLOCK_REPORT_MODE=$mode CLOCK_REPORT_CORNER=$corner \
          [info nameofexecutable] -no_init -no_splash -exit $script_file 2>@1
      } output]
      foreach line [split $output \n] {
        if {[string match "clock_report *" $line]} {
          puts $line
          puts $report $line
        }
      }
      if {$status} {
        set failed 1
        if {![string match "*clock_report * FAIL*" $output]} {
          puts [lrange [split $output \n] end-10 end]
          puts "clock_report $mode $corner FAIL: the session stopped"
        }
      }
    }
  }
  close $report
  exit $failed
}
set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set sram_corner [string map {m40C m55C} $corner]

proc stop {message} {
  puts "clock_report $::mode $::corner FAIL: $message"
  exit 1
}

# macro clock plan, read in an interpreter of its own
set plan_file ""
if {[info exists ::env(CLOCK_REPORT_PLAN)] && $::env(CLOCK_REPORT_PLAN) ne ""} {
  set plan_file $::env(CLOCK_REPORT_PLAN)
  set reader [interp create]
  if {[catch {$reader eval [list source $plan_file]} message]} {
    stop "plan $plan_file: $message"
  }
  foreach name {macro_clock_offsets macro_clock_offset_tolerance macro_clock_pin_tolerance} {
    if {[catch {$reader eval [list set $name]} value]} {
      stop "plan $plan_file sets no $name"
    }
    set $name $value
  }
  interp delete $reader
  if {![string is double -strict $macro_clock_offset_tolerance] || ![string is double -strict $macro_clock_pin_tolerance]} {
    stop "plan $plan_file: a tolerance is not a number"
  }
  if {[catch {dict size $macro_clock_offsets}]} {
    stop "plan $plan_file: macro_clock_offsets is not a dict"
  }
  set planned_offsets {}
  dict for {name offset} $macro_clock_offsets {
    if {![string is double -strict $offset]} {
      stop "plan $plan_file: offset of $name is not a number"
    }
    dict set planned_offsets [string map {\\ ""} $name] $offset
  }
}

# reference insertion of each tree, by corner
set corner_key [lindex [split $corner _] 0]
set reference {}
if {[info exists ::env(CLOCK_REPORT_INSERTION)] && $::env(CLOCK_REPORT_INSERTION) ne ""} {
  set tokens [regexp -all -inline {\S+} $::env(CLOCK_REPORT_INSERTION)]
  set index 0
  while {$index < [llength $tokens]} {
    set clock [lindex $tokens $index]
    if {$clock ni {clk ring_clk}} {
      stop "insertion reference: '$clock' where clk or ring_clk is expected"
    }
    incr index
    while {[lindex $tokens $index] in {slow typ fast}} {
      set value [lindex $tokens $index+1]
      if {![string is double -strict $value]} {
        stop "insertion reference: '$value' for $clock [lindex $tokens $index] is not a number"
      }
      dict set reference $clock [lindex $tokens $index] $value
      incr index 2
    }
  }
  foreach clock {clk ring_clk} {
    foreach key {slow typ fast} {
      if {![dict exists $reference $clock $key]} {
        stop "insertion reference gives no $key figure for $clock"
      }
    }
  }
}
set insertion_tolerance 0.050
if {[info exists ::env(CLOCK_REPORT_INSERTION_TOLERANCE)] && $::env(CLOCK_REPORT_INSERTION_TOLERANCE) ne ""} {
  set insertion_tolerance $::env(CLOCK_REPORT_INSERTION_TOLERANCE)
  if {![string is double -strict $insertion_tolerance]} {
    stop "insertion tolerance '$insertion_tolerance' is not a number"
  }
}

# final layout with one corner's views, or an earlier stage's on estimated wires
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set estimate [expr {[info exists ::env(CLOCK_REPORT_DB)] && $::env(CLOCK_REPORT_DB) ne ""}]
if {$estimate} {
  read_db $::env(CLOCK_REPORT_DB)
} elseif {[file exists $final_db]} {
  read_db $final_db
} else {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $library_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach lef [glob $library_dir/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
  }
  read_def $final_def
}
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    if {![info exists macro_views($master)]} {
      set macro_views($master) 1
      read_liberty $library_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
  }
}

# the SDC's clock-path slew limit, noted as it is read
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set ::clock_slew_limit [lindex $values 0]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "140"} {
  read_sdc $root_dir/constraints/${design}_140_$mode.sdc
} else {
  read_sdc $root_dir/constraints/${design}_$mode.sdc
}
set_propagated_clock [all_clocks]

# parasitics of the last sign-off run where that run read this layout, else
# extracted here
proc signoff_of_this_layout {parasitics_dir def_file} {
  set report [file join [file dirname $parasitics_dir] report.json]
  if {![file exists $report] || ![file exists $def_file]} {
    return 0
  }
  set digest [lindex [exec sha256sum $def_file] 0]
  set found [exec python3 -c {
import json, os, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(int(any(os.path.basename(name) == sys.argv[3] and value == sys.argv[2] for name, value in inputs.items())))
} $report $digest [file tail $def_file]]
  return [expr {$found eq "1"}]
}
if {$estimate} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
} elseif {[file exists $parasitics_dir/$corner.spef] && [signoff_of_this_layout $parasitics_dir $final_def]} {
  read_spef $parasitics_dir/$corner.spef
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef_file [file join [pwd] $results_dir/reports/clock_report_$corner.spef]
  write_spef $spef_file
  read_spef $spef_file
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# late rising arrival at each clock pin
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      dict set times [get_full_name $pin] $time
    }
  }
  return $times
}

proc summary {times} {
  set values [dict values $times]
  if {![llength $values]} {
    return [list 0 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

set failures {}
proc group_line {name times} {
  lassign [summary $times] count low high mean skew
  puts [format "clock_report %s %s %-14s %5d pins  insertion %.3f .. %.3f ns  mean %.3f  skew %.3f" \
    $::mode $::corner $name $count $low $high $mean $skew]
  return [list $count $high]
}

# converter branch, from the registers on the converter ports
set dac_registers [get_fanin -to [get_ports {dac_data[*] dac_valid}] -startpoints_only -only_cells]
set adc_registers [get_fanout -from [get_ports {adc_data[*]}] -endpoints_only -only_cells]
set converter [arrivals [clock_pins [concat $dac_registers $adc_registers]]]
lassign [group_line converter $converter] count latest
set converter_budget 1.4
if {$count != 81} {
  lappend failures "converter branch has $count registers, 81 expected"
}
if {$mode ne "shift" && [string match slow* $corner] && $latest > $converter_budget} {
  lappend failures [format "converter insertion %.3f ns over %.1f" $latest $converter_budget]
}

# macro clock pins against their data-out registers, and the offset
# between them: the registers' mean less the macro's latest pin
set macro_times {}
set late_macros 0
set layout_macros {}
foreach name $macros {
  set cell [get_cells $name]
  set full_name [get_full_name $cell]
  lappend layout_macros $full_name
  set pins [lmap pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} continue
    set pin
  }]
  set times [arrivals $pins]
  set macro_times [dict merge $macro_times $times]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set capture [arrivals [clock_pins [get_fanout -from $outputs -endpoints_only -only_cells]]]
  set line [format "clock_report %s %s macro %s" $mode $corner $full_name]
  set offset ""
  set margins ""
  if {[dict size $times]} {
    lassign [summary $times] pin_count low high mean spread
    append line [format " clock pins %.3f .. %.3f ns (spread %.3f)" $low $high $spread]
  } else {
    append line " no timed clock pin"
  }
  if {[dict size $capture]} {
    lassign [summary $capture] capture_count capture_low capture_high capture_mean
    append line [format ", %d data-out registers from %.3f ns, mean %.3f" $capture_count $capture_low $capture_mean]
  } else {
    append line ", no data-out register"
  }
  # worst slack of the reads (macro to its registers) and of the writes
  # (registers to the macro's inputs), setup and hold
  foreach {label from to} [list read $cell {} write {} [get_pins -of_objects $cell -filter "direction == input"]] {
    foreach {kind delay} {setup max hold min} {
      set arguments [list -path_delay $delay]
      if {$from ne ""} {
        lappend arguments -from $from
      } else {
        lappend arguments -to $to
      }
      set paths [find_timing_paths {*}$arguments]
      set slack none
      if {[llength $paths]} {
        set slack [format %+.3f [get_property [lindex $paths 0] slack]]
      }
      append margins " $label $kind $slack"
    }
  }
  if {[dict size $times] && [dict size $capture]} {
    set offset [expr {$capture_mean - $high}]
    append line [format ", offset %.3f ns" $offset]
    if {$high > $capture_low} {
      incr late_macros
      lappend failures [format "%s clocked %.3f ns after its first data-out register" $name [expr {$high - $capture_low}]]
    }
  }
  puts [format "clock_report %s %s margins %s:%s" $mode $corner $full_name $margins]
  if {$plan_file eq ""} {
    puts $line
    continue
  }
  if {![dict exists $planned_offsets $full_name]} {
    puts "$line, not planned"
    continue
  }
  set planned [dict get $planned_offsets $full_name]
  puts [format "%s, plan %.3f" $line $planned]
  if {$offset eq ""} {
    lappend failures "$full_name has no offset to hold to the plan"
    continue
  }
  if {$spread > $macro_clock_pin_tolerance} {
    set order [lsort -stride 2 -index 1 -real $times]
    lappend failures [format "%s clock pins %.3f ns apart (%s to %s), over %.3f" \
      $full_name $spread [lindex $order 0] [lindex $order end-1] $macro_clock_pin_tolerance]
  }
  if {$mode eq "func" && $corner_key eq "slow" && abs($offset - $planned) > $macro_clock_offset_tolerance} {
    lappend failures [format "%s offset %.3f ns, %+.3f from the plan's %.3f, over %.3f" \
      $full_name $offset [expr {$offset - $planned}] $planned $macro_clock_offset_tolerance]
  }
}
group_line macro_pins $macro_times
puts "clock_report $mode $corner macros clocked after their data-out registers: $late_macros"
if {$plan_file ne ""} {
  foreach name $layout_macros {
    if {![dict exists $planned_offsets $name]} {
      lappend failures "$name is in the layout but not in the plan"
    }
  }
  foreach name [dict keys $planned_offsets] {
    if {$name ni $layout_macros} {
      lappend failures "$name is planned but not in the layout"
    }
  }
}

# the other registers of each clock
set converter_names [dict keys $converter]
set core {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $converter_names || [dict exists $macro_times $name]} continue
  lappend core $pin
}
set tree_times [dict create clk [arrivals $core] ring_clk [arrivals [all_registers -clock [get_clocks ring_clk] -clock_pins]]]
group_line core_registers [dict get $tree_times clk]
group_line ring_clk [dict get $tree_times ring_clk]

# mean insertion of each tree against the reference
if {$mode eq "func" && [dict size $reference]} {
  foreach clock {clk ring_clk} {
    lassign [summary [dict get $tree_times $clock]] count low high mean
    set target [dict get $reference $clock $corner_key]
    set difference [expr {$mean - $target}]
    puts [format "clock_report %s %s insertion %s %d pins mean %.3f ns, reference %.3f, difference %+.3f, tolerance %.3f" \
      $mode $corner $clock $count $mean $target $difference $insertion_tolerance]
    if {!$count || abs($difference) > $insertion_tolerance} {
      lappend failures [format "%s mean insertion %.3f ns, %+.3f from the reference %.3f, over %.3f" \
        $clock $mean $difference $target $insertion_tolerance]
    }
  }
}

# slew at every pin of the clock networks
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [get_fanout -from [get_ports {clk ring_clk}]] {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
    incr over
  }
}
if {$clock_slew_limit eq ""} {
  puts [format "clock_report %s %s clock slew %.3f ns at %s, no clock-path limit in the SDC" $mode $corner $worst_slew $worst_pin]
} else {
  puts [format "clock_report %s %s clock slew %.3f ns at %s, limit %.3f, %d pins over" $mode $corner $worst_slew $worst_pin $clock_slew_limit $over]
  if {$over} {
    lappend failures "$over clock pins over the slew limit of $clock_slew_limit ns"
  }
}

# Converter ports, in the functional mode: each dac_ output's clock-to-pin
# time, latest and earliest, with its setup and hold slack against the SDC's
# output budgets, and each adc_ input's setup and hold slack against its
# input budgets, with the window that these leave at the pin: the data may
# arrive up to (input delay + setup slack) after the clock edge at clk and
# must hold until (0 - hold slack), as the converters' retiming windows take
# the sixty-four DAC bits and the sixteen ADC bits each as one word.
proc path_figures {paths} {
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  return [list [get_property [lindex $points end] arrival] [get_property $path slack]]
}
if {$mode eq "func"} {
  set converter_report [open $results_dir/reports/converter_ports_$corner.txt w]
  puts $converter_report "# converter ports, functional mode, $corner; times in ns from the clock edge at clk"
  puts $converter_report [format "%-14s %9s %9s %9s %9s" port latest earliest setup hold]
  set dac_latest {}
  set dac_earliest {}
  set dac_setup {}
  foreach port [lsort -dictionary [lmap p [get_ports {dac_data[*]}] {get_full_name $p}]] {
    set late [path_figures [find_timing_paths -to [get_ports $port] -path_delay max]]
    set early [path_figures [find_timing_paths -to [get_ports $port] -path_delay min]]
    if {![llength $late] || ![llength $early]} {
      lappend failures "no timed path to $port"
      continue
    }
    lassign $late latest setup
    lassign $early earliest hold
    dict set dac_latest $port $latest
    dict set dac_earliest $port $earliest
    dict set dac_setup $port $setup
    puts $converter_report [format "%-14s %9.3f %9.3f %9.3f %9.3f" $port $latest $earliest $setup $hold]
  }
  set adc_setup {}
  set adc_hold {}
  foreach port [lsort -dictionary [lmap p [get_ports {adc_data[*]}] {get_full_name $p}]] {
    set late [path_figures [find_timing_paths -from [get_ports $port] -path_delay max]]
    set early [path_figures [find_timing_paths -from [get_ports $port] -path_delay min]]
    if {![llength $late] || ![llength $early]} {
      lappend failures "no timed path from $port"
      continue
    }
    dict set adc_setup $port [lindex $late 1]
    dict set adc_hold $port [lindex $early 1]
    puts $converter_report [format "%-14s %9s %9s %9.3f %9.3f   arrive by %.3f, hold until %.3f" $port - - \
      [lindex $late 1] [lindex $early 1] [expr {5.4 + [lindex $late 1]}] [expr {0.0 - [lindex $early 1]}]]
  }
  close $converter_report
  if {[dict size $dac_latest] == 64} {
    lassign [summary $dac_latest] count low high mean spread
    lassign [summary $dac_earliest] count early_low early_high early_mean early_spread
    lassign [summary $dac_setup] count setup_low setup_high
    puts [format "clock_report %s %s dac_data clock-to-pin latest %.3f .. %.3f ns (spread %.3f), earliest %.3f .. %.3f (spread %.3f), setup slack %.3f .. %.3f" \
      $mode $corner $low $high $spread $early_low $early_high $early_spread $setup_low $setup_high]
  } else {
    lappend failures "[dict size $dac_latest] of 64 dac_data bits timed"
  }
  if {[dict size $adc_setup] == 16} {
    lassign [summary $adc_setup] count setup_low setup_high
    lassign [summary $adc_hold] count hold_low hold_high
    puts [format "clock_report %s %s adc_data setup slack %.3f .. %.3f ns, hold slack %.3f .. %.3f ns (per bit in reports/converter_ports_%s.txt)" \
      $mode $corner $setup_low $setup_high $hold_low $hold_high $corner]
  } else {
    lappend failures "[dict size $adc_setup] of 16 adc_data bits timed"
  }
}

# Inputs that reach more than one register: the spread of their endpoints'
# hold requirements (clock arrival plus hold time) and D-pin slews, the
# port's worst hold slack taken register by register (flat), and the same
# with the earliest data set against the latest requirement of any endpoint
# (merged), which bounds what a timing model that merged the endpoints would
# lose. Times are as the SDC times the port; an offset common to a port's
# endpoints changes neither the spreads nor the difference. The figures are
# reported, not judged: the hand-off views' read-back judges the models.
set input_report [open $results_dir/reports/input_hold_${mode}_$corner.txt w]
puts $input_report "# inputs to more than one register, $mode mode, $corner; ns, as the SDC times each port (hold uncertainty included)"
set input_details {}
puts $input_report [format "%-12s %5s %17s %7s %17s %7s %8s %8s %7s  %s" \
  port ends requirement spread "D-pin slew" spread flat merged apart "latest requirement / earliest data"]
foreach port [lsort -dictionary [lmap p [all_inputs] {get_full_name $p}]] {
  if {$port in {clk ring_clk rst_n ring_rst_n}} continue
  set object [get_ports $port]
  set paths [find_timing_paths -from $object -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ends {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    set slew 0.0
    foreach property {slew_min_rise slew_min_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set ends [get_full_name $pin] [list $arrival $required $slew [get_property [get_cells -of_objects $driver] ref_name]]
  }
  if {[dict size $ends] < 2} continue
  lappend input_details "$port"
  foreach {name figures} [lsort -stride 2 -index {1 1} -real -decreasing $ends] {
    lappend input_details [format "  %-48s arrival %7.3f  requirement %7.3f  D-pin slew %.3f  driver %s" $name {*}$figures]
  }
  set arrivals [lmap {name figures} $ends {lindex $figures 0}]
  set requirements [lmap {name figures} $ends {lindex $figures 1}]
  set slews [lmap {name figures} $ends {lindex $figures 2}]
  set flat [tcl::mathfunc::min {*}[lmap {name figures} $ends {expr {[lindex $figures 0] - [lindex $figures 1]}}]]
  set merged [expr {[tcl::mathfunc::min {*}$arrivals] - [tcl::mathfunc::max {*}$requirements]}]
  set latest ""
  set earliest ""
  dict for {name figures} $ends {
    if {[lindex $figures 1] == [tcl::mathfunc::max {*}$requirements] && $latest eq ""} { set latest $name }
    if {[lindex $figures 0] == [tcl::mathfunc::min {*}$arrivals] && $earliest eq ""} { set earliest $name }
  }
  set low_req [tcl::mathfunc::min {*}$requirements]
  set high_req [tcl::mathfunc::max {*}$requirements]
  set low_slew [tcl::mathfunc::min {*}$slews]
  set high_slew [tcl::mathfunc::max {*}$slews]
  puts $input_report [format "%-12s %5d %7.3f .. %7.3f %7.3f %7.3f .. %7.3f %7.3f %8.3f %8.3f %7.3f  %s / %s" \
    $port [dict size $ends] $low_req $high_req [expr {$high_req - $low_req}] $low_slew $high_slew \
    [expr {$high_slew - $low_slew}] $flat $merged [expr {$flat - $merged}] $latest $earliest]
  if {[dict size $ends] > 1 && [regexp {^(ring_|seq_valid|adc_data\[0\])} $port]} {
    puts [format "clock_report %s %s input %s: %d registers, hold requirement %.3f .. %.3f ns (spread %.3f), D-pin slew %.3f .. %.3f (spread %.3f), merged %.3f ns from flat" \
      $mode $corner $port [dict size $ends] $low_req $high_req [expr {$high_req - $low_req}] $low_slew $high_slew [expr {$high_slew - $low_slew}] [expr {$flat - $merged}]]
  }
}
puts $input_report "\n# each endpoint, latest requirement first"
puts $input_report [join $input_details \n]
close $input_report

foreach failure $failures {
  puts "clock_report $mode $corner FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_report $mode $corner pass"
