name,figure,value
cp_parser,bench_cycles,14342
cp_parser,bench_header_rate,1
cp_parser,bench_payload_rate,4.0105
cp_parser,bench_regbus_latency_cycles,8
cp_parser,bench_regwrite_rate,2
cp_parser,cell_area_um2,6350.86
cp_parser,core_area_um2,31041.8
cp_parser,die_area_um2,32563.2
cp_parser,excepted_endpoints,348
cp_parser,exceptions,19
cp_parser,hold_slack_ns,0.000388
cp_parser,max_delays_ns,1.176
cp_parser,period_ns,1.176
cp_parser,power_mw,82.0139
cp_parser,setup_slack_ns,0.003783
cp_parser,synth_cells,38976
cp_parser,timed_endpoints,27157
cp_parser,wire_length_um,597108
