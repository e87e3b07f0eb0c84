module cp_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro's clock pin takes the same energy on every edge whatever
  // ce_in is, so its clock stops in the cycles in which it is not accessed
  // (specification, Power). The gate stands open in scan shift like the
  // other gates, and the output holds between accesses.
  logic memory_clock;

  cp_clock_gate clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clock)
  );

  fakeram7_64x256 macro (
    .clk     (memory_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // no access falls on an edge that the gate stops
  always_ff @(posedge clk) begin
    if (ce) begin
      assert (clock_enable || test_enable);
    end
  end

endmodule
