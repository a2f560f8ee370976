name,figure,value
msap_chip,bench_sweep_cycles,8292
msap_chip,cell_area_um2,839029
msap_chip,core_area_um2,6.76208e+06
msap_chip,die_area_um2,1.12896e+07
msap_chip,excepted_endpoints,16448
msap_chip,exceptions,6
msap_chip,hold_slack_ns,0.03421
msap_chip,max_delays_ns,10
msap_chip,period_ns,11.3635
msap_chip,power_mw,13.0276
msap_chip,setup_slack_ns,0.655585
msap_chip,synth_cells,26239
msap_chip,timed_endpoints,50783
msap_chip,wire_length_um,3.15773e+06
msap_chip_eco1,bench_sweep_cycles,8292
msap_chip_eco1,cell_area_um2,842059
msap_chip_eco1,core_area_um2,6.76208e+06
msap_chip_eco1,die_area_um2,1.12896e+07
msap_chip_eco1,excepted_endpoints,16496
msap_chip_eco1,exceptions,6
msap_chip_eco1,hold_slack_ns,0.03255
msap_chip_eco1,max_delays_ns,10
msap_chip_eco1,period_ns,11.3635
msap_chip_eco1,power_mw,13.0861
msap_chip_eco1,setup_slack_ns,0.655496
msap_chip_eco1,synth_cells,26263
msap_chip_eco1,timed_endpoints,50927
msap_chip_eco1,wire_length_um,3.19672e+06
msap_chip_spares,bench_sweep_cycles,8292
msap_chip_spares,cell_area_um2,865721
msap_chip_spares,core_area_um2,6.76208e+06
msap_chip_spares,die_area_um2,1.12896e+07
msap_chip_spares,excepted_endpoints,16496
msap_chip_spares,exceptions,6
msap_chip_spares,hold_slack_ns,0.032453
msap_chip_spares,max_delays_ns,10
msap_chip_spares,period_ns,11.3635
msap_chip_spares,power_mw,13.0886
msap_chip_spares,setup_slack_ns,0.655496
msap_chip_spares,synth_cells,26263
msap_chip_spares,timed_endpoints,50927
msap_chip_spares,wire_length_um,3.20924e+06
