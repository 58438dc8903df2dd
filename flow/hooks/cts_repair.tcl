# SRAM CLOCKS
# Each SRAM takes the leaf net of the nearest register that shared its clock before the tree.
foreach entry $::sram_clocks {
  lassign $entry inst siblings
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 0
  foreach sibling $siblings {
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if { $nearest eq "" || $distance < $best } {
      set nearest $sibling
      set best $distance
    }
  }
  $pin connect [[$nearest findITerm CLK] getNet]
}

# PORT BUDGETS
# The port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
