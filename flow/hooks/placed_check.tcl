set block [ord::get_db_block]
set problems {}

# SDC NAMES
# The flow's SDC is read once more, and every query in it must find its objects.
utl::teeStringBegin
source $::env(FLOW_SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {^\[WARNING STA-\d+\] .* not found\.$} $line] } {
    lappend problems "SDC: $line"
  }
}

# The SDC that the stages hand on is written by the timer. An exception whose objects were deleted
# comes out with no -from, -through or -to, and would then cover every path.
set stage_sdc [open $::env(RESULTS_DIR)/2_floorplan.sdc]
set text [string map {"\\\n" " "} [read $stage_sdc]]
close $stage_sdc
foreach line [split $text "\n"] {
  if { [regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line -> command]
    && ![regexp -- {-(from|through|to)\s+\[} $line] } {
    lappend problems "stage SDC: $command without -from, -through or -to"
  }
}

# ENDPOINTS
if { ![check_setup -verbose] } {
  lappend problems "check_setup: unconstrained endpoints, unclocked registers, loops or missing delays"
}

# MACROS
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend problems "macro $name is turned ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if { ![llength $macros] } {
  lappend problems "the design has no macros"
}

# SUPPLIES
# Buffers from timing-driven placement join the supply nets here. The cells are not yet on their
# rows, so every supply pin is checked for a net of its kind, and the grid for the macros.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 10 } {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 10 } {
  lappend problems "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend problems "grid of [$net getName]: $message"
    }
  }
}

if { [llength $problems] } {
  foreach problem $problems {
    puts "ERROR: $problem"
  }
  utl::error FLW 501 "The placed design fails [llength $problems] flow checks."
}
utl::info FLW 502 "Placed design: SDC names, endpoints, [llength $macros] macros and supplies checked."
