name,figure,value
iqc_channel,bench_corrector_latency,7
iqc_channel,bench_gain_switch_cycles,30
iqc_channel,bench_lanes,16
iqc_channel,bench_power_from_ns,78870.4
iqc_channel,bench_power_to_ns,202314
iqc_channel,bench_set_cycles,262144
iqc_channel,cell_area_um2,724726
iqc_channel,core_area_um2,1.44456e+06
iqc_channel,die_area_um2,1.46574e+06
iqc_channel,excepted_endpoints,0
iqc_channel,exceptions,4
iqc_channel,hold_slack_ns,0.080028
iqc_channel,period_ns,6.4
iqc_channel,power_mw,51.7156
iqc_channel,setup_slack_ns,0.476898
iqc_channel,synth_cells,31473
iqc_channel,timed_endpoints,39324
iqc_channel,wire_length_um,1.64339e+06
