source [file dirname [info script]]/wires.tcl
set work $::env(ECO_WORK)
set base $::env(ECO_BASE)

if { ![info exists ::env(ECO_TRIAL_CHECK)] } {
  read_db $base
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # FILLERS
  remove_fillers

  # TRIAL NET
  # A two-pin signal net between standard cells, kept 20 um clear of the SRAMs, whose pins lie
  # closest to 3 um apart.
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getBBox]
    }
  }
  set clearance [expr { 20 * $dbu }]
  set best ""
  set best_error 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] != "NULL"
      || [$net getITermCount] != 2 || [$net getBTermCount] != 0 || [$net getWire] == "NULL" } {
      continue
    }
    set core_cells 1
    foreach iterm [$net getITerms] {
      if { ![[[$iterm getInst] getMaster] isCore] } {
        set core_cells 0
      }
    }
    if { !$core_cells } {
      continue
    }
    set box [$net getTermBBox]
    set near_macro 0
    foreach macro $macros {
      if { [$box xMin] < [$macro xMax] + $clearance && [$box xMax] > [$macro xMin] - $clearance
        && [$box yMin] < [$macro yMax] + $clearance && [$box yMax] > [$macro yMin] - $clearance } {
        set near_macro 1
        break
      }
    }
    if { $near_macro } {
      continue
    }
    set error [expr { abs([$box dx] + [$box dy] - 3 * $dbu) }]
    if { $best eq "" || $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  set net $best
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  set load_inst [$load getInst]
  set box [$net getTermBBox]
  utl::info FLW 770 [format "Trial net %s: %s/%s to %s/%s, pins %.3f um apart." [$net getName] \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [$load_inst getName] \
    [[$load getMTerm] getName] [expr { double([$box dx] + [$box dy]) / $dbu }]]

  # BUFFER
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master eco_trial_buffer]
  set new_net [odb::dbNet_create $block eco_trial_net]
  $new_net setSigType SIGNAL
  $load disconnect
  $load connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  global_connect
  odb::dbWire_destroy [$net getWire]
  $net clearGuides

  # PLACEMENT
  # Every other cell is locked, so the legalizer moves only the buffer, and placed again after it.
  $buffer setLocation {*}[$load_inst getLocation]
  $buffer setPlacementStatus PLACED
  set locked {}
  foreach inst [$block getInsts] {
    if { $inst ne $buffer && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  lassign [$buffer getLocation] x y
  lassign [$load_inst getLocation] load_x load_y
  utl::info FLW 771 [format "eco_trial_buffer placed at (%.3f, %.3f) um, %.3f um from its load." \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [expr { double(abs($x - $load_x) + abs($y - $load_y)) / $dbu }]]

  write_db $work/trial_patched.odb
  set list [open $work/trial_nets.txt w]
  puts $list [$net getName]
  puts $list [$new_net getName]
  close $list

  # ROUTE
  set ::env(ECO_IN) $work/trial_patched.odb
  set ::env(ECO_NETS) $work/trial_nets.txt
  set ::env(ECO_OUT) $work/trial_routed.odb
  exec openroad -no_splash -exit [file dirname [info script]]/route_changed.tcl >@ stdout 2>@ stderr

  # Filling and the placement and rule checks work on the session's own database, so the routed
  # database is checked in a session of its own.
  set ::env(ECO_TRIAL_CHECK) 1
  exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr
  exit
}

# ROUTED DATABASE
read_db $work/trial_routed.odb
set block [ord::get_db_block]

set changed {}
set list [open $work/trial_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  lappend changed $name
}
close $list

# WIRING AGAINST THE RELEASE
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $base
set release [[$release_db getChip] getBlock]
set differing {}
foreach net [$block getNets] {
  set old [$release findNet [$net getName]]
  set old_key [expr { $old == "NULL" ? "" : [wire_key [$old getWire]] }]
  if { [wire_key [$net getWire]] ne $old_key } {
    lappend differing [$net getName]
  }
}
utl::info FLW 772 "[llength $differing] nets are wired differently from the release:\
  [join $differing { }]."
set unexpected [lmap name $differing { expr { $name in $changed ? [continue] : $name } }]

# TRIAL NETS
set faults 0
set buffer [$block findInst eco_trial_buffer]
foreach name $changed {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" } {
    utl::warn FLW 773 "$name has no wire."
    incr faults
    continue
  }
  set open [open_terms $net]
  if { [llength $open] } {
    utl::warn FLW 774 "$name leaves [join $open { }] open."
    incr faults
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  utl::info FLW 775 "$name connects [join $pins { }]."
}

# ANTENNAS
set antenna_nets [check_antennas]

# FILL
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
write_db $work/trial_filled.odb

# DESIGN RULES
# The router's own count was taken with the other nets as special wires. The window around the
# trial nets is checked again here with every net as it is written, and any marker on a trial net
# fails the trial. Markers on the window's edge come from clipped shapes.
set dbu [$block getDbUnitsPerMicron]
set window {1e12 1e12 -1e12 -1e12}
foreach name $changed {
  foreach shape [wire_shapes [[$block findNet $name] getWire]] {
    if { [lindex $shape 0] in {segment rect} } {
      lassign [lrange $shape 2 end] x1 y1 x2 y2
    } else {
      lassign [lrange $shape 2 3] x1 y1
      lassign [list $x1 $y1] x2 y2
    }
    lassign $window wx1 wy1 wx2 wy2
    set window [list [expr { min($wx1, $x1) }] [expr { min($wy1, $y1) }] [expr { max($wx2, $x2) }] \
      [expr { max($wy2, $y2) }]]
  }
}
lassign $window wx1 wy1 wx2 wy2
set margin [expr { 5 * $dbu }]
set window [list [expr { int($wx1) - $margin }] [expr { int($wy1) - $margin }] \
  [expr { int($wx2) + $margin }] [expr { int($wy2) + $margin }]]
drt::check_drc -box $window -output_file $work/trial_window_drc.rpt
set markers 0
set trial_markers 0
set report [open $work/trial_window_drc.rpt]
foreach line [split [read $report] "\n"] {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
  if { [string match "*srcs:*" $line] } {
    foreach name $changed {
      if { "net:$name" in [regexp -all -inline {\S+} $line] } {
        incr trial_markers
        utl::warn FLW 778 "Marker on $name: [string trim $line]"
      }
    }
  }
}
close $report
utl::info FLW 779 "Window $window: $markers markers, $trial_markers on the trial nets."

if { [llength $unexpected] || $faults || $antenna_nets || $trial_markers } {
  utl::error FLW 776 "The trial failed: [llength $unexpected] other nets rewired, $faults faults on\
    the trial nets, $antenna_nets antenna violations, $trial_markers markers on the trial nets."
}
utl::info FLW 777 "The trial passed."
