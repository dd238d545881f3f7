# Database with a set SLVT share, for the check's own test
set database $::env(CHECK_DB)
set output $::env(CHECK_OUTPUT)
set target_pct $::env(CHECK_SLVT_TARGET)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# Collect the placed logic cells, without macros, fill and taps
set logic 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
  incr logic
  set master_name [$master getName]
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $master_name]} {
    lappend candidates $inst
  }
}
set wanted [expr {int(ceil($target_pct * $logic / 100.0)) - $slvt}]
puts "damage_vt_mix: $logic logic cells, $slvt SLVT, [llength $candidates] LVT, $wanted to swap for $target_pct%"
if {$wanted < 0} {
  puts "damage_vt_mix: FAIL the SLVT share is already over $target_pct%"
  exit 1
}

# Swap LVT cells to their SLVT twins until the share reaches the target
set swapped 0
foreach inst $candidates {
  if {$swapped >= $wanted} break
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [string range $master_name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
if {$swapped < $wanted} {
  puts "damage_vt_mix: FAIL only $swapped LVT cells have an SLVT twin, $wanted needed"
  exit 1
}
puts [format "damage_vt_mix: swapped %d LVT cells to SLVT, SLVT share now %.2f%% of logic cells" \
  $swapped [expr {100.0 * ($slvt + $swapped) / $logic}]]
write_db $output
