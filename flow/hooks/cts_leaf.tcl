# LEAF BUFFERS
# The tree builder can leave a leaf buffer far from the registers that it drives: in run G,
# clkbuf_3_5__f__052864_ stood 96 um from its seven registers, which lie within 14 um of each other,
# and their clock pins read 103.2 ps of slew at TT against the 60 ps limit. It can also hang a
# register on a branch net, among the leaf buffers that the net drives: in run H,
# g_lane[4].u_lane.filt_q[48] hung on clknet_2_2_0__052974_ with 12 leaf buffers, 35 um from the
# net's buffer, read 71.2 ps at TT routed, and, one buffer short of its peers, arrived first of all
# registers (sign-off's clock skew counts from it).
#
# Three steps, in this order, before the balance step measures the arrivals afresh:
# 1. A register (a flop, not a clock gate or an SRAM's clock buffer) on a branch net moves to the
#    leaf net below that branch, reached through tree buffers only, whose loads' centre is nearest
#    to it, or, where none is within leaf_join_max_um, gets a leaf buffer of its own. Either way it
#    stays behind the same clock gates, and gains the leaf level that its peers have.
# 2. A register whose leaf's loads' centre lies more than leaf_regroup_min_um farther from it than
#    that of a sibling leaf (one driven by the same branch net) moves to that sibling, where the
#    sibling has fewer than leaf_regroup_max_loads loads and its own leaf keeps at least one.
# 3. Each tree buffer whose loads are all sinks (registers, clock gates, SRAM clock buffers) moves
#    to the centre of its loads' bounding box where that shortens its longest load wire by more
#    than leaf_move_min_um.
# Detailed placement legalizes the moved buffers with the rest.

set leaf_move_min_um 10.0
set leaf_block [ord::get_db_block]
set ::leaf_dbu [$leaf_block getDbUnitsPerMicron]

proc leaf_is_tree_buffer { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [string match BUF* [$master getName]] \
    && ([string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]) }]
}

set leaf_regroup_min_um 15.0
set leaf_regroup_max_loads 24

proc leaf_is_register { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] }]
}

# The tree buffers that a net drives, and the net's register loads.
proc leaf_children { net } {
  set children {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [leaf_is_tree_buffer [$iterm getInst]] } {
      set out [[$iterm getInst] findITerm Y]
      if { $out != "NULL" && [$out getNet] != "NULL" } {
        lappend children [$out getNet]
      }
    }
  }
  return $children
}

proc leaf_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [leaf_is_register [$iterm getInst]] } {
      lappend registers $iterm
    }
  }
  return $registers
}

# The leaf nets below a net, through tree buffers only.
proc leaf_nets_below { net } {
  set children [leaf_children $net]
  if { [llength $children] == 0 } {
    return [list $net]
  }
  set leaves {}
  foreach child $children {
    lappend leaves {*}[leaf_nets_below $child]
  }
  return $leaves
}

proc leaf_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  error "Clock net [$net getName] has no driver."
}

# The centre of the bounding box of a net's loads, where step 3 puts its buffer.
proc leaf_centre_xy { net } {
  set x0 1e18; set x1 -1e18; set y0 1e18; set y1 -1e18
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set x0 [expr { min($x0, $x) }]; set x1 [expr { max($x1, $x) }]
      set y0 [expr { min($y0, $y) }]; set y1 [expr { max($y1, $y) }]
    }
  }
  if { $x1 < $x0 } {
    return [leaf_driver_xy $net]
  }
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc leaf_distance { iterm xy } {
  lassign [$iterm getAvgXY] found x y
  lassign $xy dx dy
  return [expr { (abs($x - $dx) + abs($y - $dy)) / double($::leaf_dbu) }]
}

proc leaf_load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# The clock nets driven by tree buffers, in the database's order.
set leaf_tree_nets {}
foreach inst [$leaf_block getInsts] {
  if { [leaf_is_tree_buffer $inst] } {
    set out [$inst findITerm Y]
    if { $out != "NULL" && [$out getNet] != "NULL" } {
      lappend leaf_tree_nets [$out getNet]
    }
  }
}

# Step 1: registers on branch nets. A register joins the leaf below its branch whose loads' centre
# is nearest, where that is within leaf_join_max_um; otherwise it gets a leaf buffer of its own
# beside it, of the tree's buffer cell, named as a tree buffer so that the balance step sees it.
set leaf_join_max_um 15.0
set leaf_branch_registers 0
set leaf_own_buffers 0
foreach net $leaf_tree_nets {
  if { [llength [leaf_children $net]] == 0 } {
    continue
  }
  set driver_xy [leaf_driver_xy $net]
  set leaves {}
  foreach leaf [leaf_nets_below $net] {
    lappend leaves [list $leaf [leaf_centre_xy $leaf]]
  }
  foreach iterm [leaf_registers $net] {
    set best ""
    set best_distance 1e18
    foreach entry $leaves {
      lassign $entry leaf centre
      set distance [leaf_distance $iterm $centre]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    set name [[$iterm getInst] getName]
    if { $best ne "" && $best_distance <= $leaf_join_max_um } {
      utl::info FLW 614 [format "Register %s moves from branch net %s (%.1f um from its buffer) to leaf net %s (%.1f um from its loads' centre)." \
        $name [$net getName] [leaf_distance $iterm $driver_xy] [$best getName] $best_distance]
      $iterm disconnect
      $iterm connect $best
    } else {
      lassign [$iterm getAvgXY] found x y
      set pin [string map {\\ {}} "$name/[[$iterm getMTerm] getName]"]
      utl::info FLW 616 [format "Register %s on branch net %s (%.1f um from its buffer; nearest leaf centre %.1f um) gets its own leaf buffer." \
        $name [$net getName] [leaf_distance $iterm $driver_xy] $best_distance]
      insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins $pin] \
        -location [list [expr { double($x) / $::leaf_dbu }] [expr { double($y) / $::leaf_dbu }]] \
        -buffer_name clkbuf_register_leaf_$leaf_own_buffers -net_name clknet_register_leaf_$leaf_own_buffers
      incr leaf_own_buffers
    }
    incr leaf_branch_registers
  }
}

# Step 2: registers far from their leaf buffer, to a nearer sibling leaf.
set leaf_regrouped 0
foreach net $leaf_tree_nets {
  set siblings {}
  foreach child [leaf_children $net] {
    if { [llength [leaf_children $child]] == 0 } {
      lappend siblings $child
    }
  }
  if { [llength $siblings] < 2 } {
    continue
  }
  set centres [dict create]
  foreach leaf $siblings {
    dict set centres [$leaf getName] [leaf_centre_xy $leaf]
  }
  foreach leaf $siblings {
    set leaf_xy [dict get $centres [$leaf getName]]
    foreach iterm [leaf_registers $leaf] {
      if { [leaf_load_count $leaf] < 2 } {
        break
      }
      set here [leaf_distance $iterm $leaf_xy]
      set best ""
      set best_distance $here
      foreach other $siblings {
        if { $other == $leaf || [leaf_load_count $other] >= $leaf_regroup_max_loads } {
          continue
        }
        set distance [leaf_distance $iterm [dict get $centres [$other getName]]]
        if { $distance < $best_distance } {
          set best $other
          set best_distance $distance
        }
      }
      if { $best ne "" && $here - $best_distance > $leaf_regroup_min_um } {
        $iterm disconnect
        $iterm connect $best
        incr leaf_regrouped
      }
    }
  }
}
utl::info FLW 615 [format "Took %d registers off branch nets (%d with a leaf buffer of their own), and moved %d registers to a sibling leaf nearer by over %.0f um." \
  $leaf_branch_registers $leaf_own_buffers $leaf_regrouped $leaf_regroup_min_um]

set leaf_moved 0
set leaf_worst_before 0.0
set leaf_worst_after 0.0
foreach inst [$leaf_block getInsts] {
  if { ![leaf_is_tree_buffer $inst] } {
    continue
  }
  set out [$inst findITerm Y]
  if { $out == "NULL" || [$out getNet] == "NULL" } {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [[$out getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [leaf_is_tree_buffer [$iterm getInst]] } {
      set leaf 0
      break
    }
    lappend loads $iterm
  }
  if { !$leaf || [llength $loads] == 0 } {
    continue
  }
  lassign [$out getAvgXY] found dx dy
  set x0 1e18; set x1 -1e18; set y0 1e18; set y1 -1e18
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x0 [expr { min($x0, $x) }]; set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]; set y1 [expr { max($y1, $y) }]
  }
  set cx [expr { ($x0 + $x1) / 2.0 }]
  set cy [expr { ($y0 + $y1) / 2.0 }]
  set before 0.0
  set after 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set before [expr { max($before, (abs($x - $dx) + abs($y - $dy)) / double($::leaf_dbu)) }]
    set after [expr { max($after, (abs($x - $cx) + abs($y - $cy)) / double($::leaf_dbu)) }]
  }
  set leaf_worst_before [expr { max($leaf_worst_before, $before) }]
  if { $before - $after > $leaf_move_min_um } {
    # The output pin sits inside the cell: shift the cell by the pin's offset from the centre.
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr { round($ix + $cx - $dx) }] [expr { round($iy + $cy - $dy) }]
    incr leaf_moved
    set before $after
  }
  set leaf_worst_after [expr { max($leaf_worst_after, $before) }]
}
utl::info FLW 613 [format "Moved %d leaf buffers to their loads; longest leaf wire %.1f um before, %.1f um after." \
  $leaf_moved $leaf_worst_before $leaf_worst_after]
