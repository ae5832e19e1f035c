set script_file [file normalize [info script]]
set root_dir [file dirname [file dirname $script_file]]
set design brioude_cal
set results_dir $root_dir/build/flow
if {[info exists ::env(RESULTS_DIR)] && $::env(RESULTS_DIR) ne ""} {
  set results_dir $::env(RESULTS_DIR)
}
set parasitics_dir $root_dir/build/signoff/$design/parasitics
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
  set parasitics_dir $::env(PARASITICS_DIR)
}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# one session for each corner in functional mode, as sign-off times them
if {![info exists ::env(RESET_REPORT_CORNER)]} {
  set failed 0
  file mkdir $results_dir/reports
  set report [open $results_dir/reports/reset_report.txt w]
  foreach corner $corners {
    set status [catch {
      exec env RESET_REPORT_CORNER=$corner [info nameofexecutable] -no_init -no_splash -exit $script_file 2>@1
    } output]
    foreach line [split $output \n] {
      if {[string match "reset_report *" $line]} {
        puts $line
        puts $report $line
      }
    }
    if {$status} {
      set failed 1
      if {![string match "*reset_report * FAIL*" $output]} {
        puts [lrange [split $output \n] end-10 end]
        puts "reset_report $corner FAIL: the session stopped"
      }
    }
  }
  close $report
  exit $failed
}
set corner $::env(RESET_REPORT_CORNER)
set sram_corner [string map {m40C m55C} $corner]

# final layout, or the DEF given, with this corner's views
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $results_dir/final.def
if {[info exists ::env(RESET_REPORT_DEF)] && $::env(RESET_REPORT_DEF) ne ""} {
  set def_file $::env(RESET_REPORT_DEF)
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $library_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $library_dir/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach master [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]] {
  read_liberty $library_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
# the speed grade's functional constraints (FLOW_GRADE=140), or the 120 MHz grade's
set func_sdc $root_dir/constraints/${design}_func.sdc
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set func_sdc $root_dir/constraints/${design}_$::env(FLOW_GRADE)_func.sdc
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# parasitics: sign-off's where its last run read this layout, else extracted
# here as sign-off extracts
set report_json [file join [file dirname $parasitics_dir] report.json]
set same_layout 0
if {[file exists $report_json] && [file exists $parasitics_dir/$corner.spef]} {
  set same_layout [exec python3 -c {
import json, os, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(int(any(os.path.basename(name) == sys.argv[3] and value == sys.argv[2] for name, value in inputs.items())))
} $report_json [lindex [exec sha256sum $def_file] 0] [file tail $def_file]]
}
if {$same_layout} {
  read_spef $parasitics_dir/$corner.spef
  set source "sign-off's extraction"
} else {
  file mkdir $results_dir/reports
  set spef $results_dir/reports/reset_report_nominal.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $def_file]} {
    exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef.part openroad -no_init -no_splash -exit -threads 1 \
      $root_dir/flow/extract.tcl > $results_dir/reports/reset_report_extract.log 2>@1
    file rename -force $spef.part $spef
  }
  set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
  exec python3 $root_dir/scripts/scale_spef.py $spef $results_dir/reports/reset_report_$corner.spef $scale
  read_spef $results_dir/reports/reset_report_$corner.spef
  set source "extraction"
}

set failures {}

# the tree, from each reset pin back to the cell after the synchronizer
set released [lmap inst [$block getInsts] {
  if {![string match {u_core_reset_sync.released*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set inst
}]
if {[llength $released] != 1} {
  puts "reset_report $corner FAIL: [llength $released] registers named u_core_reset_sync.released"
  exit 1
}
set depths [dict create]
set levels [dict create]
set strays {}
set reset_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set depth 0
  set net [$iterm getNet]
  set reaches_root 0
  set others {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match reset_tree_l* [$driver getName]]} {
      incr depth
      dict set levels [$driver getName] [[$driver getMaster] getName]
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      lappend others [$driver getName]
      set net [[lindex [lmap input [$driver getITerms] {if {![$input isInputSignal]} continue; set input}] 0] getNet]
      continue
    }
    # the cell at the root takes the synchronizer's output, directly or
    # through repair buffers ahead of the tree
    foreach input [$driver getITerms] {
      set back [expr {[$input isInputSignal] ? [$input getNet] : "NULL"}]
      for {set hops 0} {$back ne "NULL" && $hops < 8} {incr hops} {
        if {$back eq [[[lindex $released 0] findITerm Q] getNet]} {
          set reaches_root 1
          break
        }
        set feeder NULL
        foreach other [$back getITerms] {
          if {[$other isOutputSignal]} {
            set feeder [$other getInst]
          }
        }
        if {$feeder eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$feeder getMaster] getName]]} {
          break
        }
        set back [[$feeder findITerm A] getNet]
      }
    }
    break
  }
  if {$reaches_root && [llength $others]} {
    lappend strays "[lindex $others 0] on the way to [$inst getName]"
  }
  if {$reaches_root} {
    dict incr depths $depth
    lappend reset_pins [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/RESET_B"]
  }
}
if {[llength $reset_pins] == 0} {
  puts "reset_report $corner FAIL: no reset pin reaches the core synchronizer"
  exit 1
}
if {[dict size $depths] != 1} {
  lappend failures "the core's reset pins sit at depths [join [lmap {depth count} $depths {format "%d (%d pins)" $depth $count}] {, }]"
}
if {[llength $strays] > 0} {
  lappend failures "[llength $strays] cells not of the tree between the root and the reset pins, such as [lindex $strays 0]"
}
set per_level [dict create]
dict for {name master} $levels {
  regexp {^reset_tree_l(\d+)_} $name -> level
  dict lappend per_level $level $master
}
set shape {}
foreach level [lsort -integer [dict keys $per_level]] {
  set masters [dict get $per_level $level]
  lappend shape "L$level [llength $masters] x [join [lsort -unique $masters] /]"
}
puts [format "reset_report %s %d reset pins at depth %s; %s" $corner [llength $reset_pins] [join [dict keys $depths] ,] [join $shape {; }]]

# insertion from the root's input to the reset pins, release edge (rising)
set root_pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [[lindex $released 0] getName]]] -filter "direction == output"]
set root_time [get_property $root_pin arrival_max_rise]
set late {}
set early {}
foreach pin $reset_pins {
  set high [get_property $pin arrival_max_rise]
  set low [get_property $pin arrival_min_rise]
  if {[string is double -strict $high] && abs($high) < 1e6} {
    lappend late $high
  }
  if {[string is double -strict $low] && abs($low) < 1e6} {
    lappend early $low
  }
}
if {[llength $late] != [llength $reset_pins] || ![string is double -strict $root_time]} {
  lappend failures "[expr {[llength $reset_pins] - [llength $late]}] reset pins have no arrival"
} else {
  puts [format "reset_report %s insertion from the synchronizer's output %.3f .. %.3f ns (mean %.3f), earliest %.3f ns, on %s" \
    $corner [expr {[tcl::mathfunc::min {*}$late] - $root_time}] [expr {[tcl::mathfunc::max {*}$late] - $root_time}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $root_time}] [expr {[tcl::mathfunc::min {*}$early] - $root_time}] $source]
}

# recovery and removal at the reset pins, against the worst path of the block
set recovery {}
set removal {}
foreach pin $reset_pins {
  lappend recovery [get_property $pin slack_max]
  lappend removal [get_property $pin slack_min]
}
set recovery [tcl::mathfunc::min {*}$recovery]
set removal [tcl::mathfunc::min {*}$removal]
puts [format "reset_report %s recovery slack %.3f ns, removal slack %.3f ns; block worst setup %.3f ns, hold %.3f ns" \
  $corner $recovery $removal [worst_slack -max] [worst_slack -min]]
if {$recovery < 0 || $removal < 0} {
  lappend failures [format "recovery %.3f ns, removal %.3f ns" $recovery $removal]
}

foreach failure $failures {
  puts "reset_report $corner FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "reset_report $corner pass"
