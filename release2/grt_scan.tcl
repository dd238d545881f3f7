# Release 2.0 scan-hop hold at global route
# Release 1.0's global route repairs func mode alone, where scan_en is held at 0, so a scan hop
# between two clock leaves keeps only the margin of the shift stage at placement, and routing moves
# the two leaves apart by up to about 15 ps (runs/route-6, runs/eco-5). This session repairs
# shift-mode hold of those hops alone on the routed estimate with a larger margin. The D pins and
# the hops within one leaf are taken out of the repair, in this session only: a first form of the
# stage that repaired every scan hop to 20 ps took 10,680 buffers.
source flow/settings.tcl
source flow/tech.tcl

open_corner_checkpoint $build_dir/6_3_grt.odb
set ::clock_tree_built 1
read_sdc constraints/$design_name.shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
unset_case_analysis [get_ports $scan_enable_port]

# Leave the registers' D pins to the func repair
set block [ord::get_db_block]
set data_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
    lappend data_pins [sta::find_pin "[$inst getName]/D"]
  }
}
if {[llength $data_pins] == 0} {
  error "grt_scan: no register D pin found"
}
set_false_path -hold -to $data_pins

# Find the register or port that drives a pin, through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Leave the hops within one clock leaf to the shift stage
set leaf_hops {}
set cross_hops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    error "grt_scan: no driver found for [$inst getName]/SI"
  }
  if {$source ne "port" && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    lappend leaf_hops [sta::find_pin "[$inst getName]/SI"]
  } else {
    incr cross_hops
  }
}
puts "grt_scan: [llength $leaf_hops] scan hops within a clock leaf, $cross_hops between leaves or from a port"
if {$cross_hops == 0 || [llength $leaf_hops] == 0} {
  error "grt_scan: the scan hops were not told apart"
}
set_false_path -hold -to $leaf_hops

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
