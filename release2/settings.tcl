# Flow settings of release 2.0, the 1 GHz speed grade
# Installed as flow/settings.tcl in 2.0's build folder, beside release 1.0's stage scripts, which
# read it at that name. It takes release 1.0's settings, copied there as flow/settings_1_0.tcl,
# and changes only what the faster clock and the 2.0 stages need. design_name stays dit_tile, the
# top cell of the drop-in.
source flow/settings_1_0.tcl

# Stage checkpoints lie in the build folder itself, which is the stage scripts' working folder
set build_dir .
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}

# Synthesis maps for the 1 GHz core clock
set synth_clock_period_ps 1000

# Detailed route runs beside release 1.0's, which takes eight threads of the machine's fifteen
set drt_thread_count 6

# Scan hops between clock leaves keep a larger hold margin at global route (design review,
# finding S4), taken by 2.0's own global-route stage in shift mode after release 1.0's func repair
set grt_scan_hold_margin 20

# Spare cells for metal-only changes (design review, finding S2): clusters on a grid over the
# standard-cell area, about 1% of the logic cells. The kit has no MUX2, so AO22x1 with an inverter
# serves as one. One TIELO cell a cluster ties every input.
set spare_prefix spare_
set spare_grid_um {24.0 21.6}
set spare_cluster {
  INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}

# VERSION's major and minor bits, one tie cell each, kept for a metal-only change of the revision
set version_tie_pattern {*u_version_ties*}
