name,figure,value
srb_part,bench_acquisition_end_ns,1.25905e+06
srb_part,bench_acquisition_start_ns,1.1e+06
srb_part,bench_coincidences_per_kcycle,1000
srb_part,bench_drain_cycles_per_kbin,1013
srb_part,cell_area_um2,246493
srb_part,core_area_um2,1.27377e+06
srb_part,die_area_um2,1.29208e+06
srb_part,excepted_endpoints,8
srb_part,exceptions,6
srb_part,hold_slack_ns,0.035334
srb_part,max_delays_ns,4.854
srb_part,period_ns,9.708
srb_part,power_mw,22.9611
srb_part,setup_slack_ns,0.253039
srb_part,synth_cells,11349
srb_part,timed_endpoints,10302
srb_part,wire_length_um,921807
srb_part_eco,bench_acquisition_end_ns,1.25905e+06
srb_part_eco,bench_acquisition_start_ns,1.1e+06
srb_part_eco,bench_coincidences_per_kcycle,1000
srb_part_eco,bench_drain_cycles_per_kbin,1013
srb_part_eco,cell_area_um2,246503
srb_part_eco,core_area_um2,1.27377e+06
srb_part_eco,die_area_um2,1.29208e+06
srb_part_eco,excepted_endpoints,8
srb_part_eco,exceptions,6
srb_part_eco,hold_slack_ns,0.035334
srb_part_eco,max_delays_ns,4.854
srb_part_eco,period_ns,9.708
srb_part_eco,power_mw,22.9695
srb_part_eco,setup_slack_ns,0.253039
srb_part_eco,synth_cells,11347
srb_part_eco,timed_endpoints,10302
srb_part_eco,wire_length_um,922054
srb_part_metal,bench_acquisition_end_ns,1.25905e+06
srb_part_metal,bench_acquisition_start_ns,1.1e+06
srb_part_metal,bench_coincidences_per_kcycle,1000
srb_part_metal,bench_drain_cycles_per_kbin,1013
srb_part_metal,cell_area_um2,253107
srb_part_metal,core_area_um2,1.27377e+06
srb_part_metal,die_area_um2,1.29208e+06
srb_part_metal,excepted_endpoints,8
srb_part_metal,exceptions,6
srb_part_metal,hold_slack_ns,0.032635
srb_part_metal,max_delays_ns,4.854
srb_part_metal,period_ns,9.708
srb_part_metal,power_mw,23.4175
srb_part_metal,setup_slack_ns,0.251703
srb_part_metal,synth_cells,11319
srb_part_metal,timed_endpoints,10302
srb_part_metal,wire_length_um,930846
srb_part_spare,bench_acquisition_end_ns,1.00428e+06
srb_part_spare,bench_acquisition_start_ns,845233
srb_part_spare,bench_coincidences_per_kcycle,1000
srb_part_spare,bench_drain_cycles_per_kbin,1013
srb_part_spare,cell_area_um2,257578
srb_part_spare,core_area_um2,1.27377e+06
srb_part_spare,die_area_um2,1.29208e+06
srb_part_spare,excepted_endpoints,8
srb_part_spare,exceptions,5
srb_part_spare,hold_slack_ns,0.055262
srb_part_spare,max_delays_ns,4.854
srb_part_spare,period_ns,9.708
srb_part_spare,power_mw,23.8379
srb_part_spare,setup_slack_ns,0.310171
srb_part_spare,synth_cells,11522
srb_part_spare,timed_endpoints,12007
srb_part_spare,wire_length_um,948198
srb_top,bench_acquisition_end_ns,1.25905e+06
srb_top,bench_acquisition_start_ns,1.1e+06
srb_top,bench_coincidences_per_kcycle,1000
srb_top,bench_drain_cycles_per_kbin,1013
srb_top,cell_area_um2,310564
srb_top,core_area_um2,8.58289e+06
srb_top,die_area_um2,8.62829e+06
srb_top,excepted_endpoints,354
srb_top,exceptions,25
srb_top,hold_slack_ns,0.061886
srb_top,max_delays_ns,14.562
srb_top,period_ns,9.708
srb_top,power_mw,105.482
srb_top,setup_slack_ns,0.654952
srb_top,synth_cells,8960
srb_top,timed_endpoints,14890
srb_top,wire_length_um,1.50111e+06
srb_top_eco,bench_acquisition_end_ns,1.25905e+06
srb_top_eco,bench_acquisition_start_ns,1.1e+06
srb_top_eco,bench_coincidences_per_kcycle,1000
srb_top_eco,bench_drain_cycles_per_kbin,1013
srb_top_eco,cell_area_um2,310564
srb_top_eco,core_area_um2,8.58289e+06
srb_top_eco,die_area_um2,8.62829e+06
srb_top_eco,excepted_endpoints,354
srb_top_eco,exceptions,25
srb_top_eco,hold_slack_ns,0.061886
srb_top_eco,max_delays_ns,14.562
srb_top_eco,period_ns,9.708
srb_top_eco,power_mw,105.523
srb_top_eco,setup_slack_ns,0.654952
srb_top_eco,synth_cells,8960
srb_top_eco,timed_endpoints,14890
srb_top_eco,wire_length_um,1.50111e+06
srb_top_metal,bench_acquisition_end_ns,1.25905e+06
srb_top_metal,bench_acquisition_start_ns,1.1e+06
srb_top_metal,bench_coincidences_per_kcycle,1000
srb_top_metal,bench_drain_cycles_per_kbin,1013
srb_top_metal,cell_area_um2,321486
srb_top_metal,core_area_um2,8.58289e+06
srb_top_metal,die_area_um2,8.62829e+06
srb_top_metal,excepted_endpoints,354
srb_top_metal,exceptions,25
srb_top_metal,hold_slack_ns,0.066216
srb_top_metal,max_delays_ns,14.562
srb_top_metal,period_ns,9.708
srb_top_metal,power_mw,107.906
srb_top_metal,setup_slack_ns,0.636645
srb_top_metal,synth_cells,8952
srb_top_metal,timed_endpoints,14890
srb_top_metal,wire_length_um,1.50977e+06
srb_top_spare,bench_acquisition_end_ns,1.00428e+06
srb_top_spare,bench_acquisition_start_ns,845233
srb_top_spare,bench_coincidences_per_kcycle,1000
srb_top_spare,bench_drain_cycles_per_kbin,1013
srb_top_spare,cell_area_um2,320735
srb_top_spare,core_area_um2,8.58289e+06
srb_top_spare,die_area_um2,8.62829e+06
srb_top_spare,excepted_endpoints,463
srb_top_spare,exceptions,25
srb_top_spare,hold_slack_ns,0.069236
srb_top_spare,max_delays_ns,44.562
srb_top_spare,period_ns,9.708
srb_top_spare,power_mw,109.618
srb_top_spare,setup_slack_ns,0.70716
srb_top_spare,synth_cells,8877
srb_top_spare,timed_endpoints,17730
srb_top_spare,wire_length_um,1.51911e+06
