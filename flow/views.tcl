# One corner a session: with several corners loaded, a timing model takes the
# slow corner's clock-to-output into the fast one. The constraints come
# without set_driving_cell, which would add the port driver into every arc.
set view_corner $::env(VIEW_CORNER)
set sram_corner [string map {m40C m55C} $view_corner]
set corners [dict create $view_corner [list $view_corner $sram_corner]]
set stage_input final.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]
set views_dir [setting VIEWS_DIR $root_dir/build/views]

# parasitics of this corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/${design}_$view_corner.spef
read_spef $views_dir/${design}_$view_corner.spef

write_timing_model -corner $view_corner -library_name ${design}_$view_corner $views_dir/${design}_$view_corner.lib

# the abstract once, with the slow corner
if {[string match slow* $view_corner]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
