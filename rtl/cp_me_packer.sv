module cp_me_packer #(
  parameter int NUM_COMPUTE = 2,
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [255:0]            beat_data,
  input  logic [3:0]              beat_dwords,
  input  logic                    beat_sop,
  input  logic                    beat_eop,
  input  logic                    beat_abort,
  input  logic [1:0]              beat_context,
  output logic                    beat_ready,
  output logic [NUM_CONTEXTS-1:0] context_busy,

  output logic                    me_valid,
  input  logic                    me_ready,
  output logic [255:0]            me_data,
  output logic [3:0]              me_dwords,
  output logic                    me_sop,
  output logic                    me_eop,
  output logic                    me_abort,
  output logic [1:0]              me_ctx
);

  // Local copy of the core reset. The port register also takes the
  // synchronizer output, so that me_valid falls at the first edge of a core
  // reset, a cycle before the copy follows.
  logic rst_n;
  logic port_rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  assign port_rst_n = rst_n && core_rst_n;

  logic [255:0] masked_data;
  logic skid_valid;
  logic [255:0] skid_data;
  logic [3:0] skid_dwords;
  logic skid_sop;
  logic skid_eop;
  logic skid_abort;
  logic [1:0] skid_context;
  logic output_free;
  logic output_load;
  logic skid_load;
  logic output_clock;
  logic skid_clock;

  // dwords above the count leave as zero
  for (genvar d = 0; d < 8; d++) begin : mask
    assign masked_data[32*d +: 32] = beat_dwords > 4'(d) ? beat_data[32*d +: 32] : 32'd0;
  end

  assign output_free = !me_valid || me_ready;
  assign output_load = output_free && (skid_valid || beat_valid);
  assign skid_load = !output_free && beat_valid;

  // output register, which drives the port
  cp_clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load || (me_valid && me_ready) || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // the port register holds through its clock gate, so that me_ready reaches
  // only the gate enable and the valid flop.
  always_ff @(posedge output_clock) begin
    if (!port_rst_n) begin
      me_valid <= 1'b0;
      me_dwords <= '0;
      me_sop <= 1'b0;
      me_eop <= 1'b0;
      me_abort <= 1'b0;
      me_ctx <= '0;
    end else begin
      me_valid <= skid_valid || beat_valid;
      if (skid_valid) begin
        me_dwords <= skid_dwords;
        me_sop <= skid_sop;
        me_eop <= skid_eop;
        me_abort <= skid_abort;
        me_ctx <= skid_context;
      end else begin
        me_dwords <= beat_dwords;
        me_sop <= beat_sop;
        me_eop <= beat_eop;
        me_abort <= beat_abort;
        me_ctx <= beat_context;
      end
    end
  end

  // beat data has no reset, as it is read only with its valid
  always_ff @(posedge output_clock) begin
    me_data <= skid_valid ? skid_data : masked_data;
  end

  // skid register for a beat that arrives while the port stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The parser's ready is its own register, the inverse of the skid valid,
  // so that it is placed beside the header loop and not at the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b1;
    end else if (output_free) begin
      beat_ready <= 1'b1;
    end else if (beat_valid) begin
      beat_ready <= 1'b0;
    end
  end

  cp_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!rst_n) begin
      skid_dwords <= '0;
      skid_sop <= 1'b0;
      skid_eop <= 1'b0;
      skid_abort <= 1'b0;
      skid_context <= '0;
    end else begin
      skid_dwords <= beat_dwords;
      skid_sop <= beat_sop;
      skid_eop <= beat_eop;
      skid_abort <= beat_abort;
      skid_context <= beat_context;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= masked_data;
  end

  // The busy flags are registered from the next state of the output and
  // skid registers, so that the parser's check has a flop of its own.
  logic [NUM_CONTEXTS-1:0] busy_next;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : busy
    always_comb begin
      if (output_free) begin
        busy_next[c] = skid_valid ? skid_context == 2'(c) : beat_valid && beat_context == 2'(c);
      end else begin
        busy_next[c] = me_ctx == 2'(c) || (skid_valid && skid_context == 2'(c)) || (beat_valid && beat_context == 2'(c));
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst_n && rst_n) begin
        assert (context_busy[c] == ((me_valid && me_ctx == 2'(c)) || (skid_valid && skid_context == 2'(c))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_busy <= '0;
    end else begin
      context_busy <= busy_next;
    end
  end

endmodule
