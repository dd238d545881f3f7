# Dhahran-DIT functional mode, release 2.0 (1 GHz speed grade)
set constraints_dir [file dirname [file normalize [info script]]]

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock, divided from clk outside with rising edges aligned, so every crossing is timed
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 33 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Use clocks from the tree once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls are held off in functional mode, which selects axi_clk at the clock mux
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary drive, load and derates
source $constraints_dir/dit_tile.boundary.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Embedding in
set emb_inputs [get_ports -filter "direction == input" emb_in_*]
set_input_delay {*}$core_outside -max 400 $emb_inputs
set_input_delay {*}$core_outside -min 0 $emb_inputs
set_output_delay {*}$core_outside -max 400 [get_ports emb_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports emb_in_ready]

# Gradient in
set grad_inputs [get_ports -filter "direction == input" grad_in_*]
set_input_delay {*}$core_outside -max 400 $grad_inputs
set_input_delay {*}$core_outside -min 0 $grad_inputs
set_output_delay {*}$core_outside -max 400 [get_ports grad_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports grad_in_ready]

# Packed out
set pack_outputs [get_ports -filter "direction == output" pack_out_*]
set_output_delay {*}$core_outside -max 450 $pack_outputs
set_output_delay {*}$core_outside -min 0 $pack_outputs
set_input_delay {*}$core_outside -max 450 [get_ports pack_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pack_out_ready]

# Gradient out
set grad_outputs [get_ports -filter "direction == output" grad_out_*]
set_output_delay {*}$core_outside -max 500 $grad_outputs
set_output_delay {*}$core_outside -min 0 $grad_outputs
set_input_delay {*}$core_outside -max 500 [get_ports grad_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports grad_out_ready]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 990 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 990 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports are idle in functional mode and keep the shift budget of 30% of a cycle, so that no endpoint is left untimed
set_input_delay {*}$core_outside -max 300 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Asynchronous resets, referenced to their own domains
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_aresetn]

# rst_n is asynchronous at the pin and enters a two-flop synchronizer, so it gets a bound of one cycle instead of a budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the hold side of the rst_n crossing
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn is asynchronous at the pin and enters a two-flop synchronizer, so it gets a bound of one core cycle instead of a budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports axi_aresetn]

# The synchronizer resolves the hold side of the axi_aresetn crossing
set_false_path -hold -from [get_ports axi_aresetn]
