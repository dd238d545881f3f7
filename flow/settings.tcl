# Flow settings by stage

# Design
set design_name dit_tile
set build_dir build/$design_name
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set thread_count 4

# Synthesis
set synth_vt_list {LVT}
set synth_clock_period_ps 1111
set synth_keep_modules {dit_clock_gate dit_clock_mux dit_reset_sync dit_sram_256x128 dit_sram_64x256}
set synth_sync_module dit_reset_sync

# Floorplan
set floorplan_utilization 0.52
set floorplan_utilization_tolerance 0.01
set floorplan_aspect_ratio 1.5
# The outline that the frozen RTL gives at the utilization above (the specification's RTL freeze);
# empty lets the netlist size the die
set floorplan_frozen_die_um {255.690 170.370}
set floorplan_core_margin_rows 4
set floorplan_edge_strip_um 18.0
set floorplan_channel_um 12.0
set floorplan_macro_halo_um 2.0
set floorplan_min_middle_gap_um 20.0
set floorplan_keepout_size_um 20.0
set floorplan_keepout_x_fraction 0.30
set floorplan_keepout_y_um 10.0
set floorplan_keepout_layers {M1 M2 M3 M4 M5}
set floorplan_tap_distance_um 25.0
set floorplan_tap_rule_um 30.0
set floorplan_pin_hor_layers {M4 M6}
set floorplan_pin_ver_layers {M5 M7}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set supply_layers {M8 M9}

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_um 5.4
set scan_leaf_band_um 10.8

# Power grid
set pdn_rail_width_um 0.018
set pdn_m5_width_um 0.12
set pdn_m5_spacing_um 0.072
set pdn_m5_pitch_um 5.4
set pdn_m6_width_um 0.288
set pdn_m6_spacing_um 0.096
set pdn_m6_pitch_um 5.4
set pdn_m7_width_um 0.544
set pdn_m7_pitch_um 21.6
set pdn_mesh_width_um 1.6
set pdn_mesh_spacing_um 0.8
set pdn_mesh_pitch_um 21.6
set pdn_m6_m7_cut_pitch {0.34 0.08}
set pdn_m8_m9_cut_pitch 0.114

# Placement
set place_density 0.60
set place_repair_design 1

# Clock tree
set macro_clock_pin clk
set macro_gate_master ICGx8DC_ASAP7_75t_*
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
set core_clock_port clk
set axi_clock_mux u_axi_clock_mux.u_mux
set clock_delay_buffer BUFx4_ASAP7_75t_L
set cts_setup_margin 20
set cts_hold_margin 10
set cts_macro_clock_advance_ps 120
# Shift-mode hold is repaired only here, so it keeps the margin that global route keeps for func;
# at 30 ps it took 18,472 buffers, nearly one for every scan input
set shift_hold_margin 15

# Timing repair
set repair_max_utilization 75
set repair_max_buffer_percent 30
set repair_hold_passes 3
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route
set grt_layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25}
set grt_congestion_iterations 100
set grt_setup_margin 10
set grt_hold_margin 15
# The estimate has no coupling: on route-3, read-data nets that run side by side on M6 extracted at up to
# 1.5 times the estimated slew, so the repair keeps a third of the limit in reserve
set grt_slew_margin 35
set grt_cap_margin 10

# Detailed route, with the thread count pinned
set drt_thread_count 8
set drt_end_iteration 40

# Engineering change on the routed database
set eco_hold_margin 3
# Hold repair by swaps to a slower threshold flavour: paths taken a round, rounds, and the
# worst setup slack in ps that a swap may leave (or the slack before the ECO, if lower)
set eco_swap_paths 200
set eco_swap_rounds 4
set eco_swap_setup_floor 10
set eco_route_attempts 3
set eco_reroute_reach_um 2.0
set eco_slew_margin 5

# Finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
