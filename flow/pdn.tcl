# supply pins of every cell and macro
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set row_height 3.78
set sram_cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# The grid is built in two passes. With the rails, the Metal5 mesh and the TopMetal1
# straps in one grid, the rail stacks to TopMetal1 are made only under Metal5 straps
# and the channel repair fails (PDN-0179).

# pass 1: rails stacked onto TopMetal1 straps with the block pins, narrow stacks
# to leave Metal2 to Metal4 tracks free under the straps
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 10.0 -pitch 100.0 -spacing 40.0 -offset 20.0
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns 6

# macro straps cross the Metal4 supply strips, one VDD strap within the short
# VDD! strips beside the pin edge (38.8 um deep on the buffers, 47 on the tables)
define_pdn_grid -name macro_pins_south -macro -orient {R0} -cells $sram_cells
add_pdn_stripe -grid macro_pins_south -layer Metal5 -width 5.0 -pitch 50.0 -spacing 20.0 -offset 15.0
add_pdn_connect -grid macro_pins_south -layers {Metal4 Metal5}
add_pdn_connect -grid macro_pins_south -layers {Metal5 TopMetal1}

define_pdn_grid -name macro_pins_north -macro -orient {MX} -cells $sram_cells
add_pdn_stripe -grid macro_pins_north -layer Metal5 -width 5.0 -pitch 50.0 -spacing 20.0 -offset 35.0
add_pdn_connect -grid macro_pins_north -layers {Metal4 Metal5}
add_pdn_connect -grid macro_pins_north -layers {Metal5 TopMetal1}

pdngen
pdngen -reset

# pass 2: Metal5 mesh over the cells, kept off the macros by temporary obstructions
set metal5 [[$block getTech] findLayer Metal5]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# each Metal5 strap lies midway between two rails, 0.58 um clear of the rails'
# stacks (pdngen drops a strap any closer): 2 um wide at 6 rows pitch per net,
# about the metal of 5 um straps at 50 um
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -pitch [expr {6 * $row_height}] \
  -offset [expr {$row_height / 2}] -spacing [expr {3 * $row_height - 2.0}] -starts_with GROUND
add_pdn_stripe -grid mesh -layer TopMetal1 -width 10.0 -pitch 100.0 -spacing 40.0 -offset 20.0
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
