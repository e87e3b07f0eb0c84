name,figure,value
cp_parser,bench_cycles,14190
cp_parser,bench_header_rate,1
cp_parser,bench_payload_rate,4.0105
cp_parser,bench_regbus_latency_cycles,8
cp_parser,bench_regwrite_rate,2
cp_parser,cell_area_um2,6453.05
cp_parser,core_area_um2,31041.8
cp_parser,die_area_um2,32563.2
cp_parser,excepted_endpoints,348
cp_parser,exceptions,19
cp_parser,hold_slack_ns,0.007002
cp_parser,max_delays_ns,1.176
cp_parser,period_ns,1.176
cp_parser,power_mw,59.1536
cp_parser,setup_slack_ns,0.010443
cp_parser,synth_cells,39285
cp_parser,timed_endpoints,27231
cp_parser,wire_length_um,599707
cp_parser_eco,bench_cycles,16891
cp_parser_eco,bench_header_rate,1
cp_parser_eco,bench_header_rate_all_ones,1
cp_parser_eco,bench_header_rate_fill,1
cp_parser_eco,bench_payload_rate,4.0105
cp_parser_eco,bench_regbus_latency_cycles,8
cp_parser_eco,bench_regwrite_rate,2
cp_parser_eco,cell_area_um2,6453.05
cp_parser_eco,core_area_um2,31041.8
cp_parser_eco,die_area_um2,32563.2
cp_parser_eco,eco_cells_added_moved,0
cp_parser_eco,excepted_endpoints,348
cp_parser_eco,exceptions,19
cp_parser_eco,hold_slack_ns,0.006967
cp_parser_eco,max_delays_ns,1.176
cp_parser_eco,period_ns,1.176
cp_parser_eco,power_mw,59.1076
cp_parser_eco,setup_slack_ns,0.010358
cp_parser_eco,synth_cells,39247
cp_parser_eco,timed_endpoints,27235
cp_parser_eco,wire_length_um,599857
