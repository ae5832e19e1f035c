# The router enters the clock port with a wire of the least width, which the
# trunk's rule does not reach. A special wire at the rule's width covers each
# such piece between the port's shape and the trunk.
set trunk_net [$block findNet clk]
set trunk_rule [$trunk_net getNonDefaultRule]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set decoder [odb::dbWireDecoder]
$decoder begin [$trunk_net getWire]
set pieces {}
set layer ""
set tapered 0
set previous {}
while {1} {
  set opcode [$decoder next]
  if {$opcode == $odb::dbWireDecoder_END_DECODE} {
    break
  }
  if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
    set layer [$decoder getLayer]
    set tapered 1
    set previous {}
    if {$opcode != $odb::dbWireDecoder_PATH} {
      set previous [$decoder getPoint]
    }
  } elseif {$opcode == $odb::dbWireDecoder_RULE} {
    set tapered 0
  } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
    set point [lrange [$decoder getPoint] 0 1]
    if {$tapered && [llength $previous] == 2 && $point ne $previous} {
      lappend pieces [list $layer {*}$previous {*}$point]
    }
    set previous $point
  } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
    set previous [lrange [$decoder getPoint] 0 1]
  }
}
set covered 0
foreach piece $pieces {
  lassign $piece layer x1 y1 x2 y2
  set near_port 0
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    if {$x >= [$port_box xMin] - $reach && $x <= [$port_box xMax] + $reach &&
        $y >= [$port_box yMin] - $reach && $y <= [$port_box yMax] + $reach} {
      set near_port 1
    }
  }
  if {!$near_port} {
    continue
  }
  set half [expr {[$layer getWidth]}]
  set special [lindex [$trunk_net getSWires] 0]
  if {$special eq ""} {
    set special [odb::dbSWire_create $trunk_net ROUTED]
  }
  odb::dbSBox_create $special $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
  incr covered
}
puts "trunk: $covered pieces at the port covered at twice the least width"
