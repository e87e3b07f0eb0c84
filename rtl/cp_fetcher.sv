module cp_fetcher #(
  parameter int NUM_COMPUTE = 2,
  localparam int NUM_STREAMS = 3 + NUM_COMPUTE,
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE
) (
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  output logic                               read_phase,

  output logic                               axi_arvalid,
  input  logic                               axi_arready,
  output logic [2:0]                         axi_arid,
  output logic [39:0]                        axi_araddr,
  output logic [7:0]                         axi_arlen,
  input  logic                               axi_rvalid,
  output logic                               axi_rready,
  input  logic [2:0]                         axi_rid,
  input  logic [255:0]                       axi_rdata,
  input  logic [1:0]                         axi_rresp,
  input  logic                               axi_rlast,

  input  logic [NUM_CONTEXTS-1:0][34:0]      ring_base,
  input  logic [NUM_CONTEXTS-1:0][4:0]       ring_size,
  input  logic [NUM_CONTEXTS-1:0][15:0]      ring_wptr,
  output logic [NUM_CONTEXTS-1:0][15:0]      ring_rptr,

  input  logic [NUM_STREAMS-1:0]             stream_flush,
  input  logic [NUM_STREAMS-1:0]             stream_stop,
  input  logic [1:0]                         buffer_start,
  input  logic [34:0]                        buffer_base,
  input  logic [19:0]                        buffer_size,

  input  logic [NUM_STREAMS-1:0][6:0]        queue_free_lines,
  input  logic [NUM_STREAMS-1:0][6:0]        queue_pending_fill,
  output logic [NUM_STREAMS-1:0]             queue_reserve,
  output logic [NUM_STREAMS-1:0][2:0]        queue_reserve_lines,
  output logic [NUM_STREAMS-1:0]             queue_fill,
  output logic [255:0]                       fill_data,
  output logic                               fill_error,
  input  logic [NUM_STREAMS-1:0]             queue_release,

  input  logic                               predicate_request,
  input  logic [34:0]                        predicate_line,
  input  logic [1:0]                         predicate_context,
  output logic                               predicate_taken,
  output logic                               predicate_beat,

  output logic                               axi_error_valid,
  output logic [2:0]                         axi_error_id,
  output logic [1:0]                         axi_error_resp,
  output logic [1:0]                         axi_error_context,
  output logic [39:0]                        axi_error_address
);

  localparam logic [2:0] PREDICATE_ID = 3'd7;

  // local copy of the core reset
  logic rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // queue phase: odd cycles read and take AXI beats, even cycles fill
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign read_phase = phase;
  assign axi_rready = phase;

  // read data capture
  logic capture_valid;
  logic [2:0] capture_id;
  logic [1:0] capture_resp;
  logic capture_last;
  logic [255:0] capture_data;
  logic capture_enable;
  logic capture_clock;

  assign capture_enable = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_enable;
    end
  end

  cp_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (!rst_n) begin
      capture_id <= '0;
      capture_resp <= '0;
      capture_last <= 1'b0;
    end else begin
      capture_id <= axi_rid;
      capture_resp <= axi_rresp;
      capture_last <= axi_rlast;
    end
  end

  always_ff @(posedge capture_clock) begin
    capture_data <= axi_rdata;
  end

  assign fill_data = capture_data;
  assign fill_error = capture_resp[1];
  assign predicate_beat = capture_valid && capture_id == PREDICATE_ID;

  // per-stream trackers
  logic [NUM_STREAMS-1:0][2:0] candidate_lines;
  logic [NUM_STREAMS-1:0] candidate_hold;
  logic [NUM_STREAMS-1:0] issue_stream;
  logic [NUM_STREAMS-1:0] issue_due;
  logic [NUM_STREAMS-1:0] pick_now;
  logic [NUM_STREAMS-1:0] selected;
  logic [2:0] selected_lines;
  logic [NUM_STREAMS-1:0][34:0] fetch_line;
  logic [NUM_STREAMS-1:0][34:0] stream_base;
  logic [NUM_STREAMS-1:0][16:0] fill_index;
  logic [NUM_STREAMS-1:0] beat_for_stream;
  logic [NUM_STREAMS-1:0] beat_dropped;
  logic [NUM_STREAMS-1:0] fill_kept;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : tracker
    localparam bit IS_BUFFER = s == 1 || s == 2;
    localparam int RING = s < 3 ? 0 : s - 2;
    localparam int LEVEL = IS_BUFFER ? s - 1 : 0;

    logic [16:0] fetch_index;
    logic [34:0] line_address;
    logic [17:0] buffer_lines_left;
    logic [34:0] buffer_base_line;
    logic [4:0] bursts_in_flight;
    logic [6:0] drop_count;
    logic [16:0] fill_count;
    logic [15:0] read_pointer;
    logic [2:0] next_lines;
    logic hold;
    logic [16:0] ring_lines;
    logic [16:0] ring_mask;
    logic [16:0] lines_waiting;
    logic [16:0] lines_to_end;
    logic [2:0] waiting_clamped;
    logic [2:0] end_clamped;
    logic [2:0] free_clamped;
    logic [2:0] boundary_lines;
    logic [2:0] burst_lines;
    logic [16:0] index_after;
    logic wraps;
    logic starting;
    logic tracker_enable;
    logic tracker_clock;
    logic tracker_rst_n;

    cp_reset_stage reset_stage (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .rst_n_out (tracker_rst_n)
    );

    assign starting = IS_BUFFER ? buffer_start[LEVEL] : 1'b0;
    assign ring_lines = 17'd1 << ring_size[RING];
    assign ring_mask = ring_lines - 17'd1;

    // lines that may be fetched now
    always_comb begin
      if (IS_BUFFER) begin
        lines_waiting = buffer_lines_left > 18'd4 ? 17'd4 : buffer_lines_left[16:0];
        lines_to_end = 17'd4;
      end else begin
        lines_waiting = ({1'b0, ring_wptr[RING]} - fetch_index) & ring_mask;
        lines_to_end = ring_lines - fetch_index;
      end
    end

    assign waiting_clamped = lines_waiting > 17'd4 ? 3'd4 : lines_waiting[2:0];
    assign end_clamped = lines_to_end > 17'd4 ? 3'd4 : lines_to_end[2:0];
    assign free_clamped = queue_free_lines[s] > 7'd4 ? 3'd4 : queue_free_lines[s][2:0];
    assign boundary_lines = 3'd4 - {1'b0, line_address[1:0]};

    always_comb begin
      burst_lines = waiting_clamped;
      if (end_clamped < burst_lines) begin
        burst_lines = end_clamped;
      end
      if (free_clamped < burst_lines) begin
        burst_lines = free_clamped;
      end
      if (boundary_lines < burst_lines) begin
        burst_lines = boundary_lines;
      end
    end

    // The candidate is registered and held off from its pick until a cycle
    // after its issue, so that a pick never sees a tracker that is changing.
    always_ff @(posedge clk) begin
      if (!tracker_rst_n) begin
        next_lines <= '0;
        hold <= 1'b1;
      end else begin
        next_lines <= bursts_in_flight[4] || stream_stop[s] ? 3'd0 : burst_lines;
        hold <= pick_now[s] || selected[s] || stream_flush[s] || starting;
      end
    end

    assign candidate_lines[s] = next_lines;
    assign candidate_hold[s] = hold;
    // Tracker after an issue. A burst neither crosses a 4-line boundary nor
    // passes the ring end, and has at most 4 lines, so the picked count only
    // meets the low bits, and the upper bits step by one from this cycle's
    // registers.
    logic [2:0] address_low;
    logic [32:0] address_upper_next;
    logic [34:0] address_after;
    logic [3:0] index_low;
    logic [13:0] index_upper_next;
    logic [3:0] left_low;
    logic [14:0] left_upper_next;
    logic [17:0] left_after;

    assign address_low = {1'b0, line_address[1:0]} + selected_lines;

    // The next 4-line block is registered every cycle in two halves, each
    // with its own carry, so that no carry chain spans the address. The line
    // address is never written in the cycle before an issue of its stream,
    // so the halves are current when they are used.
    logic [16:0] block_low;
    logic [15:0] block_high;
    logic block_carry;

    always_ff @(posedge clk) begin
      block_low <= line_address[18:2] + 17'd1;
      block_high <= line_address[34:19] + 16'd1;
      block_carry <= &line_address[18:2];
    end

    assign address_upper_next = {block_carry ? block_high : line_address[34:19], block_low};
    assign address_after = address_low[2] ? {address_upper_next, 2'b00} : {line_address[34:2], address_low[1:0]};
    assign index_low = {1'b0, fetch_index[2:0]} + {1'b0, selected_lines};
    assign index_upper_next = fetch_index[16:3] + 14'd1;
    assign index_after = index_low[3] ? {index_upper_next, index_low[2:0]} : {fetch_index[16:3], index_low[2:0]};
    assign left_low = {1'b0, buffer_lines_left[2:0]} - {1'b0, selected_lines};
    assign left_upper_next = buffer_lines_left[17:3] - 15'd1;
    assign left_after = left_low[3] ? {left_upper_next, left_low[2:0]} : {buffer_lines_left[17:3], left_low[2:0]};
    assign wraps = !IS_BUFFER && lines_to_end[16:3] == '0 && lines_to_end[2:0] == selected_lines;

    always_ff @(posedge clk) begin
      if (core_rst_n && tracker_rst_n && issue_stream[s]) begin
        assert (address_low <= 3'd4 && (IS_BUFFER || {14'd0, selected_lines} <= lines_to_end));
        assert (address_upper_next == line_address[34:2] + 33'd1);
      end
    end

    // the count after this cycle, with and without an issue
    logic burst_end;
    logic [4:0] bursts_after_issue;
    logic [4:0] bursts_after_end;

    assign burst_end = beat_for_stream[s] && capture_last;
    assign bursts_after_issue = burst_end ? bursts_in_flight : bursts_in_flight + 5'd1;
    assign bursts_after_end = burst_end ? bursts_in_flight - 5'd1 : bursts_in_flight;

    // The read pointer follows the queue's releases a cycle later, which
    // keeps the parser's shift decision away from the trackers.
    logic released;

    always_ff @(posedge clk) begin
      if (!tracker_rst_n) begin
        released <= 1'b0;
      end else begin
        released <= queue_release[s] && !stream_flush[s];
      end
    end

    assign tracker_enable = issue_due[s] || beat_for_stream[s] || stream_flush[s] || starting || released || !tracker_rst_n;

    cp_clock_gate tracker_gate (
      .clk         (clk),
      .enable      (tracker_enable),
      .test_enable (scan_en),
      .gated_clk   (tracker_clock)
    );

    always_ff @(posedge tracker_clock) begin
      if (!tracker_rst_n) begin
        fetch_index <= '0;
        line_address <= '0;
        buffer_lines_left <= '0;
        buffer_base_line <= '0;
        bursts_in_flight <= '0;
        drop_count <= '0;
        fill_count <= '0;
        read_pointer <= '0;
      end else begin
        if (stream_flush[s]) begin
          fetch_index <= '0;
          line_address <= IS_BUFFER ? buffer_base_line : ring_base[RING];
          buffer_lines_left <= '0;
          read_pointer <= '0;
          fill_count <= '0;
        end else if (starting) begin
          fetch_index <= '0;
          line_address <= buffer_base;
          buffer_base_line <= buffer_base;
          buffer_lines_left <= 18'(({1'b0, buffer_size} + 21'd7) >> 3);
          fill_count <= '0;
        end else if (issue_due[s]) begin
          fetch_index <= wraps ? 17'd0 : index_after;
          line_address <= wraps ? ring_base[RING] : address_after;
          buffer_lines_left <= left_after;
        end

        // bursts end with their last beat, dropped or not
        bursts_in_flight <= issue_stream[s] ? bursts_after_issue : bursts_after_end;

        // beats still in flight at a flush are dropped as they arrive
        if (stream_flush[s]) begin
          drop_count <= drop_count + queue_pending_fill[s] - {6'd0, beat_for_stream[s]};
        end else if (beat_dropped[s]) begin
          drop_count <= drop_count - 7'd1;
        end else if (beat_for_stream[s]) begin
          fill_count <= IS_BUFFER ? fill_count + 17'd1 : (fill_count + 17'd1) & ring_mask;
        end

        if (released && !stream_flush[s]) begin
          read_pointer <= (read_pointer + 16'd1) & ring_mask[15:0];
        end
      end
    end

    assign fetch_line[s] = line_address;
    assign fill_index[s] = fill_count;
    assign stream_base[s] = IS_BUFFER ? buffer_base_line : ring_base[RING];
    assign beat_for_stream[s] = capture_valid && capture_id == 3'(s);
    assign beat_dropped[s] = beat_for_stream[s] && drop_count != 7'd0;
    // A beat that arrives as its stream is flushed is still written, to a
    // line that the flush has freed, so that the flush reaches only the
    // queue pointers. It is not recorded as an error.
    assign queue_fill[s] = beat_for_stream[s] && drop_count == 7'd0;
    assign fill_kept[s] = queue_fill[s] && !stream_flush[s];

    // a stopped ring reads 0 until its flush, also when enabled again
    if (!IS_BUFFER) begin : ring_pointer
      assign ring_rptr[RING] = stream_stop[s] ? '0 : read_pointer;
    end
  end

  // Read address issue in two stages: a stream is picked in one cycle from
  // registered state, and its burst is issued and reserved in the next, so
  // that a flush reaches only the issue of the stream that it empties.
  logic [NUM_STREAMS-1:0] issue_ready;
  logic [NUM_STREAMS-1:0] issue_order;
  logic [NUM_STREAMS-1:0] issue_pick;
  logic [NUM_STREAMS-1:0] last_issue;
  logic [NUM_STREAMS-1:0] selected_next;
  logic issue_slot;
  logic issue_any;
  logic issue_predicate;
  logic pick_free;
  logic [2:0] pick_lines;
  logic [34:0] pick_line;
  logic [2:0] pick_id;
  logic [34:0] selected_line;
  logic [2:0] selected_id;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : ready
    assign issue_ready[s] = candidate_lines[s] != 3'd0 && !candidate_hold[s];
  end

  assign issue_slot = !axi_arvalid && !predicate_request;
  assign issue_predicate = !axi_arvalid && predicate_request;
  assign pick_free = selected == '0 || issue_slot;

  // Round robin after the stream picked last: the lowest ready stream above
  // it, else the lowest ready one. The first set bit of the doubled request
  // is found with one subtraction instead of a chain.
  logic [2*NUM_STREAMS-1:0] issue_request;
  logic [2*NUM_STREAMS-1:0] issue_first;

  always_comb begin
    issue_order = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (last_issue[s]) begin
        issue_order = '0;
      end else begin
        issue_order[s] = 1'b1;
      end
    end
  end

  assign issue_request = {issue_ready, issue_ready & issue_order};
  assign issue_first = issue_request & ~(issue_request - 1'b1);
  assign issue_pick = issue_first[NUM_STREAMS-1:0] | issue_first[2*NUM_STREAMS-1:NUM_STREAMS];
  assign pick_now = pick_free ? issue_pick : '0;

  always_comb begin
    pick_lines = 3'd0;
    pick_line = '0;
    pick_id = 3'd0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (issue_pick[s]) begin
        pick_lines = candidate_lines[s];
        pick_line = fetch_line[s];
        pick_id = 3'(s);
      end
    end
  end

  // a pick waits for the address register, and a flush, a stop or a buffer
  // start of its stream drops it
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : issue
    localparam bit IS_BUFFER = s == 1 || s == 2;
    localparam int LEVEL = IS_BUFFER ? s - 1 : 0;

    logic restart;

    assign restart = stream_flush[s] || stream_stop[s] || (IS_BUFFER && buffer_start[LEVEL]);
    assign issue_due[s] = selected[s] && issue_slot;
    assign issue_stream[s] = issue_due[s] && !restart;
    assign selected_next[s] = (pick_now[s] || (selected[s] && !issue_slot)) && !restart;
  end

  assign issue_any = issue_stream != '0;
  assign queue_reserve = issue_stream;
  assign predicate_taken = issue_predicate;

  // every queue adds the picked count, which only its own reserve enables
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : reserve
    assign queue_reserve_lines[s] = selected_lines;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
      selected_lines <= '0;
      selected_id <= '0;
      last_issue <= '0;
    end else begin
      selected <= selected_next;
      if (pick_free) begin
        selected_lines <= pick_lines;
        selected_id <= pick_id;
      end
      if (pick_now != '0) begin
        last_issue <= pick_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_free) begin
      selected_line <= pick_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
      axi_arlen <= '0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (issue_predicate) begin
        axi_arvalid <= 1'b1;
        axi_arid <= PREDICATE_ID;
        axi_arlen <= 8'd0;
      end else if (issue_slot && selected != '0) begin
        axi_arvalid <= issue_any;
        axi_arid <= selected_id;
        axi_arlen <= {5'd0, selected_lines - 3'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_predicate) begin
      axi_araddr <= {predicate_line, 5'd0};
    end else if (issue_slot && selected != '0) begin
      axi_araddr <= {selected_line, 5'd0};
    end
  end

  // error record: the address is formed a cycle later
  logic error_pending;
  logic [2:0] error_id;
  logic [1:0] error_resp;
  logic [1:0] error_context;
  logic [34:0] error_base;
  logic [16:0] error_index;
  logic [NUM_STREAMS-1:0] stream_error;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : error_stream
    assign stream_error[s] = fill_kept[s] && capture_resp[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      axi_error_valid <= 1'b0;
    end else begin
      error_pending <= stream_error != '0 || (predicate_beat && capture_resp[1]);
      axi_error_valid <= error_pending;
    end
  end

  // the fields are read only with the valid, so they need no reset
  always_ff @(posedge clk) begin
    error_id <= capture_id;
    error_resp <= capture_resp;
    error_context <= predicate_context;
    error_base <= predicate_line;
    error_index <= '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (capture_id == 3'(s)) begin
        error_context <= s < 3 ? 2'd0 : 2'(s - 2);
        error_base <= stream_base[s];
        error_index <= fill_index[s];
      end
    end
    axi_error_id <= error_id;
    axi_error_resp <= error_resp;
    axi_error_context <= error_context;
    axi_error_address <= {error_base + {18'd0, error_index}, 5'd0};
  end

endmodule
