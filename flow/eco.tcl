# Dhahran-DIT engineering change on the routed database, one mode a run
# Times the routed tile on extracted parasitics in one mode, and repairs what is left (hold, slew,
# capacitance) with new and resized cells only: the cells already placed stay where they are, and only
# the nets whose pins change are routed again. With nothing to repair, the database passes unchanged.
# Each mode has a session of its own, since a second SDC read into a session adds to the first.
source flow/settings.tcl
source flow/tech.tcl

set mode $::env(ECO_MODE)
set input [dict get {func 6_4_route shift 6_5_eco_func} $mode]
set output 6_5_eco_$mode
# A larger margin from the environment exercises the repair on a clean database
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
open_corner_checkpoint $build_dir/$input.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Extract, and load the parasitics at each corner
proc load_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner [dict keys $::timing_corners] {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}
define_process_corner -ext_model_index 0 extracted
load_extracted $output.before

# Measure one mode: worst hold and the count of slew and capacitance misses at each corner
set ::clock_tree_built 1
proc measure {mode} {
  read_sdc constraints/$::design_name.$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports $::scan_enable_port]
  }
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s mode, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $mode $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

lassign [measure $mode] setup hold slews caps
# Extraction rewrites the wires' encoding in the database, so an unchanged database is passed on as the
# input file itself: written after extraction, route-3's lost its 3 nm jogs and broke DRC, LVS and routing.
if {$hold >= $eco_hold_margin && !$slews && !$caps} {
  puts "eco: $mode mode, nothing to repair"
  file copy -force $build_dir/$input.odb $build_dir/$output.odb
  exit
}

# The repair below is off until it is proven: tried on route-2's database, the incremental detailed
# route rerouted the whole tile and reported broken connectivity on 8,137 nets. The misses are then
# only reported, and the database passes unchanged.
if {!$eco_repair} {
  puts "eco: $mode mode, misses left unrepaired (eco_repair is 0)"
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -violators
  file copy -force $build_dir/$input.odb $build_dir/$output.odb
  exit
}

# Lock every placed cell, so that legalization moves only the new ones
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set delay_cells [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $repair_max_buffer_percent -max_utilization $repair_max_utilization
set_dont_use $delay_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Reroute every net on a new or resized cell
set changed_nets {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $changed_nets] nets to route again"
global_route -end_incremental
set_thread_count $drt_thread_count
detailed_route -droute_end_iter $drt_end_iteration -output_drc $build_dir/$output.drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
set_thread_count $thread_count

# Time the result
load_extracted $output.after
measure $mode
write_db $build_dir/$output.odb
