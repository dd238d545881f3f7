# Instance count by unit
source flow/settings.tcl

set databases [expr {[info exists ::env(UNIT_DBS)] ? $::env(UNIT_DBS) : [list $build_dir/5_place.odb $build_dir/6_final.odb]}]
set rtl_dir [expr {[info exists ::env(UNIT_RTL)] ? $::env(UNIT_RTL) : "rtl"}]
foreach file [concat $databases [list $rtl_dir/$design_name.sv]] {
  if {![file exists $file]} {
    puts "unit_counts: FAIL missing $file"
    exit 1
  }
}

proc read_source {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  return $text
}

# Map each net between units to the top-level instance that drives it
# Synthesis flattens before mapping, so a register on a unit's output port takes the name of the
# top-level net and loses the unit's prefix.
set top_text [read_source $rtl_dir/$design_name.sv]
set net_driver {}
set unit_module {}
foreach {match name_range} [regexp -all -inline -indices {\m(u_\w+)\s*\(} $top_text] {
  set instance [string range $top_text {*}$name_range]
  set module [lindex [regexp -all -inline {\mdit_\w+} [string range $top_text 0 [lindex $match 0]]] end]
  set body_end [string first ");" $top_text [lindex $match 1]]
  set body [string range $top_text [lindex $match 1] $body_end]
  if {$module eq "" || $body_end < 0 || ![file exists $rtl_dir/$module.sv]} {
    puts "unit_counts: FAIL cannot read the instance $instance in $rtl_dir/$design_name.sv"
    exit 1
  }
  dict set unit_module $instance $module
  set outputs [lmap {declaration port} [regexp -all -inline {\moutput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)} [read_source $rtl_dir/$module.sv]] {set port}]
  foreach {connection port expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    if {$port ni $outputs} continue
    foreach net [regexp -all -inline {\m[A-Za-z_]\w*} $expression] {
      dict set net_driver $net $instance
    }
  }
}

# Follow top-level assignments whose right side comes from one instance alone
set assignments [regexp -all -inline {\massign\s+(\w+)\s*=\s*([^;]*);} $top_text]
set changed 1
while {$changed} {
  set changed 0
  foreach {statement net expression} $assignments {
    set sources [lsort -unique [lmap name [regexp -all -inline {\m[A-Za-z_]\w*} $expression] {
      expr {[dict exists $net_driver $name] ? [dict get $net_driver $name] : "none"}
    }]]
    if {![dict exists $net_driver $net] && [llength $sources] == 1 && $sources ne "none"} {
      dict set net_driver $net $sources
      set changed 1
    }
  }
}
puts "unit_counts: [dict size $unit_module] units and [dict size $net_driver] unit output nets in $rtl_dir/$design_name.sv"

# Recognize the cells that the flow inserts, by name
set flow_patterns {
  "clock-tree buffers" {^clkbuf_|^clkload\d+$|^delaybuf_|_delay_\d+$}
  "hold buffers" {^hold\d+$}
  "port buffers" {^input\d+$|^output\d+$|^scan_out_buffer_\d+$}
  "repair buffers" {^place\d+$|^wire\d+$|^load_slew\d+$|^split\d+$|^rebuffer\d+$|^clone\d+$}
}

# Pick the unit with the most votes, the first by name on a tie
proc elect {votes} {
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] {
    return $unit
  }
  return ""
}

# Count with the unit that its outputs drive, by the most sink pins
# Flow buffers pass the choice on from their own loads; a load on a loop already being traced is skipped.
# A cell that drives only ports, such as the inverter on a port register's QN, goes with the unit that drives it.
proc fanout_unit {inst} {
  set id [$inst getId]
  if {[info exists ::unit($id)]} {
    return $::unit($id)
  }
  if {[info exists ::tracing($id)]} {
    return ""
  }
  set ::tracing($id) 1
  set votes {}
  set drives_port 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set target [fanout_unit [$sink getInst]]
      if {$target eq "port"} {
        set drives_port 1
      } elseif {$target ne ""} {
        dict incr votes $target
      }
    }
    if {[llength [$net getBTerms]]} {
      set drives_port 1
    }
  }
  set best [elect $votes]
  if {$best eq "" && $drives_port} {
    set best [expr {[regexp {^_\d+_$} [$inst getName]] ? [fanin_unit $inst] : "port"}]
  }
  unset ::tracing($id)
  set ::unit($id) $best
  return $best
}

proc fanin_unit {inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set id [$source getId]
      if {[info exists ::unit($id)] && $::unit($id) ni {"" port}} {
        dict incr votes $::unit($id)
      } elseif {![info exists ::tracing($id)]} {
        set ::tracing($id) 1
        set unit [fanin_unit $source]
        unset ::tracing($id)
        if {$unit ne "top level"} {
          dict incr votes $unit
        }
      }
    }
  }
  set best [elect $votes]
  return [expr {$best eq "" ? "top level" : $best}]
}

# Count one database
proc count_database {path} {
  global flow_patterns net_driver
  array unset ::unit
  array unset ::tracing
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set counts {}
  set unnamed {}
  set faults 0

  # Sort every instance by type, flow name, unit prefix or driven net
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set category ""
    if {[$master isBlock]} {
      set category macros
      regexp {(?:^|\.)(u_\w+)} $name -> ::unit([$inst getId])
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set category taps
    } elseif {[$master isFiller]} {
      set category fill
    } else {
      foreach {flow pattern} $flow_patterns {
        if {[regexp $pattern $name]} {
          set category $flow
          break
        }
      }
    }
    if {$category ne ""} {
      dict incr counts $category
    } elseif {[$inst getSourceType] eq "TIMING"} {
      puts "unit_counts: FAIL $name was inserted by the flow and matches no flow pattern"
      incr faults
    } elseif {[regexp {^(?:g_\w+\[\d+\]\.)*(u_\w+)\.} $name -> unit]} {
      set ::unit([$inst getId]) $unit
      dict incr counts $unit
    } elseif {[regexp {^_\d+_$} $name]} {
      lappend unnamed $inst
    } elseif {[regexp {^([A-Za-z_]\w*)(?:\[\d+\])?_reg$} $name -> net] && [dict exists $net_driver $net]} {
      set ::unit([$inst getId]) [dict get $net_driver $net]
      dict incr counts [dict get $net_driver $net]
    } else {
      puts "unit_counts: FAIL $name has no unit in its name and drives no unit output net"
      incr faults
    }
  }

  # Count the logic that synthesis left without a name with the unit that it drives
  foreach inst $unnamed {
    set unit [fanout_unit $inst]
    if {$unit eq ""} {
      puts "unit_counts: FAIL [$inst getName] drives no load"
      incr faults
    } else {
      dict incr counts $unit
    }
  }

  # Check that every instance was counted once
  set total [llength [$block getInsts]]
  set counted [tcl::mathop::+ {*}[dict values $counts]]
  puts "unit_counts: [file tail $path], $total instances, [llength $unnamed] unnamed logic cells counted with the unit that they drive"
  if {$counted != $total} {
    puts "unit_counts: FAIL [file tail $path], $counted of $total instances counted"
    incr faults
  }
  odb::dbDatabase_destroy $database
  return [list $counts $faults]
}

set columns {}
set faults 0
foreach path $databases {
  lassign [count_database $path] counts database_faults
  lappend columns $counts
  incr faults $database_faults
}
if {$faults} {
  puts "unit_counts: FAIL $faults faults"
  exit 1
}

# Print the table, units by their count in the first database, then what the flow adds
proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
proc cell {counts key} {
  set value [count_of $counts $key]
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}
set flow_rows [concat [dict keys $flow_patterns] {taps fill macros}]
set unit_rows {}
foreach counts $columns {
  foreach key [dict keys $counts] {
    if {$key ni $flow_rows && $key ni $unit_rows} {
      lappend unit_rows $key
    }
  }
}
set first [lindex $columns 0]
set unit_rows [lsort -integer -decreasing -index 0 [lmap row [lsort $unit_rows] {list [count_of $first $row] $row}]]
set unit_rows [lmap row $unit_rows {lindex $row 1}]

puts ""
puts ".. Generated by scripts/unit_counts.tcl from [join [lmap path $databases {file tail $path}] { and }]."
puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - unit"
puts "     - module"
foreach path $databases {
  puts "     - [file rootname [file tail $path]]"
}
foreach row [concat $unit_rows $flow_rows] {
  puts "   * - $row"
  puts [string trimright "     - [expr {[dict exists $unit_module $row] ? [dict get $unit_module $row] : {}}]"]
  foreach counts $columns {
    puts "     - [cell $counts $row]"
  }
}
puts "   * - total"
puts "     -"
foreach counts $columns {
  puts "     - [cell [dict create total [tcl::mathop::+ {*}[dict values $counts]]] total]"
}
