source [file dirname [info script]]/wires.tcl
set start [clock seconds]
set_thread_count [expr { [info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8 }]

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set root [file rootname $eco_out]
set platform /opt/orfs/flow/platforms/asap7
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
}

set changed [dict create]
set list [open $::env(ECO_NETS)]
foreach name [split [read $list] "\n"] {
  if { [string trim $name] ne "" } {
    dict set changed [string trim $name] 1
  }
}
close $list

# PATCHED DATABASE
# The patch stays in a database of its own and takes only the changed nets' new wires. Incremental
# routing on the database itself broke the connectivity of thousands of untouched nets (runs F
# and G).
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $eco_in
set patched [[$patched_db getChip] getBlock]
foreach name [dict keys $changed] {
  set net [$patched findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 750 "The patched database has no net $name."
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
odb::write_def $patched $root.scratch.def

# The DEF reader rejects the soft partial placement blockages that the writer puts out. The
# scratch session places nothing, so they are made plain partial blockages there.
set def [open $root.scratch.def]
set text [read $def]
close $def
set def [open $root.scratch.def w]
puts -nonewline $def [string map {"+ SOFT + PARTIAL" "+ PARTIAL"} $text]
close $def
unset text

# SCRATCH SESSION
# The session reads the DEF, as the ECO notes of 'signoff help closing' advise (a scratch session
# from the .odb crashed). Every other net is made special, with its wires as special wires, so the
# routers see it as fixed shapes and never rip it up.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $root.scratch.def
set block [ord::get_db_block]

# TORN NETS
# The added cells stand where fill was, under wires that were routed over it. A held net with a
# shape on M1, V1 or M2 over an added cell would block the cell's pin access, so it is routed
# again with the changed nets. ECO_CELLS lists the added cells.
set bin 5000
set cell_bins [dict create]
if { [info exists ::env(ECO_CELLS)] } {
  set list [open $::env(ECO_CELLS)]
  foreach line [split [read $list] "\n"] {
    set fields [split $line " "]
    if { [lindex $fields 0] ne "added" } {
      continue
    }
    set box [[$block findInst [lindex $fields 1]] getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin } { incr bx } {
      for { set by [expr { [$box yMin] / $bin }] } { $by <= [$box yMax] / $bin } { incr by } {
        dict lappend cell_bins "$bx,$by" $cell
      }
    }
  }
  close $list
}

proc over_added_cell { shape } {
  upvar cell_bins cell_bins bin bin
  lassign $shape kind object
  if { $kind eq "segment" || $kind eq "rect" } {
    if { [$object getName] ni {M1 M2} } {
      return 0
    }
    lassign [lrange $shape 2 end] x1 y1 x2 y2
  } else {
    if { [[$object getBottomLayer] getName] ni {M1 M2} } {
      return 0
    }
    lassign [lrange $shape 2 end] x1 y1
    set x2 $x1
    set y2 $y1
  }
  for { set bx [expr { $x1 / $bin }] } { $bx <= $x2 / $bin } { incr bx } {
    for { set by [expr { $y1 / $bin }] } { $by <= $y2 / $bin } { incr by } {
      if { ![dict exists $cell_bins "$bx,$by"] } {
        continue
      }
      foreach cell [dict get $cell_bins "$bx,$by"] {
        lassign $cell cx1 cy1 cx2 cy2
        if { $x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1 } {
          return 1
        }
      }
    }
  }
  return 0
}

set torn 0
if { [dict size $cell_bins] } {
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] == "NULL" } {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      if { [over_added_cell $shape] } {
        dict set changed [$net getName] 1
        incr torn
        break
      }
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set net [$patched findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
utl::info FLW 758 "Tearing $torn held nets with wires over added cells."

set held 0
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    hold_net $net
    incr held
  } else {
    if { [$net getITermCount] + [$net getBTermCount] > 1 } {
      utl::warn FLW 756 "[$net getName] has no wire and is not in the list of changed nets."
      lappend unrouted [$net getName]
    }
    $net setSpecial
  }
}
utl::info FLW 751 "Holding $held routed nets, routing [dict size $changed]."

# The router must leave the special wires as they are. Their shapes are counted before and after.
proc count_special_boxes { block } {
  set count 0
  foreach net [$block getNets] {
    foreach special_wire [$net getSWires] {
      incr count [llength [$special_wire getWires]]
    }
  }
  return $count
}
set special_boxes [count_special_boxes $block]

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $root.congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $root.drc.rpt -or_seed 7 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]

# Only the changed nets are regular nets here, so the antenna check covers them alone.
set antenna_nets [check_antennas]
if { [count_special_boxes $block] != $special_boxes } {
  utl::error FLW 757 "The router changed the special wires of held nets."
}

# SPLICE
foreach name [dict keys $changed] {
  set source [$block findNet $name]
  set target [$patched findNet $name]
  copy_wire $source $target
  if { [wire_key [$source getWire]] ne [wire_key [$target getWire]] } {
    utl::error FLW 752 "The copied wire of $name differs from the routed one."
  }
}

# CONNECTIVITY
set open_nets {}
foreach name [dict keys $changed] {
  set net [$patched findNet $name]
  if { [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    lappend unrouted $name
    continue
  }
  set open [open_terms $net]
  if { [llength $open] } {
    utl::warn FLW 753 "$name leaves [join $open { }] open."
    lappend open_nets $name
  }
}

odb::write_db $patched_db $eco_out
odb::write_def $patched $root.def

set peak 0
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
utl::info FLW 754 [format "Routed %d nets in %d s: %d violations, %d antenna nets, %d unrouted,\
  %d open. Peak memory %.1f GB." [dict size $changed] [expr { [clock seconds] - $start }] \
  $violations $antenna_nets [llength $unrouted] [llength $open_nets] [expr { $peak / 1048576.0 }]]
# Nets that the router names in a violation are written out, to be torn in the next round.
set named {}
if { $violations } {
  set report [open $root.drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} source
      set net [$block findNet $source]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set named $source 1
      }
    }
  }
  close $report
}
set list [open $root.named.txt w]
puts -nonewline $list [join [dict keys $named] "\n"]
close $list
utl::info FLW 759 "[dict size $named] nets are named in violations."
if { $violations || $antenna_nets || [llength $unrouted] || [llength $open_nets] } {
  utl::error FLW 755 "The changed nets are not routed clean (see $root.drc.rpt)."
}
