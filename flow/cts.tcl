# Dhahran-DIT clock tree
source flow/settings.tcl
source flow/tech.tcl

open_corner_checkpoint $build_dir/5_place.odb
read_sdc constraints/$design_name.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock gate of each macro
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm $macro_clock_pin]
  set net [$clock_pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $macro_gate_master [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    error "cts: [$inst getName] is not clocked by its own $macro_gate_master alone"
  }
  dict set macro_gates [$inst getName] [list $gate $clock_pin]
}

# Move each gate beside its macro's clock pin, outside the halo
set core [$block getCoreArea]
dict for {name entry} $macro_gates {
  lassign $entry gate clock_pin
  set macro_box [[$clock_pin getInst] getBBox]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {int(round($floorplan_macro_halo_um * $dbu))}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
dict for {name entry} $macro_gates {
  lassign $entry gate clock_pin
  $gate setPlacementStatus FIRM
  lassign [$gate getLocation] x y
  set pin_box [$clock_pin getBBox]
  puts [format "cts: %s at (%.3f, %.3f), %.1f um from %s" [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}] $name]
}

# Build the tree at the slow corner
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure one clock's arrival at a pin, at the slow corner
proc clock_pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# Put a chain of buffers in front of a clock pin, to delay it by a given time at the slow corner
proc delay_clock_pin {inst pin clock delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set iterm [$inst findITerm $pin]
  set pin_name [$inst getName]/$pin
  set start [clock_pin_arrival $pin_name $clock]
  lassign [$inst getLocation] x y
  set count 0
  set needed 2
  while {$count < $needed} {
    set net [$iterm getNet]
    $iterm disconnect
    set name [string map {. _} [$inst getName]]_${pin}_delay_$count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [lindex $::buffer_cell 1]] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm [lindex $::buffer_cell 2]] connect $output
    $iterm connect $output
    incr count

    # Size the chain from the second buffer's delay
    # The first one also takes the pin's load off the net before it, which makes its delay no measure of the rest.
    if {$count == 1} {
      estimate_parasitics -placement
      set first [expr {[clock_pin_arrival $pin_name $clock] - $start}]
    } elseif {$count == 2} {
      estimate_parasitics -placement
      set step [expr {[clock_pin_arrival $pin_name $clock] - $start - $first}]
      set needed [expr {2 + max(0, int(round(($delay - $first - $step) / $step)))}]
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %d buffers delay %s by %.1f ps of %.1f ps" $count $pin_name [expr {[clock_pin_arrival $pin_name $clock] - $start}] $delay]
}

# Delay both inputs of the test clock mux by the gap between the AXI and the core tree
# axi_clk comes from clk outside with aligned edges, and scan_clk reaches the AXI registers through the mux too,
# so the short AXI tree must wait for the core tree in both modes. The tree builder hangs the mux's test input
# on a deep branch, so it is moved back to the clock port first.
set axi_mux [$block findInst $axi_clock_mux]
set test_clock_pin [$axi_mux findITerm B1]
$test_clock_pin disconnect
$test_clock_pin connect [[$block findBTerm $core_clock_port] getNet]
estimate_parasitics -placement
set axi_gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
delay_clock_pin $axi_mux A1 axi_clk $axi_gap
delay_clock_pin $axi_mux B1 core_clk $axi_gap
detailed_placement
estimate_parasitics -placement

# Clock the macros early by taking their gates' clocks from higher up the tree
# Each SRAM input needs 50 ps of hold, while its inputs and its read data have over 500 ps of setup
# slack after the tree, so an early macro clock saves hold buffers at no cost in setup. The tree
# builder delays the macro gates to the registers' latency; the delay buffers in front of each gate
# are bypassed up to the advance that the settings give.
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  dict for {clock times} $arrivals {
    return [sta::time_sta_ui [dict get $times slow]]
  }
  error "cts: no clock arrives at $pin_name"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc advance_macro_clock {gate advance} {
  set clock_pin [$gate findITerm CLK]
  set start [pin_arrival [$gate getName]/CLK]
  set old_net [$clock_pin getNet]
  set net $old_net
  set target ""
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input_net [[$inst findITerm A] getNet]
    if {[pin_arrival [$inst getName]/A] > $start - $advance} {
      set net $input_net
      continue
    }
    set target $input_net
    break
  }
  if {$target eq "" || $target eq $old_net} {
    puts "cts: [$gate getName] keeps its clock, no tap $advance ps earlier"
    return
  }
  $clock_pin disconnect
  $clock_pin connect $target

  # Remove the delay buffers that now drive nothing
  set removed 0
  set net $old_net
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[net_driver $net] getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  estimate_parasitics -placement
  puts [format "cts: %s clocked %.1f ps earlier at the slow corner, %d buffers removed" [$gate getName] \
    [expr {$start - [pin_arrival [$gate getName]/CLK]}] $removed]
}

estimate_parasitics -placement
dict for {name entry} $macro_gates {
  advance_macro_clock [lindex $entry 0] $cts_macro_clock_advance_ps
}

# Reorder the scan chains against the tree
set scan_step restitch
source flow/scan.tcl
estimate_parasitics -placement

# Report the macro clocks against the registers
proc report_clock_arrivals {title} {
  puts "cts: $title"
  foreach clock {core_clk axi_clk} {
    puts [format "cts:   %s mean register arrival %.1f ps slow, %.1f ps fast" $clock \
      [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  }
  dict for {name entry} $::macro_gates {
    set pin [get_pins [[[lindex $entry 1] getInst] getName]/$::macro_clock_pin]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals core_clk]} {
      set times [dict get $arrivals core_clk]
      puts [format "cts:   %-50s %.1f ps slow, %.1f ps fast" $name \
        [sta::time_sta_ui [dict get $times slow]] [sta::time_sta_ui [dict get $times fast]]]
    }
  }
}

# Take budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$design_name.func.sdc
estimate_parasitics -placement
report_clock_arrivals "after the tree"
report_clock_skew -digits 1
# Count hold endpoints below the margin by kind: scan input, data input, macro input, other
proc report_hold_profile {title margin} {
  set counts {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $margin} continue
    set name [get_full_name $pin]
    set kind [expr {[string match */SI $name] ? "scan" : [string match */D $name] ? "data" : [string match *u_macro/* $name] ? "macro" : "other"}]
    dict incr counts $kind
  }
  set text {}
  foreach kind {scan data macro other} {
    lappend text "$kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
  }
  puts "cts: $title, endpoints under $margin ps of hold: [join $text {, }]"
}
report_hold_profile "before repair" $cts_hold_margin
puts "cts: before repair, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_max_utilization
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: after repair, setup [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

write_db $build_dir/6_1_cts.odb
