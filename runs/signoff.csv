name,figure,value
vdc,bench_block_cycles,1280
vdc,bench_input_bytes_per_kcycle,12800
vdc,cell_area_um2,14404.1
vdc,core_area_um2,46790.6
vdc,die_area_um2,48686.2
vdc,excepted_endpoints,6644
vdc,exceptions,16
vdc,hold_slack_ns,0.004841
vdc,max_delays_ns,0.689
vdc,multicycles,-1
vdc,period_ns,0.6896
vdc,power_mw,124.102
vdc,setup_slack_ns,0.001772
vdc,synth_cells,86265
vdc,timed_endpoints,80136
vdc,wire_length_um,822234
vdc_eco,bench_block_cycles,1280
vdc_eco,bench_input_bytes_per_kcycle,12800
vdc_eco,cell_area_um2,14771.8
vdc_eco,core_area_um2,46790.6
vdc_eco,die_area_um2,48686.2
vdc_eco,excepted_endpoints,6712
vdc_eco,exceptions,16
vdc_eco,hold_slack_ns,0.004824
vdc_eco,max_delays_ns,0.689
vdc_eco,multicycles,-1
vdc_eco,period_ns,0.6896
vdc_eco,power_mw,124.766
vdc_eco,setup_slack_ns,0.001789
vdc_eco,synth_cells,87241
vdc_eco,timed_endpoints,81508
vdc_eco,wire_length_um,933975
