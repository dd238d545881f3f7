# Dhahran-DIT placement
source flow/settings.tcl
source flow/tech.tcl

open_checkpoint $build_dir/4_pdn.odb
read_sdc constraints/$design_name.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Global placement, timing driven
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
puts "place: worst setup slack after global placement [format %.1f [sta::worst_slack -max]] ps"

# Stitch the scan chains by location
set scan_step stitch
source flow/scan.tcl
estimate_parasitics -placement

# Buffer ports and repair slew, capacitance and fanout
if {$place_repair_design} {
  # Case analysis hides the scan enable and test mode trees from repair, so lift it while repairing
  set test_ports [get_ports [list $scan_enable_port test_mode]]
  unset_case_analysis $test_ports
  buffer_ports
  repair_design
  set_case_analysis 0 $test_ports
}

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Count instances and area
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set placed_area 0.0
set counts [dict create cells 0 taps 0 macros 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
}

# Report placement and timing
set report [open $build_dir/5_place.report.txt w]
foreach channel [list stdout $report] {
  puts $channel "place: [llength [$block getInsts]] placed instances ([dict get $counts cells] cells, [dict get $counts taps] taps, [dict get $counts macros] macros)"
  puts $channel "place: utilization [format %.2f [expr {100 * $placed_area / $core_area}]]% of [format %.1f $core_area] um2, SLVT [format %.1f [expr {100.0 * [dict get $counts slvt] / [llength [$block getInsts]]}]]% of instances"
  puts $channel "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
}
close $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build_dir/5_place.odb
