# Dhahran-DIT power grid
source flow/settings.tcl
source flow/tech.tcl

open_checkpoint $build_dir/3_scan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over cells and macros, M9 straps as the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $pdn_rail_width_um -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $pdn_rail_width_um -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $pdn_m5_width_um -spacing $pdn_m5_spacing_um -pitch $pdn_m5_pitch_um -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width $pdn_m6_width_um -spacing $pdn_m6_spacing_um -pitch $pdn_m6_pitch_um -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $pdn_m7_width_um -pitch $pdn_m7_pitch_um -offset [expr {$pdn_m7_pitch_um / 4}]
add_pdn_stripe -grid core_grid -layer M8 -width $pdn_mesh_width_um -spacing $pdn_mesh_spacing_um -pitch $pdn_mesh_pitch_um -offset [expr {$pdn_mesh_pitch_um / 4}]
add_pdn_stripe -grid core_grid -layer M9 -width $pdn_mesh_width_um -spacing $pdn_mesh_spacing_um -pitch $pdn_mesh_pitch_um -offset [expr {$pdn_mesh_pitch_um / 4}]

# Connect the layers, with wider cut pitches where the default arrays break spacing
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch

# Join the macros' M4 supply pins to the M5 straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macro_names -halo $floorplan_macro_halo_um
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
