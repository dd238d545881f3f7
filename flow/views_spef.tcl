# Dhahran-DIT parasitics view
source flow/settings.tcl
source flow/tech.tcl
source flow/extract.tcl

set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/6_final.odb

# Extract once, since the kit has one rule set for every corner, and give each corner its own file
set corners $::env(VIEWS_CORNERS)
set first $views_dir/${design_name}_[lindex $corners 0].spef
extract_tile $first
puts "views_spef: wrote $first"
foreach corner [lrange $corners 1 end] {
  file copy -force $first $views_dir/${design_name}_$corner.spef
  puts "views_spef: wrote $views_dir/${design_name}_$corner.spef"
}
