# Database with one macro gate bypassed, for the clock gating check's own test
source flow/settings.tcl

set database $::env(CHECK_DB)
set output $::env(CHECK_OUTPUT)
read_db $database
set block [ord::get_db_block]

# Pick the first feature bank by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] == 0} {
  error "damage_clock_gating: no feature bank in $database"
}
set macro [$block findInst [lindex [lsort $banks] 0]]
set clock_pin [$macro findITerm $macro_clock_pin]

# Walk back from the macro clock pin over clock buffers and inverters to its gate
set net [$clock_pin getNet]
set gate ""
while {$gate eq "" && $net ne "NULL"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set gate $driver
  } elseif {[string match BUF* [[$driver getMaster] getName]] || [string match INV* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {$gate eq ""} {
  error "damage_clock_gating: no clock gate found in front of [$macro getName]"
}

# Connect the macro clock pin to the ungated clock in front of the gate
set ungated [[$gate findITerm CLK] getNet]
$clock_pin disconnect
$clock_pin connect $ungated
puts "damage_clock_gating: [$macro getName]/$macro_clock_pin moved from [$gate getName] to [$ungated getName]"

write_db $output
puts "damage_clock_gating: wrote $output"
