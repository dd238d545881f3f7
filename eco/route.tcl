# Route of the release 1.1 patch
# The release route leaves wires broken on the boundaries of its first workers, and where such a
# break lies just short of a scan-enable pin's access point a later detailed route stops with
# DRT-1231 (runs/eco-3). The breaks are joined first, which keeps every shape, and the nets of the
# patch, which have no wires, are then routed among the existing wires.
source flow/settings.tcl
source flow/tech.tcl

open_checkpoint $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set step [expr {7 * 570}]

# Read a wire into paths: {layer type {items}}
proc read_paths {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
      lappend offsets [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set items {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      if {[info exists layer]} {
        lappend paths [list $layer $type $items]
      }
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set items {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list techvia [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend items [list rect {*}[lindex $offsets 0]]
      set offsets [lrange $offsets 1 end]
    } else {
      return ""
    }
  }
  if {[info exists layer]} {
    lappend paths [list $layer $type $items]
  }
  return $paths
}

proc write_paths {net paths} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer type items
    $encoder newPath $layer $type
    foreach item $items {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        techvia { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
}

# Join straight segments that the release route broke on a worker boundary
# Two collinear two-point paths on one layer that meet at a point on a boundary become one path
# with the same ends, so every shape stays where it is.
set joined 0
set nets_healed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set paths [read_paths [$net getWire]]
  if {$paths eq ""} continue
  set changed 0
  set again 1
  while {$again} {
    set again 0
    for {set i 0} {$i < [llength $paths] && !$again} {incr i} {
      lassign [lindex $paths $i] layer type items
      if {[llength $items] != 2 || [lindex $items 0 0] ne "point" || [lindex $items 1 0] ne "point"} continue
      lassign [lindex $items 1] - x y
      if {!(($x % $step == 0 && $x > 0) || ($y % $step == 0 && $y > 0))} continue
      for {set j 0} {$j < [llength $paths]} {incr j} {
        if {$j == $i} continue
        lassign [lindex $paths $j] other_layer other_type other_items
        if {$other_layer ne $layer || $other_type ne $type || [llength $other_items] != 2} continue
        if {[lindex $other_items 0 0] ne "point" || [lindex $other_items 1 0] ne "point"} continue
        if {[lrange [lindex $other_items 0] 1 2] ne [list $x $y]} continue
        lassign [lindex $items 0] - x0 y0
        lassign [lindex $other_items 1] - x1 y1
        if {!(($x0 == $x && $x1 == $x) || ($y0 == $y && $y1 == $y))} continue
        set path [list $layer $type [list [lindex $items 0] [lindex $other_items 1]]]
        set paths [lreplace $paths [expr {max($i, $j)}] [expr {max($i, $j)}]]
        set paths [lreplace $paths [expr {min($i, $j)}] [expr {min($i, $j)}] $path]
        incr joined
        set changed 1
        set again 1
        break
      }
    }
  }
  if {$changed} {
    write_paths $net $paths
    incr nets_healed
  }
}
puts "eco_route: $joined breaks joined on $nets_healed nets"

# Route the nets without wires, incrementally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_thread_count $drt_thread_count
global_route -allow_congestion
detailed_route -droute_end_iter $drt_end_iteration -output_drc [file rootname $::env(ECO_ROUTE_OUTPUT)].drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed routing"
if {$violations} {
  puts "eco_route: FAIL the detailed route left $violations violations"
  exit 1
}
write_db $::env(ECO_ROUTE_OUTPUT)
