name,figure,value
cp_parser,bench_cycles,14342
cp_parser,bench_header_rate,1
cp_parser,bench_payload_rate,4.0105
cp_parser,bench_regbus_latency_cycles,8
cp_parser,bench_regwrite_rate,2
cp_parser,cell_area_um2,6858.65
cp_parser,core_area_um2,31041.8
cp_parser,die_area_um2,32563.2
cp_parser,excepted_endpoints,348
cp_parser,exceptions,19
cp_parser,hold_slack_ns,-0.059445
cp_parser,max_delays_ns,1.176
cp_parser,period_ns,1.176
cp_parser,power_mw,82.5634
cp_parser,setup_slack_ns,-0.15472
cp_parser,synth_cells,38976
cp_parser,timed_endpoints,27157
cp_parser,wire_length_um,636652
