module cp_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Every copy has the same input, so synthesis must not merge them. The
  // units' assertions also wait for the synchronizer output, because a copy
  // holds no value before its first edge.
  (* keep *) always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
