# Threshold voltage mix check
source flow/settings.tcl

set database $::env(CHECK_DB)
set limit_pct [expr {[info exists ::env(CHECK_SLVT_LIMIT)] ? $::env(CHECK_SLVT_LIMIT) : 28.0}]
if {![file exists $database]} {
  puts "check_vt_mix: FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "check_vt_mix: counting instances in $database"

# Count instances by threshold flavor
set counts [dict create slvt 0 lvt 0 rvt 0 other 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match *_SL $master_name]} {
    dict incr counts slvt
  } elseif {[string match *_L $master_name]} {
    dict incr counts lvt
  } elseif {[string match *_R $master_name]} {
    dict incr counts rvt
  } else {
    dict incr counts other
  }
}
set total [llength [$block getInsts]]
if {$total == 0} {
  puts "check_vt_mix: FAIL the database holds no instances"
  exit 1
}

# Judge the SLVT share
set slvt [dict get $counts slvt]
set share_pct [expr {100.0 * $slvt / $total}]
puts "check_vt_mix: $total instances, $slvt SLVT, [dict get $counts lvt] LVT, [dict get $counts rvt] RVT (ECO hold swaps and the fill beside them), [dict get $counts other] macros and others"
puts "check_vt_mix: SLVT share [format %.2f $share_pct]% of instances, limit [format %.2f $limit_pct]%"
if {$share_pct > $limit_pct} {
  puts "check_vt_mix: FAIL SLVT share [format %.2f $share_pct]% is over [format %.2f $limit_pct]%"
  exit 1
}
puts "check_vt_mix: PASS"
exit 0
