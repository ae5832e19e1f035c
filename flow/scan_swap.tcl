# every flop becomes its scan twin, with the scan enable from scan_en
set block [ord::get_db_block]
set database [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    # the twin has two more pins, so the flop is made anew under its own name
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$database findMaster [dict get $scan_twins $name]] $inst_name]
    if {$region ne "NULL"} {
      $region addInst $twin
    }
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {![string match sg13g2_sdf* $name] && ![string match sg13g2_*lgcp* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
puts "scan: $swapped flops swapped to scan flops"
if {[llength $plain] > 0} {
  error "scan: flops without a scan twin: [lrange $plain 0 9]"
}
