# One corner a session: with several corners loaded, a timing model takes the
# slow corner's clock-to-output into the fast one. The model's constraints come
# without set_driving_cell, which would add the port driver into every arc.
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set design brioude_cal
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set results_dir $::env(RESULTS_DIR)

# final layout with this corner's cells and macros
read_db $results_dir/final.odb
set block [ord::get_db_block]
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
# the kit characterizes the macros at -55 C where the cells are at -40 C
set sram_corner [string map {m40C m55C} $corner]
foreach master [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]] {
  read_liberty $library_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# parasitics, scaled as sign-off scales them
# Sign-off times the slow corner with the extraction's capacitance times 1.12
# and the fast corner with it times 0.88, so the hand-off SPEF does the same.
set spef_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]
# The extraction is OpenROAD's on the final DEF with the kit's rules and
# sign-off's cut resistances (flow/extract.tcl), as in the flow's last stage.
set extracted $work_dir/extracted.spef
if {![file exists $extracted]} {
  if {[catch {exec env EXTRACT_DEF=$results_dir/final.def EXTRACT_SPEF=$extracted.part openroad -no_init -no_splash \
                -exit -threads 1 $flow_dir/extract.tcl > $work_dir/extract.log 2>@1} message] || ![file exists $extracted.part]} {
    error "views: extraction failed ($message), see $work_dir/extract.log"
  }
  file rename $extracted.part $extracted
}
set spef_file $views_dir/${design}_$corner.spef
exec python3 $root_dir/scripts/scale_spef.py $extracted $spef_file [dict get $spef_scale $corner]
read_spef $spef_file

# State-dependent arcs as sign-off's timer reads them: the router's timer
# otherwise times a gate whose arc has tables under conditions on its other
# inputs (sg13g2_a22oi_1 B2 to Y) with the fastest of them for the earliest
# data, and a view written so read ring_shift's hold 0.039 ns more
# pessimistic than OpenROAD's flat timing (tools/README.rst, "Timing views").
source $root_dir/tools/views_timer.tcl

# functional mode on the built tree, in the release's constraints that the
# Makefile copies to model_sdc
set func_sdc [glob -nocomplain -directory $work_dir/model_sdc *_func.sdc]
if {[llength $func_sdc] != 1} {
  error "views: [llength $func_sdc] functional mode files in $work_dir/model_sdc, 1 expected"
}
set ::clock_tree_built 1
read_sdc [lindex $func_sdc 0]
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -digits 3 > $work_dir/checks_$corner.rpt
puts [format "views %s: setup %.3f ns, hold %.3f ns (functional, no port drivers)" $corner \
  [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# the rest once, at the slow corner
if {![string match slow* $corner]} {
  exit
}

# port budgets' reference registers
# The SDC counts most port budgets from the register clocked nearest the mean
# arrival. The hand-off SDC names the one found here, at the slow corner, so
# that it reads without the sign-off command's SDC procedures.
set references {}
foreach clock {clk ring_clk} {
  set option [at_mean_arrival $clock]
  set index [lsearch -exact $option -reference_pin]
  if {$index < 0} {
    error "views: no reference register for $clock"
  }
  set pin [lindex $option [expr {$index + 1}]]
  dict set references $clock [get_full_name $pin]
  puts [format "views: %s budgets count from %s, %.3f ns at the slow corner" $clock \
    [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# hand-off constraints, the release's files with those registers named
file mkdir $views_dir/sdc
foreach name [glob -tails -directory $work_dir/model_sdc *.sdc] {
  set path $root_dir/constraints/$name
  set handle [open $path]
  set text [read $handle]
  close $handle
  set text [regsub -all -line {^source \S*/signoff/sdc\.tcl$} $text \
    "# the registers clocked nearest the mean arrival at the slow corner of the final layout"]
  dict for {clock pin} $references {
    set text [string map [list "\[at_mean_arrival $clock\]" \
      "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {[regexp {at_mean_arrival|/signoff/} $text]} {
    error "views: [file tail $path] still needs the sign-off command's SDC procedures"
  }
  set handle [open $views_dir/sdc/[file tail $path] w]
  puts -nonewline $handle $text
  close $handle
}

# abstract, then the supply taps of the grade's sign-off configuration and
# the TopMetal1 cut-outs
set config $root_dir/signoff/$design.toml
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set config $root_dir/signoff/${design}_$::env(FLOW_GRADE).toml
}
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
puts [exec python3 $root_dir/scripts/abstract_lef.py $work_dir/abstract.lef $config $views_dir/$design.lef]

# netlist for simulation, without the cells that only the layout needs
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/${design}_sim.v
