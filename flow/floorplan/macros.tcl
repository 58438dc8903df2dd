set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# SRAM SLOTS FROM THE WEST
# Each slot is the SRAM's path, its orientation and the space to the next slot. MY turns the
# pins to the east. A channel faces pins on both sides or on one, a gap separates two backs.
# The halo matches the rows that tapcell cuts around each macro.
set channel_width 12.0
set halo_width [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 2.0}]
set gap_width [expr {2 * $halo_width}]
set slots [list \
  {u_store/u_sram0/u_ram}         MY $channel_width \
  {u_store/u_sram1/u_ram}         R0 $gap_width \
  {u_store/u_sram2/u_ram}         MY $channel_width \
  {u_store/u_sram3/u_ram}         R0 $gap_width \
  {u_coef/g_bank[0]/u_sram/u_ram} MY $channel_width \
  {u_coef/g_bank[1]/u_sram/u_ram} R0 $channel_width \
  {u_coef/g_bank[2]/u_sram/u_ram} R0 0.0]

# MATCH INSTANCES
# Flat names may use '.' or '_' for '/' and escape the brackets.
proc path_pattern { path } {
  set pattern [string map {[ {\\?\[} ] {\\?\]}} $path]
  return "^[string map {/ {\\?[/._]}} $pattern]\$"
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set placed {}
foreach {path orient space} $slots {
  set pattern [path_pattern $path]
  set found {}
  foreach inst $macros {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 101 "Expected one SRAM matching $path, found [llength $found]."
  }
  lappend placed [lindex $found 0] $orient $space
}
if { [llength $macros] != [llength $slots] / 3 } {
  utl::error FLW 102 "Found [llength $macros] macros, the floorplan has slots for [expr {[llength $slots] / 3}]."
}

# ROW WIDTH
set row_width 0
foreach {inst orient space} $placed {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] + round($space * $dbu)}]
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set spare [expr {$core_width - $row_width}]
if { $spare < 0 } {
  utl::error FLW 103 "The SRAM row needs [expr {$row_width / double($dbu)}] um,\
    the core is [expr {$core_width / double($dbu)}] um wide."
}

# A strip under 14 um east of the last SRAM would hold only short rows, which may get no taps.
# It goes into the last channel instead, and the last SRAM sits flush with the east edge of the core.
set flush_east [expr {$spare < round((14.0 + $halo_width) * $dbu)}]

# PLACE
set x [$core xMin]
set y [$core yMin]
set halo [expr {round($halo_width * $dbu)}]
set last [expr {[llength $placed] - 3}]
set index 0
foreach {inst orient space} $placed {
  set width [[$inst getMaster] getWidth]
  if { $index == $last && $flush_east } {
    set x [expr {[$core xMin] + (([$core xMax] - $width - [$core xMin]) / $site_width) * $site_width}]
  } else {
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $halo $halo $halo $halo
  set x [expr {$x + $width + round($space * $dbu)}]
  incr index 3
}

# CHANNEL BLOCKAGES
# Channels keep room for the stores' own registers and the hold buffers on the SRAM inputs, so
# the placer may fill them only to half.
foreach {west orient space} [lrange $placed 0 end-3] {east east_orient east_space} [lrange $placed 3 end] {
  if { $space < $channel_width } {
    continue
  }
  set box_west [[$west getBBox] xMax]
  set box_east [[$east getBBox] xMin]
  set top [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  set blockage [odb::dbBlockage_create $block $box_west $y $box_east $top]
  $blockage setMaxDensity 50
}
