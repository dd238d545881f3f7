# Release 2.0 spare cells
# Each cluster sits at a grid point over the standard-cell area, fixed (FIRM) before global placement so
# that placement flows round it and nothing moves later. Every input is tied low by the cluster's
# own TIELO and every output is left open. The combinational spares and both tie cells are
# dont_touch. The spare flop is a non-scan DFFHQNx1 on the core clock, left free, because a
# dont_touch flop stops the tree builder (ODB-0370), and it stays outside the chains.
source flow/settings.tcl
source flow/tech.tcl

open_checkpoint $build_dir/4_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu {value} { expr {int(round($value * $::dbu))} }

# Masters of one cluster, tie cells first
set masters {}
foreach name [concat [lindex $tie_low 0] [lindex $tie_high 0] $spare_cluster] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend masters $master
}
set cluster_width 0
foreach master $masters {
  incr cluster_width [$master getWidth]
}

# Collect what a cluster must not overlap: placed cells, macros with their halo, blockages
set obstacles {}
set halo [dbu $floorplan_macro_halo_um]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Find a free run of sites for a cluster in the row nearest a grid point, searching outwards
proc find_slot {row_list x y} {
  set best ""
  foreach row $row_list {
    set box [$row getBBox]
    set distance_y [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance_y < [lindex $best 0]} {
      set best [list $distance_y $row]
    }
  }
  set nearest [lsearch -exact $row_list [lindex $best 1]]
  foreach row_step {0 1 -1 2 -2} {
    set index [expr {$nearest + $row_step}]
    if {$index < 0 || $index >= [llength $row_list]} continue
    set row [lindex $row_list $index]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    for {set shift 0} {$shift < 200} {incr shift} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $shift * $site_width}]
        set x1 [expr {$x0 + $::cluster_width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        if {![overlaps $x0 [$box yMin] $x1 [$box yMax]]} {
          return [list $row $x0]
        }
      }
    }
  }
  return ""
}

# Rows in order of height
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]

# Core clock net, which the spare flops join
set clock_net [[$block findBTerm $core_clock_port] getNet]

# Place a cluster at each grid point that has room
lassign $spare_grid_um pitch_x pitch_y
set kept {}
set clusters 0
set cells 0
set flops 0
for {set y [expr {[$core yMin] + [dbu [expr {$pitch_y / 2}]]}]} {$y < [$core yMax]} {incr y [dbu $pitch_y]} {
  for {set x [expr {[$core xMin] + [dbu [expr {$pitch_x / 2}]]}]} {$x < [$core xMax]} {incr x [dbu $pitch_x]} {
    set slot [find_slot $rows $x $y]
    if {$slot eq ""} continue
    lassign $slot row x0
    set cluster [format "%sc%02d" $spare_prefix $clusters]
    set tie_net [odb::dbNet_create $block ${cluster}_tie_low]
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${cluster}_${index}_[$master getName]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr x0 [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$index == 0 && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {[$iterm isInputSignal]} {
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      if {[$master isSequential]} {
        incr flops
      } else {
        lappend kept $inst
      }
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr index
      incr cells
    }
    lappend kept $tie_net
    puts [format "spares: %s at (%.3f, %.3f) um" $cluster [expr {double($x0 - $cluster_width) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
    incr clusters
  }
}
puts "spares: $clusters clusters, $cells cells ($flops flops), [llength $masters] cells a cluster"

# Connect the supplies, then keep the combinational spares and their tie nets
# global_connect passes over a dont_touch cell, so the supplies are tied first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "spares: $unconnected supply pins of spare cells are on no net"
}

# Keep the VERSION tie cells, which a metal-only change rewires
set version_ties 0
foreach inst [$block getInsts] {
  if {[string match $version_tie_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    incr version_ties
  }
}
puts "spares: $version_ties VERSION tie cells kept"
if {$version_ties != 16} {
  error "spares: found $version_ties VERSION tie cells, not 16"
}

write_db $build_dir/4_pdn.odb
