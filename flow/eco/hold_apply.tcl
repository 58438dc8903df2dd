source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_routed.odb eco_start.sdc
set block [ord::get_db_block]

# BUFFERS
# A buffer goes in once the buffers among its loads are in, so chains come out as repair made them.
set pending {}
set list [open $::env(RESULTS_DIR)/eco_4_hold.txt]
foreach line [split [string trim [read $list]] "\n"] {
  if { $line ne "" } {
    lappend pending $line
  }
}
close $list
set names [dict create]
foreach entry $pending {
  dict set names [lindex $entry 0] 1
}

# insert_buffer may append a number to the name it is given, so each buffer's own name is kept.
set inserted {}
set actual [dict create]
while { [llength $pending] } {
  set waiting {}
  foreach entry $pending {
    lassign $entry name master loads
    set ready 1
    set pins {}
    foreach load $loads {
      lassign [split $load /] load_inst load_pin
      if { [dict exists $names $load_inst] } {
        if { ![dict exists $actual $load_inst] } {
          set ready 0
          break
        }
        set load "[dict get $actual $load_inst]/$load_pin"
      }
      lappend pins [get_pins $load]
    }
    if { !$ready } {
      lappend waiting $entry
      continue
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    insert_buffer -load_pins $pins -buffer_cell $master -buffer_name $name -net_name ${name}_net
    foreach inst [$block getInsts] {
      if { ![dict exists $before [$inst getName]] } {
        dict set actual $name [$inst getName]
        lappend inserted [$inst getName]
      }
    }
  }
  if { [llength $waiting] == [llength $pending] } {
    utl::error FLW 762 "Hold buffers [join $waiting { }] wait on each other."
  }
  set pending $waiting
}

# HAND-OVER
# The buffered database goes to the ECO's placement and routing steps again, in a variant folder of
# its own, with the buffers as the added cells and their nets as the changed nets.
set out $::env(ECO_HOLD_DIR)
file mkdir $out
set cells [open $out/eco_cells.txt w]
set nets [dict create]
foreach name $inserted {
  set inst [$block findInst $name]
  puts $cells "added $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
}
close $cells
set list [open $out/eco_nets.txt w]
puts -nonewline $list [join [dict keys $nets] "\n"]
close $list
# The fill of the first ECO placement goes too. The placement step puts the start fill back where
# no buffer stands and fills the gaps afresh.
foreach inst [$block getInsts] {
  if { [string match ECO_FILLER_* [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $out/eco_start.sdc
odb::write_db [ord::get_db] $out/eco_1_patched.odb
utl::info FLW 763 "Inserted [llength $inserted] hold buffers on [dict size $nets] nets."
