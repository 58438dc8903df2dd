# WIRE SHAPES
# A net's routing as drawn: segments with their end extensions, vias at their points and patches.
# Each shape is {segment layer x1 y1 x2 y2}, {rect layer x1 y1 x2 y2}, {tech_via via x y} or
# {via via x y}, with the layer or via as a database object. The decoder does not return a patch's
# offsets, so they are read from the raw stream, where patches come in the same order.
proc wire_shapes { wire } {
  set patches {}
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      lappend patches $index
    }
  }

  set shapes {}
  set patch 0
  set have_point 0
  set virtual 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set rule "NULL"
        set half [expr { [$layer getWidth] / 2 }]
        set have_point 0
        set virtual [expr { $opcode == 3 }]
      }
      4 - 5 {
        if { $opcode == 4 } {
          lassign [$decoder getPoint] x y
          set extension ""
        } else {
          lassign [$decoder getPoint_ext] x y extension
          if { $have_point && $x == $px && $y == $py } {
            set previous_extension $extension
            continue
          }
        }
        if { $have_point && !$virtual } {
          set low [expr { $previous_extension eq "" ? $half : $previous_extension }]
          set high [expr { $extension eq "" ? $half : $extension }]
          if { $y == $py && $x != $px } {
            if { $x < $px } {
              lassign [list $high $low] low high
            }
            set x1 [expr { min($x, $px) - $low }]
            set x2 [expr { max($x, $px) + $high }]
            set y1 [expr { $y - $half }]
            set y2 [expr { $y + $half }]
          } else {
            if { $y < $py } {
              lassign [list $high $low] low high
            }
            set x1 [expr { $x - $half }]
            set x2 [expr { $x + $half }]
            set y1 [expr { min($y, $py) - $low }]
            set y2 [expr { max($y, $py) + $high }]
          }
          lappend shapes [list segment $layer $x1 $y1 $x2 $y2]
        }
        set px $x
        set py $y
        set previous_extension $extension
        set have_point 1
      }
      6 - 7 {
        if { $opcode == 6 } {
          lappend shapes [list via [$decoder getVia] $px $py]
        } else {
          lappend shapes [list tech_via [$decoder getTechVia] $px $py]
        }
        set layer [$decoder getLayer]
        set half [expr { [$layer getWidth] / 2 }]
        if { $rule != "NULL" } {
          set layer_rule [$rule getLayerRule $layer]
          if { $layer_rule != "NULL" } {
            set half [expr { [$layer_rule getWidth] / 2 }]
          }
        }
        set previous_extension ""
      }
      8 {
        set index [lindex $patches $patch]
        incr patch
        set dx1 [$wire getData $index]
        set dy1 [$wire getData [expr { $index + 1 }]]
        set dx2 [$wire getData [expr { $index + 2 }]]
        set dy2 [$wire getData [expr { $index + 3 }]]
        lappend shapes [list rect $layer [expr { $px + $dx1 }] [expr { $py + $dy1 }] \
          [expr { $px + $dx2 }] [expr { $py + $dy2 }]]
      }
      11 {
        set layer_rule [$decoder getRule]
        set rule [$layer_rule getNonDefaultRule]
        set half [expr { [$layer_rule getWidth] / 2 }]
      }
      12 {
        break
      }
    }
  }
  return $shapes
}

# The same shapes by name, sorted, to compare a net across databases
proc wire_key { wire } {
  if { $wire == "NULL" } {
    return ""
  }
  set keys {}
  foreach shape [wire_shapes $wire] {
    lappend keys [lreplace $shape 1 1 [[lindex $shape 1] getName]]
  }
  return [lsort $keys]
}

# HELD NETS
# The net's wires become special wires of the same shapes, which the router keeps as they are.
proc hold_net { net } {
  set wire [$net getWire]
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    odb::dbSBox_create $special_wire {*}[lrange $shape 1 end] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# WIRE COPY
# A routed net's wire is encoded again into the net of the same name in another database. Layers,
# vias, rules and terminals are found there by name.
proc copy_wire { source target } {
  set target_block [$target getBlock]
  set tech [[$target_block getDb] getTech]
  if { [$target getWire] != "NULL" } {
    odb::dbWire_destroy [$target getWire]
  }
  set wire [$source getWire]
  if { $wire == "NULL" } {
    return
  }

  set patches {}
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      lappend patches $index
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set junctions [dict create]
  set patch 0
  while { 1 } {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if { $opcode != 0 } {
          set junction [dict get $junctions [$decoder getJunctionValue]]
        }
        set rule "NULL"
        if { [$decoder peek] == 11 } {
          $decoder next
          set source_rule [$decoder getRule]
          set rule_name [[$source_rule getNonDefaultRule] getName]
          set target_rule [$target_block findNonDefaultRule $rule_name]
          if { $target_rule == "NULL" } {
            set target_rule [$tech findNonDefaultRule $rule_name]
          }
          set rule [$target_rule getLayerRule $layer]
        }
        switch $opcode {
          0 {
            if { $rule == "NULL" } {
              $encoder newPath $layer $type
            } else {
              $encoder newPath $layer $type $rule
            }
          }
          1 {
            if { $rule == "NULL" } {
              $encoder newPath $junction $type
            } else {
              $encoder newPath $junction $type $rule
            }
          }
          2 {
            if { $rule == "NULL" } {
              $encoder newPathShort $junction $layer $type
            } else {
              $encoder newPathShort $junction $layer $type $rule
            }
          }
          3 {
            if { $rule == "NULL" } {
              $encoder newPathVirtualWire $junction $layer $type
            } else {
              $encoder newPathVirtualWire $junction $layer $type $rule
            }
          }
        }
      }
      4 {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      }
      5 {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      6 {
        set via [$target_block findVia [[$decoder getVia] getName]]
        if { $via == "NULL" } {
          utl::error FLW 760 "No via [[$decoder getVia] getName] in the patched database."
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        dict set junctions [$decoder getJunctionId] \
          [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      8 {
        set index [lindex $patches $patch]
        incr patch
        $encoder addRect [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
          [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]
      }
      9 {
        set iterm [$decoder getITerm]
        set inst [$target_block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$target_block findBTerm [[$decoder getBTerm] getName]]
      }
      11 {
        utl::error FLW 761 "A rule inside a path of [$source getName] cannot be copied."
      }
      12 {
        break
      }
    }
  }
  $encoder end
}

# CONNECTIVITY
proc find_root { array_name index } {
  upvar $array_name parent
  while { $parent($index) != $index } {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Groups the net's wire shapes and pin shapes that touch on one layer, a via joining its layers,
# and returns the terminals outside the group of the first one (empty when the net is connected).
proc open_terms { net } {
  set boxes {}
  set terms {}
  set node 0
  foreach shape [expr { [$net getWire] == "NULL" ? {} : [wire_shapes [$net getWire]] }] {
    lassign $shape kind object
    if { $kind in {segment rect} } {
      lappend boxes [list $node [$object getName] {*}[lrange $shape 2 end]]
    } else {
      lassign [lrange $shape 2 3] x y
      foreach box [$object getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] \
          [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
      }
    }
    incr node
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend terms [list $node "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] \
          [$rect yMax]]
      }
      incr node
    }
  }
  foreach bterm [$net getBTerms] {
    lappend terms [list $node [$bterm getName]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
    incr node
  }

  for { set index 0 } { $index < $node } { incr index } {
    set parent($index) $index
  }
  set count [llength $boxes]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $boxes $i] node_a layer_a ax1 ay1 ax2 ay2
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $boxes $j] node_b layer_b bx1 by1 bx2 by2
      if { $layer_a ne $layer_b || $bx1 > $ax2 || $bx2 < $ax1 || $by1 > $ay2 || $by2 < $ay1 } {
        continue
      }
      set parent([find_root parent $node_a]) [find_root parent $node_b]
    }
  }

  set open {}
  if { [llength $terms] > 1 } {
    set root [find_root parent [lindex $terms 0 0]]
    foreach term [lrange $terms 1 end] {
      if { [find_root parent [lindex $term 0]] != $root } {
        lappend open [lindex $term 1]
      }
    }
  }
  return $open
}
