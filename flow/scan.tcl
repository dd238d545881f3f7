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
} else {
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

    # Tail to scan_out, replacing the tie
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
      $port disconnect
      foreach iterm [$tie_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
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
  puts "scan: stitched $count flops into $scan_chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}], $skipped synchronizer stages left out"
}
