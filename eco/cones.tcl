# Changed registers of the release 1.1 netlist
# Both netlists are read with the cells' functions, flattened so that every register state is a
# wire named after its instance, and matched by those names. A register whose next state cannot
# be proven equal in one step is changed; a register of the new netlist alone is new.
set base_netlist $::env(CONES_BASE)
set new_netlist $::env(CONES_NEW)
set lib_folder $::env(CONES_LIBS)
set report $::env(CONES_REPORT)

# List the objects that a selection matches
proc select_list {pattern} {
  yosys tee -q -o $::report.select select -list {*}$pattern
  set channel [open $::report.select]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  file delete $::report.select
  return [lmap name $names { regsub {^[^/]*/} $name {} }]
}

# Read cell functions
foreach lib [lsort [glob $lib_folder/*.lib]] {
  yosys read_liberty -ignore_miss_func $lib
}

# Stand in for each macro with two registers
# One takes every macro input and one holds the outputs, so that a changed macro input shows as a
# changed register and the read data of a macro is the same state in both netlists.
set stub_file $report.macros.v
set channel [open $stub_file w]
foreach {macro address_bits data_bits} {fakeram_256x128 8 128 fakeram7_64x256 6 256} {
  puts $channel "module $macro (input clk, input we_in, input ce_in, input \[[expr {$address_bits - 1}]:0\] addr_in,"
  puts $channel "  input \[[expr {$data_bits - 1}]:0\] wd_in, output \[[expr {$data_bits - 1}]:0\] rd_out);"
  puts $channel "  reg \[[expr {$address_bits + $data_bits + 1}]:0\] macro_inputs;"
  puts $channel "  reg \[[expr {$data_bits - 1}]:0\] macro_outputs;"
  puts $channel "  always @(posedge clk) macro_inputs <= {we_in, ce_in, addr_in, wd_in};"
  puts $channel "  always @(posedge clk) macro_outputs <= macro_outputs;"
  puts $channel "  assign rd_out = macro_outputs;"
  puts $channel "endmodule"
}
close $channel
yosys read_verilog $stub_file
yosys proc

# Read both netlists
yosys read_verilog -noblackbox $base_netlist
yosys rename dit_tile base
yosys read_verilog -noblackbox $new_netlist
yosys rename dit_tile new

# Pair the registers that synthesis named by number
# Yosys numbers the read registers of inferred memories, so the same register has another number
# in each netlist. They are paired in the order of their numbers; a wrong pair cannot pass the
# proof below, so it would show as two changed registers.
set base_registers [select_list {base/t:DFF*}]
set new_registers [select_list {new/t:DFF*}]
set base_numbered [lsort -dictionary [lsearch -all -inline -regexp $base_registers {^_[0-9]+_$}]]
set new_numbered [lsort -dictionary [lsearch -all -inline -regexp $new_registers {^_[0-9]+_$}]]
if {[llength $base_numbered] != [llength $new_numbered]} {
  puts "cones: FAIL [llength $base_numbered] numbered registers in the base and [llength $new_numbered] in the new netlist"
  exit 1
}
yosys cd new
foreach base_name $base_numbered new_name $new_numbered {
  puts "cones: pairing numbered register $new_name with $base_name"
  yosys rename $new_name ${base_name}_paired
}
yosys cd ..
set new_registers [select_list {new/t:DFF*}]

foreach base_name $base_numbered {
  yosys cd base
  yosys rename $base_name ${base_name}_paired
  yosys cd ..
}

# Keep the register states and the ports as the only names
# Flattening names each register state INSTANCE.IQN and each macro's stand-in registers
# INSTANCE.macro_inputs and INSTANCE.macro_outputs, alike in both netlists. Every other net is
# hidden, so that no net of one netlist is matched with an unrelated net of the other by its
# number and taken as a cut point.
yosys flatten base new
foreach module {base new} {
  yosys rename -hide $module/w:* $module/x:* %d $module/w:*.IQN %d $module/w:*.macro_inputs %d $module/w:*.macro_outputs %d
}
yosys opt_clean base new

# Prove each matched register and output
yosys equiv_make -blacklist /dev/null base new equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys tee -o $report.status equiv_status

# Sort the registers into new and changed
set base_set [dict create]
foreach name [lmap name $base_registers { expr {$name in $base_numbered ? "${name}_paired" : $name} }] {
  dict set base_set $name 1
}
set changed {}
set changed_ports {}
set channel [open $report.status]
foreach line [split [read $channel] "\n"] {
  if {[regexp {Unproven \$equiv \S+ \\?([^ ]+)\.(IQN|macro_inputs|macro_outputs)(\[\d+\])?_gold } $line -> register]} {
    lappend changed $register
  } elseif {[regexp {Unproven \$equiv \S+ \\?(\S+)_gold } $line -> port]} {
    lappend changed_ports $port
  }
}
close $channel
set output [open $report w]
puts $output "# registers of the release 1.1 netlist against the release 1.0 netlist (eco/cones.tcl)"
set new_count 0
foreach name [lsort -dictionary $new_registers] {
  if {![dict exists $base_set $name]} {
    puts $output "new $name"
    incr new_count
  }
}
foreach name [lsort -unique -dictionary $changed] {
  puts $output "changed $name"
}
foreach name [lsort -unique -dictionary $changed_ports] {
  puts $output "changed_output $name"
}
close $output
puts "cones: [llength $new_registers] registers, $new_count new, [llength [lsort -unique $changed]] changed or unproven, [llength [lsort -unique $changed_ports]] outputs changed, listed in $report"
