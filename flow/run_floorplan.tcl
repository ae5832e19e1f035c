source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/floorplan.tcl
source $flow_dir/regions.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_def $results_dir/floorplan.def
