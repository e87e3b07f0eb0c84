# times in ps, capacitances in fF
source [file join [file dirname [info script]] speed_grade.sdc]
set shift_period 10000

# both clock pins carry the scan clock
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tree is built for 60 ps of slew at every pin at the slow corner, and
# scripts/clock_slew.tcl reads every pin of it against this limit.
set_max_transition -clock_path 60 [all_clocks]

# Scan shift holds both test pins high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both reset pins released through every shift, since a
# reset would clear the chains' contents. The pins stay timed in the
# functional mode.
set_case_analysis 1 [get_ports {rst_n hresetn}]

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

# every port 30% of the period, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set budget [expr {0.30 * $shift_period}]
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# core clock: AXI4, register bus, micro-engine, test pins, chains 0 to 7
set core_inputs [get_ports -filter "direction == input" [concat axi_* rb_* me_* test_mode scan_en $core_scan_in]]
set core_outputs [get_ports -filter "direction == output" [concat axi_* rb_* me_* $core_scan_out]]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric clock: AHB-Lite, chain 8
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[8]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[8]}]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# The register request and acknowledge keep their functional bound of one
# core period of the grade with no hold check: the shift clock reaches both
# domains, but the crossing's flops load their scan input in this mode.
set_max_delay $core_period -ignore_clock_latency -from [get_pins ahb_slave.x*/CLK] -to [get_clocks clk]
set_false_path -hold -from [get_pins ahb_slave.x*/CLK] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_pins regs.x*/CLK] -to [get_clocks hclk]
set_false_path -hold -from [get_pins regs.x*/CLK] -to [get_clocks hclk]
