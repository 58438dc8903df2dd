set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# {pin {capacitance C tables {{rise|fall index values} ...}}} for every clocked output of a model.
proc clock_to_output {file} {
  set channel [open $file]
  set outputs {}
  set pin ""
  set clocked 0
  set table ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> capacitance] && $pin ne ""} {
      dict set outputs $pin capacitance $capacitance
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
    } elseif {[regexp {timing_type : (rising|falling)_edge;} $line]} {
      set clocked 1
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
      set index {}
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
      dict update outputs $pin entry {
        dict lappend entry tables [list $table $index [split [string map {" " ""} $numbers] ,]]
      }
      set table ""
    }
  }
  close $channel
  return [dict filter $outputs script {pin entry} {dict exists $entry tables}]
}

# A table's value at load, linear between and beyond its points as in the timer.
proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# PORTS
read_db $::env(VIEWS_ODB)
set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
puts "block ports: [llength $ports]"

# ABSTRACT
read_lef -library $views/sylph_ce.lef
set master [[ord::get_db] findMaster sylph_ce]
if {$master eq "NULL"} {
  fail "sylph_ce.lef has no macro sylph_ce"
} else {
  set pins [lmap mterm [$master getMTerms] {$mterm getName}]
  foreach port $ports {
    if {$port ni $pins} {
      fail "sylph_ce.lef has no pin $port"
    }
  }
  if {[llength $pins] != [llength $ports]} {
    fail "sylph_ce.lef has [llength $pins] pins for [llength $ports] ports"
  }
}

# TIMING MODELS
foreach corner $corners {
  set file $views/sylph_ce_$corner.lib
  if {[catch {read_liberty $file} message]} {
    fail "sylph_ce_$corner.lib does not parse: $message"
    continue
  }
  set library [sta::find_liberty sylph_ce_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell sylph_ce]}]
  if {$cell eq "NULL"} {
    fail "sylph_ce_$corner.lib has no cell sylph_ce in a library sylph_ce_$corner"
    continue
  }
  set missing {}
  foreach port $ports {
    if {[$cell find_liberty_port $port] eq "NULL"} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    fail "sylph_ce_$corner.lib lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  set count 0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        $members next
        incr count
      }
      $members finish
    } else {
      incr count
    }
  }
  $iterator finish
  if {$count != [llength $ports]} {
    fail "sylph_ce_$corner.lib has $count ports for [llength $ports]"
  }
}

# CLOCK TO OUTPUT
# A model written with several corners loaded takes the latest arrival over all of them, so the
# fast model would carry the slow clock-to-output and hide hold at the top. Each model is held to
# the arrival at est_valid that its own session's timer reported, at the pin's load in the model.
set models {}
foreach corner $corners {
  if {[catch {clock_to_output $views/sylph_ce_$corner.lib} outputs]} {
    fail "sylph_ce_$corner.lib cannot be read: $outputs"
    set outputs {}
  }
  dict set models $corner $outputs
  if {![dict exists $outputs est_valid]} {
    fail "sylph_ce_$corner.lib has no clock-to-output arc on est_valid"
    continue
  }
  set arrivals {}
  if {[catch {open $views/run/sylph_ce_$corner.arrival} channel]} {
    fail "no timer arrival for the $corner corner: $channel"
    continue
  }
  while {[gets $channel line] >= 0} {
    dict set arrivals {*}[lrange $line 1 2]
  }
  close $channel
  set load [dict get $outputs est_valid capacitance]
  foreach table [dict get $outputs est_valid tables] {
    lassign $table edge index values
    set model [table_value $index $values $load]
    set timer [dict get $arrivals $edge]
    puts [format "est_valid %s %s clock-to-output: model %.2f ps, timer %.2f ps" $corner $edge $model $timer]
    if {abs($model - $timer) > 0.5} {
      fail [format "sylph_ce_%s.lib gives est_valid %s %.2f ps, its timer %.2f ps" $corner $edge $model $timer]
    }
  }
}

# SLOW AGAINST FAST
if {"slow" ni $corners || "fast" ni $corners} {
  fail "no slow and fast corner to compare"
} else {
  set slow [dict get $models slow]
  set fast [dict get $models fast]
  set compared 0
  foreach pin [lsort -unique [concat [dict keys $slow] [dict keys $fast]]] {
    if {![dict exists $slow $pin] || ![dict exists $fast $pin]} {
      fail "$pin has a clock-to-output arc in one model only"
      continue
    }
    set slow_values [concat {*}[lmap table [dict get $slow $pin tables] {lindex $table 2}]]
    set fast_values [concat {*}[lmap table [dict get $fast $pin tables] {lindex $table 2}]]
    if {[llength $slow_values] != [llength $fast_values]} {
      fail "$pin has clock-to-output tables of different sizes"
      continue
    }
    foreach slow_delay $slow_values fast_delay $fast_values {
      if {$fast_delay >= $slow_delay} {
        fail "$pin clock-to-output is $fast_delay ps fast against $slow_delay ps slow"
        break
      }
    }
    incr compared
  }
  puts "clocked outputs faster at fast than at slow: $compared"
}

# NETLISTS AND PARASITICS
foreach {file pattern} {sylph_ce.v {module sylph_ce\s*\(} sylph_ce_pg.v {inout VDD;}} {
  if {[catch {open $views/$file} channel]} {
    fail "$file cannot be read: $channel"
    continue
  }
  set head [read $channel 200000]
  close $channel
  if {![regexp $pattern $head]} {
    fail "$file does not match '$pattern'"
  }
}
if {$::env(VIEWS_SPEF) eq ""} {
  puts "SPEF not checked: parasitics estimated from placement"
} else {
  foreach corner $corners {
    if {[catch {open $views/sylph_ce_$corner.spef} channel]} {
      fail "sylph_ce_$corner.spef cannot be read: $channel"
      continue
    }
    set head [read $channel 2000]
    close $channel
    if {![regexp {^\*SPEF} $head] || ![regexp {\*DESIGN "sylph_ce"} $head]} {
      fail "sylph_ce_$corner.spef has no SPEF header for sylph_ce"
    }
  }
}

if {$failures} {
  puts "VIEWS FAIL ($failures)"
  exit 1
}
puts "VIEWS PASS"
