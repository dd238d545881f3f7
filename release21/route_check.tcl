# Release 2.1 rule check of the change nets among the held ones
# Writes one line per marker that touches a change net: layer, x and y of its centre in um.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(CHECK_NETS)]
set change_nets {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    dict set change_nets [string trim $line] 1
  }
}
close $channel

# Check the window of the change on a grid of its own
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {7 * 540}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set window [lmap value $::env(CHECK_WINDOW) { expr {int($value * $units)} }]
drt::check_drc -box $window -output_file $::env(CHECK_REPORT) -marker_name change

# Keep the markers of change nets, from the check's report
set channel [open $::env(CHECK_REPORT)]
set lines [split [read $channel] "\n"]
close $channel
set output [open $::env(CHECK_OUTPUT) w]
set count 0
set total 0
set sources ""
foreach line $lines {
  if {[regexp {srcs:\s*(.*)$} $line -> sources]} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
  incr total
  set ours 0
  foreach source $sources {
    if {[string match "net:*" $source] && [dict exists $change_nets [string range $source 4 end]]} {
      set ours 1
    }
  }
  if {$ours} {
    puts $output [format "%s %.4f %.4f" $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    incr count
  }
}
close $output
puts "route_check: $count markers on change nets, $total in the window"
