# Worst paths by class
source flow/settings.tcl
source flow/tech.tcl

set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set spef $::env(CHECK_SPEF)

proc fail {message} {
  puts "path_classes: FAIL $message"
  exit 1
}

# Load one corner, as sign-off does
# CHECK_SPEF=placement times an unrouted database on the placement estimate instead.
foreach file [list $::env(CHECK_DB) $spef] {
  if {$file ne "placement" && ![file exists $file]} {
    fail "missing $file"
  }
}
read_db $::env(CHECK_DB)
suppress_message STA 1212
foreach lib [concat [cell_libs $lib_vt_list $corner] $macro_libs] {
  read_liberty $lib
}
if {$spef eq "placement"} {
  set_parasitic_layers
  estimate_parasitics -placement
} else {
  read_spef $spef
}
# CHECK_CLOCKS=ideal keeps ideal clocks, for a database without its tree
set ::clock_tree_built [expr {!([info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "ideal")}]
read_sdc constraints/$design_name.$mode.sdc
puts "path_classes: $mode mode, $corner corner, parasitics from $spef"

# Collect the macro instances by master
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set matrix [get_cells -filter "ref_name == fakeram7_64x256" *]
if {[llength $banks] != 8 || [llength $matrix] != 1} {
  fail "found [llength $banks] banks and [llength $matrix] gradient matrices"
}

# Name each class by its start and end points
set classes [list \
  "SRAM read cycle, pair and sample select" [list -from $banks] \
  "gradient matrix read" [list -from $matrix] \
  "SRAM inputs" [list -to [concat $banks $matrix]] \
  "accumulator loop" [list -from [get_cells u_pe_array.*.u_pe.*] -to [get_cells u_pe_array.*.u_pe.sum*]] \
  "packer select" [list -to [get_cells u_packer.*]] \
  "operand transpose wiring" [list -from [get_cells {in_row* in_col* u_operand_steer.*}] -to [get_cells u_pe_array.*]] \
  "AXI4-Lite" [list -from [get_clocks axi_clk] -to [get_clocks axi_clk]] \
  "emb_in" [list -from [get_ports emb_in_*]] \
  "emb_in_ready" [list -to [get_ports emb_in_ready]] \
  "grad_in" [list -from [get_ports grad_in_*]] \
  "grad_in_ready" [list -to [get_ports grad_in_ready]] \
  "pack_out_ready" [list -from [get_ports pack_out_ready]] \
  "grad_out_ready" [list -from [get_ports grad_out_ready]] \
  "ports" [list -from [all_inputs]] \
  "ports" [list -to [all_outputs]] \
]

# Report the worst setup path of each class
foreach {name filter} $classes {
  set paths [find_timing_paths {*}$filter -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "class '$name' has no path"
  }
  set path [lindex $paths 0]
  puts [format "path_classes: setup %-40s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the worst hold paths
foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "path_classes: hold %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
