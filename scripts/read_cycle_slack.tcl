# Operand path slack by stage
source flow/settings.tcl
source flow/tech.tcl

set database [expr {[info exists ::env(SLACK_DB)] ? $::env(SLACK_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : "build/signoff/$design_name/parasitics/SS.spef"}]
set sdc constraints/$design_name.func.sdc
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "read_cycle_slack: FAIL missing $file"
    exit 1
  }
}

# Load the routed tile at the slow corner on extracted parasitics
read_db $database
read_libraries
set_thread_count [expr {[info exists ::env(SLACK_THREADS)] ? $::env(SLACK_THREADS) : 1}]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]
puts "read_cycle_slack: $database with $spef, func mode, SS"

# Collect the instances of each operand stage by name
# Synthesis names a register after the net it drives. The read register drives the feat0_data
# port of the steering and the array edge registers drive in_row and in_col, so they carry those
# names rather than read_word or a u_operand_steer prefix.
set patterns {
  bank_address {^g_slot\\\[\d\\\]\.u_pair\.bank_address\\\[\d+\\\]_reg$}
  bank_control {^g_slot\\\[\d\\\]\.u_pair\.bank_(ce|we)\\\[\d+\\\]_reg$}
  bank_macro   {^g_slot\\\[\d\\\]\.u_pair\.g_banks\.u_bank_\d\.u_macro$}
  gmat_macro   {^u_grad_unpack\.u_gmat\.u_macro$}
  read_register {^feat0_data\\\[\d+\\\]_reg$}
  matrix_row   {^u_operand_steer\.g_matrix_row\\\[\d\\\]\.entries\\\[\d+\\\]_reg$}
  lane_buffer  {^u_operand_steer\.(g_lane\\\[\d\\\]\.g_used\.g_buffer\\\[\d\\\]\.chunk|column_lane)\\\[\d+\\\]_reg$}
  matrix_lane  {^u_operand_steer\.matrix_lane\\\[\d+\\\]_reg$}
  array_edge   {^in_(row|col)\\\[\d+\\\]_reg$}
}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {group pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict lappend groups $group [sta::find_instance $name]
    }
  }
}
set missing 0
foreach {group pattern} $patterns {
  if {![dict exists $groups $group]} {
    puts "read_cycle_slack: FAIL no instance matches $group ($pattern)"
    set missing 1
  } else {
    puts "read_cycle_slack: $group, [llength [dict get $groups $group]] instances"
  }
}
if {$missing} {
  exit 1
}

# Time each stage between two groups
set stages {
  "0 to 1" "bank address registers to the bank macros" bank_address bank_macro
  "0 to 1" "bank ce and we registers to the bank macros" bank_control bank_macro
  "1 to 2" "bank macros to the read register (read cycle)" bank_macro read_register
  "1 to 2" "gradient matrix to the matrix row registers" gmat_macro matrix_row
  "2 to 3" "read register to the lane buffers" read_register lane_buffer
  "2 to 3" "matrix row registers to the matrix lanes" matrix_row matrix_lane
  "3 to 4" "lane buffers to the array edge registers" lane_buffer array_edge
  "3 to 4" "matrix lanes to the array edge registers" matrix_lane array_edge
}
set failed 0
foreach {edges title from to} $stages {
  set result {}
  foreach side {max min} {
    set ends [sta::find_timing_paths -from [dict get $groups $from] -to [dict get $groups $to] \
      -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "read_cycle_slack: FAIL no $side path from $from to $to"
      set failed 1
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set start [get_full_name [sta::get_property $end startpoint]]
    set finish [get_full_name [sta::get_property $end endpoint]]
    dict set result $side [format "%+.1f ps (%s to %s)" $slack $start $finish]
  }
  if {[dict size $result] == 2} {
    puts "read_cycle_slack: edge $edges, $title: setup [dict get $result max], hold [dict get $result min]"
  }
}

# Show the worst read cycle in full
report_checks -from [dict get $groups bank_macro] -to [dict get $groups read_register] -path_delay max -format full_clock_expanded -digits 1
if {$failed} {
  exit 1
}
puts "read_cycle_slack: done"
