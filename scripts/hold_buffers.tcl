# Hold buffers of a database, by what they feed: the repair step names them hold*. Each one's fanout
# is followed through buffers (BUF*, HB*) to the pins that end it; a hold buffer is on a scan link
# when all of those are scan inputs (SI) of flops or scan output ports, functional when none is,
# and mixed otherwise.
#
#   DB=build/flow/results/asap7/sylph_ce/base/6_final.odb openroad -exit -no_splash scripts/hold_buffers.tcl
#
# A measurement for the run records.

read_db $::env(DB)
set block [ord::get_db_block]

proc is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] }]
}

# The end pins below a net, through buffers: "scan" or "other" for each.
proc ends { net } {
  if { [dict exists $::ends_of [$net getName]] } {
    return [dict get $::ends_of [$net getName]]
  }
  set kinds {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend kinds {*}[ends [$out getNet]]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "SI" } {
      lappend kinds scan
    } else {
      lappend kinds other
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend kinds [expr { [string match scan_* [$bterm getName]] ? "scan" : "other" }]
    }
  }
  set kinds [lsort -unique $kinds]
  dict set ::ends_of [$net getName] $kinds
  return $kinds
}

set ::ends_of [dict create]
set count [dict create scan 0 functional 0 mixed 0 unloaded 0]
set total 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] || ![is_buffer $inst] } {
    continue
  }
  incr total
  set kinds {}
  foreach out [$inst getITerms] {
    if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
      lappend kinds {*}[ends [$out getNet]]
    }
  }
  set kinds [lsort -unique $kinds]
  if { $kinds eq "scan" } {
    dict incr count scan
  } elseif { $kinds eq "other" } {
    dict incr count functional
  } elseif { [llength $kinds] == 0 } {
    dict incr count unloaded
  } else {
    dict incr count mixed
  }
}
if { $total == 0 } {
  error "No hold buffer (hold*) in $::env(DB)."
}
puts [format "hold buffers %d: on scan links %d (%.1f%%), functional %d, mixed %d, unloaded %d" $total \
  [dict get $count scan] [expr { 100.0 * [dict get $count scan] / $total }] [dict get $count functional] \
  [dict get $count mixed] [dict get $count unloaded]]
