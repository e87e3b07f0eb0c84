module cp_reg_splitter #(
  parameter int NUM_COMPUTE = 2,
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic [1:0]              pair_valid,
  input  logic [15:0]             pair_address,
  input  logic [31:0]             pair_data0,
  input  logic [31:0]             pair_data1,
  input  logic [1:0]              pair_context,
  output logic                    pair_ready,
  output logic [NUM_CONTEXTS-1:0] context_busy,

  output logic [1:0]              rb_valid,
  output logic [15:0]             rb_addr0,
  output logic [31:0]             rb_data0,
  output logic [15:0]             rb_addr1,
  output logic [31:0]             rb_data1,
  input  logic [1:0]              rb_credit,

  input  logic                    bad_parity,
  output logic                    clear_done,
  output logic                    clear_last,
  output logic [1:0]              credit_drops,

  input  logic                    read_request,
  input  logic [2:0]              read_bank,
  input  logic [7:0]              read_entry,
  output logic                    read_done,
  output logic [31:0]             read_data,
  output logic                    read_parity_error
);

  import cp_pkg::*;

  // Local copy of the core reset. The register-bus flops also take the
  // synchronizer output, so that rb_valid falls and credits are no longer
  // taken from the first edge of a core reset, a cycle before the copy
  // follows.
  logic rst_n;
  logic port_rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  assign port_rst_n = rst_n && core_rst_n;

  typedef struct packed {
    logic shadowed;
    logic [2:0] bank;
    logic [7:0] entry;
  } shadow_place_t;

  function automatic shadow_place_t place(input logic [15:0] address);
    shadow_place_t result;
    result.shadowed = 1'b0;
    result.bank = {1'b0, address[1:0]};
    result.entry = address[9:2];
    if (address[15:10] == BASE_CONTEXT[15:10]) begin
      result.shadowed = 1'b1;
    end else if (address[15:8] == BASE_PERSISTENT[15:8]) begin
      result.shadowed = 1'b1;
      result.bank = {2'b10, address[0]};
      result.entry = {1'b0, address[7:1]};
    end else if (address[15:8] == BASE_UCONFIG[15:8]) begin
      result.shadowed = 1'b1;
      result.bank = {2'b10, address[0]};
      result.entry = {1'b1, address[7:1]};
    end
    place = result;
  endfunction

  // splitter register
  logic [1:0] held_valid;
  logic [1:0][15:0] held_address;
  logic [1:0][31:0] held_data;
  logic [1:0] held_context;
  shadow_place_t [1:0] held_place;
  logic [15:0] second_address;

  // credit pool
  logic [1:0] credit_returned;
  logic [4:0] credit_pool;
  logic [4:0] credit_sum;
  logic [4:0] credit_available;
  logic credit_one;
  logic credit_two;
  logic send_first;
  logic send_second;
  logic take_pair;
  logic move_down;

  assign second_address = pair_address + 16'd1;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= rb_credit;
    end
  end

  // returns that would raise the pool above 16 are dropped
  assign credit_sum = credit_pool + {4'd0, credit_returned[0]} + {4'd0, credit_returned[1]};
  assign credit_available = credit_sum > 5'd16 ? 5'd16 : credit_sum;
  assign credit_drops = credit_sum > 5'd17 ? 2'd2 : (credit_sum > 5'd16 ? 2'd1 : 2'd0);

  // one and two credits at hand, without the sum, for the parser's ready
  assign credit_one = credit_pool != 5'd0 || credit_returned != 2'b00;
  assign credit_two = credit_pool[4:1] != 4'd0 || (credit_pool[0] && credit_returned != 2'b00) || credit_returned == 2'b11;

  // a pair never shares a bank, so only a credit shortage splits it
  assign send_first = held_valid[0] && clear_done && credit_one;
  assign send_second = send_first && held_valid[1] && credit_two;
  assign take_pair = !held_valid[0] || (send_first && (send_second || !held_valid[1]));
  assign move_down = send_first && held_valid[1] && !send_second;
  assign pair_ready = take_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pool <= 5'd16;
    end else begin
      credit_pool <= credit_available - {4'd0, send_first} - {4'd0, send_second};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_context <= '0;
      held_place <= '0;
    end else if (take_pair) begin
      held_valid <= pair_valid;
      if (pair_valid[0]) begin
        held_context <= pair_context;
        held_place[0] <= place(pair_address);
        held_place[1] <= place(second_address);
      end
    end else if (move_down) begin
      held_valid <= 2'b01;
      held_place[0] <= held_place[1];
    end
  end

  // addresses and data are read only where their valid is set
  always_ff @(posedge clk) begin
    if (take_pair && pair_valid[0]) begin
      held_address[0] <= pair_address;
      held_address[1] <= second_address;
      held_data[0] <= pair_data0;
      held_data[1] <= pair_data1;
    end else if (move_down) begin
      held_address[0] <= held_address[1];
      held_data[0] <= held_data[1];
    end
  end

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : busy
    assign context_busy[c] = held_valid[0] && held_context == 2'(c);
  end

  // register-bus flops
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rb_valid <= '0;
    end else begin
      rb_valid <= {send_second, send_first};
    end
  end

  always_ff @(posedge clk) begin
    if (send_first) begin
      rb_addr0 <= held_address[0];
      rb_data0 <= held_data[0];
      rb_addr1 <= held_address[1];
      rb_data1 <= held_data[1];
    end
  end

  // shadow writes follow the register bus by a cycle
  logic [1:0] write_valid;
  shadow_place_t [1:0] write_place;
  logic [1:0][33:0] write_word;
  logic write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid[0] <= send_first && held_place[0].shadowed;
      write_valid[1] <= send_second && held_place[1].shadowed;
    end
  end

  cp_clock_gate write_gate (
    .clk         (clk),
    .enable      (send_first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      write_place <= '0;
    end else if (send_first) begin
      write_place <= held_place;
    end
  end

  always_ff @(posedge write_clock) begin
    if (send_first) begin
      for (int w = 0; w < 2; w++) begin
        write_word[w] <= {half_parity(held_data[w]) ^ {1'b0, bad_parity}, held_data[w]};
      end
    end
  end

  // clear after reset
  logic clearing;
  logic [7:0] clear_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_entry <= '0;
    end else if (clearing) begin
      clear_entry <= clear_entry + 8'd1;
      clearing <= clear_entry != 8'hFF;
    end
  end

  assign clear_done = !clearing;
  assign clear_last = clearing && clear_entry == 8'hFF;

  // shadow read, with the macro output registered before the parity check
  logic [5:0] bank_written;
  logic read_busy;
  logic read_issue;
  logic read_returning;
  logic read_checking;
  logic [5:0] read_select;
  logic [5:0] read_bank_select;
  logic [33:0] read_word;
  logic [5:0][33:0] bank_data;
  logic read_clock;

  for (genvar b = 0; b < 6; b++) begin : written
    assign bank_written[b] = (write_valid[0] && write_place[0].bank == 3'(b)) || (write_valid[1] && write_place[1].bank == 3'(b));
    assign read_bank_select[b] = read_bank == 3'(b);
  end

  assign read_issue = read_request && !read_busy && !clearing && (bank_written & read_bank_select) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_returning <= 1'b0;
      read_checking <= 1'b0;
      read_select <= '0;
    end else begin
      read_returning <= read_issue;
      read_checking <= read_returning;
      if (read_issue) begin
        read_busy <= 1'b1;
        read_select <= read_bank_select;
      end else if (read_checking) begin
        read_busy <= 1'b0;
      end
    end
  end

  cp_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // the word and its parity check are read only with read_done
  always_ff @(posedge read_clock) begin
    if (read_returning) begin
      read_word <= '0;
      for (int b = 0; b < 6; b++) begin
        if (read_select[b]) begin
          read_word <= bank_data[b];
        end
      end
    end
  end

  assign read_done = read_checking;
  assign read_data = read_word[31:0];
  assign read_parity_error = half_parity(read_word[31:0]) != read_word[33:32];

  // The banks' clock gates take each write from flops of their own a cycle
  // ahead, because the decoded write and read requests arrive too late.
  logic [5:0] write_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= '0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        write_due[b] <= (send_first && held_place[0].shadowed && held_place[0].bank == 3'(b))
          || (send_second && held_place[1].shadowed && held_place[1].bank == 3'(b));
      end
    end
  end

  // shadow banks
  for (genvar b = 0; b < 6; b++) begin : bank
    logic lane_first;
    logic enable;
    logic clock_enable;
    logic write;
    logic [7:0] entry;
    logic [33:0] word;

    assign lane_first = write_valid[0] && write_place[0].bank == 3'(b);
    assign write = clearing || bank_written[b];
    assign enable = write || (read_issue && read_bank_select[b]);
    assign clock_enable = clearing || write_due[b] || (read_request && read_bank_select[b]);

    always_comb begin
      if (clearing) begin
        entry = clear_entry;
        word = '0;
      end else if (lane_first) begin
        entry = write_place[0].entry;
        word = write_word[0];
      end else if (bank_written[b]) begin
        entry = write_place[1].entry;
        word = write_word[1];
      end else begin
        entry = read_entry;
        word = write_word[1];
      end
    end

    cp_sram_256x34 memory (
      .clk          (clk),
      .test_enable  (scan_en),
      .clock_enable (clock_enable),
      .ce           (enable),
      .we           (write),
      .addr         (entry),
      .wdata        (word),
      .rdata        (bank_data[b])
    );
  end

endmodule
