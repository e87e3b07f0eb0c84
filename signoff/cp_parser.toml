include = "signoff/cp_parser.limits.toml"
design = "design.json"
patience = 4

[vars]
flow_out = "build/flow"

[files]
synth = "$flow_out/synth.v"
odb = "$flow_out/final.odb"
gds = "$flow_out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "850mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "850mhz" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/sram/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# register crossing between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.xreq", "regs.xack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.xaddr", "ahb_slave.xwrite", "ahb_slave.xwdata"]
reason = "request fields held while xreq is high, captured by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.xrdata", "regs.xerr"]
reason = "response fields held while xack is high, taken by the slave after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first_stage", "core_reset.second_stage"]
reason = "core reset pin, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["fabric_reset.first_stage", "fabric_reset.second_stage"]
reason = "fabric reset pin, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset.second_stage", "fabric_reset.second_stage"]
reason = "each domain sees the other's reset through a two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every read starts on a 32-byte line and a burst has at most four beats (interface manual, AXI4 read master)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike, so only bit 1 of HTRANS is decoded"

# packets cut by the end of a first-level buffer across a line, outside the
# twelve bench runs
[[extra_bench]]
top = "cp_parser_tb"
files = ["model/cp_model.sv", "tb/cp_stimulus_pkg.sv", "tb/cp_bench_pkg.sv", "tb/cp_axi_slave.sv", "tb/cp_spine.sv", "tb/cp_me_sink.sv", "tb/cp_ahb_master.sv", "tb/cp_parser_tb.sv"]
plusargs = ["+test=cut_packets +seed=1"]

# every context busy at once with the graphics context in its second level, for
# the cost of a context switch and the rates
[[extra_bench]]
top = "cp_parser_tb"
files = ["model/cp_model.sv", "tb/cp_stimulus_pkg.sv", "tb/cp_bench_pkg.sv", "tb/cp_axi_slave.sv", "tb/cp_spine.sv", "tb/cp_me_sink.sv", "tb/cp_ahb_master.sv", "tb/cp_parser_tb.sv"]
plusargs = ["+test=all_streams +seed=1"]

# a context disabled inside a packet and its ring programmed again at once,
# and the register-bus latency of packets whose lines arrive while the parser
# waits, each write measured from the earliest read slot of its line
[[extra_bench]]
top = "cp_stop_latency_tb"
files = ["model/cp_model.sv", "tb/cp_stimulus_pkg.sv", "tests/cp_stop_latency_pkg.sv", "tests/cp_stop_latency_ports.sv", "tests/cp_stop_latency_tb.sv"]
plusargs = ["+test=disable_partial +seed=1", "+test=disable_long +seed=2", "+test=regbus_latency +seed=3"]
