# Abstract view load-back
source flow/settings.tcl
source flow/tech.tcl

set abstract $::env(CHECK_LEF)
set failures 0
proc fail {message} {
  puts "check_views_abstract: FAIL $message"
  incr ::failures
}

# Read the abstract against the kit's technology
read_lef $tech_lef
read_lef $abstract
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "check_views_abstract: $abstract holds no macro $design_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "check_views_abstract: %s, class %s, %.3f x %.3f um" $design_name [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[format "%.3f %.3f" $width $height] ne [format "%.3f %.3f" {*}$floorplan_frozen_die_um]} {
  fail "size [format "%.3f x %.3f" $width $height] um is not the frozen outline $floorplan_frozen_die_um"
}

# List the pins by layer and edge
set edge_of_interface {
  emb_in_* west grad_in_* west pack_out_* east grad_out_* east
  s_axi_* north clk north rst_n north axi_clk north axi_aresetn north
  scan_* south test_mode south
}
set signal_layers [concat $floorplan_pin_hor_layers $floorplan_pin_ver_layers]
set supply_layer [lindex $supply_layers end]
set counts [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == [$master getWidth]} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == [$master getHeight]} { lappend edges north }
    }
  }
  set layers [lsort -unique $layers]
  set edges [lsort -unique $edges]
  if {![llength $layers]} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict incr counts "mesh [$mterm getSigType] [join $layers ,]"
    if {$layers ne [list $supply_layer]} {
      fail "supply pin $name on $layers, not $supply_layer"
    }
    continue
  }
  set expected ""
  foreach {pattern edge} $edge_of_interface {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  dict incr counts "[join $edges ,] [$mterm getIoType] [join $layers ,]"
  if {[llength $layers] != 1 || [lindex $layers 0] ni $signal_layers} {
    fail "pin $name on $layers, not on one of $signal_layers"
  }
  if {$edges ne [list $expected]} {
    fail "pin $name on the edge '$edges', not $expected"
  }
}
foreach key [lsort [dict keys $counts]] {
  puts "check_views_abstract: pins [join $key {, }]: [dict get $counts $key]"
}
puts "check_views_abstract: [llength [$master getMTerms]] pins"

# List the obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
dict for {layer boxes} $obstructions {
  puts "check_views_abstract: obstruction on $layer: [llength $boxes] rectangles"
}

# Place the keep-out as the floorplan does
set keepout_x0 [expr {round($floorplan_keepout_x_fraction * $width * $dbu) / double($dbu)}]
set keepout_y0 $floorplan_keepout_y_um
set keepout_x1 [expr {$keepout_x0 + $floorplan_keepout_size_um}]
set keepout_y1 [expr {$keepout_y0 + $floorplan_keepout_size_um}]
puts [format "check_views_abstract: keep-out (%.3f, %.3f) to (%.3f, %.3f) um" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Probe every routing layer on a 1 um grid, which must be covered outside the keep-out and inside it only above the keep-out layers
proc covered {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
for {set level 1} {$level <= $max_level} {incr level} {
  set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set open_outside 0
  set covered_inside 0
  set inside_count 0
  for {set x 0.5} {$x < $width} {set x [expr {$x + 1.0}]} {
    for {set y 0.5} {$y < $height} {set y [expr {$y + 1.0}]} {
      set inside [expr {$x > $keepout_x0 && $x < $keepout_x1 && $y > $keepout_y0 && $y < $keepout_y1}]
      set hit [covered $boxes $x $y]
      if {$inside} {
        incr inside_count
        incr covered_inside $hit
      } elseif {!$hit} {
        incr open_outside
      }
    }
  }
  set keepout_layer [expr {$layer in $floorplan_keepout_layers}]
  puts "check_views_abstract: $layer, [expr {$keepout_layer ? "open" : "covered"}] over the keep-out\
    ($covered_inside of $inside_count probes covered), $open_outside probes open elsewhere"
  if {$open_outside} {
    fail "$layer leaves $open_outside probes open outside the keep-out"
  }
  if {$keepout_layer && $covered_inside} {
    fail "$layer obstructs the keep-out at $covered_inside probes"
  }
  if {!$keepout_layer && $covered_inside != $inside_count} {
    fail "$layer leaves the keep-out open although tile wires cross it there"
  }
}

if {$failures} {
  puts "check_views_abstract: FAIL, $failures problems in $abstract"
  exit 1
}
puts "check_views_abstract: passed"
