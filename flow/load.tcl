set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set design brioude_cal

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set sdc_file [setting SDC_FILE $root_dir/constraints/${design}_func.sdc]
set results_dir [setting RESULTS_DIR $root_dir/build/flow]
set reports_dir [setting REPORTS_DIR $results_dir/reports]

# clock ports whose trunks are drawn at twice the minimum width
set trunk_ports [setting TRUNK_PORTS {clk ring_clk}]
file mkdir $results_dir $reports_dir

# saved layout of the stage before
read_db $results_dir/$stage_input
set block [ord::get_db_block]

# timing views, setup closed at slow and hold at fast, unless one corner is asked for
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists corners]} {
  set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
}
define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
  lassign $views cell_corner sram_corner
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master [lsort -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
  }]] {
    read_liberty -corner $corner $library_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
}

# constraints against the built tree, unless the stage builds it
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# The functional constraints hold scan_en at 0, which leaves the scan links
# untimed; the flow frees it so that hold is repaired on them for shift too.
# Paths from scan_en itself stay untimed, since every mode holds it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# wire parasitics per layer and corner, fitted to sign-off's extraction
source $flow_dir/layer_rc.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# Extraction as sign-off extracts: OpenROAD itself on the layout's DEF, with
# the kit's rules and sign-off's cut resistances (flow/extract.tcl). The nominal
# SPEF is written to the given path.
proc extract_rc {spef} {
  set def [file rootname $spef]_extracted.def
  set log [file rootname $spef].log
  file delete $spef
  write_def $def
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit -threads 1 \
                $::flow_dir/extract.tcl > $log 2>@1} message] || ![file exists $spef]} {
    error "extract_rc: extraction of $def failed ($message), see $log"
  }
  file delete $def
}

# Macro read data go straight into their flops (placement marks those nets
# not to be touched), unless the wire breaks the macro pin's load limit:
# with the fitted wire values the read net of one estimator table reached
# 72 fF at the slow corner against the pin's 64, and nothing could repair it.
# Slew and load repair may buffer such a net; timing repair leaves it.
proc repair_loads {args} {
  set freed {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend freed $iterm
      }
    }
  }
  repair_design {*}$args
  foreach iterm $freed {
    [$iterm getNet] setDoNotTouch 1
  }
}

proc report_corners {stage} {
  foreach corner [dict keys $::corners] {
    puts [format "%s %s: setup %.3f ns (tns %.2f), hold %.3f ns (tns %.2f)" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
