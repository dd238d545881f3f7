# Release 2.1 final views
# Fill and every cell stay as release 2.0 placed them, so finishing only writes the views and times
# the func mode on the new extraction.
source flow/settings.tcl
source flow/tech.tcl
source flow/extract.tcl

open_corner_checkpoint $build_dir/8_2_route.odb
set block [ord::get_db_block]

# Write the final views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Time the func mode on extracted parasitics, as sign-off does
extract_tile $build_dir/6_final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design_name.func.sdc
set report [open $build_dir/6_final.report.txt w]
foreach channel [list stdout $report] {
  foreach corner [dict keys $timing_corners] {
    puts $channel [format "finish: func %s corner, setup %.1f ps, total %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
