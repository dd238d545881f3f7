# Capture hold at the AXI read-data registers
# Times the D pins of s_axi_rdata under release 2.2's shift SDC, which keeps their hold checks, on a
# final database with one corner's Liberty and extraction loaded, as sign-off does. Run from the
# project's root with CAPTURE_DB, CAPTURE_SPEF, CAPTURE_SDC and CAPTURE_CORNER (SS, TT or FF).
source flow/settings.tcl
source flow/tech.tcl

proc fail {message} {
  puts "capture_hold: FAIL $message"
  exit 1
}

# Load the database, one corner and the constraints
foreach name {CAPTURE_DB CAPTURE_SPEF CAPTURE_SDC CAPTURE_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CAPTURE_DB) $::env(CAPTURE_SPEF) $::env(CAPTURE_SDC)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set corner $::env(CAPTURE_CORNER)
read_db $::env(CAPTURE_DB)
suppress_message STA 1212
foreach lib [concat [cell_libs $lib_vt_list $corner] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)

# Report the worst hold path into each read-data register
set endpoints [get_pins {s_axi_rdata*_reg/D}]
if {[llength $endpoints] != 32} {
  fail "found [llength $endpoints] read-data D pins, not 32"
}
set worst ""
set count 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e20} {
    fail "no hold check at [get_full_name $pin]"
  }
  incr count
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}
puts [format "capture_hold: %s, %d read-data D pins timed, worst hold %.1f ps at %s" $corner $count $worst [get_full_name $worst_pin]]
report_checks -path_delay min -to $worst_pin -format full_clock_expanded -digits 1
