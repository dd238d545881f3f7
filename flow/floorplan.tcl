# Dhahran-DIT floorplan
source flow/settings.tcl
source flow/tech.tcl

# Load the synthesized netlist
read_technology
read_verilog $build_dir/1_synth.v
link_design $design_name
set_dont_use_cells
set_parasitic_layers
read_sdc constraints/$design_name.func.sdc
set_thread_count $thread_count

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# Sum the area of standard cells and of macros
proc measure_area {block} {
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
  return [list $cell_area $macro_area]
}

# Measure cells and macros
lassign [measure_area $block] cell_area macro_area
puts "floorplan: standard cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Find the site and the tap cell
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [$db findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]

# Size the die at the aspect ratio so that the core inside the margins meets the utilization, taps included
set margin_y [expr {$floorplan_core_margin_rows * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]
set ratio $floorplan_aspect_ratio
set core_area [expr {($cell_area + $macro_area) / $floorplan_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set quadratic_b [expr {-2 * $margin_x - 2 * $margin_y * $ratio}]
  set quadratic_c [expr {(4 * $margin_x * $margin_y - $core_area) * $ratio}]
  set die_width [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4 * $quadratic_c)) / 2}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_width / $ratio - 2 * $margin_y}]
  set tap_count [expr {int($core_height / $row_height) * (int($core_width / $floorplan_tap_distance_um) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $floorplan_utilization}]
}

# Snap the core to sites and rows
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts "floorplan: the netlist sizes the die at [format %.3f $die_width] x [format %.3f $die_height] um"

# Keep the frozen outline, which this netlist must still fill to the utilization
if {[llength $floorplan_frozen_die_um]} {
  lassign $floorplan_frozen_die_um die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set tap_count [expr {int($core_height / $row_height) * (int($core_width / $floorplan_tap_distance_um) + 2)}]
  set estimate [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]
  if {abs($estimate - $floorplan_utilization) > $floorplan_utilization_tolerance} {
    error "floorplan: the frozen die [format %.3f $die_width] x [format %.3f $die_height] um gives about [format %.2f [expr {100 * $estimate}]]% utilization, not within [expr {100 * $floorplan_utilization_tolerance}] points of [expr {100 * $floorplan_utilization}]%"
  }
  puts "floorplan: frozen outline kept, about [format %.2f [expr {100 * $estimate}]]% utilization"
}
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um, about $tap_count taps"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_technology_tracks

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Find the macros by master and instance path
set banks {}
set gradient_matrix {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128" && [regexp {u_bank_(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master_name eq "fakeram7_64x256" && [string match *u_gmat* [$inst getName]]} {
    set gradient_matrix $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: unexpected macro [$inst getName] of $master_name"
  }
}
if {[dict size $banks] != 8 || $gradient_matrix eq ""} {
  error "floorplan: expected eight banks and the gradient matrix, found [dict size $banks] banks"
}

# Bank row geometry from the macro size
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set channel [expr {round($floorplan_channel_um / $site_width) * $site_width}]
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap [expr {ceil(2 * $floorplan_macro_halo_um / $site_width) * $site_width}]
set edge_strip [expr {round($floorplan_edge_strip_um / $site_width) * $site_width}]
set middle_gap [expr {$core_width - 2 * $edge_strip - 4 * $pair_width - 2 * $pair_gap}]
if {$middle_gap < $floorplan_min_middle_gap_um} {
  error "floorplan: the bank row leaves a middle gap of [format %.1f $middle_gap] um, under $floorplan_min_middle_gap_um"
}
puts "floorplan: bank [format %.2f $bank_width] x [format %.2f $bank_height] um, channel [format %.2f $channel], middle gap [format %.2f $middle_gap] um"

# Place a macro with its M4 pins on the track grid
set pin_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
proc place_on_grid {inst x y orient} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::pin_pitch) * $::pin_pitch}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Place the banks as four facing pairs along the north edge, pins into each channel
set bank_y [expr {floor(($core_y1 - $bank_height) / $pin_pitch) * $pin_pitch}]
for {set slot 0} {$slot < 4} {incr slot} {
  set pair_x [expr {$core_x0 + $edge_strip + $slot * $pair_width + ($slot % 2) * $pair_gap + ($slot >= 2 ? $middle_gap + $pair_gap : 0)}]
  place_on_grid [dict get $banks [expr {2 * $slot}]] $pair_x $bank_y MY
  place_on_grid [dict get $banks [expr {2 * $slot + 1}]] [expr {$pair_x + $bank_width + $channel}] $bank_y R0
}
set gap_x0 [expr {$core_x0 + $edge_strip + 2 * $pair_width + $pair_gap}]
set gap_x1 [expr {$gap_x0 + $middle_gap}]

# Place the gradient matrix in the south-west corner, pins east
place_on_grid $gradient_matrix [expr {$core_x0 + $edge_strip}] [expr {ceil($core_y0 / $pin_pitch) * $pin_pitch}] MY

# Report the macro placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}

# Block the monitor keep-out for cells and for wires on M1 to M5
set keepout_x0 [expr {[dbu [expr {$floorplan_keepout_x_fraction * $die_width}]] / double($dbu)}]
set keepout_y0 $floorplan_keepout_y_um
set keepout_x1 [expr {$keepout_x0 + $floorplan_keepout_size_um}]
set keepout_y1 [expr {$keepout_y0 + $floorplan_keepout_size_um}]
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
foreach layer_name $floorplan_keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
}
puts "floorplan: keep-out ($keepout_x0, $keepout_y0) to ($keepout_x1, $keepout_y1)"

# Split the rows that reach the keep-out, with a row's margin, so that no tap or cut rail lands beside it
set split_x0 [expr {$keepout_x0 - $row_height}]
set split_x1 [expr {$keepout_x1 + $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [dbu [expr {$keepout_y0 - $row_height}]] || [$box yMin] > [dbu [expr {$keepout_y1 + $row_height}]]} continue
  set name [$row getName]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set west_sites [expr {([dbu $split_x0] - $origin_x) / $spacing}]
  set east_x [expr {$origin_x + int(ceil(double([dbu $split_x1] - $origin_x) / $spacing)) * $spacing}]
  set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient $direction $west_sites $spacing
  odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient $direction $east_sites $spacing
}

# Cut rows around the macros and the keep-out, and add taps
tapcell -distance $floorplan_tap_distance_um \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $floorplan_macro_halo_um \
  -halo_width_y $floorplan_macro_halo_um

# Pins by interface and edge
set die_mid_y [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {emb_in_*} -region left:$die_mid_y-[expr {$die_height - $margin_y}]
set_io_pin_constraint -pin_names {grad_in_*} -region left:$margin_y-$die_mid_y
set_io_pin_constraint -pin_names {pack_out_*} -region right:$die_mid_y-[expr {$die_height - $margin_y}]
set_io_pin_constraint -pin_names {grad_out_*} -region right:$margin_y-$die_mid_y
set_io_pin_constraint -pin_names {s_axi_* clk rst_n axi_clk axi_aresetn} -region top:[expr {$gap_x0 + $channel / 2}]-[expr {$gap_x1 - $channel / 2}]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} -region bottom:[expr {$keepout_x1 + $floorplan_keepout_size_um}]-[expr {$keepout_x1 + 3 * $floorplan_keepout_size_um}]
place_pins -hor_layers $floorplan_pin_hor_layers -ver_layers $floorplan_pin_ver_layers -min_distance 2 -min_distance_in_tracks

# Report utilization
lassign [measure_area $block] cell_area macro_area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: utilization [format %.2f [expr {100 * $utilization}]]% (cells and taps [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.1f [expr {$core_width * $core_height}]] um2)"

write_db $build_dir/2_floorplan.odb
