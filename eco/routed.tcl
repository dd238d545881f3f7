# Check that every net in the repair lists has a route in the repair stage's output database
# ECO_ROUTED_DB is the database, ECO_ROUTED_LISTS the lists that eco/repair.tcl wrote, one net name
# a line. A list that cannot be read, a net that the database lacks and a net without a wire fail;
# the first ten failures are printed, and their count.
set failures 0
proc fail {message} {
  if {[incr ::failures] <= 10} {
    puts "eco_routed: FAIL $message"
  }
}

read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]
set lists $::env(ECO_ROUTED_LISTS)
if {[llength $lists] == 0} {
  puts "eco_routed: FAIL no repair list given"
  exit 1
}
set names {}
foreach list_file $lists {
  if {![file readable $list_file]} {
    fail "cannot read $list_file"
    continue
  }
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
}
set routed 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$name is not in [file tail $::env(ECO_ROUTED_DB)]"
  } elseif {[$net getWire] eq "NULL"} {
    fail "$name has no route in [file tail $::env(ECO_ROUTED_DB)]"
  } else {
    incr routed
  }
}
if {$failures} {
  puts "eco_routed: FAIL $failures of [dict size $names] listed nets, from [llength $lists] lists"
  exit 1
}
puts "eco_routed: PASS $routed listed nets routed, from [llength $lists] lists"
