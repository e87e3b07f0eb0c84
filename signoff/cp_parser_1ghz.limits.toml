kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signal and clock routing on M1 to M7

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeram7_256x34 = 2.0 }

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous inputs: one core period

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                    # 1.0 GHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                    # 400 MHz fabric clock, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# functional ports
[[timing.port]]
name = ["rb_*"]
modes = ["func"]
input_ns = [0.0, 0.650]            # register bus and its credit returns: 35% of the period inside
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.450]            # 45% of the period outside, as in the 850 MHz grade
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["me_*"]
modes = ["func"]
input_ns = [0.0, 0.400]            # 40% of the period outside, as in the 850 MHz grade
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports in either mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.650]            # no other timed port is planned: held to the tightest budget
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# rates and latency from the workload run
[[goal]]
figure = "bench_header_rate"       # headers per cycle, back-to-back short packets
min = 1.0

[[goal]]
figure = "bench_payload_rate"      # payload dwords per cycle, long micro-engine packets
min = 4.0

[[goal]]
figure = "bench_regwrite_rate"     # register writes per cycle, long type-0 writes
min = 2.0

[[goal]]
figure = "bench_regbus_latency_cycles"   # queue read to rb_valid without backpressure
max = 8

# workload power at the typical corner, memories included
[[goal]]
figure = "power_mw"
max = 70.0

# outline at RTL freeze: 212.72 x 153.08 um die, core 1.4:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32600
