# Clock gating check
source flow/settings.tcl
source flow/tech.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
  puts "check_clock_gating: FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "check_clock_gating: clock gates in $database"

# Record each named check once, with its first few faults
set checks [dict create]
proc expect {name condition message} {
  if {![dict exists $::checks $name]} {
    dict set ::checks $name 0
  }
  if {![uplevel 1 [list expr $condition]]} {
    set faults [dict get $::checks $name]
    if {$faults < 5} {
      puts "check_clock_gating: FAIL $name: $message"
    }
    dict set ::checks $name [incr faults]
  }
}

# Tell cells with one signal input and one signal output
set repeater_masters [dict create]
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    dict set ::repeater_masters $name [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return [dict get $::repeater_masters $name]
}

proc is_gate {master} {
  string match ICG*_ASAP7_75t_* [$master getName]
}

# Walk a net back through repeaters and clock gates to where it starts
# The result is the nearest gate upstream (empty if none) and the start, a port or the cell where
# the walk stopped. Results are kept by net, because the sinks of one clock leaf share the walk.
set walked [dict create]
proc trace_back {net} {
  set key [$net getId]
  if {[dict exists $::walked $key]} {
    return [dict get $::walked $key]
  }

  # Find the one driver
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  lassign [lindex $drivers 0] kind driver
  if {[llength $drivers] != 1} {
    set result [list "" "net [$net getName] with [llength $drivers] drivers"]
  } elseif {$kind eq "port"} {
    set result [list "" "port [$driver getName]"]
  } else {
    # Continue from the clock input of a gate or the input of a repeater
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input "NULL"
    if {[is_gate $master]} {
      set input [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set result [list "" "cell [$inst getName] ([$master getName])"]
    } else {
      lassign [trace_back [$input getNet]] gate start
      set result [list [expr {[is_gate $master] ? $inst : $gate}] $start]
    }
  }
  dict set ::walked $key $result
  return $result
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# List the register groups that the specification puts behind their own gates, by instance-name prefix
# The prefixes are matched against names with the netlist's escapes removed.
set register_groups {
  array {u_pe_array.}
  "lane buffers" {u_operand_steer.g_lane[ u_operand_steer.g_matrix_row[ u_operand_steer.column_lane[ u_operand_steer.matrix_lane[}
  "band buffers" {u_packer.g_buffer0_row[ u_packer.g_buffer1_row[ u_packer.corner[ u_grad_unpack.g_band_row[}
  "reorder groups" {u_grad_out.g_group_write[}
  "dense buffer" {u_grad_unpack.g_dense_beat[}
}
set group_width {"band buffers" 16 "reorder groups" 16 "dense buffer" 32}

# Collect the clock pins of the macros and of the register groups
set groups [dict create]
set registers {}
set gate_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    dict lappend groups "feature banks" [$inst findITerm $macro_clock_pin]
  } elseif {$master_name eq "fakeram7_64x256"} {
    dict lappend groups "gradient matrix" [$inst findITerm $macro_clock_pin]
  } elseif {[is_gate [$inst getMaster]]} {
    incr gate_count
  } elseif {[regexp {^(SDF|DFF)} $master_name]} {
    set clock_pin [$inst findITerm CLK]
    lappend registers $clock_pin
    set name [string map {\\ ""} [$inst getName]]
    dict for {group prefixes} $register_groups {
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          dict lappend groups $group $clock_pin
        }
      }
    }
  }
}
expect gates_found {$gate_count > 0} "the database holds no ICG cell"
expect register_count {[llength $registers] > 0} "the database holds no register"
puts "check_clock_gating: [llength $registers] registers, $gate_count clock gates"

# Judge each group: every clock pin behind a gate and reached from the core clock port
set macro_counts {"feature banks" 8 "gradient matrix" 1}
set group_gates {}
foreach group [concat [dict keys $macro_counts] [dict keys $register_groups]] {
  set pins [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  if {[dict exists $macro_counts $group]} {
    expect macro_count {[llength $pins] == [dict get $macro_counts $group]} "found [llength $pins] macros of the $group, not [dict get $macro_counts $group]"
  }
  expect group_found {[llength $pins] > 0} "no clock pins in the $group"
  set gated 0
  set from_clock 0
  set loads [dict create]
  foreach pin $pins {
    lassign [expr {[$pin getNet] eq "NULL" ? {"" "an open pin"} : [trace_back [$pin getNet]]}] gate start
    expect gated_sinks {$gate ne ""} "[pin_name $pin] of the $group is not behind a clock gate, its clock starts at $start"
    expect clock_source {$start eq "port $core_clock_port"} "the clock of [pin_name $pin] starts at $start, not at port $core_clock_port"
    if {$gate ne ""} {
      incr gated
      dict lappend loads $gate $pin
    }
    if {$start eq "port $core_clock_port"} {
      incr from_clock
    }
  }
  puts [format "check_clock_gating: %-16s %5d clock pins, %5d behind %3d gates, %5d from %s" $group [llength $pins] $gated [dict size $loads] $from_clock $core_clock_port]
  dict set group_gates $group [dict keys $loads]

  # Name the gate of each macro
  if {[dict exists $macro_counts $group]} {
    dict for {gate gated_pins} $loads {
      puts "check_clock_gating: [pin_name [lindex $gated_pins 0]] behind [$gate getName] ([[$gate getMaster] getName])"
    }
  }

  # Hold the large buffers to one gate per write group
  if {[dict exists $group_width $group]} {
    set width [dict get $group_width $group]
    dict for {gate gated_pins} $loads {
      expect write_group_width {[llength $gated_pins] == $width} "[$gate getName] clocks [llength $gated_pins] registers of the $group, not one write group of $width"
    }
  }
}

# Trace the test enable of every gate met back to scan_en
foreach gate [lsort -unique [concat {*}[dict values $group_gates]]] {
  set test_enable [$gate findITerm SE]
  set start [expr {[$test_enable getNet] eq "NULL" ? "an open pin" : [lindex [trace_back [$test_enable getNet]] 1]}]
  expect gate_test_enable {$start eq "port $scan_enable_port"} "the test enable of [$gate getName] starts at $start, not at port $scan_enable_port"
}

# Count the gated registers of the whole tile, for the record
set gated_registers 0
foreach pin $registers {
  if {[$pin getNet] ne "NULL" && [lindex [trace_back [$pin getNet]] 0] ne ""} {
    incr gated_registers
  }
}
puts "check_clock_gating: $gated_registers of [llength $registers] registers of the tile on gated clocks"

# Summarize
set failed [dict size [dict filter $checks value {[1-9]*}]]
set passed [expr {[dict size $checks] - $failed}]
dict for {name faults} $checks {
  puts [format "check_clock_gating: %-20s %s" $name [expr {$faults ? "FAIL ($faults)" : "pass"}]]
}
puts "check_clock_gating: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
