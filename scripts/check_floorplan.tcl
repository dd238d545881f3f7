# Floorplan and scan target check
source flow/settings.tcl
source flow/tech.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "check_floorplan: FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Record each named check once, with its first few faults
set checks [dict create]
proc expect {name condition message} {
  if {![dict exists $::checks $name]} {
    dict set ::checks $name 0
  }
  if {![uplevel 1 [list expr $condition]]} {
    set faults [dict get $::checks $name]
    if {$faults < 5} {
      puts "check_floorplan: FAIL $name: $message"
    }
    dict set ::checks $name [incr faults]
  }
}

# Test two boxes for overlap
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
puts "check_floorplan: $stage checks on $database"

# Die shape
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
expect die_aspect {abs($die_width / $die_height - $floorplan_aspect_ratio) < 0.02} "die aspect [format %.3f [expr {$die_width / $die_height}]], long side east-west"

# Utilization at the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts "check_floorplan: utilization [format %.2f [expr {100 * $utilization}]]%, die [format %.3f $die_width] x [format %.3f $die_height] um"
if {$stage eq "floorplan"} {
  expect utilization {abs($utilization - $floorplan_utilization) <= $floorplan_utilization_tolerance} "utilization [format %.2f [expr {100 * $utilization}]]% is not within [expr {100 * $floorplan_utilization_tolerance}] points of [expr {100 * $floorplan_utilization}]%"
}

# Macros: banks in facing pairs along the north edge, gradient matrix in the south-west corner
set banks {}
set gradient_matrix ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  expect withdrawn_macro {[lsearch -exact $withdrawn_macros $master_name] < 0} "withdrawn macro [$inst getName]"
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  expect macro_in_core {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "macro [$inst getName] leaves the core"
  expect macro_placed {[$inst isPlaced]} "macro [$inst getName] is not placed"
  if {$master_name eq "fakeram_256x128" && [regexp {u_bank_(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master_name eq "fakeram7_64x256"} {
    set gradient_matrix $inst
  }
}
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [string compare [$first getName] [$second getName]] < 0} {
      expect macro_overlap {![overlaps [$first getBBox] [$second getBBox]]} "macros [$first getName] and [$second getName] overlap"
    }
  }
}
expect bank_count {[dict size $banks] == 8} "found [dict size $banks] banks, not 8"
expect gradient_matrix_found {$gradient_matrix ne ""} "no gradient matrix"
set previous_x -1
for {set index 0} {$index < [dict size $banks]} {incr index} {
  set bank [dict get $banks $index]
  set box [$bank getBBox]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  expect bank_orientation {[$bank getOrient] eq $orient} "bank $index is [$bank getOrient], not $orient"
  expect bank_north_edge {[$core yMax] - [$box yMax] < $dbu} "bank $index is not on the north edge"
  expect bank_slot_order {[$box xMin] > $previous_x} "bank $index is out of slot order"
  set previous_x [$box xMin]
  if {$index % 2} {
    set channel [um [expr {[$box xMin] - [[[dict get $banks [expr {$index - 1}]] getBBox] xMax]}]]
    expect bank_channel {abs($channel - $floorplan_channel_um) < 1.0} "channel of slot [expr {$index / 2}] is [format %.2f $channel] um"
  }
}
if {$gradient_matrix ne ""} {
  set box [$gradient_matrix getBBox]
  expect gradient_matrix_orientation {[$gradient_matrix getOrient] eq "MY"} "gradient matrix is [$gradient_matrix getOrient], not MY"
  expect gradient_matrix_corner {[um [expr {[$box yMin] - [$core yMin]}]] < 1.0 && [um [expr {[$box xMin] - [$core xMin]}]] <= $floorplan_edge_strip_um + 1.0} "gradient matrix is not in the south-west corner"
}

# Keep-out: a hard blockage, obstructions on M1 to M5, and nothing inside
set keepout [odb::Rect]
set keepout_x0 [expr {int(round($floorplan_keepout_x_fraction * $die_width * $dbu))}]
set keepout_y0 [expr {int(round($floorplan_keepout_y_um * $dbu))}]
set keepout_size [expr {int(round($floorplan_keepout_size_um * $dbu))}]
$keepout init $keepout_x0 $keepout_y0 [expr {$keepout_x0 + $keepout_size}] [expr {$keepout_y0 + $keepout_size}]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    set blocked 1
  }
}
expect keepout_placement_blockage {$blocked} "no hard placement blockage over the keep-out"
foreach layer_name $floorplan_keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      set covered 1
    }
  }
  expect keepout_routing_blockage {$covered} "no $layer_name routing blockage over the keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
expect keepout_cells {[llength $intruders] == 0} "[llength $intruders] cells in the keep-out: [lrange $intruders 0 4]"
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[lsearch -exact $floorplan_keepout_layers $layer] >= 0 && [overlaps $box $keepout]} {
          incr shapes
        }
      }
    }
  }
}
expect keepout_supply_shapes {$shapes == 0} "$shapes supply shapes on M1 to M5 in the keep-out"

# Pins by interface, edge and layer
set sides {
  emb_in_* west grad_in_* west pack_out_* east grad_out_* east
  s_axi_* north clk north rst_n north axi_clk north axi_aresetn north
  scan_* south test_mode south
}
set signal_layers {M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      expect supply_pin_layer {[lsearch -exact $supply_layers [[$box getTechLayer] getName]] >= 0} "supply pin $name on [[$box getTechLayer] getName]"
    }
    expect supply_pin_shape {[llength $boxes] > 0} "supply pin $name has no shape"
    continue
  }
  expect pin_shape {[llength $boxes] == 1} "pin $name has [llength $boxes] shapes"
  if {[llength $boxes] == 0} continue
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  expect pin_layer {[lsearch -exact $signal_layers $layer] >= 0} "pin $name on $layer"
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set wanted ""
  foreach {pattern edge} $sides {
    if {$wanted eq "" && [string match $pattern $name]} {
      set wanted $edge
    }
  }
  expect pin_side {$wanted ne "" && $side eq $wanted} "pin $name on the $side edge, not $wanted"
  expect pin_keepout {![overlaps $box $keepout]} "pin $name in the keep-out"
}

# List the segments and vias of a routed wire as layer and box
proc wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous x0 y0
      lappend boxes [list $layer [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
      set previous [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {$previous ne ""} {
        lappend boxes [list $bottom {*}$previous {*}$previous] [list $top {*}$previous {*}$previous]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $boxes
}

# Routing layers: signals on M1 to M7, M8 and M9 for supply only, and no signal wire on M1 to M5 in the keep-out
expect routing_layer_settings {$max_routing_layer eq "M7" && $supply_layers eq {M8 M9}} "routing layers set to $max_routing_layer with supply $supply_layers"
set top_signal_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set routed_nets 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    expect signal_special_wires {[llength [$net getSWires]] == 0} "signal net [$net getName] has special wires"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed_nets
      foreach box [wire_boxes $wire] {
        lassign $box layer x0 y0 x1 y1
        expect signal_wire_layer {[$layer getRoutingLevel] <= $top_signal_level} "signal net [$net getName] on [$layer getName]"
        set inside [expr {$x0 <= [$keepout xMax] && [$keepout xMin] <= $x1 && $y0 <= [$keepout yMax] && [$keepout yMin] <= $y1}]
        expect keepout_signal_wires {[lsearch -exact $floorplan_keepout_layers [$layer getName]] < 0 || !$inside} "signal net [$net getName] on [$layer getName] in the keep-out"
      }
    }
  }
}
puts "check_floorplan: $routed_nets signal nets with wires"
if {$stage eq "routed"} {
  expect routed_wires {$routed_nets > 0} "the routed database has no signal wire"
}

# Taps: every cell within reach of a tap in its own row
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reach [expr {$floorplan_tap_rule_um * $dbu}]
set untapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set near 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {abs($x - $center) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    lappend untapped [$inst getName]
  }
}
expect taps {[llength $untapped] == 0} "[llength $untapped] cells beyond $floorplan_tap_rule_um um of a tap: [lrange $untapped 0 4]"

# Scan chains, traced from scan_in to scan_out through repeaters
# Any cell with one signal input and one signal output (BUF*, HB*, INV*) is followed, because
# the flow puts port, hold and repair buffers on the shift paths after the chains are stitched.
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

# List the scan inputs and scan_out ports that a net reaches through repeaters
# A flop output also drives functional logic, and repeaters there may end at other output ports,
# so only the scan_out ports count as chain ends.
proc onward_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[onward_pins [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [list pin $iterm]
    } elseif {$::spliced_flops && [[$iterm getMTerm] getName] eq "A2" && [string match AO22* [[$inst getMaster] getName]]} {
      lassign [scan_mux $inst] flop fault
      if {$flop ne "" && $fault eq ""} {
        lappend pins [list pin [$flop findITerm D]]
      } elseif {$flop ne ""} {
        lappend ::refused_muxes "[$inst getName] ($fault)"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend pins [list port $bterm]
    }
  }
  return $pins
}

# Spliced flops, taken as chain members when SCAN_SPLICED_FLOPS is 1
# A non-scan DFFHQN flop belongs to a chain when its D is driven by an AO22 scan mux: A2 on the
# chain, A1 on the scan-enable tree and B1 from an inverter of that tree, so that the AO22 passes
# A2 in shift. The scan-enable tree is the scan_en port net and every net behind its buffers.
set spliced_flops [expr {[info exists ::env(SCAN_SPLICED_FLOPS)] && $::env(SCAN_SPLICED_FLOPS) eq "1"}]
set scan_enable_nets [dict create]
proc is_buffer {master} {
  expr {[is_repeater $master] && ![string match INV* [$master getName]]}
}
proc collect_scan_enable {net} {
  if {[dict exists $::scan_enable_nets [$net getName]]} return
  dict set ::scan_enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [[$iterm getInst] getMaster]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        collect_scan_enable [$output getNet]
      }
    }
  }
}
proc on_scan_enable {iterm} {
  expr {[$iterm getNet] ne "NULL" && [dict exists $::scan_enable_nets [[$iterm getNet] getName]]}
}

# Return the non-scan flop that an AO22 alone drives, and what keeps the AO22 from being its scan mux
proc scan_mux {mux} {
  set y [[$mux findITerm Y] getNet]
  if {$y eq "NULL" || [llength [$y getBTerms]] != 0} {
    return {"" ""}
  }
  set loads [lmap iterm [$y getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set d [lindex $loads 0]
  if {[llength $loads] != 1 || [[$d getMTerm] getName] ne "D" || ![string match DFFHQN* [[[$d getInst] getMaster] getName]]} {
    return {"" ""}
  }
  set flop [$d getInst]
  if {![on_scan_enable [$mux findITerm A1]]} {
    return [list $flop "A1 is not on the scan-enable tree"]
  }
  set b1 [[$mux findITerm B1] getNet]
  if {$b1 ne "NULL"} {
    foreach iterm [$b1 getITerms] {
      set inverter [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match INV* [[$inverter getMaster] getName]] && [on_scan_enable [$inverter findITerm A]]} {
        return [list $flop ""]
      }
    }
  }
  return [list $flop "B1 is not driven by an inverter of the scan-enable tree"]
}

if {$stage in {placed routed}} {
  if {$spliced_flops} {
    collect_scan_enable [[$block findBTerm $scan_enable_port] getNet]
    puts "check_floorplan: spliced flops taken, scan-enable tree of [dict size $scan_enable_nets] nets"
  }
  set channel [open $build_dir/1_synth.syncs]
  set sync_prefixes [split [string trim [read $channel]] "\n"]
  close $channel
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }

  # Read the chain list that the flow wrote for this stage
  set chain_list [expr {$stage eq "routed" ? "$build_dir/scan_chains.txt" : "$build_dir/5_place.chains.txt"}]
  set listed {}
  expect chain_list_file {[file exists $chain_list]} "missing chain list $chain_list"
  if {[file exists $chain_list]} {
    set channel [open $chain_list]
    foreach line [split [read $channel] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      # Instance names hold backslashes, so the line is split on spaces rather than read as a list
      set fields [regexp -all -inline {\S+} $line]
      expect chain_list_file {[llength $fields] == 4 && [string is integer -strict [lindex $fields 0]]} "unread line in $chain_list: $line"
      dict set listed [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    expect chain_list_file {[dict size $listed] == $scan_chain_count} "$chain_list lists [dict size $listed] chains, not $scan_chain_count"
  }

  # Follow each chain flop by flop, stopping where it forks, opens or loops
  set lengths {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set members {}
    set tail ""
    while {$net ne "NULL" && [llength $members] <= [dict size $scan_flops]} {
      set refused_muxes {}
      set onward [onward_pins $net]
      set after [expr {[llength $members] ? [lindex $members end] : "$scan_in_port\[$chain\]"}]
      if {$spliced_flops} {
        expect chain_splice {[llength $refused_muxes] == 0} "chain $chain reaches [join $refused_muxes {, }] after $after, which is no scan mux"
      }
      expect chain_fork {[llength $onward] <= 1} "chain $chain forks after $after into [llength $onward] scan inputs or ports"
      if {[llength $onward] != 1} break
      lassign [lindex $onward 0] kind pin
      if {$kind eq "port"} {
        set tail [$pin getName]
        break
      }
      set flop [$pin getInst]
      foreach prefix $sync_prefixes {
        expect chain_synchronizer {$prefix eq "" || [string first "$prefix." [$flop getName]] != 0} "chain $chain passes the synchronizer stage [$flop getName]"
      }
      if {![string match SDFH* [[$flop getMaster] getName]]} {
        puts "check_floorplan: chain $chain takes [$flop getName] after $after, through its scan mux"
      }
      dict incr scan_flops [$flop getName]
      lappend members [$flop getName]
      set net [[$flop findITerm QN] getNet]
    }
    set length [llength $members]
    lappend lengths $length
    set span [expr {$length ? "[lindex $members 0] to [lindex $members end]" : "no flop"}]
    expect chain_tail {$tail eq "$scan_out_port\[$chain\]"} "chain $chain ends at '$tail' after $length flops ($span), not at $scan_out_port\[$chain\]"

    # Compare with the list
    if {[dict exists $listed $chain]} {
      lassign [dict get $listed $chain] listed_length listed_head listed_tail
      expect chain_list {$length == $listed_length && [lindex $members 0] eq $listed_head && [lindex $members end] eq $listed_tail} "chain $chain has $length flops ($span), the list $listed_length ($listed_head to $listed_tail)"
    }
  }
  set unchained [dict size [dict filter $scan_flops value 0]]
  set doubled [dict size [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
  puts "check_floorplan: chain lengths $lengths"
  expect chain_balance {[llength $lengths] == $scan_chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains are not $scan_chain_count balanced ones: $lengths"
  expect chain_coverage {[dict size $scan_flops] > 0 && $unchained == 0 && $doubled == 0} "$unchained of [dict size $scan_flops] scan flops outside every chain, $doubled in more than one"
}

# Summarize
set failed [dict size [dict filter $checks value {[1-9]*}]]
set passed [expr {[dict size $checks] - $failed}]
dict for {name faults} $checks {
  puts [format "check_floorplan: %-28s %s" $name [expr {$faults ? "FAIL ($faults)" : "pass"}]]
}
puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
