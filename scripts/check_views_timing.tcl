# Flat timing on the hand-off views
source flow/settings.tcl
source flow/tech.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views_dir $::env(CHECK_VIEWS)
set result_file $::env(CHECK_RESULT)
set label "check_views_timing: $mode $corner"
file delete $result_file

# Read the netlist at one corner. Fill and taps have no timing view and link as empty cells.
# The kit's clock gates pass the clock only under the condition (ENA) + (!ENA * SE) on their clock
# arc, and with scan_en held at 1 OpenSTA then passes no edge, which leaves every register behind
# a gate untimed in shift (route-5: shift hold 8.5 to 14 ps better than sign-off's). Sign-off times
# the arc without the condition, so the sequential views are read from copies without it.
suppress_msg 1212 198
set lib_copies [file join [file dirname $result_file] lib_${mode}_$corner]
file mkdir $lib_copies
foreach lib [concat [cell_libs $lib_vt_list $corner] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$removed == 0} {
      error "$label: no clock gate condition found in $lib"
    }
    set lib [file join $lib_copies [file tail $lib]]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
    puts "$label: [file tail $lib] read without $removed clock gate conditions"
  }
  read_liberty $lib
}
read_verilog $views_dir/$design_name.v
link_design $design_name

# Read the hand-off constraints of this mode and corner on the netlist and Liberty alone, and fail on any complaint
set sdc_file $views_dir/${design_name}_${mode}_$corner.sdc
sta::redirect_string_begin
set status [catch { read_sdc $sdc_file } message]
set said [sta::redirect_string_end]
if {$status || [regexp -line {^(Warning|Error).*$} $said complaint]} {
  puts $said
  error "$label: $sdc_file does not load cleanly: [expr {$status ? $message : $complaint}]"
}
puts "$label: $sdc_file loaded cleanly"

# Annotate the parasitics of this corner
read_spef $views_dir/${design_name}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "$label: cannot read report_parasitic_annotation"
}
puts "$label: $unannotated drivers without parasitics"

# Check as sign-off does, with recovery, removal and clock gating
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s: worst setup %.6f ns, worst hold %.6f ns" $label $setup $hold]
report_checks -path_delay max -group_path_count 1 -digits 4 > [file rootname $result_file].setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 4 > [file rootname $result_file].hold.rpt

# Record the figures under sign-off's names
set stream [open $result_file w]
puts $stream [format "setup_slack_%s_%s_ns %.6f" $mode $corner $setup]
puts $stream [format "hold_slack_%s_%s_ns %.6f" $mode $corner $hold]
close $stream
