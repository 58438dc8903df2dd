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
# Only the patch may take hold buffers. Every start cell and every net outside the patch is
# untouchable, so repair buffers the patch's own nets: the new scan links and the short paths
# into the added registers. The margin is the functional one of the flow.
set patch_nets [dict create]
set list [open $::env(RESULTS_DIR)/eco_nets.txt]
foreach name [split [read $list] "\n"] {
  if { $name ne "" } {
    dict set patch_nets $name 1
  }
}
close $list
set added [dict create]
set list [open $::env(RESULTS_DIR)/eco_cells.txt]
foreach line [split [read $list] "\n"] {
  set fields [split $line " "]
  if { [lindex $fields 0] eq "added" } {
    dict set added [lindex $fields 1] 1
  }
}
close $list
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if { ![dict exists $added [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![dict exists $patch_nets [$net getName]] } {
    $net setDoNotTouch 1
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
report_state "After hold repair"

# The buffers are written as the load pins that each drives, to be inserted again in a session
# that has not extracted this database.
set list [open $::env(RESULTS_DIR)/eco_4_hold.txt w]
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $list [list [$inst getName] [[$inst getMaster] getName] $loads]
}
close $list

exec {*}$::env(OPENROAD_CMD) -no_splash [file dirname [info script]]/hold_apply.tcl >@ stdout 2>@ stderr
