source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_routed.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_4_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_4_hold.spef
}

proc report_state { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 761 "$label, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1] ps,\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1] ps."
  }
}
report_state "Routed ECO"

# HOLD
# Only the patch takes hold buffers: endpoints on an added cell, the scan input that an added
# register now drives, and the D pin of a rewired register. Each endpoint under the release's
# routed hold target of 10 ps gets a chain of RVT buffers ahead of it, one for every 8 ps missing,
# about the delay of one at FF. Start endpoints keep what release 1.2's repair gave them.
set hold_target_ps 10
set buffer_ps 8
set added [dict create]
set rewired [dict create]
set list [open $::env(RESULTS_DIR)/eco_cells.txt]
foreach line [split [read $list] "\n"] {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    added { dict set added [string map {\\ {}} [lindex $fields 1]] 1 }
    rewired { dict set rewired [string map {\\ {}} [lindex $fields 1]] 1 }
    scan { dict set rewired [lindex $fields 6] 1 }
  }
}
close $list

set ends [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $hold_target_ps] {
  set pin [$path pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [string map {\\ {}} [$inst getName]]
  set port [get_property $pin lib_pin_name]
  if { ![dict exists $added $name] && !([dict exists $rewired $name] && $port in {D SI}) } {
    continue
  }
  set slack [sta::format_time [$path slack] 3]
  set key [get_full_name $pin]
  if { ![dict exists $ends $key] || $slack < [dict get $ends $key] } {
    dict set ends $key $slack
  }
}

set list [open $::env(RESULTS_DIR)/eco_4_hold.txt w]
set count 0
foreach key [lsort [dict keys $ends]] {
  set slack [dict get $ends $key]
  set chain [expr { int(ceil(($hold_target_ps - $slack) / double($buffer_ps))) }]
  utl::info FLW 764 "$key: hold [format %.1f $slack] ps, $chain buffers."
  set load $key
  for { set k 0 } { $k < $chain } { incr k } {
    set name "eco_hold_$count"
    puts $list [list $name BUFx2_ASAP7_75t_R [list $load]]
    set load $name/A
    incr count
  }
}
close $list
utl::info FLW 765 "[dict size $ends] endpoints of the patch under $hold_target_ps ps take $count hold buffers."

exec {*}$::env(OPENROAD_CMD) -no_splash [file dirname [info script]]/hold_apply.tcl >@ stdout 2>@ stderr
