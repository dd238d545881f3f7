# Clock tree check by mode
source flow/settings.tcl
source flow/tech.tcl
source flow/extract.tcl

set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "routed"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$design_name.$mode.sdc"}]
set work build/checks/clocks
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "check_clocks: FAIL missing $file"
    exit 1
  }
}
if {$stage ni {placed cts routed}} {
  puts "check_clocks: FAIL unknown stage $stage, not placed, cts or routed"
  exit 1
}
file mkdir $work
open_corner_checkpoint $database
set block [ord::get_db_block]
set corners [dict keys $timing_corners]
puts "check_clocks: mode $mode, stage $stage, corners $corners, database $database"

# Record each problem, keeping the count
set faults 0
proc fault {message} {
  puts "check_clocks: FAIL $message"
  incr ::faults
}

# Utilization of the core: cells, taps and macros, fill left out
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $placed_area / (double([$core dx]) * [$core dy])}]
puts "check_clocks: utilization [format %.2f $utilization]%, limit $repair_max_utilization%"
if {$utilization > $repair_max_utilization} {
  fault "utilization [format %.2f $utilization]% is over $repair_max_utilization%"
}

# Parasitics: extracted on a routed database, else estimated from placement
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$stage eq "routed"} {
  if {$routed_nets == 0} {
    puts "check_clocks: FAIL the routed stage needs signal wires, and $database has none"
    exit 1
  }
  extract_tile $work/$design_name.spef
  foreach corner $corners {
    read_spef -corner $corner $work/$design_name.spef
  }
  puts "check_clocks: extracted $routed_nets routed nets"
} else {
  estimate_parasitics -placement
}

# Read the constraints, keeping the clock-path transition limits that they set
# The limits are kept as written, because the check reads the slew of every clock-tree pin itself.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    lappend ::clock_slew_limits [list [lindex $values 0] [lindex $values 1]]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clock_names]} {
  puts "check_clocks: FAIL $sdc defines no clock"
  exit 1
}

# Split a clock report into its sections, one for each clock
proc clock_sections {text} {
  set sections [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)\s*$} $line -> clock]} {
      dict set sections $clock ""
    } elseif {$clock ne ""} {
      dict append sections $clock "$line\n"
    }
  }
  return $sections
}

# Insertion delay and skew per clock at each corner
foreach corner $corners {
  tee -variable latency_text [list report_clock_latency -scenes $corner -digits 1]
  tee -variable skew_text [list report_clock_skew -setup -scenes $corner -digits 1]
  set latencies [clock_sections $latency_text]
  set skews [clock_sections $skew_text]
  foreach clock $clock_names {
    set propagated [expr {[[sta::find_clock $clock] is_propagated] ? "propagated" : "ideal"}]
    set rising ""
    if {[dict exists $latencies $clock]} {
      regexp {rise -> rise\n(.*?)(fall -> fall|$)} [dict get $latencies $clock] -> rising
    }
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $rising -> earliest latest]
        || ![regexp -line {^\s*([-0-9.]+) skew$} $rising -> spread]} {
      fault "no rise latency for $clock at $corner in report_clock_latency"
      continue
    }
    if {![dict exists $skews $clock] || ![regexp -line {^\s*([-0-9.]+) setup skew$} [dict get $skews $clock] -> setup_skew]} {
      fault "no setup skew for $clock at $corner in report_clock_skew"
      continue
    }
    puts [format "check_clocks: %-6s %-5s %-9s %-10s insertion %7.1f to %7.1f ps, spread %7.1f ps, setup skew %7.1f ps" \
      $mode $corner $clock $propagated $earliest $latest $spread $setup_skew]
  }
}

# Find the clock-tree pins of a clock: buffers, gates and muxes on the way, and the clock pins at the end
proc clock_tree_pins {clock} {
  set pins {}
  set queue [get_property [sta::find_clock $clock] sources]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    # A port's net is found by the port's name
    set nets [get_nets -quiet -of_objects $driver]
    if {$nets in {"" NULL}} {
      set nets [get_nets -quiet [get_full_name $driver]]
    }
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name] || ![sta::is_clock $load]} continue
        dict set seen $name 1
        lappend pins $load
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[sta::is_clock $output] && ![dict exists $seen [get_full_name $output]]} {
            dict set seen [get_full_name $output] 1
            lappend pins $output
            lappend queue $output
          }
        }
      }
    }
  }
  return $pins
}

# Slew at every clock-tree pin, where the constraints limit it
if {![llength $clock_slew_limits]} {
  puts "check_clocks: $sdc sets no clock-path transition limit, so clock-tree slew is not judged"
}
foreach entry $clock_slew_limits {
  lassign $entry limit objects
  set limited {}
  foreach object $objects {
    if {[string match _*_p_Clock $object]} {
      lappend limited [get_name $object]
    } else {
      lappend limited {*}[lmap clock [get_clocks -quiet $object] {get_name $clock}]
    }
  }
  set limited [lsort -unique $limited]
  if {![llength $limited]} {
    fault "set_max_transition -clock_path $limit names no clock: $objects"
    continue
  }
  foreach clock $limited {
    set pins [clock_tree_pins $clock]
    if {![llength $pins]} {
      fault "clock $clock reaches no pin"
      continue
    }
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          set slew [string trim [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 2]]
          if {![string is double -strict $slew]} {
            fault "unreadable slew '$slew' at [get_full_name $pin]"
            continue
          }
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if {$slew > $limit} {
            if {[incr over] <= 5} {
              puts "check_clocks: FAIL $mode $corner $clock slew [format %.1f $slew] ps over $limit ps at [get_full_name $pin] ($edge)"
            }
          }
        }
      }
      puts [format "check_clocks: %-6s %-5s %-9s %d clock-tree pins, worst slew %.1f ps at %s, limit %s ps, %d over" \
        $mode $corner $clock [llength $pins] $worst $worst_pin $limit $over]
      if {$over} {
        incr faults
      }
    }
  }
}

# Summarize
if {$faults} {
  puts "check_clocks: FAIL mode $mode, $faults faults"
  exit 1
}
puts "check_clocks: PASS mode $mode"
exit 0
