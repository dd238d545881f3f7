# Layout picture, geometry dump
# Writes one line per shape (kind, unit, x0 y0 x1 y1 in um) for scripts/layout_picture.py.

set database $::env(PICTURE_DB)
set output $::env(PICTURE_SHAPES)
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set file [open $output w]

# Write die and core
set die [$block getDieArea]
puts $file "die - [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

# Write placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "keepout - [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}

# Write instances by unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {$class eq "CORE_SPACER" || $class eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split [string trimleft $name "\\"] "."] 0]
  if {[string match spare_* $name]} {
    set unit "spare"
  } elseif {$unit eq $name} {
    set unit "-"
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $file "$kind $unit [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}

# Write signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $file "pin - [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
  }
}
close $file
puts "layout_picture: shapes written to $output"
