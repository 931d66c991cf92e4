name,figure,value
iqc_channel,cell_area_um2,724726
iqc_channel,core_area_um2,1.44456e+06
iqc_channel,die_area_um2,1.46574e+06
iqc_channel,excepted_endpoints,0
iqc_channel,exceptions,3
iqc_channel,hold_slack_ns,0.080028
iqc_channel,period_ns,6.4
iqc_channel,power_mw,38.7629
iqc_channel,setup_slack_ns,0.476898
iqc_channel,synth_cells,31473
iqc_channel,timed_endpoints,45844
iqc_channel,wire_length_um,1.64339e+06
solano_iqc,bench_corrector_latency,7
solano_iqc,bench_gain_switch_cycles,33
solano_iqc,bench_lanes,16
solano_iqc,bench_power_from_ns,78870.4
solano_iqc,bench_power_to_ns,202314
solano_iqc,bench_set_cycles,262144
solano_iqc,cell_area_um2,508032
solano_iqc,core_area_um2,7.38379e+06
solano_iqc,die_area_um2,7.40859e+06
solano_iqc,excepted_endpoints,8544
solano_iqc,exceptions,5
solano_iqc,hold_slack_ns,0.141272
solano_iqc,max_delays_ns,26
solano_iqc,period_ns,6.4
solano_iqc,power_mw,195.134
solano_iqc,set_throughput,4.1943e+06
solano_iqc,setup_slack_ns,0.309408
solano_iqc,synth_cells,23106
solano_iqc,timed_endpoints,31460
solano_iqc,wire_length_um,2.2971e+06
