# Release 1.1 timing repair on the routed patch
# Steps (ECO_REPAIR_STEP), each a session of its own, driven by eco/repair.sh:
#   extract        extract the routed patch and write its parasitics
#   repair         in one mode (ECO_REPAIR_MODE) at one corner (ECO_REPAIR_CORNER), one task
#                  (ECO_REPAIR_TASK): setup swaps cells on setup misses to a faster threshold
#                  flavour, hold mends hold
#   extract_final  extract the repaired and routed database
#   check          time it in one mode at one corner
# Each session loads one corner, as sign-off does: the port budgets of the SDC count from the
# register nearest the mean clock arrival, and with several corners loaded that register is chosen
# for all of them at once. The first form of this stage, with SS, TT and FF in one session, read
# the shift-mode hold of s_axi_bresp[1] at TT 5.7 ps where sign-off read -4.1 ps.
# Hold is mended first by swapping cells on the path to a slower flavour, and where that is not
# enough by one delay cell in front of the failing pin. A flavour twin has the footprint and the
# pins of the cell that it replaces, so swaps keep every wire. A delay cell is placed in free sites
# with every other cell locked, its nets lose their wires, and eco/route.tcl routes them afterwards
# with the release route's breaks joined, as it routed the patch (runs/eco-3).
# A session that extracts never writes the database, as in release 1.0's engineering change stage.
source flow/settings.tcl
source flow/tech.tcl
source flow/extract.tcl

set step $::env(ECO_REPAIR_STEP)
set eco_build $build_dir
set ::clock_tree_built 1
if {$step in {repair check}} {
  set mode $::env(ECO_REPAIR_MODE)
  set process $::env(ECO_REPAIR_CORNER)
  set timing_corners [dict create [dict get {SS slow TT typical FF fast} $process] $process]
  set mode "$mode $process"
}

# Targets in ps. Hold takes release 1.0's own margin for its engineering change stage. Setup keeps
# a margin over sign-off's bar of zero, since swaps cost no cell and no wire.
set repair_setup_target 5.0
set repair_hold_target $eco_hold_margin
# Paths taken a round, and rounds
set repair_paths 100
set repair_rounds 6

# Open a database as sign-off times it: the sequential views without the clock gates' condition
# (ENA) + (!ENA * SE), under which OpenSTA passes no clock edge through a gate with scan_en at 1
# and leaves the gated registers out of the mean clock arrival (flow/views_sdc.tcl). Read with
# that condition and with scan_en freed, as release 1.0's engineering change stage times shift
# mode, the second form of this stage read the shift-mode hold of s_axi_bresp[1] at TT as
# +5.8 ps where sign-off read -4.1 ps.
proc open_signoff_checkpoint {odb} {
  read_db $odb
  suppress_message STA 1212
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner process} $::timing_corners {
    set copies $::eco_build/7_6_libs/$process
    file mkdir $copies
    foreach lib [concat [cell_libs $::lib_vt_list $process] $::macro_libs] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
          error "eco_repair: no clock gate condition found in $lib"
        }
        set lib $copies/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
      }
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use_cells
  set_parasitic_layers
  set_thread_count $::thread_count
}

# Constrain a mode as sign-off does, with its recovery, removal and clock gating checks
proc read_mode {mode} {
  read_sdc constraints/$::design_name.$mode.sdc
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

proc figures {mode} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco_repair: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $mode $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

# The twin of a standard cell in the next flavour, faster (SLVT from LVT, LVT from RVT) or slower
proc flavour_twin {master_name direction} {
  if {$direction eq "faster"} {
    set steps {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L}
  } else {
    set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  }
  foreach {from to} $steps {
    if {[string match *$from $master_name]} {
      set twin [string range $master_name 0 end-[string length $from]]$to
      set cells [get_lib_cells -quiet */$twin]
      return [expr {[llength $cells] ? [lindex $cells 0] : ""}]
    }
  }
  return ""
}

# The combinational cells of a path, back from its endpoint to the launching register or port
# (a path lists its pins from the endpoint back; the last output before the register's clock pin
# is the register's own)
proc path_cells {path_end} {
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
  if {$launched} {
    set outputs [lrange $outputs 0 end-1]
  }
  return [lmap pin $outputs { get_cells -of_objects $pin }]
}

proc endpoint_slack {endpoint delay} {
  set ends [find_timing_paths -path_delay $delay -to $endpoint]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

proc violation_count {delay target} {
  return [llength [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 10000 -endpoint_path_count 1]]
}

# Swap cells on the paths under the target to their twins, one at a time, keeping a swap where the
# path gains while the other side (hold for setup swaps, setup for hold swaps) keeps its worst slack
# and its count of misses, and no slew or capacitance miss appears
proc swap_cells {mode delay direction target other_target} {
  set other [expr {$delay eq "max" ? "min" : "max"}]
  set swapped 0
  set tried [dict create]
  for {set round 1} {$round <= $::repair_rounds} {incr round} {
    # Take the endpoints and their cells first: the next search frees these path ends
    set work {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $target -group_path_count $::repair_paths -endpoint_path_count 1 -sort_by_slack] {
      lappend work [list [[$path_end vertex] pin] [path_cells $path_end]]
    }
    set gained 0
    foreach item $work {
      lassign $item endpoint cells
      set slack [endpoint_slack $endpoint $delay]
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $tried $name] || $slack >= $target} {
          continue
        }
        dict set tried $name 1
        set master [get_property $cell ref_name]
        set twin [flavour_twin $master $direction]
        # A session holds one corner, so a setup swap cannot see hold at FF: hold delay cells,
        # which are there for hold, are left as they are
        if {$twin eq "" || ($direction eq "faster" && [string match HB* $master])} {
          continue
        }
        set other_worst [expr {min([sta::worst_slack -$other], $other_target)}]
        set other_count [violation_count $other $other_target]
        set slews [sta::max_slew_violation_count]
        set caps [sta::max_capacitance_violation_count]
        # The patch marked every base cell dont_touch against its own repair; a twin keeps the
        # cell's place, pins and wires, so the mark is lifted for the swap alone
        set inst [sta::sta_to_db_inst $cell]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $cell $twin
        set after [endpoint_slack $endpoint $delay]
        if {$after > $slack + 0.05 && [sta::worst_slack -$other] >= $other_worst - 0.05 \
              && [violation_count $other $other_target] <= $other_count \
              && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $caps} {
          puts [format "eco_repair: %s %s from %s to %s, %s at %s from %.1f to %.1f ps" $mode $name $master \
            [get_name $twin] [dict get {max setup min hold} $delay] [get_full_name $endpoint] $slack $after]
          set slack $after
          incr swapped
          incr gained
        } else {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        $inst setDoNotTouch $held
      }
    }
    if {!$gained} {
      break
    }
  }
  puts "eco_repair: $mode, $swapped cells swapped to a $direction flavour"
  return $swapped
}

# Put a delay cell in front of each pin that still misses hold: the smallest of the kit's delay
# cells that brings the pin to the target without a setup miss, placed at the pin
proc insert_delay_cells {mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_cells [lmap cell $::hold_delay_cells { lindex [get_lib_cells */$cell] 0 }]
  set inserted {}
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_hold_*]]
  set endpoints [lmap path_end [find_timing_paths -path_delay min -slack_max $::repair_hold_target -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    [$path_end vertex] pin
  }]
  foreach endpoint $endpoints {
    set pin_name [get_full_name $endpoint]
    set before [endpoint_slack $endpoint min]
    if {$before >= $::repair_hold_target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    set old_net [$iterm getNet]

    # A pin behind a delay cell of this stage takes a larger delay cell there, not a second one
    set driver ""
    foreach pin [$old_net getITerms] {
      if {[$pin isOutputSignal] && [string match eco_hold_* [[$pin getInst] getName]]} {
        set driver [$pin getInst]
      }
    }
    if {$driver ne ""} {
      set cell [get_cells [$driver getName]]
      set master [get_property $cell ref_name]
      set larger [lrange $delay_cells [expr {[lsearch -exact [lmap c $delay_cells {get_name $c}] [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_L]] + 1}] end]
      set mended 0
      foreach candidate $larger {
        replace_cell $cell $candidate
        set hold [endpoint_slack $endpoint min]
        set setup [endpoint_slack $endpoint max]
        if {$hold >= $::repair_hold_target && $setup >= $::repair_setup_target} {
          set mended 1
          break
        }
      }
      if {$mended} {
        puts [format "eco_repair: %s %s from %s to %s in front of %s, hold from %.1f to %.1f ps, setup there %.1f ps" \
          $mode [$driver getName] $master [get_name $candidate] $pin_name $before $hold $setup]
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    lassign [$iterm getAvgXY] - x y
    # The patch marked every base net and cell dont_touch against its own repair: lift the marks
    # of this net and pin's cell for the insertion alone
    set load [$iterm getInst]
    set held [list [$old_net isDoNotTouch] [$load isDoNotTouch]]
    $old_net setDoNotTouch 0
    $load setDoNotTouch 0
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $endpoint -buffer_name eco_hold_$index \
      -net_name eco_hold_${index}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $old_net setDoNotTouch [lindex $held 0]
    $load setDoNotTouch [lindex $held 1]
    incr index
    set inst ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
      }
    }
    if {$inst eq "" || ![string match eco_hold_* [$inst getName]]} {
      puts "eco_repair: FAIL no delay cell drives $pin_name after the insertion"
      exit 1
    }
    set name [$inst getName]
    set cell [get_cells $name]
    foreach master $delay_cells {
      replace_cell $cell $master
      set hold [endpoint_slack $endpoint min]
      set setup [endpoint_slack $endpoint max]
      if {$hold >= $::repair_hold_target && $setup >= $::repair_setup_target} {
        break
      }
    }
    puts [format "eco_repair: %s %s %s in front of %s, hold from %.1f to %.1f ps, setup there %.1f ps" \
      $mode $name [get_name $master] $pin_name $before $hold $setup]
    lappend inserted $inst $old_net
  }
  return $inserted
}

# Place the delay cells with every other cell locked, and remove the wires of the nets that they split
proc place_delay_cells {inserted} {
  set block [ord::get_db_block]
  set new {}
  foreach {inst old_net} $inserted {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  foreach {inst old_net} $inserted {
    foreach net [list $old_net [[$inst findITerm Y] getNet]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets [$net getName]
    }
  }
  return $nets
}

if {$step eq "extract"} {
  read_db $eco_build/6_4_route.odb
  extract_tile $eco_build/7_6_repair.before.spef
  exit
}

if {$step eq "extract_final"} {
  read_db $eco_build/6_5_eco_shift.odb
  extract_tile $eco_build/6_5_eco_shift.after.spef
  exit
}

if {$step in {repair check}} {
  set sdc_mode [lindex $mode 0]
  if {$step eq "check"} {
    set input 6_5_eco_shift
    set spef 6_5_eco_shift.after
  } else {
    set input $::env(ECO_REPAIR_INPUT)
    set spef 7_6_repair.before
  }
  open_signoff_checkpoint $eco_build/$input.odb
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $eco_build/$spef.spef
  }
  read_mode $sdc_mode
  lassign [figures $mode] setup hold slews caps
  if {$step eq "check"} {
    report_checks -path_delay max -group_path_count 3 -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    if {$setup < 0 || $hold < 0 || $slews || $caps} {
      puts "eco_repair: FAIL $mode misses timing after the repair"
      exit 1
    }
    puts "eco_repair: $mode meets timing after the repair"
    exit
  }
  if {$slews || $caps} {
    report_check_types -max_slew -max_capacitance -violators
    puts "eco_repair: FAIL slew or capacitance misses, which this stage does not mend"
    exit 1
  }
  # Setup alone in its own session, ahead of hold at every corner
  if {$::env(ECO_REPAIR_TASK) eq "setup"} {
    swap_cells $mode max faster $repair_setup_target $repair_hold_target
    set inserted {}
  } else {
    swap_cells $mode min slower $repair_hold_target $repair_setup_target
    set inserted [insert_delay_cells $mode]
  }
  lassign [figures $mode] setup hold slews caps
  set nets [place_delay_cells $inserted]
  set output $::env(ECO_REPAIR_OUTPUT)
  set channel [open $eco_build/$output.nets.txt w]
  puts $channel [join $nets \n]
  close $channel
  puts "eco_repair: $mode, [expr {[llength $inserted] / 2}] delay cells, [llength $nets] nets to route"
  if {$setup < 0 || ($::env(ECO_REPAIR_TASK) eq "hold" && $hold < 0)} {
    puts "eco_repair: FAIL $mode still misses timing"
    exit 1
  }
  write_db $eco_build/$output.odb
  exit
}

puts "eco_repair: FAIL unknown step $step"
exit 1
