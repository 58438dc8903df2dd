read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# NETLIST
# Taps, fillers and decaps have no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# STITCHED LENGTHS
# Scan pins and gates reached from a net, through buffers and inverters that hold repair may
# have put on the link.
proc scan_loads { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      lappend found $inst
      continue
    }
    if { [string match scan_out_gate_* [$inst getName]] } {
      lappend found $inst
      continue
    }
    set master [$inst getMaster]
    if { $depth == 0 || [$master isSequential] } {
      continue
    }
    set inputs 0
    set output ""
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] } {
        incr inputs
      } elseif { [$other isOutputSignal] } {
        set output [$other getNet]
      }
    }
    if { $inputs == 1 && $output != "" && $output != "NULL" } {
      lappend found {*}[scan_loads $output [expr {$depth - 1}]]
    }
  }
  return $found
}

# A chain whose links fork, loop or end at another chain's gate gets 0 (not known).
proc stitched_length { index } {
  set block [ord::get_db_block]
  set gate [$block findInst scan_in_gate_$index]
  if { $gate == "NULL" } {
    return 0
  }
  set net [[$gate findITerm Y] getNet]
  set length 0
  while { $length <= 10000 } {
    set loads [scan_loads $net 64]
    if { [llength $loads] != 1 } {
      return 0
    }
    set inst [lindex $loads 0]
    if { [string match scan_out_gate_* [$inst getName]] } {
      return [expr {[$inst getName] == "scan_out_gate_$index" ? $length : 0}]
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

set out [open $::env(SCAN_LENGTHS) w]
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
  puts $out [format %x [stitched_length $index]]
}
close $out
