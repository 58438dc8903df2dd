set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 201 "The design has no scan_en port."
}
set scan_en [$scan_en_port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

proc drop_dead_tie { net } {
  if { $net == "NULL" } {
    return
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    if { $driver != "" && [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# FLIP-FLOPS
# SDFH has the pins of DFFHQN plus SE and SI, and odb swaps only masters with equal pins, so
# each flop is rebuilt under its own name. SI loops back to the flop's own QN until stitching.
set swapped 0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && ![string match ICG* $master] } {
      dict incr other $master
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    utl::error FLW 202 "No scan flop SDFHx${drive}_ASAP7_75t_$vt for $master."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]

  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CLOCK GATES
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test [$inst findITerm SE]
  set old [$test getNet]
  if { $old != $scan_en } {
    $test disconnect
    $test connect $scan_en
    drop_dead_tie $old
  }
  incr gates
}

utl::info FLW 203 "Scan swap: $swapped flops to SDFH, $gates clock gates on scan_en."
dict for {master count} $other {
  utl::warn FLW 204 "$count $master without a scan twin stay out of the chains."
}
