# Dhahran-DIT ECO route of listed nets
source flow/settings.tcl
source flow/tech.tcl

proc fail {message} {
  puts "eco_route: FAIL $message"
  exit 1
}

proc open_copy {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "cannot read $file: $message"
  }
  return [[$db getChip] getBlock]
}

proc remove_fill {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc pin_names {net} {
  set names [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

# Offsets of a wire's patches in order, read from the raw encoding, where each RECT opcode (0x0e)
# is followed by three operands. The decoder holds them too, but Tcl cannot read them from it.
proc patch_offsets {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
      lappend offsets [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $offsets
}

# Shapes of a wire: {layer x0 y0 x1 y1} for a segment or patch, {via name x y} for a via
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Add the patches, which the path iterator skips, at the point before each
  set offsets [patch_offsets $wire]
  if {![llength $offsets]} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    }
    if {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set junction [$wire getCoord [$decoder getJunctionValue]]
      set x [$junction getX]
      set y [$junction getY]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets 0] dx0 dy0 dx1 dy1
      set offsets [lrange $offsets 1 end]
      lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  return $shapes
}

# Shapes of a special net: {layer x0 y0 x1 y1} for a box, {via name x y} for a via
proc special_shapes {net} {
  set shapes {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Raw encoding of a wire, opcode and operand for each entry
proc wire_code {wire} {
  set code {}
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend code [$wire getOpcode $index] [$wire getData $index]
    }
  }
  return $code
}

# Hold a net: its shapes become routing obstructions, which the routers keep clear of, and the net
# becomes special, which they leave alone
# Held as special wires instead, its shapes got no corner spacing check against the routed nets.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        foreach box [$via getBoxes] {
          odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        }
      } else {
        lassign $shape layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
}

# Find a via of the source in the target block, copying it over if the router made it
proc target_via {via target_block} {
  set copy [$target_block findVia [$via getName]]
  if {$copy ne "NULL"} {
    return $copy
  }
  set tech [[$target_block getDataBase] getTech]
  set copy [odb::dbVia_create $target_block [$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "eco_route: via [$via getName] copied to the output"
  return $copy
}

# Copy a routed wire into the same net of another database, by names
proc copy_wire {source_net target_net} {
  set target_block [$target_net getBlock]
  set tech [[$target_block getDataBase] getTech]
  set source [$source_net getWire]
  set patches [patch_offsets $source]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $target_net]
  set junctions [dict create]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      set rule {}
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set source_rule [$decoder getRule]
        set rule [$tech findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
        if {$rule eq "NULL"} {
          set rule [$target_block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
        }
        set rule [$rule getLayerRule $layer]
      }
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      $encoder newPath $layer $type {*}$rule
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      $encoder newPath [dict get $junctions [$decoder getJunctionValue]] $type {*}$rule
    } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
      $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
    } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
      $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict set junctions [$decoder getJunctionId] [$encoder addVia [target_via [$decoder getVia] $target_block]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      $encoder addRect {*}[lindex $patches 0]
      set patches [lrange $patches 1 end]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      $encoder addITerm [[$target_block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$target_block findBTerm [[$decoder getBTerm] getName]]
    } else {
      fail "opcode $opcode in the wire of [$source_net getName] cannot be copied"
    }
  }
  $encoder end
}

# Boxes of a net's pins and wires, for the connectivity check: {layer x0 y0 x1 y1 group}
# Boxes of one pin or one via share a group, which joins them whatever their layers.
proc net_boxes {net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set boxes {}
  set pins {}
  set group 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    incr group
    lappend pins $group
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set corners {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set point [odb::Point]
          $point setX $x
          $point setY $y
          $transform apply $point
          lappend corners [$point getX] [$point getY]
        }
        lassign $corners xa ya xb yb
        lappend boxes [list [[$box getTechLayer] getName] [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] $group]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    incr group
    lappend pins $group
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      incr group
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $group]
        }
      } else {
        lappend boxes [list {*}$shape $group]
      }
    }
  }
  return [list $boxes $pins]
}

# Root of an item in a union-find array
proc find_root {name item} {
  upvar 1 $name parent
  while {$parent($item) != $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}

# Pins of a net that its wires do not join to its first pin
proc open_pins {net} {
  lassign [net_boxes $net] boxes pins
  if {[llength $pins] < 2} {
    return {}
  }
  array set parent {}
  foreach box $boxes {
    set parent([lindex $box 5]) [lindex $box 5]
  }

  # Join touching boxes layer by layer, in a sweep from left to right
  set boxes [lsort -index 0 [lsort -integer -index 1 $boxes]]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer x0 y0 x1 y1 group
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] other u0 v0 u1 v1 other_group
      if {$other ne $layer || $u0 > $x1} {
        break
      }
      if {$y0 <= $v1 && $v0 <= $y1} {
        set parent([find_root parent $group]) [find_root parent $other_group]
      }
    }
  }
  set first [find_root parent [lindex $pins 0]]
  set open {}
  foreach pin [lrange $pins 1 end] {
    if {[find_root parent $pin] != $first} {
      lappend open $pin
    }
  }
  return $open
}

# Merge overlapping boxes {x0 y0 x1 y1}
proc merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set kept {}
      foreach other $result {
        lassign $other u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
          set x0 [expr {min($x0, $u0)}]
          set y0 [expr {min($y0, $v0)}]
          set x1 [expr {max($x1, $u1)}]
          set y1 [expr {max($y1, $v1)}]
          set merged 1
        } else {
          lappend kept $other
        }
      }
      set result [lappend kept [list $x0 $y0 $x1 $y1]]
    }
    set boxes $result
  }
  return $boxes
}

# Remove the fill and the listed nets' wires, refuse unlisted nets without wires, and return the
# listed nets that have pins to join
proc prepare_listed {block} {
  puts "eco_route: [remove_fill $block] fill cells removed"
  set routed [dict create]
  set cleared 0
  dict for {name -} $::listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "listed net $name is not in $::input"
    }
    if {[$net isSpecial]} {
      fail "listed net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {[pin_count $net] >= 2} {
      dict set routed $name $net
    } else {
      puts "eco_route: listed net $name has [pin_count $net] pins, nothing to route"
    }
  }
  puts "eco_route: [dict size $routed] listed nets to route, $cleared of them had wires, now removed"
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $::listed [$net getName]] && [$net getWire] eq "NULL" && [pin_count $net] >= 2} {
      fail "net [$net getName] has [pin_count $net] pins and no wires, and is not listed"
    }
  }
  return $routed
}

# Go on with the next step in a session of its own
# The router keeps the design that its rule check read, so a detailed route after a check in the
# same session routes the nets as they were then.
proc run_step {step} {
  set ::env(ECO_ROUTE_STEP) $step
  if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit 0
}

# Boxes of the cells on some nets, with a margin
proc cell_boxes {nets margin} {
  set cells [dict create]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  set boxes {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# Read a rule report of the router: {type layer x0 y0 x1 y1 sources} for each marker
proc read_markers {file} {
  if {![file exists $file]} {
    fail "no rule report $file"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    set names [lsearch -all -inline -not -exact [split [string trim $sources]] {}]
    lappend markers [list $type $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $names]
  }
  set expected [regexp -all -line {^violation type} $text]
  if {[llength $markers] != $expected} {
    fail "read [llength $markers] of the $expected markers in $file"
  }
  return $markers
}

# Run the router's rule check in each box
proc rule_markers {boxes report} {
  set markers {}
  set index 0
  foreach box $boxes {
    set file $report.[incr index]
    file delete -force $file
    drt::check_drc -box $box -output_file $file
    set markers [concat $markers [read_markers $file]]
  }
  return $markers
}

# Markers between two objects, one of them a listed net or a cell on one
# The other nets and cells are exactly those of the input, so a marker among them alone comes
# from the check's windows or was there before the ECO. A marker on one net alone came from the
# windows in every case seen, on unchanged nets of the release as well. Both are set aside.
proc changed_markers {markers nets} {
  set cells [dict create]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  set kept {}
  foreach marker $markers {
    if {[llength [lsort -unique [lindex $marker 6]]] < 2} {
      continue
    }
    foreach source [lindex $marker 6] {
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {([string match net:* $source] && [dict exists $nets $name]) || ([string match inst:* $source] && [dict exists $cells $name])} {
        lappend kept $marker
        break
      }
    }
  }
  return $kept
}

# Write the nets in markers that are not routed here to a file, for the ECO stage to list them
proc write_held {markers routed file} {
  set names [dict create]
  foreach marker $markers {
    foreach source [lindex $marker 6] {
      set name [string range $source 4 end]
      if {[string match net:* $source] && ![dict exists $routed $name]} {
        dict set names $name 1
      }
    }
  }
  set channel [open $file w]
  foreach name [dict keys $names] {
    puts $channel $name
  }
  close $channel
  return "[dict size $names] nets that are not listed, written to $file"
}

# Take the inputs from the environment
foreach variable {ECO_ROUTE_DB ECO_ROUTE_NETS ECO_ROUTE_OUT ECO_ROUTE_THREADS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set input $::env(ECO_ROUTE_DB)
set output $::env(ECO_ROUTE_OUT)
set report_base [file rootname $output]
set step cells
if {[info exists ::env(ECO_ROUTE_STEP)]} {
  set step $::env(ECO_ROUTE_STEP)
}
if {$step ni {cells route check}} {
  fail "ECO_ROUTE_STEP must be cells, route or check, not $step"
}
foreach file [list $input $::env(ECO_ROUTE_NETS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the listed nets
set channel [open $::env(ECO_ROUTE_NETS)]
set listed [dict create]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set listed $name 1
  }
}
close $channel
if {![dict size $listed]} {
  fail "no net is listed in $::env(ECO_ROUTE_NETS)"
}
puts "eco_route: [dict size $listed] nets listed in $::env(ECO_ROUTE_NETS)"

set start [clock seconds]
if {$step eq "cells"} {
  read_db $input
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set block [ord::get_db_block]
  file delete -force $report_base.conflicts.txt
  set routed [prepare_listed $block]

  # Check the other nets' wires within 1 um of the cells of the listed nets
  # New cells stand in sites that the release left to fill, where old wires may run over their pins.
  # Once held, the router sees both as fixed and leaves such a fault in place, and the rule check
  # no longer reports it either, so this check runs while every net is still regular. The margin
  # is beyond the reach of every spacing rule of the layers.
  set margin [$block getDbUnitsPerMicron]
  set boxes [merge_boxes [cell_boxes $routed $margin]]
  set found [rule_markers $boxes $report_base.cells.rpt]
  set markers [changed_markers $found $routed]
  puts "eco_route: [llength $markers] rule markers on the cells of the listed nets, [expr {[llength $found] - [llength $markers]}] others set aside, in [llength $boxes] windows"
  if {[llength $markers]} {
    fail "[llength $markers] rule markers around the cells of the listed nets, see $report_base.cells.rpt.*, with [write_held $markers $routed $report_base.conflicts.txt]"
  }
  run_step route
}

if {$step eq "route"} {
  # Open the scratch copy with the func constraints, which tell the global router the clock nets
  open_checkpoint $input
  set ::clock_tree_built 1
  read_sdc constraints/$design_name.func.sdc
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set block [ord::get_db_block]
  set routed [prepare_listed $block]

  # Hold every other net as obstructions
  # The detailed router rips up and reroutes regular nets anywhere in its worker regions, the clock
  # tree included, and on a routed tile it stops with DRT-1231 where an old wire ends on a worker
  # boundary over its own pin. It leaves special nets alone.
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
      continue
    }
    hold_net $net
    incr held
  }
  puts "eco_route: $held nets held as obstructions in [expr {[clock seconds] - $start}] s"

  # Drop the access points that the release route stored
  # The detailed router writes its own back when it ends, and crashed in dbITerm::setAccessPoint
  # where the old ones were left in place.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  # Route the listed nets, globally and in detail
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  global_route -allow_congestion -verbose -congestion_report_file $report_base.congestion.rpt
  puts "eco_route: global route done at [expr {[clock seconds] - $start}] s"
  file delete -force $report_base.drc.rpt
  if {[catch {detailed_route -droute_end_iter $drt_end_iteration -output_drc $report_base.drc.rpt -verbose 1} message]} {
    fail "detailed routing stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  puts "eco_route: $violations violations after detailed routing, at [expr {[clock seconds] - $start}] s"
  if {$violations} {
    fail "the detailed route left $violations violations, see $report_base.drc.rpt, with [write_held [read_markers $report_base.drc.rpt] $routed $report_base.conflicts.txt]"
  }

  # Check antennas on the routed nets where the technology has rules
  set antenna_layers 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      incr antenna_layers
    }
  }
  if {$antenna_layers} {
    set antennas 0
    dict for {name net} $routed {
      incr antennas [check_antennas -net $name]
    }
    puts "eco_route: $antennas antenna violations on the routed nets"
    if {$antennas} {
      fail "$antennas antenna violations on the routed nets"
    }
  } else {
    puts "eco_route: the technology has no antenna rules, so check_antennas has nothing to check"
  }

  # Copy the routed wires into an untouched copy of the input and write it
  set target [open_copy $input]
  remove_fill $target
  dict for {name net} $routed {
    set copy [$target findNet $name]
    if {[$copy getWire] ne "NULL"} {
      odb::dbWire_destroy [$copy getWire]
    }
    copy_wire $net $copy
    if {[wire_shapes [$copy getWire]] ne [wire_shapes [$net getWire]]} {
      fail "the copy of the wires of $name differs from the routed ones"
    }
  }
  file mkdir [file dirname $output]
  odb::write_db [$target getDataBase] $output
  puts "eco_route: [dict size $routed] nets routed and copied, $output written at [expr {[clock seconds] - $start}] s"

  # Check the output in a session of its own, where every net is regular again
  run_step check
}

# Check the written output against the input
if {![file readable $output]} {
  fail "cannot read $output"
}
puts "eco_route: checking $output against $input"
file delete -force $report_base.conflicts.txt
read_db $output
set_thread_count $::env(ECO_ROUTE_THREADS)
set after [ord::get_db_block]
set before [open_copy $input]
set failures {}

# Check the routed nets and the cells on them against everything within 1 um
# The router saw the held wires only as obstructions, and the rule check sees them as nets again.
set margin [$after getDbUnitsPerMicron]
set routed [dict create]
dict for {name -} $listed {
  set net [$after findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set routed $name $net
  }
}
set boxes [cell_boxes $routed $margin]
dict for {name net} $routed {
  set xs {}
  set ys {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lappend xs [lindex $shape 2]
      lappend ys [lindex $shape 3]
    } else {
      lappend xs [lindex $shape 1] [lindex $shape 3]
      lappend ys [lindex $shape 2] [lindex $shape 4]
    }
  }
  lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
set boxes [merge_boxes $boxes]
set found [rule_markers $boxes $report_base.routed.rpt]
set markers [changed_markers $found $routed]
puts "eco_route: [llength $markers] rule markers on the routed nets and their cells, [expr {[llength $found] - [llength $markers]}] others set aside, in [llength $boxes] windows"
if {[llength $markers]} {
  lappend failures "[llength $markers] rule markers around the routed nets, see $report_base.routed.rpt.*, with [write_held $markers $routed $report_base.conflicts.txt]"
}

# Compare the cells, fill aside
set fill 0
set cells 0
set moved {}
foreach inst [$before getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill
    continue
  }
  incr cells
  set other [$after findInst [$inst getName]]
  if {$other eq "NULL" || [[$other getMaster] getName] ne [[$inst getMaster] getName] ||
      [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
    lappend moved [$inst getName]
  }
}
set extra [expr {[llength [$after getInsts]] - $cells}]
puts "eco_route: $cells cells compared, [llength $moved] changed or missing, $extra added, $fill fill cells removed"
if {[llength $moved] || $extra} {
  lappend failures "cells differ: [lrange $moved 0 9]"
}

# Compare each net's connections and wires
set changed {}
set rewired {}
set special_changed {}
set compared 0
foreach net [$before getNets] {
  set name [$net getName]
  set other [$after findNet $name]
  if {$other eq "NULL"} {
    lappend rewired $name
    continue
  }
  incr compared
  if {[pin_names $net] ne [pin_names $other] || [$net isSpecial] != [$other isSpecial]} {
    lappend rewired $name
  }
  if {[$net isSpecial]} {
    if {[special_shapes $net] ne [special_shapes $other]} {
      lappend special_changed $name
    }
  } elseif {[wire_code [$net getWire]] ne [wire_code [$other getWire]]} {
    lappend changed $name
  }
}
if {[llength [$after getNets]] != $compared} {
  lappend failures "the output has [llength [$after getNets]] nets, the input $compared"
}
if {[llength $rewired]} {
  lappend failures "[llength $rewired] nets changed their connections or kind: [lrange $rewired 0 9]"
}
if {[llength $special_changed]} {
  lappend failures "special wires changed on [join $special_changed {, }]"
}

# Only listed nets may have new wires, and every listed net with two pins or more must
set held_changed {}
foreach name $changed {
  if {![dict exists $listed $name]} {
    lappend held_changed $name
  }
}
set routable 0
set unrouted {}
dict for {name -} $listed {
  set net [$after findNet $name]
  if {$net eq "NULL"} {
    lappend failures "listed net $name is missing from the output"
  } elseif {[pin_count $net] >= 2} {
    incr routable
    if {$name ni $changed} {
      lappend unrouted $name
    }
  }
}
puts "eco_route: $compared nets compared, [llength $changed] with changed wiring, $routable listed nets with two pins or more, [llength $held_changed] other nets changed"
if {[llength $held_changed]} {
  lappend failures "wiring changed on [llength $held_changed] nets that are not listed: [lrange $held_changed 0 9]"
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] listed nets kept their input wiring: [lrange $unrouted 0 9]"
}

# Count nets with two pins or more and no wires
set bare {}
foreach net [$after getNets] {
  if {![$net isSpecial] && [pin_count $net] >= 2 && [$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
puts "eco_route: [llength $bare] nets with two pins or more and no wires"
if {[llength $bare]} {
  lappend failures "[llength $bare] nets without wires: [lrange $bare 0 9]"
}

# Trace the listed nets and their neighbours, the nets on the same cells, from pin to pin
set traced [dict create]
dict for {name -} $listed {
  set net [$after findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set traced $name $net
  foreach iterm [$net getITerms] {
    foreach neighbour [[$iterm getInst] getITerms] {
      set other [$neighbour getNet]
      if {$other ne "NULL" && ![$other isSpecial]} {
        dict set traced [$other getName] $other
      }
    }
  }
}
set open {}
dict for {name net} $traced {
  if {[llength [open_pins $net]]} {
    lappend open $name
  }
}
puts "eco_route: [dict size $traced] nets traced from pin to pin, [llength $open] open"
if {[llength $open]} {
  lappend failures "[llength $open] open nets: [lrange $open 0 9]"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "eco_route: FAIL $failure"
  }
  exit 1
}
puts "eco_route: pass, only the listed nets changed their wiring, after [expr {[clock seconds] - $start}] s"
