# Clock nets of a placed or routed database, one line a net: the driver, its loads, the longest
# driver-to-load distance, the loads' half-perimeter, the driver's distance from the loads' centre,
# and the worst slew at any load and at a register load, at TT on placement parasitics, with the
# clock wires estimated on M5 as in the flow.
#
#   DB=build/flow/results/asap7/sylph_ce/base/4_cts.odb SDC=build/flow/results/asap7/sylph_ce/base/4_cts.sdc \
#   OUT=build/clock_leaves.txt openroad -exit -no_splash scripts/clock_leaves.tcl
#
# With PINS set, it also writes every register clock pin whose slew exceeds PIN_SLEW_PS (default
# 50 ps) to that file, one line a pin: the pin, its slew, the net and whether the net is a leaf (it drives
# no tree buffer) or a branch (it also drives tree or balance buffers).
#
# A measurement for the run records; sign-off's clocks check judges the routed slew.

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $libdir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeram_256x64.lib
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set pin_limit [expr { [info exists ::env(PIN_SLEW_PS)] ? $::env(PIN_SLEW_PS) : 50.0 }]
set pin_lines {}
puts $out "net driver master loads longest_um half_perimeter_um off_centre_um slew_ps register_slew_ps"
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set longest 0
  set x0 1e18; set x1 -1e18; set y0 1e18; set y1 -1e18
  set slew 0
  set register_slew 0
  set kind leaf
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [regexp {^(clkbuf_|delaybuf_|clock_balance_)} [$inst getName]] } {
      set kind branch
    }
  }
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set longest [expr { max($longest, (abs($x - $dx) + abs($y - $dy)) / double($dbu)) }]
    set x0 [expr { min($x0, $x) }]; set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]; set y1 [expr { max($y1, $y) }]
    set inst [$iterm getInst]
    set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if { $pin eq "" } {
      error "No timing pin for [$inst getName]/[[$iterm getMTerm] getName]."
    }
    set value [get_property $pin slew_max]
    if { $value eq "" } {
      continue
    }
    set slew [expr { max($slew, $value) }]
    if { [[$inst getMaster] isSequential] } {
      set register_slew [expr { max($register_slew, $value) }]
      if { $value > $pin_limit } {
        lappend pin_lines [list [get_full_name $pin] $value [$net getName] $kind]
      }
    }
  }
  set half_perimeter [expr { (($x1 - $x0) + ($y1 - $y0)) / double($dbu) }]
  set off_centre [expr { (abs(($x0 + $x1) / 2.0 - $dx) + abs(($y0 + $y1) / 2.0 - $dy)) / double($dbu) }]
  puts $out [format "%s %s %s %d %.1f %.1f %.1f %.1f %.1f" [$net getName] [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [llength $loads] $longest $half_perimeter $off_centre $slew $register_slew]
}
close $out
if { [info exists ::env(PINS)] } {
  set pins [open $::env(PINS) w]
  puts $pins [format "register clock pins over %.1f ps: %d" $pin_limit [llength $pin_lines]]
  foreach line [lsort -real -decreasing -index 1 $pin_lines] {
    lassign $line name value net_name kind
    puts $pins [format "%s %.1f %s %s" $name $value $net_name $kind]
  }
  close $pins
}
