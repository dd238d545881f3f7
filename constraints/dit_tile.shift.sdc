# Dhahran-DIT scan shift mode
set constraints_dir [file dirname [file normalize [info script]]]

# Scan clock, which reaches the AXI domain through the test clock mux
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Use clocks from the tree once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the tile in shift, which bypasses both reset synchronizers and selects clk at the clock mux
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drop the hold check at the D pins of the AXI read-data registers
# With scan_en at 1 every scan flop loads SI (SDFH next state !SI, checked by make check-scan-mux), so
# D is never captured in shift. Here alone the check would bite: the test clock mux puts the AXI
# branch about 100 ps behind the core registers that these registers read.
set_false_path -hold -to [get_pins {s_axi_rdata*_reg/D}]

# Boundary drive, load and derates
source $constraints_dir/dit_tile.boundary.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan ports take 30% of the period, which leaves the tester's skew and the board a wide margin at 100 MHz
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# scan_en also switches between shift and capture, so it keeps the scan budget for runs that free it
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# Functional ports stay quiet in shift and get the same budget
set quiet_inputs [get_ports -filter "direction == input" {emb_in_* grad_in_* pack_out_* grad_out_* s_axi_*}]
set quiet_outputs [get_ports -filter "direction == output" {emb_in_* grad_in_* pack_out_* grad_out_* s_axi_*}]
set_input_delay {*}$scan_outside -max 3000 $quiet_inputs
set_input_delay {*}$scan_outside -min 0 $quiet_inputs
set_output_delay {*}$scan_outside -max 3000 $quiet_outputs
set_output_delay {*}$scan_outside -min 0 $quiet_outputs

# Both resets bypass their synchronizers in shift, so the tester drives them like any other input
set_input_delay {*}$scan_outside -max 3000 [get_ports {rst_n axi_aresetn}]
set_input_delay {*}$scan_outside -min 0 [get_ports {rst_n axi_aresetn}]

# The clock mux takes clk in shift, so axi_clk only needs a reference to leave no input untimed
set_input_delay {*}$scan_outside -max 3000 [get_ports axi_clk]
set_input_delay {*}$scan_outside -min 0 [get_ports axi_clk]
