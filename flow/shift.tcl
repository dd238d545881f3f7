# Dhahran-DIT shift-mode hold repair
source flow/settings.tcl
source flow/tech.tcl

open_corner_checkpoint $build_dir/6_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design_name.shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Free the scan enable while repairing
# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, which would leave its registers out of the repair.
unset_case_analysis [get_ports $scan_enable_port]

estimate_parasitics -placement
puts "shift: before repair, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair hold on the chains at both corners
repair_hold $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift: after repair, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 1 -digits 1

write_db $build_dir/6_2_shift.odb
