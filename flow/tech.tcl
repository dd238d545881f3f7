# ASAP7 technology set-up

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Macros
set macro_names {fakeram_256x128 fakeram7_64x256}

# The withdrawn macro must never reach a netlist or a layout.
set withdrawn_macros {fakeram7_256x256}

set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Standard cells at the SS corner
# Mapping, repair and fill use vt_list. The ECO stage may also swap a cell on a hold path to its
# RVT twin, which has the same footprint and pins and so keeps the routing: every session loads
# the flavours of lib_vt_list, and the dont-use list bars RVT everywhere else.
set vt_list {LVT SLVT}
set eco_vt_list {RVT}
set lib_vt_list [concat $vt_list $eco_vt_list]
set vt_tags {LVT L SLVT SL RVT R}

proc cell_libs {vts {process SS}} {
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}

proc cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::lef_dir/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
  }
  return $lefs
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Load views into OpenROAD
proc read_libraries {} {
  # Skip the kit's known output-pin timing groups
  suppress_message STA 1212
  foreach lib [concat [cell_libs $::lib_vt_list] $::macro_libs] {
    read_liberty $lib
  }
}

proc read_technology {} {
  read_lef $::tech_lef
  foreach lef [concat [cell_lefs $::lib_vt_list] $::macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

proc set_dont_use_cells {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Wire parasitics for estimates
proc set_parasitic_layers {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

  # The kit leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03

  foreach via {V1 V2 V3} { set_layer_rc -via $via -resistance 1.72E-02 }
  foreach via {V4 V5} { set_layer_rc -via $via -resistance 1.18E-02 }
  foreach via {V6 V7} { set_layer_rc -via $via -resistance 8.20E-03 }
  set_layer_rc -via V8 -resistance 6.30E-03

  # Estimate the clock on M5 rather than the kit's mixed average of 51 ohm/um.
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  set_wire_rc -clock -layer M5
}

# Routing tracks
proc make_technology_tracks {} {
  foreach layer {M9 M8} {
    make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  }
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

  # Seven M2 tracks per row, on the cells' pin grid
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
}

# Open a checkpoint
proc open_checkpoint {odb} {
  read_db $odb
  read_libraries
  set_dont_use_cells
  set_parasitic_layers
  set_thread_count $::thread_count
}

# Name the timing corners after placement, slow first so that the tree is built there
# The macros have only a typical view, so it serves both corners under the SDC's derate.
set timing_corners {slow SS fast FF}

proc read_corner_libraries {} {
  suppress_message STA 1212
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner process} $::timing_corners {
    foreach lib [concat [cell_libs $::lib_vt_list $process] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a checkpoint with both corners
proc open_corner_checkpoint {odb} {
  read_db $odb
  read_corner_libraries
  set_dont_use_cells
  set_parasitic_layers
  set_thread_count $::thread_count
}

# Repair hold with the kit's delay cells, which the dont-use list bars elsewhere
proc repair_hold {margin} {
  set delay_cells [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  unset_dont_use $delay_cells

  # Repeat, because one call can stop with endpoints left (RSZ-0064) that the next one mends
  for {set pass 1} {$pass <= $::repair_hold_passes} {incr pass} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::repair_max_buffer_percent -max_utilization $::repair_max_utilization
    set slack [sta::worst_slack -min]
    puts [format "repair: hold pass %d, worst hold slack %.1f ps" $pass $slack]
    if {$slack >= 0} {
      break
    }
  }
  set_dont_use $delay_cells
}
