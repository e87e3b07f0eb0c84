module cp_regs #(
  parameter int NUM_COMPUTE = 2,
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          fabric_rst_n,

  // crossing from the AHB-Lite slave
  input  logic                          xreq,
  input  logic [11:0]                   xaddr,
  input  logic                          xwrite,
  input  logic [31:0]                   xwdata,
  output logic                          xack,
  output logic [31:0]                   xrdata,
  output logic                          xerr,

  // configuration
  output logic                          context_enable_write,
  output logic [NUM_CONTEXTS-1:0]       context_enable_data,
  output logic [NUM_CONTEXTS-1:0][34:0] ring_base,
  output logic [NUM_CONTEXTS-1:0][4:0]  ring_size,
  output logic [NUM_CONTEXTS-1:0][15:0] ring_wptr,
  output logic                          bad_parity,
  output logic                          all_ones_filler,

  // status
  input  logic [NUM_CONTEXTS-1:0][15:0] ring_rptr,
  input  logic [NUM_CONTEXTS-1:0]       halted,
  input  logic [NUM_CONTEXTS-1:0]       idle,
  input  logic                          clear_done,
  input  logic                          axi_error_valid,
  input  logic [2:0]                    axi_error_id,
  input  logic [1:0]                    axi_error_resp,
  input  logic [1:0]                    axi_error_context,
  input  logic [39:0]                   axi_error_address,
  input  logic                          error_illegal,
  input  logic                          error_nesting,
  input  logic                          error_overrun,
  input  logic [1:0]                    credit_drops,

  // shadow reads
  output logic                          shadow_request,
  output logic [2:0]                    shadow_bank,
  output logic [7:0]                    shadow_entry,
  input  logic                          shadow_done,
  input  logic [31:0]                   shadow_data,
  input  logic                          shadow_parity_error
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [11:0] ADDRESS_ERROR = 12'h002;
  localparam logic [11:0] ADDRESS_ERROR_INFO = 12'h003;
  localparam logic [11:0] ADDRESS_ERROR_ADDR = 12'h004;
  localparam logic [11:0] ADDRESS_ERROR_ADDRH = 12'h005;
  localparam logic [11:0] ADDRESS_CREDIT_DROPS = 12'h006;
  localparam logic [11:0] ADDRESS_TEST = 12'h007;

  // Local copy of the core reset. The handshake with the fabric also takes
  // the synchronizer output, so that the acknowledge drops at the first edge
  // of a core reset, a cycle before the copy follows.
  logic rst_n;
  logic port_rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  assign port_rst_n = rst_n && core_rst_n;

  // the fabric reset and the request, seen in the core clock
  logic fabric_up;
  logic request;

  cp_sync #(.WIDTH(1)) fabric_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_up)
  );

  cp_sync #(.WIDTH(1)) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (request)
  );

  // take the request, answer, then wait for it to fall
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    SHADOW,
    ANSWERED
  } state_e;

  state_e state;
  logic [11:0] address;
  logic write;
  logic [31:0] write_data;
  logic shadow_window;
  logic register_write;
  logic [31:0] read_value;
  logic answer;
  logic answer_error;
  logic [31:0] answer_data;
  logic dropped;

  // A fabric reset cuts a shadow read, which is then dropped without an
  // acknowledge, so that its late answer can't complete the next request.
  assign dropped = !fabric_up || !request;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && fabric_up) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (shadow_window && !write) begin
            state <= SHADOW;
          end else begin
            state <= ANSWERED;
            xack <= 1'b1;
          end
        end
        SHADOW: begin
          if (dropped) begin
            state <= IDLE;
          end else if (shadow_done) begin
            state <= ANSWERED;
            xack <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            xack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields are stable while the request is high
  always_ff @(posedge clk) begin
    if (state == IDLE && request && fabric_up) begin
      address <= xaddr;
      write <= xwrite;
      write_data <= xwdata;
    end
  end

  // context at 0x2000, persistent at 0x3000, uconfig at 0x3400
  assign shadow_window = address[11] && !(address[10] && address[9]);
  assign register_write = state == ACCESS && write && !shadow_window;
  assign answer = (state == ACCESS && !(shadow_window && !write)) || (state == SHADOW && shadow_done && !dropped);
  assign answer_error = state == SHADOW && shadow_parity_error;
  assign answer_data = state == SHADOW ? shadow_data : read_value;

  // response fields change only as an access completes
  always_ff @(posedge clk) begin
    if (answer) begin
      xrdata <= answer_data;
      xerr <= answer_error;
    end
  end

  // shadow window: context, persistent and uconfig registers
  always_comb begin
    shadow_bank = {1'b0, address[1:0]};
    shadow_entry = address[9:2];
    if (address[10]) begin
      shadow_bank = {2'b10, address[0]};
      shadow_entry = {address[8], address[7:1]};
    end
  end

  assign shadow_request = state == SHADOW && !shadow_done && !dropped;

  // control registers
  logic control_clock;
  logic [NUM_CONTEXTS-1:0] enable_bits;
  logic [NUM_CONTEXTS-1:0][26:0] base_low;
  logic [NUM_CONTEXTS-1:0][7:0] base_high;
  logic test_bad_parity;

  cp_clock_gate control_gate (
    .clk         (clk),
    .enable      (register_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      enable_bits <= '0;
      base_low <= '0;
      base_high <= '0;
      for (int r = 0; r < NUM_CONTEXTS; r++) begin
        ring_size[r] <= 5'd3;
      end
      ring_wptr <= '0;
      test_bad_parity <= 1'b0;
    end else if (register_write) begin
      if (address == ADDRESS_CTRL) begin
        enable_bits <= write_data[NUM_CONTEXTS-1:0];
      end
      if (address == ADDRESS_TEST) begin
        test_bad_parity <= write_data[0];
      end
      for (int r = 0; r < NUM_CONTEXTS; r++) begin
        if (address == 12'h040 + 12'(8 * r)) begin
          base_low[r] <= write_data[31:5];
        end
        if (address == 12'h041 + 12'(8 * r)) begin
          base_high[r] <= write_data[7:0];
        end
        if (address == 12'h042 + 12'(8 * r)) begin
          if (write_data[4:0] > 5'd16) begin
            ring_size[r] <= 5'd16;
          end else if (write_data[4:0] < 5'd3) begin
            ring_size[r] <= 5'd3;
          end else begin
            ring_size[r] <= write_data[4:0];
          end
        end
        if (address == 12'h043 + 12'(8 * r)) begin
          ring_wptr[r] <= write_data[15:0] & 16'((17'd1 << ring_size[r]) - 17'd1);
        end
      end
    end
  end

  assign context_enable_write = register_write && address == ADDRESS_CTRL;
  assign context_enable_data = write_data[NUM_CONTEXTS-1:0];
  assign bad_parity = test_bad_parity;
  assign all_ones_filler = 1'b0;

  for (genvar r = 0; r < NUM_CONTEXTS; r++) begin : ring
    assign ring_base[r] = {base_high[r], base_low[r]};
  end

  // error bits, the first AXI error and dropped credits
  logic [5:0] error_bits;
  logic [5:0] error_set;
  logic [5:0] error_clear;
  logic [2:0] info_id;
  logic [1:0] info_resp;
  logic [1:0] info_context;
  logic [39:0] info_address;
  logic [7:0] credit_drop_count;
  logic [8:0] credit_drop_sum;
  logic parity_event;

  assign parity_event = state == SHADOW && shadow_done && !dropped && shadow_parity_error;
  assign error_set = {error_overrun, credit_drops != 2'd0, parity_event, error_nesting, error_illegal, axi_error_valid};
  assign error_clear = (state == ACCESS && write && address == ADDRESS_ERROR) ? write_data[5:0] : 6'd0;
  assign credit_drop_sum = {1'b0, credit_drop_count} + {7'd0, credit_drops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= '0;
      info_id <= '0;
      info_resp <= '0;
      info_context <= '0;
      info_address <= '0;
      credit_drop_count <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
      if (axi_error_valid && (!error_bits[0] || error_clear[0])) begin
        info_id <= axi_error_id;
        info_resp <= axi_error_resp;
        info_context <= axi_error_context;
        info_address <= axi_error_address;
      end
      credit_drop_count <= credit_drop_sum[8] ? 8'hFF : credit_drop_sum[7:0];
    end
  end

  // read values
  logic [3:0] halted_bits;
  logic [3:0] idle_bits;

  always_comb begin
    halted_bits = '0;
    idle_bits = 4'hF;
    halted_bits[NUM_CONTEXTS-1:0] = halted;
    idle_bits[NUM_CONTEXTS-1:0] = idle;
  end

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_CTRL: read_value[NUM_CONTEXTS-1:0] = enable_bits;
      ADDRESS_STATUS: read_value = {15'd0, clear_done, 4'd0, idle_bits, 4'd0, halted_bits};
      ADDRESS_ERROR: read_value = {26'd0, error_bits};
      ADDRESS_ERROR_INFO: read_value = {22'd0, info_context, 2'd0, info_resp, 1'b0, info_id};
      ADDRESS_ERROR_ADDR: read_value = info_address[31:0];
      ADDRESS_ERROR_ADDRH: read_value = {24'd0, info_address[39:32]};
      ADDRESS_CREDIT_DROPS: read_value = {24'd0, credit_drop_count};
      ADDRESS_TEST: read_value = {31'd0, test_bad_parity};
      default: begin
      end
    endcase
    for (int r = 0; r < NUM_CONTEXTS; r++) begin
      if (address == 12'h040 + 12'(8 * r)) begin
        read_value = {base_low[r], 5'd0};
      end
      if (address == 12'h041 + 12'(8 * r)) begin
        read_value = {24'd0, base_high[r]};
      end
      if (address == 12'h042 + 12'(8 * r)) begin
        read_value = {27'd0, ring_size[r]};
      end
      if (address == 12'h043 + 12'(8 * r)) begin
        read_value = {16'd0, ring_wptr[r]};
      end
      if (address == 12'h044 + 12'(8 * r)) begin
        read_value = {16'd0, ring_rptr[r]};
      end
    end
  end

endmodule
