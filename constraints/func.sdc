# times in ps, capacitances in fF

# speed grade, period and port budgets
source [file join [file dirname [info script]] speed_grade.sdc]
set fabric_period 2500

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tree is built for 60 ps of slew at every pin at the slow corner, and
# scripts/clock_slew.tcl reads every pin of it against this limit.
set_max_transition -clock_path 60 [all_clocks]

# Functional mode holds both test pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AXI4 read master
set_input_delay {*}$core -max $axi_budget [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core -max $axi_budget [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" axi_*]

# register bus and its credit returns
set_input_delay {*}$core -max $rb_budget [get_ports -filter "direction == input" rb_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rb_*]
set_output_delay {*}$core -max $rb_budget [get_ports -filter "direction == output" rb_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rb_*]

# micro-engine port
set_input_delay {*}$core -max $me_budget [get_ports -filter "direction == input" me_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" me_*]
set_output_delay {*}$core -max $me_budget [get_ports -filter "direction == output" me_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" me_*]

# AHB-Lite slave
set_input_delay {*}$fabric -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# scan chains, 30% of the period: chains 0 to 7 on the core clock, chain 8 on the fabric clock
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# test pins
set_input_delay {*}$core -max $rb_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# The reset pins assert asynchronously to either clock. Each is bounded by
# one core period to its reset synchronizer and has no hold check. Their
# input delay counts from the clock edge, not from the registers' mean
# arrival, because the bound leaves clock latency out.
set_input_delay -clock clk -max $rb_budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock hclk -max $rb_budget [get_ports hresetn]
set_input_delay -clock hclk -min 0 [get_ports hresetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The register request crosses from hclk to clk as a four-phase handshake.
# The request is synchronized and the address, direction and write data are
# held until the acknowledge, so each path is bounded by one core period and
# has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_pins ahb_slave.x*/CLK] -to [get_clocks clk]
set_false_path -hold -from [get_pins ahb_slave.x*/CLK] -to [get_clocks clk]

# The acknowledge crosses back from clk to hclk through a synchronizer, and
# the read data and error flag are held while it is high: the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_pins regs.x*/CLK] -to [get_clocks hclk]
set_false_path -hold -from [get_pins regs.x*/CLK] -to [get_clocks hclk]

# Each domain sees the other's reset through a synchronizer: the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_pins core_reset.*/CLK] -to [get_clocks hclk]
set_false_path -hold -from [get_pins core_reset.*/CLK] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_pins fabric_reset.*/CLK] -to [get_clocks clk]
set_false_path -hold -from [get_pins fabric_reset.*/CLK] -to [get_clocks clk]
