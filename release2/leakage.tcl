# Leakage at the slow corner
# Reads a final database at SS alone and reports its power by group, whose leakage column sets
# release 2.0 beside release 1.1.
source flow/settings.tcl
source flow/tech.tcl

set database $::env(LEAKAGE_DB)
if {![file exists $database]} {
  puts "leakage: FAIL missing $database"
  exit 1
}
read_db $database
suppress_message STA 1212
foreach lib [concat [cell_libs $lib_vt_list SS] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LEAKAGE_SDC)

# Report power by group, whose leakage column is the figure
report_power -digits 4
