name,figure,value
fec_lane,bench_cycles,6101
fec_lane,bench_payload_gbps,444
fec_lane,bench_power_from_ns,1831.5
fec_lane,bench_power_to_ns,4135.5
fec_lane,cell_area_um2,8256.58
fec_lane,core_area_um2,25572.2
fec_lane,die_area_um2,26687.2
fec_lane,excepted_endpoints,0
fec_lane,exceptions,4
fec_lane,hold_slack_ns,0.001165
fec_lane,period_ns,1
fec_lane,power_mw,89.1102
fec_lane,setup_slack_ns,0.003727
fec_lane,synth_cells,49465
fec_lane,timed_endpoints,39314
fec_lane,wire_length_um,387814
rectorite_fec,bench_cycles,6101
rectorite_fec,bench_payload_gbps,444
rectorite_fec,bench_power_from_ns,1831.5
rectorite_fec,bench_power_to_ns,4135.5
rectorite_fec,cell_area_um2,3577.48
rectorite_fec,core_area_um2,261147
rectorite_fec,die_area_um2,263455
rectorite_fec,excepted_endpoints,16
rectorite_fec,exceptions,6
rectorite_fec,hold_slack_ns,0.002782
rectorite_fec,max_delays_ns,1
rectorite_fec,period_ns,1
rectorite_fec,power_mw,731.528
rectorite_fec,setup_slack_ns,0.004379
rectorite_fec,synth_cells,14030
rectorite_fec,timed_endpoints,16207
rectorite_fec,wire_length_um,464325
