# Release 2.0 scan-hop hold at global route
# Release 1.0's global route repairs func mode alone, where scan_en is held at 0, so a scan hop
# between two clock leaves keeps only the margin of the shift stage at placement. This session
# repairs shift-mode hold on the routed estimate with a larger margin. The D pins are taken out of
# the repair, in this session only, so that func paths keep what the func repair gave them.
source flow/settings.tcl
source flow/tech.tcl

open_corner_checkpoint $build_dir/6_3_grt.odb
set ::clock_tree_built 1
read_sdc constraints/$design_name.shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
unset_case_analysis [get_ports $scan_enable_port]

# Leave the D pins to the func repair
set data_pins [get_pins -quiet */D]
if {[llength $data_pins] == 0} {
  error "grt_scan: no register D pin found"
}
set_false_path -hold -to $data_pins

# Repair the scan hops on the guides, rerouting what moved
estimate_parasitics -global_routing
puts "grt_scan: before repair, shift hold [format %.1f [sta::worst_slack -min]] ps, margin $grt_scan_hold_margin ps"
global_route -start_incremental
repair_hold $grt_scan_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/6_3_grt.congestion_scan.rpt

# Report shift hold at both corners
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "grt_scan: $corner corner, shift hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}
report_checks -path_delay min -group_path_count 1 -digits 1

write_db $build_dir/6_3_grt.odb
