# Dhahran-DIT engineering change on the routed database
# One mode a stage and three sessions a mode (ECO_STEP): extract, repair, check. Extraction re-encodes
# the wires in memory, and a database written after it loses its 3 nm jogs (route-3), so no session
# that extracts ever writes the database. The repair reads the extracted parasitics as SPEF instead.
source flow/settings.tcl
source flow/tech.tcl
source flow/extract.tcl

set mode $::env(ECO_MODE)
set step $::env(ECO_STEP)
set input [dict get {func 6_4_route shift 6_5_eco_func} $mode]
set output 6_5_eco_$mode
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set ::clock_tree_built 1

# Measure one mode: setup, hold and the slew and capacitance misses over every corner
proc measure {mode} {
  read_sdc constraints/$::design_name.$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports $::scan_enable_port]
  }
  return [figures $mode]
}

# The figures of the loaded mode as the timer holds them now
proc figures {mode} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s mode, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $mode $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

# The slower twin of a standard cell, of the same footprint and pins: SLVT to LVT, LVT to RVT
proc slower_twin {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      set twin [string range $master_name 0 end-[string length $from]]$to
      set cells [get_lib_cells -quiet */$twin]
      return [expr {[llength $cells] ? [lindex $cells 0] : ""}]
    }
  }
  return ""
}

# The combinational cells of a hold path, from its endpoint back to the launching register
# (path ends hold their slack in seconds, the commands take and give ps)
proc hold_path_cells {path_end} {
  set outputs {}
  set launched 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      set launched 1
      break
    }
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend outputs $pin
    }
  }
  # The last output before the register's clock pin is the register's own
  if {$launched} {
    set outputs [lrange $outputs 0 end-1]
  }
  return [lmap pin $outputs { get_cells -of_objects $pin }]
}

# Swap combinational cells on the hold paths under the target to their slower twins, one at a
# time, keeping a swap only where the path gains, the tile's worst setup stays at or above
# setup_floor and no slew or capacitance miss appears. A twin has the footprint and the pins of
# the cell that it replaces, so the routing stays as it is.
proc swap_for_hold {mode target setup_floor} {
  set swapped {}
  set tried [dict create]
  for {set round 1} {$round <= $::eco_swap_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count $::eco_swap_paths -endpoint_path_count 1 -sort_by_slack]
    set gained 0
    foreach path_end $ends {
      set endpoint [[$path_end vertex] pin]
      set slack [expr {[$path_end slack] * 1e12}]
      foreach cell [hold_path_cells $path_end] {
        set name [get_full_name $cell]
        if {[dict exists $tried $name] || $slack >= $target} {
          continue
        }
        dict set tried $name 1
        set master [get_property $cell ref_name]
        set twin [slower_twin $master]
        if {$twin eq ""} {
          continue
        }
        replace_cell $cell $twin
        set after [expr {[[lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack] * 1e12}]
        set setup [sta::worst_slack -max]
        if {$after > $slack && $setup >= $setup_floor && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]} {
          puts [format "eco: %s from %s to %s, hold at %s from %.1f to %.1f ps, worst setup %.1f ps" \
            $name $master [get_name $twin] [get_full_name $endpoint] $slack $after $setup]
          lappend swapped $name
          set slack $after
          incr gained
        } else {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  puts "eco: $mode mode, [llength $swapped] cells swapped to a slower threshold flavour"
  return $swapped
}

# Extract the input and write its parasitics
if {$step eq "extract"} {
  read_db $build_dir/$input.odb
  extract_tile $build_dir/$output.before.spef
  exit
}

# Check the output: every net with two pins or more has wires, and the router left no violation
if {$step eq "check"} {
  open_corner_checkpoint $build_dir/$output.odb
  set unrouted {}
  set checked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr checked
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "eco: $mode mode, $checked nets checked, [llength $unrouted] without wires"
  if {$checked == 0 || [llength $unrouted]} {
    puts "eco: FAIL nets without wires: [lrange $unrouted 0 19]"
    exit 1
  }
  if {[file exists $build_dir/$output.drc.rpt]} {
    set channel [open $build_dir/$output.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "eco: $mode mode, $violations router violations"
    if {$violations} {
      puts "eco: FAIL the detailed route left $violations violations, see $build_dir/$output.drc.rpt"
      exit 1
    }
  }

  # Time the output on its own extraction
  extract_tile $build_dir/$output.after.spef
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $build_dir/$output.after.spef
  }
  measure $mode
  exit
}

# Repair on the extracted parasitics
file delete -force $build_dir/$output.drc.rpt
open_corner_checkpoint $build_dir/$input.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/$output.before.spef
}
lassign [measure $mode] setup hold slews caps

# Pass a database without misses on as the input file itself
if {$hold >= 0 && !$slews && !$caps} {
  puts "eco: $mode mode, no miss to repair"
  file copy -force $build_dir/$input.odb $build_dir/$output.odb
  exit
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -digits 1

# Mend hold first by swapping cells on the failing paths to a slower threshold flavour, which keeps
# every wire. Route-5's one miss, -1.6 ps on a scan hop, had two LVT wire buffers on its path.
if {$hold < 0 && !$slews && !$caps} {
  set swapped [swap_for_hold $mode $eco_hold_margin [expr {min($setup, $eco_swap_setup_floor)}]]
  lassign [figures $mode] setup hold slews caps
  if {$hold >= 0 && !$slews && !$caps} {
    report_checks -path_delay min -group_path_count 3 -digits 1
    write_db $build_dir/$output.odb
    exit
  }
}

# Otherwise insert cells and reroute in place. On route-3's, route-4's and route-5's databases
# this detailed route left 179, 6 and 8 violations around rerouted scan-enable nets.

# Lock every placed cell, so that legalization moves only the new ones
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Resize and buffer for slew and capacitance, then add hold delay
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

# Collect the nets on new, resized or moved cells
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

# Widen the set to every signal net on the cells that the changed nets touch, and on the cells
# beside a new or resized one. Route-3's first try kept those wires, and the router then left 179
# shorts and spacing faults at the pins of the pair select cells in the bank channel.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($eco_reroute_reach_um * $dbu)}]
set windows {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
dict for {name net} $changed_nets {
  foreach iterm [$net getITerms] {
    dict set touched [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      dict set touched [$inst getName] 1
      break
    }
  }
}
set rerouted $changed_nets
foreach name [dict keys $touched] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set clocked 0
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      dict set rerouted [$net getName] $net
    }
  }
}
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $changed_nets] nets changed, [dict size $rerouted] nets to route again"

# Route only those nets again, on guides from the incremental global route
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_thread_count $drt_thread_count

# Route again where a pin lost its access point to a new neighbour's wires
# The router stops with DRT-1231 on such a pin (route-3, an untouched register's SE pin). Removing
# the wires of that pin's net lets the router choose the access point afresh.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $drt_end_iteration -output_drc $build_dir/$output.drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt >= $eco_route_attempts || ![llength $pins]} {
    puts "eco: FAIL detailed routing stopped: $message"
    exit 1
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $slash+1 end]]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: FAIL no net on pin $pin"
      exit 1
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: route attempt $attempt stopped at $pin, its net [[$iterm getNet] getName] is routed again"
  }
}
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
set_thread_count $thread_count
write_db $build_dir/$output.odb
