# Damaged floorplan for the check's own test
source flow/settings.tcl

read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# Flip the west bank of slot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank_0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "damage: [$inst getName] now R0"
  }
}

# Move one embedding pin to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm "emb_in_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [expr {[$box yMin] + $height}]
puts "damage: emb_in_data\[0\] moved to the east edge"

write_db $build_dir/check_damaged.odb
