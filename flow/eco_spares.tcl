# Release 1.5: the change of eco/release_1_5_spares.patch, mapped onto release 1.4's
# spare cells by scripts/eco_map.py, routed into release 1.4's database.
# No cell is added, removed, moved or resized: only pins change nets, and the
# nets whose pins changed are routed again, with ring_clk's trunk.
set flow_dir [file dirname [file normalize [info script]]]
set results_dir [file normalize $::env(RESULTS_DIR)]
set start [file normalize $::env(ECO_START)]
set patch [file normalize [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "$results_dir/patch.tcl"}]]
set name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "brioude_cal-1.5"}]

# load.tcl reads its database from the results folder
set up [lrepeat [llength [file split $results_dir]] ..]
set stage_input [file join {*}$up {*}[lrange [file split $start] 1 end]]
source $flow_dir/load.tcl

proc read_corner_parasitics {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::root_dir/scripts/scale_spef.py $spef [file rootname $spef]_$corner.spef $factor
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

proc path_slack {net kind corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  set path [lindex $paths 0]
  return [format "%.3f ns to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# the patch's connections, and the nets it taps
set connections {}
set stream [open $patch]
while {[gets $stream line] >= 0} {
  if {[regexp {^eco_connect (\{[^\}]*\}|\S+) (\S+) (\{[^\}]*\}|\S+) (\S+)$} $line -> instance pin net kind]} {
    lappend connections [list [string trim $instance "{}"] $pin [string trim $net "{}"] $kind]
  }
}
close $stream
puts "eco_spares: [llength $connections] connections in $patch"
set tapped [lsort -unique [lmap connection $connections {
  if {[lindex $connection 3] ne "tap"} continue
  lindex $connection 2
}]]

# tapped paths before the change, on release 1.4's extraction
extract_rc $reports_dir/before.spef
read_corner_parasitics $reports_dir/before.spef
report_corners "eco_spares before"
set before [dict create]
foreach net $tapped {
  dict set before $net [list [path_slack $net max slow] [path_slack $net min fast]]
}

# the connections; a pin's old net and its new one are both routed again
global_route -start_incremental
set touched [dict create]
foreach connection $connections {
  lassign $connection instance_name pin net_name kind
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "eco_spares: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_spares: no pin $pin on $instance_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco15_* $net_name]} {
      error "eco_spares: no net $net_name for $instance_name/$pin"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  # spare cells and their ties are kept from repair, which also bars edits
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set kept_nets {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend kept_nets $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched $net_name $net
  foreach other $kept_nets {
    $other setDoNotTouch 1
  }
  $instance setDoNotTouch $kept
}
# Release 1.4 drew only clk's trunk at the trunk rule's width. Every other
# clock port's net takes the rule here and is routed again, and its access
# pieces are covered after the detailed route.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set new_trunks {}
foreach trunk_port $trunk_ports {
  set net [[$block findBTerm $trunk_port] getNet]
  if {[$net getNonDefaultRule] ne $trunk_rule} {
    $net setNonDefaultRule $trunk_rule
    dict set touched [$net getName] $net
    lappend new_trunks $trunk_port
  }
}
puts "eco_spares: trunk rule added to [join $new_trunks {, }]"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set listing [open $reports_dir/rerouted.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
puts "eco_spares: [dict size $touched] nets routed again"

# the new and touched nets on global routes, read before detailed routing
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
source $flow_dir/route_rc.tcl
estimate_parasitics -global_routing
report_corners "eco_spares global_route"
report_checks -path_delay max -corner slow -through [get_nets eco15_*] -group_path_count 20 -format end -digits 3 \
  > $reports_dir/global_route_new_paths.rpt
report_checks -path_delay min -corner fast -through [get_nets eco15_*] -group_path_count 20 -format end -digits 3 \
  >> $reports_dir/global_route_new_paths.rpt

# detailed route of the touched nets; antennas are met by layer changes only
detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach trunk_port $new_trunks {
  source $flow_dir/trunk_access.tcl
}
set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
set drc_count [detailed_route_num_drvs]
puts "eco_spares: drc $drc_count, antenna $antenna_count"

write_db $results_dir/$name.odb
write_def $results_dir/$name.def
write_verilog $results_dir/$name.v
write_verilog -include_pwr_gnd $results_dir/$name.pg.v

# timing on the extraction of the changed layout
source $flow_dir/layer_rc.tcl
extract_rc $results_dir/$name.spef
read_corner_parasitics $results_dir/$name.spef
report_corners "eco_spares final"
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $reports_dir/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $reports_dir/final_hold_paths.rpt
report_checks -path_delay max -corner slow -through [get_nets eco15_*] -group_path_count 40 -format end -digits 3 \
  > $reports_dir/new_paths.rpt
report_checks -path_delay min -corner fast -through [get_nets eco15_*] -group_path_count 40 -format end -digits 3 \
  >> $reports_dir/new_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -max_count 10 -corner slow -digits 3 \
  > $reports_dir/final_limits.rpt
set table [open $reports_dir/tapped_paths.txt w]
foreach net $tapped {
  lassign [dict get $before $net] setup_before hold_before
  set line "$net: setup $setup_before -> [path_slack $net max slow]; hold $hold_before -> [path_slack $net min fast]"
  puts $table $line
  puts "eco_spares: tapped $line"
}
close $table
