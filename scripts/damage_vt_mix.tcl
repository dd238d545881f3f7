# Database with too many SLVT cells, for the check's own test
set database $::env(CHECK_DB)
set output $::env(CHECK_OUTPUT)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every third LVT cell to its SLVT twin
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master_name]} continue
  if {[incr seen] % 3} continue
  set twin [$db findMaster [string range $master_name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "damage_vt_mix: swapped $swapped of $seen LVT cells to SLVT"
write_db $output
