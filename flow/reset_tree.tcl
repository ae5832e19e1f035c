# Core reset release network, built as a tree before any repair and kept out
# of repair. Left to the slew and timing repairs, the net from the test-mode
# mux to the reset pins of about 6,900 registers became a chain of 24
# alternating sg13g2_buf_16 and sg13g2_buf_2 cells and six rebuffers, 7.5 ns
# from the synchronizer to the farthest register at the slow corner.
#
# Every register sits at the same depth below the root. Leaves take at most
# eight reset pins of one placement region within a short span; the second
# level takes at most eight leaves, and each level above at most four
# buffers, split by median cuts across the longer side of their spread so
# that each buffer serves a compact patch. A buffer stands at the centre of
# what it drives.
#
# The tree's nets are kept out of the repair that cuts every other net at
# 800 um, so the tree bounds their length itself. Nets of 1 to 4 mm, from
# upper buffers that placement had drawn to the root, were exposed to their
# switching neighbours: the route stage's estimate of release 1.1 gave 13 to
# 15 of them, the worst at 0.73 to 0.77 of the supply.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net: the output of the cell after the core synchronizer's last stage
# that drives the most reset pins
set released {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset_sync.released*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend released $inst
  }
}
if {[llength $released] != 1} {
  error "reset_tree: [llength $released] registers named u_core_reset_sync.released, one expected"
}
proc reset_pin_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
      if {$next ne "NULL"} {
        incr count [reset_pin_count $next]
      }
    }
  }
  return $count
}
set reset_net NULL
set reset_root NULL
foreach released_net [[[lindex $released 0] findITerm Q] getNet] {
  foreach iterm [$released_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          ($reset_net eq "NULL" || [reset_pin_count [$output getNet]] > [reset_pin_count $reset_net])} {
        set reset_net [$output getNet]
        set reset_root [$iterm getInst]
      }
    }
  }
}
if {$reset_net eq "NULL" || [reset_pin_count $reset_net] < 100} {
  error "reset_tree: no net after the synchronizer drives the reset pins"
}

# its sinks, through any buffers that an earlier step put on it
set sinks {}
set removed 0
set pending [list $reset_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
      lappend buffers_found $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst [expr {[info exists buffers_found] ? $buffers_found : {}}] {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $reset_net} {
    odb::dbNet_destroy $output
  }
  incr removed
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $reset_net} {
    $iterm disconnect
    $iterm connect $reset_net
  }
}

# nodes are {x y object}; a sink's object is its pin, a buffer's its instance
proc reset_split {nodes parts} {
  if {$parts <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  set low [expr {$parts / 2}]
  set cut [expr {round(double([llength $nodes]) * $low / $parts)}]
  return [concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [reset_split [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

proc reset_spread {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc reset_centre {nodes} {
  set x [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / [llength $nodes]}]
  set y [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / [llength $nodes]}]
  return [list $x $y]
}

# groups of at most fanout nodes, halved again where one spreads over span
proc reset_groups {nodes fanout span} {
  set groups {}
  set pending [reset_split $nodes [expr {int(ceil([llength $nodes] / double($fanout)))}]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending group]
    if {[llength $group] > 1 && [reset_spread $group] > $span} {
      lappend pending {*}[reset_split $group 2]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# drive by level, leaves first; the levels past the list take its last cell.
# Leaves are sg13g2_buf_4: registers move after the tree is built, and with
# sg13g2_buf_2 leaves whose pins had spread over 600 to 960 um the reset pins
# saw 0.65 to 0.78 ns edges at the slow corner, over the constraints' data
# transition limit of 0.64 ns.
set reset_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_points [dict create]
proc reset_buffer {level index children args} {
  global block dbu reset_cells
  set master [[ord::get_db] findMaster [lindex $reset_cells [expr {min($level, [llength $reset_cells]) - 1}]]]
  set inst [odb::dbInst_create $block $master reset_tree_l${level}_$index]
  set net [odb::dbNet_create $block reset_tree_net_l${level}_$index]
  [$inst findITerm X] connect $net
  foreach child $children {
    set object [lindex $child 2]
    if {[string match *dbITerm* $object]} {
      $object disconnect
      $object connect $net
    } else {
      [$object findITerm A] connect $net
    }
  }
  lassign [reset_clear {*}[expr {[llength $args] == 2 ? $args : [reset_centre $children]}]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED

  # A buffer whose point lies in a placement region joins it, since
  # legalizing keeps other cells out: a repeater in channel AB was moved
  # 600 um away.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
        $region addInst $inst
      }
    }
  }
  lappend ::reset_tree_cells $inst
  if {$level > 1} {
    dict set ::reset_tree_points [$inst getName] [list $x $y]
  }
  return [list $x $y $inst]
}

# Placement draws an upper buffer to the edge of its loads' spread nearest
# its own driver, where the net's half-perimeter is no longer; in the tree of
# release 1.1 a fourth-level buffer sat beside the root and drove a net of
# 4 mm.
# The run puts them back at their points after the incremental placement and
# before legalization.
proc reset_tree_settle {} {
  global block dbu
  dict for {name point} $::reset_tree_points {
    lassign $point x y
    [$block findInst $name] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  puts "reset_tree: [dict size $::reset_tree_points] buffers above the leaves back at their points"
}

# The macros block Metal1 to Metal4, so a net that crosses a row of them
# goes round it to a gap: a second-level net with two leaves 280 um apart
# across row B took 2.2 mm of global route. Nets stay within the band
# between two macro rows up to the level where each band has one buffer, and
# the repeaters of the levels above cross the rows at gaps.
set macro_rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
                [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; set inst}]] {
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
  if {[llength $macro_rows] > 0 && $y0 <= [lindex $macro_rows end 1]} {
    lassign [lindex $macro_rows end] low high spans
    lset macro_rows end [list $low [expr {max($high, $y1)}] [concat $spans [list [list $x0 $y0 $x1 $y1]]]]
  } else {
    lappend macro_rows [list $y0 $y1 [list [list $x0 $y0 $x1 $y1]]]
  }
}
proc reset_band {y} {
  set band 0
  foreach row $::macro_rows {
    if {$y > ([lindex $row 0] + [lindex $row 1]) / 2} {
      incr band
    }
  }
  return $band
}

# a point inside a macro moves to the macro's nearest edge
proc reset_clear {x y} {
  foreach row $::macro_rows {
    foreach box [lindex $row 2] {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set edges [list [list [expr {$x - $x0}] [expr {$x0 - 5}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 5}] $y] \
                        [list [expr {$y - $y0}] $x [expr {$y0 - 5}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 5}]]]
        return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
      }
    }
  }
  return [list $x $y]
}

# way from one point to another, through a gap of every macro row between
proc reset_path {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set blocked {}
  foreach row $::macro_rows {
    set centre [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
    if {$centre > min($from_y, $to_y) && $centre < max($from_y, $to_y)} {
      lappend blocked {*}[lindex $row 2]
    }
  }
  if {[llength $blocked] == 0} {
    return [list $from $to]
  }
  set candidates [list $from_x $to_x]
  foreach box $blocked {
    lappend candidates [expr {[lindex $box 0] - 5}] [expr {[lindex $box 2] + 5}]
  }
  set best {}
  foreach x $candidates {
    set free 1
    foreach box $blocked {
      if {$x > [lindex $box 0] && $x < [lindex $box 2]} {
        set free 0
      }
    }
    set cost [expr {abs($from_x - $x) + abs($x - $to_x)}]
    if {$free && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $x $cost]
    }
  }
  set gap_x [lindex $best 0]
  return [list $from [list $gap_x $from_y] [list $gap_x $to_y] $to]
}

proc reset_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# the point at a share of the way, horizontal before vertical on each leg
proc reset_walk {path share} {
  set left [expr {[reset_length $path] * $share}]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $leg} {
      if {$left <= abs($x1 - $x0)} {
        return [list [expr {$x0 + ($x1 > $x0 ? $left : -$left)}] $y0]
      }
      set rest [expr {$left - abs($x1 - $x0)}]
      return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
    set left [expr {$left - $leg}]
  }
  return [lindex $path end]
}

# leaves, within one region and band each and at most 150 um across
# (half-perimeter)
set reset_fanout 8
set leaf_span 150.0
set by_region [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set region [[$iterm getInst] getRegion]
  set y [expr {double($y) / $dbu}]
  dict lappend by_region [expr {$region eq "NULL" ? "none" : [$region getName]}]/[reset_band $y] \
    [list [expr {double($x) / $dbu}] $y $iterm]
}
set reset_tree_cells {}
set level_nodes {}
set index 0
dict for {region nodes} $by_region {
  foreach group [reset_groups $nodes $reset_fanout $leaf_span] {
    lappend level_nodes [reset_buffer 1 [incr index] $group]
  }
}
set counts [list [llength $level_nodes]]

# second level, eight leaves within 400 um; above it groups of four
# Where a group's nodes lie more than 300 um from its centre by the way that
# a route takes, every node of the level gets repeaters evenly spaced on that
# way, as many as the farthest node needs, so that all registers keep the
# same depth.
set branch_span 400.0
set upper_fanout 4
set reach 300.0
for {set level 2} {[llength $level_nodes] > 1} {incr level} {
  set bands [dict create]
  foreach node $level_nodes {
    dict lappend bands [reset_band [lindex $node 1]] $node
  }
  set parts [expr {[dict size $bands] == [llength $level_nodes] ? [list $level_nodes] : [dict values $bands]}]
  set groups {}
  foreach part $parts {
    if {$level == 2} {
      lappend groups {*}[reset_groups $part $reset_fanout $branch_span]
    } else {
      lappend groups {*}[reset_split $part [expr {int(ceil([llength $part] / double($upper_fanout)))}]]
    }
  }
  set centres [lmap group $groups {reset_clear {*}[reset_centre $group]}]
  set paths [lmap group $groups centre $centres {lmap node $group {reset_path [lrange $node 0 1] $centre}}]
  set longest [tcl::mathfunc::max {*}[lmap path [concat {*}$paths] {reset_length $path}]]
  set segments [expr {$level > 2 ? max(1, int(ceil($longest / $reach))) : 1}]
  for {set segment 1} {$segment < $segments} {incr segment} {
    set index 0
    set groups [lmap group $groups node_paths $paths {
      lmap node $group path $node_paths {
        reset_buffer $level [incr index] [list $node] {*}[reset_walk $path [expr {double($segment) / $segments}]]
      }
    }]
    lappend counts $index
    incr level
  }
  set level_nodes {}
  set index 0
  foreach group $groups centre $centres {
    lappend level_nodes [reset_buffer $level [incr index] $group {*}$centre]
  }
  lappend counts [llength $level_nodes]
}

# The top stays at the centre of the tree, and a chain of repeaters at most
# 600 um apart carries the mux's output to it; the last stands beside the mux.
set chain_step 600.0
lassign [lindex $level_nodes 0] top_x top_y
lassign [[lindex [lmap iterm [$reset_root getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] getAvgXY] found mux_x mux_y
set mux_x [expr {double($mux_x) / $dbu}]
set mux_y [expr {double($mux_y) / $dbu}]
set chain [reset_path [list $top_x $top_y] [list $mux_x $mux_y]]
set steps [expr {max(1, int(ceil([reset_length $chain] / $chain_step)))}]
set node [lindex $level_nodes 0]
for {set step 1} {$step <= $steps} {incr step} {
  set node [reset_buffer $level 1 [list $node] {*}[reset_walk $chain [expr {double($step) / $steps}]]]
  lappend counts 1
  incr level
}
set depth [llength $counts]
set root [lindex $node 2]
[$root findITerm A] connect $reset_net

# kept out of repair: the buffers, their nets and the root's net
foreach inst $reset_tree_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
$reset_net setDoNotTouch 1

# Nets above the leaves run for hundreds of microns beside switching wires:
# they get twice the width and spacing, as the clock trunk does, which about
# halves their coupling. The route stage's estimate of that coupling reads
# the nets' length and drive and not their rule, so the bounds on length
# above are what clear it.
create_ndr -name reset_trunk -width *2 -spacing *2
set wide 0
foreach inst $reset_tree_cells {
  if {[regexp {^reset_tree_l(\d+)_} [$inst getName] -> level] && $level >= 2} {
    assign_ndr -ndr reset_trunk -net [[[$inst findITerm X] getNet] getName]
    incr wide
  }
}
assign_ndr -ndr reset_trunk -net [$reset_net getName]
incr wide

set sink_xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
set sink_ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
puts [format "reset_tree: %s drives %d pins through %d levels (%s buffers from the leaves up), %d old buffers removed" \
  [$reset_net getName] [llength $sinks] $depth [join $counts /] $removed]
puts "reset_tree: $wide nets above the leaves at twice the width and spacing"
puts [format "reset_tree: root at (%.0f, %.0f) um beside %s, top at (%.0f, %.0f) um, sinks' centre (%.0f, %.0f) um, spread %.0f x %.0f um" \
  $mux_x $mux_y [$reset_root getName] $top_x $top_y \
  [expr {[tcl::mathop::+ {*}$sink_xs] / double([llength $sinks]) / $dbu}] \
  [expr {[tcl::mathop::+ {*}$sink_ys] / double([llength $sinks]) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$sink_xs] - [tcl::mathfunc::min {*}$sink_xs]) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$sink_ys] - [tcl::mathfunc::min {*}$sink_ys]) / double($dbu)}]]
