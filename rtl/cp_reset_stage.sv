module cp_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // every copy has the same input, so synthesis must not merge them
  (* keep *) always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
