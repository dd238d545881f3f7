# Dhahran-DIT scan insertion
source flow/settings.tcl
source flow/tech.tcl
if {![info exists scan_step]} {
  set scan_step swap
}

# Read the reset synchronizer instances that synthesis recorded
set channel [open $build_dir/1_synth.syncs]
set sync_prefixes [split [string trim [read $channel]] "\n"]
close $channel

proc in_synchronizer {name} {
  foreach prefix $::sync_prefixes {
    if {$prefix ne "" && [string first "$prefix." $name] == 0} {
      return 1
    }
  }
  return 0
}

if {$scan_step eq "swap"} {
  open_checkpoint $build_dir/2_floorplan.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

  # Swap plain flops for scan flops, keeping names and nets
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain vt]} continue
    set name [$inst getName]
    if {[in_synchronizer $name]} {
      incr kept
      continue
    }
    if {![dict exists $scan_swap_masters $plain]} {
      error "scan: no scan twin for $master_name ($name)"
    }
    set scan_master [$db findMaster [dict get $scan_swap_masters $plain]_ASAP7_75t_$vt]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops to scan flops, kept $kept synchronizer stages"

  # Refuse any register left outside the chains but the synchronizer stages
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![in_synchronizer [$inst getName]]} {
      error "scan: register [$inst getName] of $master_name has no scan twin"
    }
  }

  write_db $build_dir/3_scan.odb
} elseif {$scan_step eq "stitch"} {
  set block [ord::get_db_block]

  # Collect the scan flops, synchronizer stages left out
  set flops {}
  set skipped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[in_synchronizer [$inst getName]]} {
      incr skipped
    } elseif {[string match SDFH* $master_name]} {
      lappend flops $inst
    }
  }

  # Order the flops along a serpentine through the core, band by band
  set band [expr {int($scan_band_um * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]

  # Cut the serpentine into balanced chains
  set count [llength $ordered]
  set base [expr {$count / $scan_chain_count}]
  set extra [expr {$count % $scan_chain_count}]
  set report [open $build_dir/scan_chains.txt w]
  puts $report "# chain length head tail (each flop inverts, QN to SI)"
  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Head from scan_in
    set previous_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous_net
      set qn [$inst findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous_net
      }
    }

    # Tail to scan_out, removing the tie and any buffers between it and the port
    # Synthesis ties each scan_out low through a port buffer; a cell left on the old net would
    # still drive a net of the port's name in the written netlist.
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
    }
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      if {[llength [$old_net getITerms]] != 1 || [llength $drivers] != 1} break
      set driver [[lindex $drivers 0] getInst]
      set master_name [[$driver getMaster] getName]
      if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
        error "scan: $scan_out_port\[$chain\] is driven by [$driver getName] of $master_name, not by a tie"
      }
      set input_net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }

    # Buffer the tail where its output already drives another port
    if {[llength [$previous_net getBTerms]]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_cell 0]] "scan_out_buffer_$chain"]
      $buffer setLocation {*}[[lindex $members end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm [lindex $buffer_cell 1]] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_out_$chain"]
      [$buffer findITerm [lindex $buffer_cell 2]] connect $previous_net
    }
    $port connect $previous_net
    puts $report "$chain $length [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
  close $report
  # Keep the placement's chains for the clock tree stage, which reorders them
  file copy -force $build_dir/scan_chains.txt $build_dir/5_place.chains.txt
  puts "scan: stitched $count flops into $scan_chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}], $skipped synchronizer stages left out"
} elseif {$scan_step eq "restitch"} {
  # Reorder the chains against the built clock tree
  # A hop between flops on one leaf shares the whole clock path, so the derates cancel and its hold
  # slack is that of ideal clocks; a hop across branches loses up to a tenth of the insertion delay.
  # The chains keep their ports, their count and their balance; only the order of the flops changes.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Where each chain starts and ends now
  set channel [open $build_dir/5_place.chains.txt]
  set heads {}
  set tails {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    # Instance names hold backslashes, so the line is split on spaces rather than read as a list
    lassign [regexp -all -inline {\S+} $line] chain length head tail
    set head_net [[[$block findInst $head] findITerm SI] getNet]
    set tail_net [[[$block findInst $tail] findITerm QN] getNet]

    # Walk back from the port through the buffers that placement added, to the input on the tail's output
    # Stop early at a net with other loads, because a buffer there also drives logic: route-4's first
    # try moved such a buffer to the new tail and cut core_reset_seen off its status_clear input.
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set sink $port
    set net [$port getNet]
    while {$net ne $tail_net && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan: $scan_out_port\[$chain\] is not reached from $tail through buffers alone"
      }
      set sink [$driver findITerm A]
      set net [$sink getNet]
    }
    dict set tails $chain $sink
    dict set heads $chain $head_net
  }
  close $channel
  if {[dict size $heads] != $scan_chain_count} {
    error "scan: $build_dir/5_place.chains.txt lists [dict size $heads] chains, not $scan_chain_count"
  }

  # Group the scan flops by the clock net at their pin
  set leaves {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [in_synchronizer [$inst getName]]} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    incr count
  }

  # Order the leaves along a serpentine of their centres, and the flops of each leaf in the direction of travel
  set band [expr {int($scan_leaf_band_um * $dbu)}]
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set row [expr {$sum_y / [llength $members] / $band}]
    set forward [expr {$row % 2 == 0}]
    set key [expr {$forward ? $sum_x / [llength $members] : -$sum_x / [llength $members]}]
    set inner {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend inner [list [expr {$forward ? $x : -$x}] [$inst getName] $inst]
    }
    lappend keyed [list $row $key $leaf [lmap item [lsort -integer -index 0 [lsort -index 1 $inner]] {lindex $item 2}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[lindex $item 3]
  }

  # Note every other input's net, which the restitch must leave as it is
  set functional {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getNet] ne "NULL"} {
        dict set functional $iterm [[$iterm getNet] getName]
      }
    }
  }

  # Take every scan input off its net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
  }

  # Stitch the new order into the same balanced chains
  set base [expr {$count / $scan_chain_count}]
  set extra [expr {$count % $scan_chain_count}]
  set report [open $build_dir/scan_chains.txt w]
  puts $report "# chain length head tail (each flop inverts, QN to SI)"
  set start 0
  set hops 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set previous_net [dict get $heads $chain]
    set previous_leaf ""
    foreach inst $members {
      [$inst findITerm SI] connect $previous_net
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops
      }
      set previous_leaf $leaf
      set qn [$inst findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous_net
      }
    }
    set sink [dict get $tails $chain]
    $sink disconnect
    $sink connect $previous_net
    puts $report "$chain $length [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
  close $report

  # Stop if any input other than a scan input or a scan-out path changed its net
  set moved {}
  dict for {iterm name} $functional {
    # A moved scan-out input passes only if it drives nothing but the path to its port
    if {[lsearch -exact [dict values $tails] $iterm] >= 0} {
      set inst [$iterm getInst]
      set exclusive 1
      while {$inst ne ""} {
        set net [[$inst findITerm Y] getNet]
        set loads [lsearch -all -inline -not [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] ""]
        if {[llength $loads] + [llength [$net getBTerms]] != 1} {
          set exclusive 0
          break
        }
        set inst [expr {[llength $loads] ? [[lindex $loads 0] getInst] : ""}]
      }
      if {$exclusive} {
        continue
      }
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $moved]} {
    error "scan: the restitch moved [llength $moved] inputs off their nets: [lrange $moved 0 9]"
  }

  # Remove what the old order left without loads: scan-only outputs and buffers that fed only scan inputs
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
      set iterms [$net getITerms]
      if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
      set driver [[lindex $iterms 0] getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        [lindex $iterms 0] disconnect
        odb::dbNet_destroy $net
      } elseif {[string match BUF* [[$driver getMaster] getName]] || [string match HB* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      }
    }
  }
  puts "scan: restitched $count flops from [dict size $leaves] clock leaves into $scan_chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}], $hops hops between leaves, $removed buffers removed"
} else {
  error "scan: unknown step $scan_step"
}
