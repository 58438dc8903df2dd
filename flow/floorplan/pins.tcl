set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# LAYERS
# The floorplan stage drops IO_PLACER_H and IO_PLACER_V, so the platform's layers are the default.
set horizontal [expr {[info exists ::env(IO_PLACER_H)] ? $::env(IO_PLACER_H) : "M4"}]
set vertical [expr {[info exists ::env(IO_PLACER_V)] ? $::env(IO_PLACER_V) : "M5"}]
set side_layer(west) $horizontal
set side_layer(east) $horizontal
set side_layer(north) $vertical

# PORT GROUPS BY EDGE
# Groups follow each other along an edge from the west or the south, in this order.
set groups {
  west  {^pil_}         any
  west  {^crd_}         any
  east  {^est_}         any
  north {^scan_in}      any
  north {^scan_en$}     any
  north {^reg_}         INPUT
  north {_clk$|_rst_n$} any
  north {^reg_}         OUTPUT
  north {^scan_out}     any
}

# Buses stay together in name order, with their bits ascending.
set members {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$port getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  if { $bit == "" } {
    set bit 0
  }
  set group -1
  set index 0
  foreach {side pattern direction} $groups {
    if { [regexp $pattern $name] && ($direction == "any" || [$port getIoType] == $direction) } {
      set group $index
      break
    }
    incr index
  }
  if { $group < 0 } {
    utl::error FLW 301 "Port $name matches no pin group."
  }
  dict lappend members $group [list $base $bit $name]
}

# EDGE SPANS
# West and east pins stay above the SRAMs at that end of the south edge, so that no pin has to
# climb over a macro.
proc sram_height { block pattern } {
  set height 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]] } {
      set height [expr {max($height, [[$inst getMaster] getHeight])}]
    }
  }
  return $height
}
set clearance [expr {round(4.0 * $dbu)}]
set span(west) [list [expr {[$core yMin] + [sram_height $block {^u_store[/._]}] + $clearance}] [$core yMax]]
set span(east) [list [expr {[$core yMin] + [sram_height $block {^u_coef[/._]}] + $clearance}] [$core yMax]]
set span(north) [list [$core xMin] [$core xMax]]

# PLACE
foreach side {west east north} {
  set names {}
  set index 0
  foreach {group_side pattern direction} $groups {
    if { $group_side == $side && [dict exists $members $index] } {
      foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $members $index]]] {
        lappend names [lindex $entry 2]
      }
    }
    incr index
  }
  if { [llength $names] == 0 } {
    continue
  }

  set layer [$tech findLayer $side_layer($side)]
  set pitch [$layer getPitch]
  set offset [$layer getOffset]
  foreach grid [$block getTrackGrids] {
    if { [$grid getTechLayer] == $layer } {
      if { $side == "north" } {
        set origins [$grid getGridX]
      } else {
        set origins [$grid getGridY]
      }
      set offset [lindex $origins 0]
      set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
    }
  }
  set width [$layer getWidth]
  set length [expr {max(2 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
  if { $side == "north" } {
    set size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
  } else {
    set size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
  }

  lassign $span($side) low high
  set step [expr {($high - $low) / double([llength $names])}]
  if { $step < 2 * $pitch } {
    utl::error FLW 302 "[llength $names] pins do not fit on the $side edge."
  }
  set previous -1
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    set track [expr {round(($position - $offset) / double($pitch))}]
    if { $track <= $previous } {
      set track [expr {$previous + 1}]
    }
    set previous $track
    set position [expr {($offset + $track * $pitch) / double($dbu)}]
    switch $side {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $side_layer($side) -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
