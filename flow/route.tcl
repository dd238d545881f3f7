# Dhahran-DIT detailed route
source flow/settings.tcl
source flow/tech.tcl

read_db $build_dir/6_3_grt.odb
set_thread_count $drt_thread_count
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Route on the global guides
detailed_route -droute_end_iter $drt_end_iteration -output_drc $build_dir/6_4_route.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

write_db $build_dir/6_4_route.odb
