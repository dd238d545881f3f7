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
puts "check_vt_mix: counting placed logic cells in $database"

# Sort instances into macros, fill, taps and logic cells
# Fill and taps are physical only and would dilute the share about eightfold on a filled database.
set counts [dict create macro 0 fill 0 tap 0 logic 0 unplaced 0 SLVT 0 LVT 0 RVT 0 unknown 0]
set unknown_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts fill
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {![$inst isPlaced]} {
    dict incr counts unplaced
  } else {
    dict incr counts logic
    set master_name [$master getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
      dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
    } else {
      dict incr counts unknown
      dict set unknown_masters $master_name 1
    }
  }
}
set total [llength [$block getInsts]]
set logic [dict get $counts logic]
puts "check_vt_mix: $total instances, $logic placed logic cells, [dict get $counts fill] fill, [dict get $counts tap] taps, [dict get $counts macro] macros"
puts "check_vt_mix: logic cells by threshold: [dict get $counts LVT] LVT, [dict get $counts SLVT] SLVT, [dict get $counts RVT] RVT (ECO hold swaps)"

# Refuse what cannot be counted
set failed 0
if {[dict get $counts unplaced]} {
  puts "check_vt_mix: FAIL [dict get $counts unplaced] logic cells are not placed"
  set failed 1
}
if {[dict get $counts unknown]} {
  puts "check_vt_mix: FAIL [dict get $counts unknown] logic cells of no known threshold: [lrange [lsort [dict keys $unknown_masters]] 0 9]"
  set failed 1
}
if {$logic == 0} {
  puts "check_vt_mix: FAIL the database holds no placed logic cells"
  exit 1
}

# Judge the SLVT share
set share_pct [expr {100.0 * [dict get $counts SLVT] / $logic}]
puts "check_vt_mix: SLVT share [format %.2f $share_pct]% of logic cells, limit [format %.2f $limit_pct]%"
if {$share_pct > $limit_pct} {
  puts "check_vt_mix: FAIL SLVT share [format %.2f $share_pct]% is over [format %.2f $limit_pct]%"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "check_vt_mix: PASS"
exit 0
