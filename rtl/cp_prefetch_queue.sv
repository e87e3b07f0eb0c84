module cp_prefetch_queue (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         reserve_valid,
  input  logic [2:0]   reserve_lines,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         fill_error,
  input  logic         read_request,
  input  logic         release_line,
  input  logic         rewind,
  input  logic         rewind_keep_one,
  output logic [6:0]   free_lines,
  output logic [6:0]   pending_fill,
  output logic         unread,
  output logic         filled_at_release,
  output logic [255:0] read_data,
  output logic         read_error
);

  logic [6:0] reserve_pointer;
  logic [6:0] fill_pointer;
  logic [6:0] read_pointer;
  logic [6:0] release_pointer;
  logic [6:0] unread_lines;
  logic clock_enable;
  logic [6:0] filled_lines;
  logic unread_next;
  logic filled_next;
  logic [63:0] line_error;
  logic memory_enable;
  logic [5:0] memory_address;
  logic rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // Pointers count modulo 128 so that full and empty differ. The late
  // release and rewind are registered and applied in the next cycle, so that
  // they reach only three flops and the status selects. This cycle's
  // pointers are the registers with the pending step applied.
  logic [6:0] release_register;
  logic [6:0] read_register;
  logic release_pending;
  logic rewind_pending;
  logic keep_pending;
  logic [6:0] read_plus_one;

  assign release_pointer = release_register + {6'd0, release_pending};
  assign read_pointer = rewind_pending ? release_pointer + {6'd0, keep_pending} : read_register;
  assign read_plus_one = read_pointer + 7'd1;

  assign free_lines = 7'd64 - (reserve_pointer - release_pointer);
  assign pending_fill = reserve_pointer - fill_pointer;
  assign unread_lines = fill_pointer - read_pointer;
  assign filled_lines = fill_pointer - release_pointer;

  // The status flags are registered from the next pointers, so that no
  // pointer compare reaches the parser's decision. The compares use this
  // cycle's pointers, and the fill, read, release and rewind of this cycle
  // only select among them.
  always_comb begin
    if (rewind) begin
      case ({release_line, rewind_keep_one, fill_valid})
        3'b000: unread_next = filled_lines != 7'd0;
        3'b001: unread_next = 1'b1;
        3'b011, 3'b101: unread_next = filled_lines != 7'd0;
        3'b111: unread_next = filled_lines != 7'd1;
        3'b010, 3'b100: unread_next = filled_lines != 7'd1;
        default: unread_next = filled_lines != 7'd2;
      endcase
    end else if (fill_valid && !read_request) begin
      unread_next = 1'b1;
    end else if (read_request && !fill_valid) begin
      unread_next = unread_lines != 7'd1;
    end else begin
      unread_next = unread_lines != 7'd0;
    end
  end

  always_comb begin
    if (fill_valid && !release_line) begin
      filled_next = 1'b1;
    end else if (release_line && !fill_valid) begin
      filled_next = filled_lines != 7'd1;
    end else begin
      filled_next = filled_lines != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unread <= 1'b0;
      filled_at_release <= 1'b0;
    end else begin
      unread <= unread_next;
      filled_at_release <= filled_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reserve_pointer <= '0;
      fill_pointer <= '0;
      read_register <= '0;
      release_register <= '0;
      release_pending <= 1'b0;
      rewind_pending <= 1'b0;
      keep_pending <= 1'b0;
    end else begin
      if (reserve_valid) begin
        reserve_pointer <= reserve_pointer + {4'd0, reserve_lines};
      end
      if (fill_valid) begin
        fill_pointer <= fill_pointer + 7'd1;
      end
      release_register <= release_pointer;
      release_pending <= release_line;
      rewind_pending <= rewind;
      keep_pending <= rewind_keep_one;
      read_register <= read_request ? read_plus_one : read_pointer;
    end
  end

  // Error flag of each line, from the response of its beat. Like the line
  // itself, it is written before it is read, so it has no reset.
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      line_error[fill_pointer[5:0]] <= fill_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else if (read_request) begin
      read_error <= line_error[read_pointer[5:0]];
    end
  end

  // the fetcher fills and the parser reads in opposite phases
  assign memory_enable = fill_valid || read_request;
  assign memory_address = fill_valid ? fill_pointer[5:0] : read_pointer[5:0];

  // The read request comes late from the header loop, too late for the
  // memory's clock gate, so the gate opens whenever a line is unread.
  assign clock_enable = fill_valid || unread;

  cp_sram_64x256 memory (
    .clk          (clk),
    .test_enable  (scan_en),
    .clock_enable (clock_enable),
    .ce           (memory_enable),
    .we           (fill_valid),
    .addr         (memory_address),
    .wdata        (fill_data),
    .rdata        (read_data)
  );

  // fill and read share the single port in opposite phases
  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (!(fill_valid && read_request));
    end
  end

endmodule
