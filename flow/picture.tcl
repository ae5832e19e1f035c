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

# cells, macros and pins; the supply grid would hide the cells
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $results_dir/layout.png

# congestion of a global route with the flow's layer reserves, over the placement
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -congestion_iterations 3
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $results_dir/congestion.png
