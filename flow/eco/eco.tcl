source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Repair reads the routed wires, extracted with the kit's rules, once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# The pins and places of every net, to find afterwards the nets that the repair touched.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# REPAIR
remove_fillers
set before [net_shapes]
global_route -start_incremental

repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_shapes]
set torn 0
set added 0
dict for {name pins} $after {
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  if { [dict get $before $name] == $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
utl::info FLW 701 "The repair added $added nets, and $torn routed nets lost their wires."
global_route -end_incremental

# ROUTE
if { $added > 0 || $torn > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
if { ![design_is_routed] } {
  error "The ECO left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_4_eco.odb
