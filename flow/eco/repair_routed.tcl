source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The routed wires are extracted with the kit's rules, and the one SPEF serves both corners.
proc read_parasitics { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

proc report_state { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 731 "$label, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1] ps\
      (TNS [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] ps),\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1] ps."
  }
}

read_parasitics
report_state "Before"

# SETUP
# The last setup misses are mended without moving a wire. A cell on a path under setup_target_ps
# takes the SLVT cell of its own function and size, which has the same footprint and pins. The
# target keeps 10 ps at SS, since a rebuild or a later change that moves a few picoseconds should
# not lose the release. A cell with under setup_hold_room_ps of hold slack keeps its flavour: with
# the 10 ps target and no such guard, run I's ECO left hold at +0.2 ps at FF. Incremental detailed
# routing on this database stopped with broken connectivity on thousands of untouched nets, so
# the ECO changes nothing that the router would have to see.
proc faster_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster] } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $faster]
}

set setup_target_ps 10
set setup_hold_room_ps 15
set swaps {}
set swapped 0
for { set round 0 } { $round < 5 } { incr round } {
  # The cells of every path are listed first: a timing query made while the paths are read would
  # invalidate them.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_target_ps] {
    foreach pin [[$path path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst == "NULL" || [[$inst getMaster] isBlock] || [regexp {^(clkbuf|delaybuf|clock_balance)} [$inst getName]] } {
        continue
      }
      lappend candidates [list [$inst getName] [get_full_name $pin]]
    }
  }
  set changed 0
  foreach candidate $candidates {
    lassign $candidate name pin_name
    set inst [[ord::get_db_block] findInst $name]
    set faster [faster_master $inst]
    if { $faster == "NULL" } {
      continue
    }
    set hold_room [get_property [get_pins $pin_name] slack_min]
    if { $hold_room ne "" && $hold_room < $setup_hold_room_ps } {
      continue
    }
    replace_cell [get_cells -of_objects [get_pins $pin_name]] [$faster getName]
    lappend swaps [list $name [$faster getName]]
    incr swapped
    set changed 1
  }
  if { !$changed } {
    break
  }
}
utl::info FLW 732 "Swapped $swapped cells on setup paths under $setup_target_ps ps to SLVT."

# SIGNAL SLEW
# A cell that drives a pin with over 280 ps of slew at the slow corner (the limit is 320) takes
# its SLVT cell as well. In run L an AO21x1, which the rule then skipped as it took buffers only
# and from 300 ps, drove a buffer's input with 322.8 ps in sign-off's analysis; the 40 ps leave
# room for sign-off's own extraction.
set slew_swapped 0
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= 280 } {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if { $driver eq "" } {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set faster [faster_master $inst]
  if { $inst == "NULL" || $faster == "NULL" } {
    continue
  }
  replace_cell [get_cells -of_objects $driver] [$faster getName]
  lappend swaps [list [$inst getName] [$faster getName]]
  incr slew_swapped
  utl::info FLW 734 [format "%s drove %s with %.0f ps of slew and takes %s." [$inst getName] \
    [get_full_name $pin] $slew [$faster getName]]
}

# HOLD
# The last hold misses are mended without moving a wire as well. On each path whose hold slack at
# either corner is under hold_target_ps, the data cells (the launching register and the cells after
# it, never the clock tree) that are LVT or SLVT and have over hold_setup_room_ps of setup slack take
# the RVT cell of their function and size, which is slower and has the same footprint and pins. The
# target leaves room for the sign-off modes, whose budgets read up to 5 ps worse than the flow's
# SDC on scan inputs (run H: -2.4 ps here, -7.0 ps in shift at SS).
set hold_target_ps 10
set hold_setup_room_ps 50
set swapped_names [dict create]
foreach swap $swaps {
  dict set swapped_names [lindex $swap 0] 1
}

proc slower_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_S?L$} $name _ASAP7_75t_R slower] } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $slower]
}

set hold_swapped 0
for { set round 0 } { $round < 3 } { incr round } {
  # The data cells of every path are listed first: a timing query made while the paths are read
  # would invalidate them.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_target_ps] {
    # The path's pins run from the endpoint back to the clock source.
    foreach pin [[$path path] pins] {
      if { [$pin is_top_level_port] } {
        break
      }
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst == "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] \
        || [regexp {^(clkbuf|delaybuf|clock_balance)} [$inst getName]] } {
        break
      }
      lappend candidates [list [$inst getName] [get_full_name $pin]]
      if { [[$inst getMaster] isSequential] } {
        break
      }
    }
  }
  set changed 0
  foreach candidate $candidates {
    lassign $candidate name pin_name
    set inst [[ord::get_db_block] findInst $name]
    set slower [slower_master $inst]
    if { $slower == "NULL" || [dict exists $swapped_names $name] } {
      continue
    }
    if { [get_property [get_pins $pin_name] slack_max] <= $hold_setup_room_ps } {
      continue
    }
    replace_cell [get_cells -of_objects [get_pins $pin_name]] [$slower getName]
    lappend swaps [list $name [$slower getName]]
    dict set swapped_names $name 1
    incr hold_swapped
    set changed 1
  }
  if { !$changed } {
    break
  }
}
utl::info FLW 735 "Swapped $hold_swapped cells on hold paths under $hold_target_ps ps to RVT."

# The slack after the swaps is reported by the session that applies them: in this one, timing
# read after swapping registers came out wrong (-1,305 ps of setup on run H, where the database
# written after it reads +3.8 ps).

# APPLY
# Extraction rewrites the wires of the database it runs on, and a database written after it lost
# 15 M2 shapes in the GDS. The swaps are therefore made on a fresh copy of the routed database,
# in a session of its own.
set list [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
exec {*}$::env(OPENROAD_CMD) -no_splash [file dirname [info script]]/apply_swaps.tcl >@ stdout 2>@ stderr
