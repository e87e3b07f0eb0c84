module cp_predicate #(
  parameter int NUM_COMPUTE = 2,
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE,
  localparam int CONTEXT_BITS = $clog2(NUM_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    core_rst_n,

  input  logic                    start,
  input  logic [1:0]              start_context,
  input  logic                    start_conditional,
  input  logic [6:0][31:0]        start_body,
  output logic                    busy,
  input  logic [NUM_CONTEXTS-1:0] cancel,

  output logic                    fetch_request,
  output logic [34:0]             fetch_line,
  output logic [1:0]              owner_context,
  input  logic                    fetch_taken,
  input  logic                    beat_valid,
  input  logic [255:0]            beat_data,
  input  logic                    beat_error,

  output logic [NUM_CONTEXTS-1:0] flags,
  output logic                    done,
  output logic [1:0]              done_context,
  output logic                    done_failed,
  output logic [32:0]             done_skip
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_BEAT,
    COMPARE
  } state_e;

  // local copy of the core reset
  logic rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  state_e state;
  logic conditional;
  logic [1:0] pair_index;
  logic wide;
  logic [63:0] mask;
  logic [63:0] reference;
  logic [31:0] skip_length;
  logic [63:0] value;
  logic failed;
  logic cancelled;
  logic match_low;
  logic match_high;
  logic result;

  assign busy = state != IDLE;
  assign fetch_request = state == REQUEST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      owner_context <= '0;
      conditional <= 1'b0;
      pair_index <= '0;
      wide <= 1'b0;
      failed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // The operands follow the window while the unit is idle and hold
          // from the start, so that the late start reaches only the state.
          if (start) begin
            state <= REQUEST;
          end
          owner_context <= start_context;
          conditional <= start_conditional;
          pair_index <= start_body[0][4:3];
          wide <= start_body[1][31];
        end
        REQUEST: begin
          if (fetch_taken) begin
            state <= WAIT_BEAT;
          end
        end
        WAIT_BEAT: begin
          if (beat_valid) begin
            state <= COMPARE;
            failed <= beat_error;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the wide operands are loaded before the compare that reads them
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      fetch_line <= {start_body[1][7:0], start_body[0][31:5]};
      mask <= {start_body[3], start_body[2]};
      reference <= {start_body[5], start_body[4]};
      skip_length <= start_conditional ? start_body[6] : 32'd0;
    end
    if (state == WAIT_BEAT && beat_valid) begin
      value <= beat_data[64*pair_index +: 64];
    end
  end

  // the owner's streams may be flushed while the value is on its way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancelled <= 1'b0;
    end else if (state == IDLE) begin
      cancelled <= 1'b0;
    end else if (cancel[owner_context[CONTEXT_BITS-1:0]]) begin
      cancelled <= 1'b1;
    end
  end

  // masked compare over the low dword, or both
  assign match_low = ((value[31:0] ^ reference[31:0]) & mask[31:0]) == 32'd0;
  assign match_high = ((value[63:32] ^ reference[63:32]) & mask[63:32]) == 32'd0;
  assign result = match_low && (match_high || !wide);

  assign done = state == COMPARE && !cancelled;
  assign done_context = owner_context;
  assign done_failed = failed;
  assign done_skip = conditional ? (result ? 33'd8 : {1'b0, skip_length} + 33'd8) : 33'd7;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags[c] <= 1'b1;
      end else if (state == COMPARE && !failed && !cancelled && !conditional && owner_context == 2'(c)) begin
        flags[c] <= result;
      end
    end
  end

endmodule
