read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}

# CONSTRAINTS
# The SDC places the port budgets at the built tree's mean arrival only with this flag set.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
if {$::env(VIEWS_SPEF) eq ""} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEWS_SPEF)
}

# MODEL
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name sylph_ce_$corner -cell_name sylph_ce $::env(VIEWS_DIR)/sylph_ce_$corner.lib

# REFERENCE
# The check holds the model against the timer's own arrival at est_valid, taken as the model was
# made: without derates and port loads.
unset_timing_derate
set_load 0 [all_outputs]
report_checks -to [get_ports est_valid] -format full_clock
set vertex [lindex [[sta::get_port_pin_error port [get_ports est_valid]] vertices] 0]
set reference [open $::env(VIEWS_DIR)/run/sylph_ce_$corner.arrival w]
foreach edge {rise fall} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  puts $reference "est_valid $edge [sta::time_sta_ui [$path arrival]]"
}
close $reference
