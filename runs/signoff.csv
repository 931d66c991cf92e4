name,figure,value
iqc_channel,bench_power_from_ns,1936
iqc_channel,bench_power_to_ns,80572.8
iqc_channel,cell_area_um2,722322
iqc_channel,core_area_um2,1.44497e+06
iqc_channel,die_area_um2,1.46579e+06
iqc_channel,excepted_endpoints,0
iqc_channel,exceptions,3
iqc_channel,hold_slack_ns,0.067872
iqc_channel,period_ns,6.4
iqc_channel,power_mw,55.4896
iqc_channel,setup_slack_ns,0.469919
iqc_channel,synth_cells,31473
iqc_channel,timed_endpoints,45844
iqc_channel,wire_length_um,1.66954e+06
solano_iqc,bench_corrector_latency,7
solano_iqc,bench_gain_switch_cycles,33
solano_iqc,bench_lanes,16
solano_iqc,bench_power_from_ns,79036.8
solano_iqc,bench_power_to_ns,202480
solano_iqc,bench_set_cycles,262144
solano_iqc,cell_area_um2,501707
solano_iqc,core_area_um2,7.37161e+06
solano_iqc,die_area_um2,7.39608e+06
solano_iqc,excepted_endpoints,8544
solano_iqc,exceptions,5
solano_iqc,hold_slack_ns,0.14232
solano_iqc,max_delays_ns,26
solano_iqc,period_ns,6.4
solano_iqc,power_mw,262.26
solano_iqc,set_throughput,4.1943e+06
solano_iqc,setup_slack_ns,0.400807
solano_iqc,synth_cells,23106
solano_iqc,timed_endpoints,31460
solano_iqc,wire_length_um,2.3128e+06
solano_iqc_eco,bench_corrector_latency,7
solano_iqc_eco,bench_gain_switch_cycles,33
solano_iqc_eco,bench_lanes,16
solano_iqc_eco,bench_power_from_ns,79036.8
solano_iqc_eco,bench_power_to_ns,202480
solano_iqc_eco,bench_set_cycles,262144
solano_iqc_eco,cell_area_um2,501707
solano_iqc_eco,core_area_um2,7.37161e+06
solano_iqc_eco,die_area_um2,7.39608e+06
solano_iqc_eco,excepted_endpoints,8548
solano_iqc_eco,exceptions,5
solano_iqc_eco,hold_slack_ns,0.090847
solano_iqc_eco,max_delays_ns,26
solano_iqc_eco,period_ns,6.4
solano_iqc_eco,power_mw,262.262
solano_iqc_eco,set_throughput,4.1943e+06
solano_iqc_eco,setup_slack_ns,0.400783
solano_iqc_eco,synth_cells,23142
solano_iqc_eco,timed_endpoints,31474
solano_iqc_eco,wire_length_um,2.31643e+06
