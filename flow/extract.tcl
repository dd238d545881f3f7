# Extraction of the routed tile

# Resistance of one cut, in ohms, as the estimates in flow/tech.tcl take it
set via_resistance_ohm {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Extract the routed tile and write its parasitics
# The kit's LEF gives the cuts no resistance, so set it on the cut layers first. Without it the
# extraction read route-3's worst hold 1.1 ps better than sign-off did. Extraction also re-encodes
# the wires in memory, so a session that calls this must never write the database afterwards.
proc extract_tile {spef} {
  set tech [ord::get_db_tech]
  foreach {via ohms} $::via_resistance_ohm {
    [$tech findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 extracted
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}
