# Buffers and inverters that repair puts between cells of one region join it.
# Left out, the hold buffers on the lanes' scan links were legalized below row
# B, outside the lane regions, and about 900 nets crossed the row. A chain of
# such cells joins a region only if every cell that it connects lies in that
# region, so that trees from a shared source, such as the reset's, stay free.
# Macros and ports count for no region: the hold buffers ahead of a lane
# table's inputs join the lane's region, at the table's pin edge, and a port's
# buffer joins the region of its port register. A chain on a port's net joins
# only the band of that port's own group (seq_data[3] into seq_port_flops),
# though: the buffers of scan_in[5] joined lanes_east after the chain's first
# register and were legalized 2.6 mm from the pin, which then drove that wire
# with a 1.1 ns edge, and those of scan_in[0] joined adc_port_flops after an
# ADC register at the head of chain 0.
set block [ord::get_db_block]

proc repair_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst getRegion] eq "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]}]
}

set joined 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $seen [$inst getName]] || ![repair_cell $inst]} {
    continue
  }
  # the chain of repair cells that this one belongs to, and the cells around it
  set chain {}
  set ends [dict create]
  set ports {}
  set pending [list $inst]
  dict set seen [$inst getName] 1
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    lappend chain $cell
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      # an input looks back to its driver only, an output forward to its loads
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$name eq [$cell getName] || [$other isOutputSignal] == [$iterm isOutputSignal]} {
          continue
        }
        if {[repair_cell $neighbour]} {
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend pending $neighbour
          }
        } elseif {![[$neighbour getMaster] isBlock]} {
          set region [$neighbour getRegion]
          dict set ends [expr {$region eq "NULL" ? "NONE" : [$region getName]}] 1
        }
      }
    }
  }
  set own_band 1
  foreach port $ports {
    if {![string match [lindex [split $port _] 0]_port_flops [lindex [dict keys $ends] 0]]} {
      set own_band 0
    }
  }
  if {[dict size $ends] == 1 && [lindex [dict keys $ends] 0] ne "NONE" && $own_band} {
    set region [$block findRegion [lindex [dict keys $ends] 0]]
    foreach cell $chain {
      $region addInst $cell
      incr joined
    }
  }
}
puts "regions: $joined repair cells joined the region of the cells that they connect"

# Clock buffers whose loads all lie in one region join it too. Left out, the
# lane registers' leaf buffers were legalized below row B, 1.6 mm from their
# registers, and the clock reached them with 0.35 ns of slew at the typical
# corner.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set regions [dict create]
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      set region [[$load getInst] getRegion]
      dict set regions [expr {$region eq "NULL" ? "NONE" : [$region getName]}] 1
    }
  }
  if {[dict size $regions] == 1 && [lindex [dict keys $regions] 0] ne "NONE"} {
    [$block findRegion [lindex [dict keys $regions] 0]] addInst $inst
    incr joined
  }
}
puts "regions: $joined clock buffers joined the region of their loads"

# Repair cells on the scan link out of a port register join the register's
# band, also from a lane's region. The hold buffer on dac_data[55]'s scan
# link stood in lanes_east, 165 um west of the band, and its wire put 0.04 pF
# on the register's Q, 89 ps more clock-to-pin than the next DAC bit.
proc scan_link_cell {inst} {
  set region [$inst getRegion]
  return [expr {($region eq "NULL" || ![string match *_port_flops [$region getName]])
    && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}]
}
set joined 0
foreach region [$block getRegions] {
  if {![string match *_port_flops [$region getName]]} {
    continue
  }
  foreach register [$region getRegionInsts] {
    if {![[$register getMaster] isSequential]} {
      continue
    }
    set output [$register findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set start [$load getInst]
      if {![$load isInputSignal] || ![scan_link_cell $start]} {
        continue
      }
      # the chain forward to its loads, which must all be scan inputs
      set chain {}
      set scan_only 1
      set pending [list $start]
      while {[llength $pending] > 0 && $scan_only} {
        set pending [lassign $pending cell]
        lappend chain $cell
        foreach iterm [$cell getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach next [[$iterm getNet] getITerms] {
            if {![$next isInputSignal]} {
              continue
            }
            if {[scan_link_cell [$next getInst]]} {
              lappend pending [$next getInst]
            } elseif {[[$next getMTerm] getName] ne "SCD"} {
              set scan_only 0
            }
          }
        }
      }
      if {$scan_only} {
        foreach cell $chain {
          if {[$cell getRegion] ne "NULL"} {
            [$cell getRegion] removeInst $cell
          }
          $region addInst $cell
          incr joined
        }
      }
    }
  }
}
puts "regions: $joined repair cells on scan links out of port registers joined their band"
