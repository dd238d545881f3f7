# Dhahran-DIT global route
source flow/settings.tcl
source flow/tech.tcl

open_corner_checkpoint $build_dir/6_2_shift.odb
set ::clock_tree_built 1
read_sdc constraints/$design_name.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Leave room on each layer for the detailed router
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report congestion
global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $build_dir/6_3_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: before repair, setup [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair on the routed estimate, rerouting what moved
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_max_utilization
repair_hold $grt_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/6_3_grt.congestion_incremental.rpt

# Report timing on the final guides
estimate_parasitics -global_routing
puts "grt: after repair, setup [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
foreach corner {slow fast} {
  puts "grt: $corner corner, setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

write_db $build_dir/6_3_grt.odb
