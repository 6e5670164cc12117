name,figure,value
neiva_wse,bench_ir_window_end_ns,835082
neiva_wse,bench_ir_window_start_ns,769348
neiva_wse,bench_tile_cycles,40184
neiva_wse,cell_area_um2,412488
neiva_wse,core_area_um2,1.89202e+06
neiva_wse,die_area_um2,1.20493e+07
neiva_wse,excepted_endpoints,644
neiva_wse,exceptions,16
neiva_wse,hold_slack_ns,0.047642
neiva_wse,max_delays_ns,8
neiva_wse,period_ns,8.695
neiva_wse,power_mw,198.764
neiva_wse,setup_slack_ns,0.262052
neiva_wse,synth_cells,13588
neiva_wse,timed_endpoints,47916
neiva_wse,wire_length_um,4.7796e+06
wse_stripe,bench_ir_window_end_ns,835082
wse_stripe,bench_ir_window_start_ns,769348
wse_stripe,bench_tile_cycles,40184
wse_stripe,cell_area_um2,729928
wse_stripe,core_area_um2,2.44879e+06
wse_stripe,die_area_um2,2.47571e+06
wse_stripe,excepted_endpoints,0
wse_stripe,exceptions,8
wse_stripe,hold_slack_ns,0.104526
wse_stripe,period_ns,8.695
wse_stripe,power_mw,48.9056
wse_stripe,setup_slack_ns,0.104746
wse_stripe,synth_cells,33764
wse_stripe,timed_endpoints,90783
wse_stripe,wire_length_um,3.04269e+06
