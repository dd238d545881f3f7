# Release 1.1 functional patch on the release 1.0 routed database
source flow/settings.tcl
source flow/tech.tcl
package require json

set base_db $::env(ECO_BASE_DB)
set registers_file $::env(ECO_REGISTERS)
set new_cones_file $::env(ECO_NEW_CONES)
set terms_cones_file $::env(ECO_TERMS_CONES)
set output_db $::env(ECO_OUTPUT)
set eco_dir [file dirname $output_db]

open_checkpoint $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Database names escape the brackets of flattened names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $name in the base"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco_patch: no net $name in the base"
  }
  return $net
}

proc read_json {path} {
  set channel [open $path]
  set data [json::json2dict [read $channel]]
  close $channel
  return $data
}

# Every base net whose pins change is routed again
set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Remove the fill, which finishing puts back around the new cells
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco_patch: $fill_count fill cells removed"

# Keep every base instance in place
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

# Read the registers that the comparison found
set new_registers {}
set changed_registers {}
set channel [open $registers_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^new (\S+)$} $line -> name]} {
    lappend new_registers $name
  } elseif {[regexp {^changed (\S+)$} $line -> name]} {
    lappend changed_registers $name
  }
}
close $channel
puts "eco_patch: [llength $new_registers] new and [llength $changed_registers] changed registers"

# The patch covers exactly these changed registers
set expected_changed {s_axi_bresp[1]_reg s_axi_rresp[1]_reg}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend expected_changed "s_axi_rdata\[$bit\]_reg"
}
if {[lsort $changed_registers] ne [lsort $expected_changed]} {
  puts "eco_patch: FAIL the changed registers are not the read data and response registers"
  puts "eco_patch: found [lsort $changed_registers]"
  exit 1
}

# Map a cone leaf to the base net that carries it
# A port is taken behind its input and hold buffers, as the base logic reads it.
proc behind_port_buffers {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_patch: no port $port in the base"
  }
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set new_qn_nets [dict create]
proc leaf_net {leaf} {
  switch [dict get $leaf kind] {
    register {
      set name [dict get $leaf name]
      if {[dict exists $::new_qn_nets $name]} {
        return [dict get $::new_qn_nets $name]
      }
      return [[[find_inst $name] findITerm [dict get $leaf pin]] getNet]
    }
    port {
      return [behind_port_buffers [dict get $leaf name]]
    }
    net {
      return [find_net [dict get $leaf name]]
    }
    default {
      error "eco_patch: leaf of kind [dict get $leaf kind] cannot be mapped"
    }
  }
}

# Create the new registers as scan flops
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}
foreach name $new_registers {
  set inst [odb::dbInst_create $block $scan_flop [db_name $name]]
  set net [odb::dbNet_create $block [db_name "eco_${name}_qn"]]
  [$inst findITerm QN] connect $net
  touch $net
  dict set new_qn_nets $name $net
  lappend new_cells $inst
}

# Copy a set of cones in, with each leaf on its base net
proc copy_cones {cones prefix leaf_map} {
  set nets [dict create]
  set leaves [dict get $cones leaves]
  dict for {cell_name cell} [dict get $cones cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "eco_patch: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $::block $master [db_name "$prefix$cell_name"]]
    lappend ::new_cells $inst
    dict for {pin net_name} [dict get $cell pins] {
      if {[dict exists $leaf_map $net_name]} {
        set net [dict get $leaf_map $net_name]
      } elseif {[dict exists $leaves $net_name]} {
        set net [leaf_net [dict get $leaves $net_name]]
      } elseif {[dict exists $nets $net_name]} {
        set net [dict get $nets $net_name]
      } else {
        set net [odb::dbNet_create $::block [db_name "$prefix$net_name"]]
        dict set nets $net_name $net
      }
      connect [$inst findITerm $pin] $net
    }
  }
  return $nets
}

# Copy the cones of the new registers
set new_cones [read_json $new_cones_file]
set cone_nets [copy_cones $new_cones eco [dict create]]
foreach target [dict get $new_cones targets] {
  set name [dict get $target name]
  set net_name [dict get $target net]
  if {[dict exists $cone_nets $net_name]} {
    set net [dict get $cone_nets $net_name]
  } else {
    set net [leaf_net [dict get $new_cones leaves $net_name]]
  }
  connect [[find_inst $name] findITerm D] $net
}
puts "eco_patch: [llength $new_cells] cells after the new registers' cones"

# Map the inputs of the response terms
set terms_cones [read_json $terms_cones_file]
set term_inputs [dict create \
  axi_rst_n [find_net axi_rst_n] \
  read_ready_qn [[[find_inst u_regs.u_axil.read_ready_reg] findITerm QN] getNet] \
  write_ready_qn [[[find_inst u_regs.u_axil.write_ready_reg] findITerm QN] getNet] \
  s_axi_arvalid [behind_port_buffers s_axi_arvalid] \
  s_axi_awvalid [behind_port_buffers s_axi_awvalid] \
  s_axi_wvalid [behind_port_buffers s_axi_wvalid]]
for {set bit 2} {$bit <= 11} {incr bit} {
  dict set term_inputs "s_axi_araddr\[$bit\]" [behind_port_buffers "s_axi_araddr\[$bit\]"]
  dict set term_inputs "s_axi_awaddr\[$bit\]" [behind_port_buffers "s_axi_awaddr\[$bit\]"]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set term_inputs "pack_stall_qn\[$bit\]" [dict get $new_qn_nets "counter_values\[[expr {224 + $bit}]\]_reg"]
  dict set term_inputs "grad_stall_qn\[$bit\]" [dict get $new_qn_nets "counter_values\[[expr {256 + $bit}]\]_reg"]
}
dict for {net_name leaf} [dict get $terms_cones leaves] {
  if {![dict exists $term_inputs $net_name]} {
    error "eco_patch: response term input $net_name has no base net"
  }
}
set term_nets [copy_cones $terms_cones eco_terms $term_inputs]

proc term_net {name} {
  foreach target [dict get $::terms_cones targets] {
    if {[dict get $target name] eq $name} {
      set net_name [dict get $target net]
      if {[dict exists $::term_nets $net_name]} {
        return [dict get $::term_nets $net_name]
      }
      return [dict get $::term_inputs $net_name]
    }
  }
  error "eco_patch: no response term $name"
}

# Join the terms ahead of the changed registers' D pins
proc patch_d_pin {register master term_name} {
  set flop [find_inst $register]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [db_name "eco_patch_$register"]]
  lappend ::new_cells $gate
  set new_net [odb::dbNet_create $::block [db_name "eco_patch_${register}_d"]]
  connect [$gate findITerm A] $old_net
  connect [$gate findITerm B] [term_net $term_name]
  connect [$gate findITerm Y] $new_net
  connect $d_pin $new_net
}
for {set bit 0} {$bit < 32} {incr bit} {
  patch_d_pin "s_axi_rdata\[$bit\]_reg" OR2x2_ASAP7_75t_L "read_term\[$bit\]"
}
patch_d_pin {s_axi_rresp[1]_reg} AND2x2_ASAP7_75t_L read_keep_error
patch_d_pin {s_axi_bresp[1]_reg} AND2x2_ASAP7_75t_L write_keep_error
puts "eco_patch: [llength $new_cells] new cells"

# Place the new cells
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each new cell starts at the mean of the base pins that it reaches, directly or through other new
# cells, and the placer then legalizes the new cells alone among the locked base instances.
proc pin_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set location [dict create]

# Put the stall gates at the base's STALL_CYCLES term, which reads the same nets behind the ready
# port buffers, so that only short branches join the ready port paths. The event flops go beside
# the counters that they feed, since their outputs start the incrementers' carry chains.
set stall_term [net_driver [[[find_inst u_counters.count_event\[3\]_reg] findITerm D] getNet]]
set anchored [dict create]
set pending {}
foreach name {u_counters.count_event[7]_reg u_counters.count_event[8]_reg} {
  lappend pending [[net_driver [[[find_inst $name] findITerm D] getNet]] getInst]
}
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $anchored [$inst getName]]} continue
  dict set anchored [$inst getName] 1
  dict set location [$inst getName] [pin_location $stall_term]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "" && [dict exists $is_new [[$driver getInst] getName]] && ![string match *_reg [[$driver getInst] getName]]} {
      lappend pending [$driver getInst]
    }
  }
}
puts "eco_patch: [dict size $anchored] stall gates placed at the STALL_CYCLES term [[$stall_term getInst] getName]"

set placement_net_limit 16
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # A wide net, such as the core reset, says nothing about where the cell belongs
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > $placement_net_limit} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $is_new $other_name]} {
          if {![dict exists $location $other_name]} continue
          lassign [dict get $location $other_name] x y
        } else {
          lassign [pin_location $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set location [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $location [$inst getName]]} {
    error "eco_patch: [$inst getName] reaches no placed pin"
  }
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $base_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
set moves {}
foreach inst $new_cells {
  lassign [dict get $location [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
}
puts [format "eco_patch: %d new cells placed, legalization moved them %.2f um at most" [llength $new_cells] [tcl::mathfunc::max {*}$moves]]

# Clock the new flops from the counters' leaves
# A flop takes the nearest leaf that drives counter or event flops, and no leaf is given more
# sinks than the largest leaf of the release 1.0 tree, which meets the clock slew limit.
proc clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK}} {
      incr sinks
    }
  }
  return $sinks
}

set largest_leaf 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set largest_leaf [expr {max($largest_leaf, [clock_sinks $net])}]
  }
}
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  if {![regexp {^(counter_values|u_counters\.count_event)} [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict set leaf_sinks [$net getName] [clock_sinks $net]
}
set leaf_before [dict create]
dict for {name sinks} $leaf_sinks {
  dict set leaf_before $name $sinks
}
puts "eco_patch: [dict size $leaf_sinks] counter leaves, largest leaf of the tile $largest_leaf sinks"

set flop_leaf [dict create]
foreach name $new_registers {
  set flop [find_inst $name]
  lassign [pin_location [$flop findITerm CLK]] x y
  set best ""
  set best_distance 0
  dict for {leaf_name sinks} $leaf_sinks {
    if {$sinks >= $largest_leaf} continue
    lassign [pin_location [net_driver [$block findNet $leaf_name]]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_patch: no counter leaf has room for $name"
  }
  connect [$flop findITerm CLK] [$block findNet $best]
  dict incr leaf_sinks $best
  dict set flop_leaf $name $best
}
dict for {name sinks} $leaf_sinks {
  if {$sinks != [dict get $leaf_before $name]} {
    puts "eco_patch: leaf $name from [dict get $leaf_before $name] to $sinks sinks"
  }
}

# Trace the scan serpentine
# Each chain runs from its scan_in port through the flops, QN to SI, to its scan_out port, with
# buffers on some hops. A hop is the net that feeds the next SI pin or the scan_out buffers.
proc next_hop {net} {
  set start_net $net
  set pending [list [list $net ""]]
  set found {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net first
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $iterm $net $first]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$first eq "" ? $iterm : $first}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match ${::scan_out_port}* [$bterm getName]]} {
        # A tail's hop is its QN net, and the port's buffers start at the first buffer input
        lappend found [list port $bterm $start_net $first]
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set net [behind_port_buffers "$::scan_in_port\[$chain\]"]
    set flops {}
    set input_net $net
    while 1 {
      set hops [next_hop $net]
      if {[llength $hops] != 1} {
        error "eco_patch: chain $chain forks or ends after [llength $flops] flops"
      }
      lassign [lindex $hops 0] kind object hop_net output_load
      if {$kind eq "port"} {
        if {[$object getName] ne "$::scan_out_port\[$chain\]" || $output_load eq ""} {
          error "eco_patch: chain $chain ends at [$object getName] without an output buffer"
        }
        break
      }
      set flop [$object getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains [dict create input $input_net flops $flops output $output_load]
  }
  return $chains
}

proc flop_hop {flop} {
  set hops [next_hop [[$flop findITerm QN] getNet]]
  return [lindex $hops 0 2]
}

set chains [trace_chains]
set lengths [lmap chain $chains { llength [dict get $chain flops] }]
puts "eco_patch: release 1.0 chain lengths $lengths"

# Insert the new flops beside a base flop of their own leaf
# Each leaf's new flops follow, nearest first, the counter flop of that leaf which is nearest to
# them, or the nearest other flop of the leaf where it drives no counter flop.
set serpentine {}
foreach chain $chains {
  lappend serpentine {*}[dict get $chain flops]
}
set leaf_groups [dict create]
foreach name $new_registers {
  dict lappend leaf_groups [dict get $flop_leaf $name] [find_inst $name]
}
dict for {leaf_name group} $leaf_groups {
  set anchor ""
  lassign [pin_location [[lindex $group 0] findITerm CLK]] x y
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $is_new [$inst getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[lsearch -exact $serpentine $inst] < 0} continue
    lassign [pin_location $iterm] anchor_x anchor_y
    set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
    # A counter flop of the leaf comes before any other flop of it
    if {![regexp {^(counter_values|u_counters\.)} [$inst getName]]} {
      set distance [expr {$distance + 1000000000}]
    }
    if {$anchor eq "" || $distance < $anchor_distance} {
      set anchor $inst
      set anchor_distance $distance
    }
  }
  if {$anchor eq ""} {
    error "eco_patch: leaf $leaf_name has no flop in the chains"
  }

  # Order the group as a path from the anchor
  set ordered {}
  set current $anchor
  while {[llength $group]} {
    lassign [pin_location [$current findITerm CLK]] x y
    set best_index 0
    set best_distance -1
    set index 0
    foreach flop $group {
      lassign [pin_location [$flop findITerm CLK]] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $group $best_index]
    lappend ordered $current
    set group [lreplace $group $best_index $best_index]
  }
  set position [lsearch -exact $serpentine $anchor]
  set serpentine [linsert $serpentine [expr {$position + 1}] {*}$ordered]

  # Splice them in at the anchor's QN, ahead of any buffers of its old hop, which then start
  # from the last new flop
  set anchor_net [[$anchor findITerm QN] getNet]
  lassign [lindex [next_hop $anchor_net] 0] kind object hop_net first
  set hop_start [expr {$first ne "" ? $first : $object}]
  connect $hop_start [[[lindex $ordered end] findITerm QN] getNet]
  set previous_net $anchor_net
  foreach flop $ordered {
    connect [$flop findITerm SI] $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  puts "eco_patch: [llength $ordered] new flops follow [$anchor getName] on $leaf_name"
}

# Cut the serpentine into chains within one flop of each other
# Release 1.0's longer chains come first, so the cut points move along the serpentine only.
set total [llength $serpentine]
set short [expr {$total / $scan_chain_count}]
set long_chains [expr {$total % $scan_chain_count}]
set start 0
set new_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$short + ($chain < $long_chains ? 1 : 0)}]
  lappend new_chains [lrange $serpentine $start [expr {$start + $length - 1}]]
  incr start $length
}

# Find every hop before rewiring
set hop_of [dict create]
foreach flop $serpentine {
  dict set hop_of [$flop getName] [flop_hop $flop]
}

# Wire the chains as cut
set rewired 0
foreach chain $chains flops $new_chains {
  set previous_net [dict get $chain input]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous_net} {
      connect $si $previous_net
      incr rewired
    }
    set previous_net [dict get $hop_of [$flop getName]]
  }
  set output_load [dict get $chain output]
  if {[$output_load getNet] ne $previous_net} {
    connect $output_load $previous_net
    incr rewired
  }
}
set chains [trace_chains]
set lengths [lmap chain $chains { llength [dict get $chain flops] }]
puts "eco_patch: $rewired scan pins rewired, release 1.1 chain lengths $lengths"

# Take the scan enable of the anchor's neighbourhood
foreach name $new_registers {
  set flop [find_inst $name]
  set position [lsearch -exact $serpentine $flop]
  set neighbour ""
  for {set step 1} {$neighbour eq ""} {incr step} {
    foreach candidate [list [lindex $serpentine [expr {$position - $step}]] [lindex $serpentine [expr {$position + $step}]]] {
      if {$candidate ne "" && ![dict exists $is_new [$candidate getName]]} {
        set neighbour $candidate
        break
      }
    }
  }
  connect [$flop findITerm SE] [[$neighbour findITerm SE] getNet]
}

# Write the chain list
set channel [open $eco_dir/scan_chains.txt w]
puts $channel "# chain length head tail (each flop inverts, QN to SI), written by eco/patch.tcl"
set index 0
foreach chain $chains {
  set flops [dict get $chain flops]
  puts $channel "$index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  incr index
}
close $channel

# Connect supplies of the new cells
global_connect

# Buffer the new loads of base nets
# A register output or port net of the base that feeds many copied gates gets one new buffer, so
# that it takes a single new load and its own timing barely moves.
set fanout_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
dict for {name net} $changed_nets {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [net_driver $net]
  if {$driver ne "" && [dict exists $is_new [[$driver getInst] getName]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $is_new [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] < 4} continue
  set buffer [odb::dbInst_create $block $fanout_buffer "eco_fanout_$buffered"]
  set output_net [odb::dbNet_create $block "eco_fanout_${buffered}_net"]
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm Y] $output_net
  set xs {}
  set ys {}
  foreach iterm $new_loads {
    connect $iterm $output_net
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set is_new [$buffer getName] 1
  incr buffered
}
puts "eco_patch: $buffered base nets feed their new loads through a new buffer"

# Repair slew and capacitance on the nets among new cells alone
# Every base cell and every net with a base pin is dont_touch, so the repair buffers only new nets.
set ::clock_tree_built 1
read_sdc constraints/$design_name.func.sdc
set before_repair [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    set_dont_touch [get_cells -quiet [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set base_pin 0
  foreach iterm [$net getITerms] {
    if {![dict exists $is_new [[$iterm getInst] getName]]} {
      set base_pin 1
      break
    }
  }
  if {$base_pin || [llength [$net getBTerms]]} {
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Repair setup on the same nets
# The copied incrementers' carry chains start at the event flops and cross 16 gates, which their
# placement among free sites makes slower than the base counters'.
estimate_parasitics -placement
if {[catch {repair_timing -setup -setup_margin 30 -skip_gate_cloning} message]} {
  puts "eco_patch: setup repair stopped: $message"
}
report_checks -path_delay max -group_path_count 1 -format end -digits 1
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend repair_cells $inst
    dict set is_new [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[set net [$iterm getNet]] ne "NULL" && ![$net isSpecial]} {
        touch $net
      }
    }
  }
}
lappend new_cells {*}$repair_cells
puts "eco_patch: repair added [llength $repair_cells] cells"
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $base_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect

# Remove the wires of the changed base nets and list every net to route
set route_list [open $eco_dir/eco_nets.txt w]
set destroyed 0
set clock_nets {}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
  puts $route_list $name
}
close $route_list
puts "eco_patch: [dict size $changed_nets] nets to route, $destroyed of them had wires, clock nets: $clock_nets"

write_db $output_db
puts "eco_patch: written $output_db"

