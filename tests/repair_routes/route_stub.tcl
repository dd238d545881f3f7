# Stands in for eco/route.tcl in the repair-route test: gives every net without a wire a straight
# wire on M2, and writes ECO_ROUTE_OUTPUT
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M2]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} continue
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint 0 0
  $encoder addPoint 1000 0
  $encoder end
  incr routed
}
write_db $::env(ECO_ROUTE_OUTPUT)
puts "route_stub: $routed nets routed"
