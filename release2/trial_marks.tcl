# Layout picture of the repair trial: appends the repair's delay cells (eco_hold_*) to the shapes
# that scripts/layout_picture.tcl wrote, under the unit eco, which scripts/layout_picture.py draws
# in magenta. A delay cell is about a pixel wide in the picture, so each is marked by a square of
# 1.5 um around its centre.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_SHAPES) a]
set count 0
foreach inst [$block getInsts] {
  if {![string match eco_hold_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  puts $file [format "cell eco %.3f %.3f %.3f %.3f" [expr {$x - 0.75}] [expr {$y - 0.75}] [expr {$x + 0.75}] [expr {$y + 0.75}]]
  incr count
}
close $file
if {$count == 0} {
  puts "trial_marks: FAIL no delay cell in $::env(PICTURE_DB)"
  exit 1
}
puts "trial_marks: $count delay cells marked"
