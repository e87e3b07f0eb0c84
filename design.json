{
  "top": "cp_parser",
  "files": [
    "rtl/cp_pkg.sv",
    "rtl/cp_sync.sv",
    "rtl/cp_reset_sync.sv",
    "rtl/cp_reset_stage.sv",
    "rtl/cp_clock_gate.sv",
    "rtl/cp_sram_64x256.sv",
    "rtl/cp_sram_256x34.sv",
    "rtl/cp_ahb_slave.sv",
    "rtl/cp_regs.sv",
    "rtl/cp_prefetch_queue.sv",
    "rtl/cp_fetcher.sv",
    "rtl/cp_stream_ctrl.sv",
    "rtl/cp_predicate.sv",
    "rtl/cp_header_step.sv",
    "rtl/cp_window_select.sv",
    "rtl/cp_header_loop.sv",
    "rtl/cp_reg_splitter.sv",
    "rtl/cp_me_packer.sv",
    "rtl/cp_parser.sv",
    "rtl/sram/fakeram7_64x256.sv",
    "rtl/sram/fakeram7_256x34.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cp_parser_tb",
    "files": [
      "model/cp_model.sv",
      "tb/cp_stimulus_pkg.sv",
      "tb/cp_bench_pkg.sv",
      "tb/cp_axi_slave.sv",
      "tb/cp_spine.sv",
      "tb/cp_me_sink.sv",
      "tb/cp_ahb_master.sv",
      "tb/cp_parser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ib +seed=1",
      "+test=switch +seed=2",
      "+test=predicate +seed=3",
      "+test=shadow +seed=4",
      "+test=errors +seed=5",
      "+test=ahb +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=8 +verilator+rand+reset+2",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=stress +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cp_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}