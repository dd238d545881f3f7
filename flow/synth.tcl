# Dhahran-DIT synthesis
source flow/settings.tcl
source flow/tech.tcl
package require json

set top $design_name
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/1_synth.v"}]
set out_dir [file dirname $netlist]
set lib_run_dir $out_dir/lib
file mkdir $lib_run_dir

# Read the file list
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
if {[dict exists $design top]} {
  set top [dict get $design top]
}
set rtl_files [dict get $design files]
puts "synth: $top from [llength $rtl_files] files in $design_json"

# Unpack the Liberty views for ABC
set synth_libs {}
foreach lib [cell_libs $synth_vt_list] {
  set unpacked $lib_run_dir/[file tail [regsub {\.gz$} $lib {}]]
  exec zcat -f $lib > $unpacked
  lappend synth_libs $unpacked
}
set seq_libs [lsearch -all -inline $synth_libs *SEQ*]

# Read cells, macros and RTL
foreach lib $synth_libs {
  yosys read_liberty -lib $lib
}
foreach lib $macro_libs {
  yosys read_liberty -lib $lib
}

# Read the withdrawn macro too, so that an instance of it is reported by name below
foreach macro $withdrawn_macros {
  yosys read_liberty -lib $lib_dir/$macro.lib
}
yosys read_slang {*}$rtl_files --top $top --keep-hierarchy
yosys hierarchy -check -top $top

# Drop assertions, which have no cells
yosys chformal -remove

# List the cells that a selection matches
proc select_list {pattern} {
  set list_file $::out_dir/select.txt
  yosys tee -q -o $list_file select -list {*}$pattern
  set names [split [string trim [read [set channel [open $list_file]]]] "\n"]
  close $channel
  file delete $list_file
  return $names
}

# Refuse the withdrawn macro
proc refuse_withdrawn {where} {
  foreach macro $::withdrawn_macros {
    set found [select_list */t:$macro]
    if {[llength $found]} {
      puts "ERROR: withdrawn macro $macro instantiated $where: $found"
      exit 1
    }
  }
}
refuse_withdrawn "in the RTL"

# Keep wrappers, clock gates and the clock mux intact
# The reader names each instance's module MODULE$PATH, so match the prefix
foreach module $synth_keep_modules {
  yosys setattr -mod -set keep_hierarchy 1 $module*
}
yosys setattr -set keep 1 */t:ICG*

# Generic synthesis down to gates
yosys synth -top $top -flatten -run :fine
yosys memory_map
yosys opt -full -purge
yosys techmap
yosys opt -fast -purge

# Name registers after their outputs
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# Map registers and logic
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set seq_liberty_args {}
foreach lib $seq_libs {
  lappend seq_liberty_args -liberty $lib
}
set macro_liberty_args {}
foreach lib $macro_libs {
  lappend macro_liberty_args -liberty $lib
}
yosys dfflibmap {*}$seq_liberty_args {*}$dont_use_args
yosys opt -purge
yosys abc -D $synth_clock_period_ps {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# Record the reset synchronizer instances before flattening
set sync_instances [lmap name [select_list $top/t:$synth_sync_module*] {regsub "^$top/" $name {}}]
set sync_file [open [file rootname $netlist].syncs w]
puts $sync_file [join $sync_instances "\n"]
close $sync_file
puts "synth: [llength $sync_instances] reset synchronizers: $sync_instances"

# Flatten to one level
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys opt_clean -purge
refuse_withdrawn "in the netlist"

# Tie constants and buffer port feedthroughs
yosys hilomap -hicell {*}$tie_high -locell {*}$tie_low
yosys setundef -zero
yosys insbuf -buf {*}$buffer_cell
yosys opt_clean -purge
yosys check -assert

# Write the netlist and its statistics
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
yosys tee -q -o [file rootname $netlist].stat.json stat -json -top $top {*}$liberty_args {*}$macro_liberty_args

# Report cells, area and Vt mix
set stat [json::json2dict [read [set channel [open [file rootname $netlist].stat.json]]]]
close $channel
set summary [dict get $stat design]
set cell_count 0
set slvt_count 0
dict for {type count} [dict get $summary num_cells_by_type] {
  if {[lsearch -exact $macro_names $type] >= 0} continue
  incr cell_count $count
  if {[string match *_ASAP7_75t_SL $type]} {
    incr slvt_count $count
  }
}
set report [open [file rootname $netlist].report.txt w]
foreach channel [list stdout $report] {
  puts $channel "synth: cells [dict get $summary num_cells] ($cell_count standard, [expr {[dict get $summary num_cells] - $cell_count}] macros)"
  puts $channel "synth: area [format %.1f [dict get $summary area]] um2 with macros, sequential [format %.1f [dict get $summary sequential_area]] um2"
  puts $channel "synth: SLVT [format %.1f [expr {100.0 * $slvt_count / max(1, $cell_count)}]]% of standard cells"
}
close $report
