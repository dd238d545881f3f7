# Dhahran-DIT finishing
source flow/settings.tcl
source flow/tech.tcl
source flow/extract.tcl

open_corner_checkpoint $build_dir/6_5_eco_shift.odb
set block [ord::get_db_block]

# Fill every row gap, with fill of each threshold flavour that the rows may hold: the placer
# fills beside a cell with fill of its own implant, and the ECO stage may swap cells to RVT
set fill_masters {}
foreach vt $lib_vt_list {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _[dict get $vt_tags $vt]]
  }
}
filler_placement $fill_masters
check_placement -verbose

# Connect supplies, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Count cells and area, fill and taps apart
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {[$master isFiller]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    incr cell_count
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "finish: %d cells of %.1f um2, utilization %.2f%% of %.1f um2" $cell_count [dict get $areas cells] [expr {100 * $used / $core_area}] $core_area]

# Time the func mode on extracted parasitics, as sign-off does
extract_tile $build_dir/6_final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design_name.func.sdc
set report [open $build_dir/6_final.report.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "finish: %d cells of %.1f um2, utilization %.2f%%" $cell_count [dict get $areas cells] [expr {100 * $used / $core_area}]]
  foreach corner [dict keys $timing_corners] {
    puts $channel [format "finish: func %s corner, setup %.1f ps, total %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}
close $report
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
