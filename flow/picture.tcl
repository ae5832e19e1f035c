set flow_dir [file dirname [file normalize [info script]]]
set results_dir [file dirname $flow_dir]/build/flow
if {[info exists ::env(RESULTS_DIR)] && $::env(RESULTS_DIR) ne ""} {
  set results_dir $::env(RESULTS_DIR)
}
set def_file $results_dir/placed.def
if {[info exists ::env(PICTURE_DEF)] && $::env(PICTURE_DEF) ne ""} {
  set def_file $::env(PICTURE_DEF)
}

set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $library_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $library_dir/sg13g2_sram/lef/$master.lef
}
read_def $def_file

# The window takes the whole die, since the drawing is sized by it: without
# an area, the offscreen drawing wrote no file.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# cells, macros and pins with the spare groups marked, and the TopMetal1
# straps with their joins at the quarter lines; the rest of the supply grid
# would hide the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
select -type Inst -name spare_g* -highlight 0

# the nets of a change on the spare cells, drawn over the cells
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}
save_image -area $area -width 1400 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $results_dir/layout.png
gui::clear_highlights -1
gui::set_display_controls "Layers/*" visible true

# congestion of a global route with the route stage's layer reserves, over
# the placement; OpenROAD's own global route, so its edges over the reserves
# are not those of the route stage's report
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -allow_congestion -congestion_iterations 3
save_image -area $area -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $results_dir/congestion.png
