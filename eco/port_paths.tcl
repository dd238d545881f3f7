# Worst setup of the ready port paths of a routed database
# Reads PORTS_DB and PORTS_SPEF and writes the worst setup slack from each ready port to
# PORTS_OUTPUT, at the SS corner in func mode.
source flow/settings.tcl
source flow/tech.tcl

suppress_message STA 1212
foreach lib [concat [cell_libs $lib_vt_list SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(PORTS_DB)
read_spef $::env(PORTS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$design_name.func.sdc

set report [open $::env(PORTS_OUTPUT) w]
puts $report "# port worst_setup_ps endpoint (eco/port_paths.tcl, SS, func)"
foreach port {grad_out_ready pack_out_ready} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "port_paths: FAIL no timed path from $port"
    exit 1
  }
  set path [lindex $paths 0]
  set line [format "%s %.2f %s" $port [expr {[$path slack] * 1e12}] [get_full_name [[$path vertex] pin]]]
  puts $report $line
  puts "port_paths: $line"
}
close $report
