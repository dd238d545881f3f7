# Clock leaf latency and slew of a routed database
# Reads LEAVES_DB, LEAVES_SPEF and the leaf nets named in LEAVES_LIST, and writes one line per
# leaf to LEAVES_OUTPUT: sinks, the earliest and latest clock arrival at its sinks and the largest
# slew there, at the SS corner in func mode.
source flow/settings.tcl
source flow/tech.tcl

set database $::env(LEAVES_DB)
set parasitics $::env(LEAVES_SPEF)
set output $::env(LEAVES_OUTPUT)

suppress_message STA 1212
foreach lib [concat [cell_libs $lib_vt_list SS] $macro_libs] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/$design_name.func.sdc

set channel [open $::env(LEAVES_LIST)]
set leaves [split [string trim [read $channel]] "\n"]
close $channel

set report [open $output w]
puts $report "# leaf sinks earliest_ps latest_ps slew_ps (eco/clock_leaves.tcl, SS, func)"
foreach leaf $leaves {
  set net [get_nets -quiet $leaf]
  if {$net eq ""} {
    puts "clock_leaves: FAIL no net $leaf in $database"
    exit 1
  }
  set arrivals {}
  set slews {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  if {![llength $arrivals]} {
    puts "clock_leaves: FAIL leaf $leaf has no sinks"
    exit 1
  }
  set line [format "%s %d %.2f %.2f %.2f" $leaf [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
  puts $report $line
  puts "clock_leaves: $line"
}
close $report
