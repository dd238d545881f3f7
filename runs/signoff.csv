name,figure,value
dit_tile,backward_cycles_at_8_pe,16968
dit_tile,bench_backward_cycles,22624
dit_tile,bench_forward_cycles,12304
dit_tile,bench_pe_count,6
dit_tile,cell_area_um2,12358.3
dit_tile,core_area_um2,42646.3
dit_tile,die_area_um2,43561.9
dit_tile,excepted_endpoints,40
dit_tile,exceptions,9
dit_tile,forward_cycles_at_8_pe,9228
dit_tile,hold_slack_ns,0.003745
dit_tile,max_delays_ns,1.111
dit_tile,period_ns,1.111
dit_tile,power_mw,78.53
dit_tile,setup_slack_ns,0.024877
dit_tile,synth_cells,53932
dit_tile,timed_endpoints,78600
dit_tile,wire_length_um,591612
dit_tile_1g,backward_cycles_at_8_pe,16968
dit_tile_1g,bench_backward_cycles,22624
dit_tile_1g,bench_forward_cycles,12304
dit_tile_1g,bench_pe_count,6
dit_tile_1g,cell_area_um2,12507.8
dit_tile_1g,core_area_um2,42646.3
dit_tile_1g,die_area_um2,43561.9
dit_tile_1g,excepted_endpoints,40
dit_tile_1g,exceptions,9
dit_tile_1g,forward_cycles_at_8_pe,9228
dit_tile_1g,hold_slack_ns,0.007559
dit_tile_1g,max_delays_ns,1
dit_tile_1g,period_ns,1
dit_tile_1g,power_mw,88.0501
dit_tile_1g,setup_slack_ns,0.030502
dit_tile_1g,synth_cells,55058
dit_tile_1g,timed_endpoints,78876
dit_tile_1g,wire_length_um,602452
dit_tile_1g_r22,backward_cycles_at_8_pe,16968
dit_tile_1g_r22,bench_backward_cycles,22624
dit_tile_1g_r22,bench_forward_cycles,12304
dit_tile_1g_r22,bench_pe_count,6
dit_tile_1g_r22,cell_area_um2,12565.2
dit_tile_1g_r22,core_area_um2,42646.3
dit_tile_1g_r22,die_area_um2,43561.9
dit_tile_1g_r22,excepted_endpoints,8
dit_tile_1g_r22,exceptions,8
dit_tile_1g_r22,forward_cycles_at_8_pe,9228
dit_tile_1g_r22,hold_slack_ns,0.008218
dit_tile_1g_r22,max_delays_ns,1
dit_tile_1g_r22,period_ns,1
dit_tile_1g_r22,power_mw,88.0099
dit_tile_1g_r22,setup_slack_ns,0.010403
dit_tile_1g_r22,synth_cells,55026
dit_tile_1g_r22,timed_endpoints,78888
dit_tile_1g_r22,wire_length_um,600294
dit_tile_eco,backward_cycles_at_8_pe,16968
dit_tile_eco,bench_backward_cycles,22624
dit_tile_eco,bench_forward_cycles,12304
dit_tile_eco,bench_pe_count,6
dit_tile_eco,cell_area_um2,12417.6
dit_tile_eco,core_area_um2,42646.3
dit_tile_eco,die_area_um2,43561.9
dit_tile_eco,excepted_endpoints,40
dit_tile_eco,exceptions,9
dit_tile_eco,forward_cycles_at_8_pe,9228
dit_tile_eco,hold_slack_ns,0.001295
dit_tile_eco,max_delays_ns,1.111
dit_tile_eco,period_ns,1.111
dit_tile_eco,power_mw,78.6324
dit_tile_eco,setup_slack_ns,0.00516
dit_tile_eco,synth_cells,54233
dit_tile_eco,timed_endpoints,78864
dit_tile_eco,wire_length_um,597055
