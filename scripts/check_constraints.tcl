# Constraint check by mode
source flow/settings.tcl
source flow/tech.tcl

set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$design_name.$mode.sdc"}]
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "check_constraints: FAIL missing $file"
    exit 1
  }
}
open_checkpoint $database
estimate_parasitics -placement

# Read the constraints, counting every warning that they raise
puts "check_constraints: reading $sdc"
tee -variable sdc_messages [list read_sdc $sdc]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-\d+\]} $sdc_messages]

# Time the gated registers in shift
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so the check lifts that case analysis.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable_port]
}

# Count unconstrained endpoints and other setup faults
# The multiple-clock test ignores the case analysis at the test clock mux, so it is left out here.
tee -variable setup_text [list check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks]
set setup_faults [regexp -all -line {^Warning:} $setup_text]

puts "check_constraints: mode $mode, $sdc_warnings SDC warnings, $setup_faults check_setup warnings"
report_checks -path_delay max -group_path_count 1 -digits 1
puts "check_constraints: mode $mode, worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"
exit [expr {$sdc_warnings || $setup_faults ? 1 : 0}]
