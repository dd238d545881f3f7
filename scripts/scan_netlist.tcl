# Netlist for the scan shift simulation
set database $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)
if {![file exists $database]} {
  puts "scan_netlist: FAIL missing database $database"
  exit 1
}
read_db $database
write_verilog $netlist
puts "scan_netlist: wrote $netlist from $database"
