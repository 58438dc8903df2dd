source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patched.odb eco_start.sdc

# ADDED CELLS
set block [ord::get_db_block]
set added {}
set handle [open $::env(RESULTS_DIR)/eco_cells.txt r]
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  if { [lindex $fields 0] eq "added" } {
    dict set added [lindex $fields 1] 1
  }
}
close $handle

# FILL
# Only the fill under an added cell gives way. The rest is put back with its own name and place,
# and the gaps that are left are filled afresh.
set fill {}
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# LEGALIZE
# Every start cell is locked, so detailed placement moves only the added cells.
set status {}
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] } {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 20}
check_placement -verbose
foreach inst [$block getInsts] {
  if { [dict exists $status [$inst getName]] } {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# Fill that no added cell overlaps returns.
set boxes {}
foreach name [dict keys $added] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr { $x + [$master getWidth] }]
  set y1 [expr { $y + [$master getHeight] }]
  set overlap 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0 } {
      set overlap 1
      break
    }
  }
  if { $overlap } {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}

# The placer keeps the grid of its last run, so it runs once more with every cell locked before the
# gaps are filled.
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if { [dict exists $status [$inst getName]] } {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
global_connect
check_placement -verbose

set handle [open $::env(RESULTS_DIR)/eco_fill_removed.txt w]
puts $handle [join $dropped "\n"]
close $handle
utl::info FLW 740 "ECO placement: [dict size $added] cells added, $restored fill cells kept,\
  [llength $dropped] under added cells."

write_db $::env(RESULTS_DIR)/eco_2_placed.odb
