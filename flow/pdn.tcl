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
# Each rail carries its cells' current to the nearest stacks of its net. With
# a TopMetal1 strap every 100 um per net, rails beside the clock tree's buffers
# in channel AB carried up to twice the EM limit; at 50 um the sections are
# half as long.
set strap_width 10.0
set strap_pitch 50.0
set strap_spacing 15.0
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 20.0
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns 6

pdngen
pdngen -reset

# pass 2: Metal5 mesh over cells and macros alike
# Straps run midway between two rails, 0.58 um clear of the rails' stacks
# (pdngen drops a strap any closer): 2 um wide at 6 rows pitch per net. The
# mesh crosses the macros too, since a mesh kept off them cut the horizontal
# path at every macro row.
set mesh_pitch [expr {6 * $row_height}]
set mesh_width 2.0
set mesh_spacing [expr {3 * $row_height - $mesh_width}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$row_height / 2}] -spacing $mesh_spacing -starts_with GROUND
add_pdn_stripe -grid mesh -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 20.0
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Each macro carries the mesh's straps on its own grid, at the same places, so
# that they join the core's straps at its edges and cross its Metal4 supply
# strips (38.8 um deep on the buffers, 47 on the tables).
set core_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set macro_y [expr {[[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
  set offset [expr {fmod($core_y + $row_height / 2 - $macro_y, $mesh_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $mesh_pitch}]
  }
  set grid macro_[regsub -all {[^A-Za-z0-9]+} $name _]
  set pattern "^[regsub -all {[^A-Za-z0-9_]} $name .]\$"
  define_pdn_grid -name $grid -macro -instances $pattern -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $mesh_width -pitch $mesh_pitch -offset $offset \
    -spacing $mesh_spacing -starts_with GROUND
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
pdngen -dont_add_pins
pdngen -reset

# pass 3: Metal5 straps in the free gaps of the rows around the north taps
# The current that spreads out from a tap strap runs through the Metal5 mesh
# and, in parallel, through the rails between the same two TopMetal1 straps.
# Between row B's pin edge and row A's, where the north taps stand in channel
# AB beside the clock tree's buffers, the mesh gets a second strap of each net
# every 6 rows, which halves the rails' share there. Temporary obstructions
# keep the new straps to that band. The same band around the south taps
# pushed horizontal wires onto Metal3 at the estimator's corner, and the rails
# there stay within the limit without it.
set metal5 [[$block getTech] findLayer Metal5]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set tap_y [expr {[$core yMin] / double($dbu) + 3 * ([$core dy] / double($dbu)) / 4}]
set band_low [expr {round(($tap_y - 110.0) * $dbu)}]
set band_high [expr {round(($tap_y + 190.0) * $dbu)}]
set keepouts [list \
  [odb::dbObstruction_create $block $metal5 [$core xMin] [$core yMin] [$core xMax] $band_low] \
  [odb::dbObstruction_create $block $metal5 [$core xMin] $band_high [$core xMax] [$core yMax]]]
define_pdn_grid -name tap_bands -voltage_domains CORE
add_pdn_stripe -grid tap_bands -layer Metal5 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {1.5 * $row_height}] -spacing $mesh_spacing -starts_with POWER
add_pdn_stripe -grid tap_bands -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 20.0
add_pdn_connect -grid tap_bands -layers {Metal5 TopMetal1}
pdngen -dont_add_pins
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# pass 4: a third Metal5 strap of each net every 6 rows, in the band's rows
# within 175 um of each north tap, where the tap's current spreads out to
# the other TopMetal1 straps. With two straps the rails there carried up to
# 109% of the EM limit (their cells' current and 0.168 of the strap beside
# them); a third strap of each net lowers the straps' current, and the rails'
# share with it, to 92% at most.
set die [$block getDieArea]
set half_window [expr {round(175.0 * $dbu)}]
set windows {}
foreach fraction {0.1666667 0.5 0.8333333} {
  set centre [expr {round([$die xMin] + $fraction * [$die dx])}]
  lappend windows [list [expr {$centre - $half_window}] [expr {$centre + $half_window}]]
}
set keepouts [list \
  [odb::dbObstruction_create $block $metal5 [$core xMin] [$core yMin] [$core xMax] $band_low] \
  [odb::dbObstruction_create $block $metal5 [$core xMin] $band_high [$core xMax] [$core yMax]]]
set from [$core xMin]
foreach window $windows {
  lassign $window low high
  lappend keepouts [odb::dbObstruction_create $block $metal5 $from $band_low $low $band_high]
  set from $high
}
lappend keepouts [odb::dbObstruction_create $block $metal5 $from $band_low [$core xMax] $band_high]
define_pdn_grid -name tap_windows -voltage_domains CORE
add_pdn_stripe -grid tap_windows -layer Metal5 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {2.5 * $row_height}] -spacing $mesh_spacing -starts_with GROUND
add_pdn_stripe -grid tap_windows -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 20.0
add_pdn_connect -grid tap_windows -layers {Metal5 TopMetal1}
pdngen -dont_add_pins
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
