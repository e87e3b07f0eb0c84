module cp_stream_ctrl #(
  parameter int NUM_COMPUTE = 2,
  localparam int NUM_STREAMS = 3 + NUM_COMPUTE,
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE
) (
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic                               context_enable_write,
  input  logic [NUM_CONTEXTS-1:0]            context_enable_data,
  input  logic                               clear_last,
  input  logic [NUM_STREAMS-1:0]             queue_filled,
  input  logic [NUM_CONTEXTS-1:0][15:0]      ring_rptr,
  input  logic [NUM_CONTEXTS-1:0][15:0]      ring_wptr,
  input  logic [NUM_CONTEXTS-1:0]            packer_busy,
  input  logic [NUM_CONTEXTS-1:0]            splitter_busy,

  // header loop
  output logic                               load,
  output logic                               stage_available,
  input  logic                               swap,
  output logic [NUM_STREAMS-1:0]             load_stream,
  input  logic [NUM_STREAMS-1:0]             stage_stream,
  input  logic [NUM_STREAMS-1:0]             capture_stream,
  output logic                               stage_granted,
  output logic                               capture_granted,
  output logic [1:0]                         load_context,
  output logic [2:0]                         load_offset,
  output logic [19:0]                        load_buffer_left,
  output logic [32:0]                        load_skip,
  output logic                               active_enable,
  output logic                               other_ready,
  output logic                               quantum_expired,
  input  logic                               loaded,
  input  logic                               parser_busy,
  input  logic                               leave,
  input  cp_pkg::leave_reason_e              leave_reason,
  input  logic [2:0]                         leave_offset,
  input  logic [19:0]                        leave_buffer_left,
  input  logic                               leave_buffer_empty,
  input  logic [34:0]                        call_base,
  input  logic [19:0]                        call_size,

  // predicate unit
  input  logic                               predicate_done,
  input  logic [1:0]                         predicate_context,
  input  logic                               predicate_failed,
  input  logic [32:0]                        predicate_skip,
  output logic [NUM_CONTEXTS-1:0]            context_flush,

  // fetcher and queues
  output logic [NUM_STREAMS-1:0]             stream_flush,
  output logic [NUM_STREAMS-1:0]             stream_stop,
  output logic [1:0]                         buffer_start,
  output logic [34:0]                        buffer_base,
  output logic [19:0]                        buffer_size,

  output logic [NUM_CONTEXTS-1:0]            halted,
  output logic [NUM_CONTEXTS-1:0]            idle
);

  import cp_pkg::*;

  // local copy of the core reset
  logic rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  function automatic int rank(int context_index, int last);
    return context_index > last ? context_index - last - 1 : context_index + NUM_CONTEXTS - last - 1;
  endfunction

  logic [1:0] active_context;
  logic [NUM_CONTEXTS-1:0] active_select;
  logic [1:0] level;
  logic [2:0] level_select;
  logic [NUM_CONTEXTS-1:0] waiting;
  logic [NUM_CONTEXTS-1:0][32:0] skip;
  logic [NUM_CONTEXTS-1:0] skip_valid;
  logic [NUM_CONTEXTS-1:0][32:0] skip_now;
  logic [NUM_STREAMS-1:0][2:0] saved_offset;
  logic [1:0][19:0] saved_buffer_left;
  logic [8:0] quantum;
  logic [NUM_CONTEXTS-1:0] last_grant;

  // The state that a leave changes is written a cycle later from registered
  // copies of the leave, which keeps the wide saved state off the offset
  // loop. Until then the pending values stand in for the saved ones.
  logic store_valid;
  logic store_call;
  logic store_return;
  logic [2:0] store_offset;
  logic [19:0] store_buffer_left;
  logic store_empty;
  logic [1:0] saved_empty;
  logic [1:0] empty_now;
  logic [NUM_STREAMS-1:0] store_stream;
  logic [NUM_CONTEXTS-1:0] store_wait;
  logic [NUM_CONTEXTS-1:0] store_halt;
  logic [1:0] level_now;
  logic [2:0] level_select_now;
  logic [NUM_CONTEXTS-1:0] waiting_now;
  logic [NUM_CONTEXTS-1:0] halted_saved;
  logic [NUM_STREAMS-1:0][2:0] offset_now;
  logic [1:0][19:0] buffer_left_now;

  // calls and returns come only from the graphics context, whose level is
  // unchanged until they are committed
  always_comb begin
    level_now = level;
    level_select_now = level_select;
    if (store_call) begin
      level_now = level + 2'd1;
      level_select_now = {level_select[1:0], 1'b0};
    end else if (store_return) begin
      level_now = level - 2'd1;
      level_select_now = {1'b0, level_select[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (level_select == 3'(1) << level);
    end
  end

  assign waiting_now = waiting | store_wait;
  assign halted = halted_saved | store_halt;

  always_comb begin
    offset_now = saved_offset;
    buffer_left_now = saved_buffer_left;
    if (store_valid) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (store_stream[s]) begin
          offset_now[s] = store_offset;
        end
      end
      if (store_stream[1]) begin
        buffer_left_now[0] = store_buffer_left;
      end
      if (store_stream[2]) begin
        buffer_left_now[1] = store_buffer_left;
      end
    end
    if (store_call) begin
      offset_now[level+2'd1] = '0;
      buffer_left_now[level[0]] = buffer_size;
    end
  end

  // whether each saved buffer count is zero, kept beside it; a call stores
  // a size that is never zero
  always_comb begin
    empty_now = saved_empty;
    if (store_valid && store_stream[1]) begin
      empty_now[0] = store_empty;
    end
    if (store_valid && store_stream[2]) begin
      empty_now[1] = store_empty;
    end
    if (store_call) begin
      empty_now[level[0]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (empty_now == {buffer_left_now[1] == '0, buffer_left_now[0] == '0});
    end
  end

  // The context enables and the end of the shadow clear are kept here as
  // copies, loaded by the same events as the originals, so that the
  // arbitration and the forced leave do not wait for far corners of the die.
  logic [NUM_CONTEXTS-1:0] context_enable;
  logic clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_enable <= '0;
      clear_done <= 1'b0;
    end else begin
      if (context_enable_write) begin
        context_enable <= context_enable_data;
      end
      if (clear_last) begin
        clear_done <= 1'b1;
      end
    end
  end

  // A context that is disabled while the parser holds it stays stopped until
  // the parser has left it, and is emptied in the cycle after, so that an
  // enable set again in the meantime never resumes the cut packet.
  logic [NUM_CONTEXTS-1:0] held;
  logic [NUM_CONTEXTS-1:0] stopping;
  logic [NUM_CONTEXTS-1:0] context_run;

  assign held = loaded ? active_select : '0;
  assign context_run = context_enable & ~stopping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopping <= '0;
    end else begin
      stopping <= (stopping | ~context_enable) & held;
    end
  end

  // A pending skip is marked by a flag of its own, so that a grant clears
  // one flop per context.
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : skip_state
    assign skip_now[c] = skip_valid[c] ? skip[c] : '0;
  end

  // current stream of each context
  logic [NUM_CONTEXTS-1:0][NUM_STREAMS-1:0] context_stream;
  logic [NUM_CONTEXTS-1:0] runnable;
  logic [NUM_CONTEXTS-1:0] ready;

  // a buffer that has been read to its end needs no data for its return
  logic [NUM_CONTEXTS-1:0] buffer_done;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : context_state
    if (c == 0) begin : graphics
      assign context_stream[c] = NUM_STREAMS'(level_select_now);
      assign buffer_done[c] = (level_select_now[1] && empty_now[0]) || (level_select_now[2] && empty_now[1]);
    end else begin : compute
      assign context_stream[c] = NUM_STREAMS'(1) << (c + 2);
      assign buffer_done[c] = 1'b0;
    end
    assign runnable[c] = clear_done && context_run[c] && !halted[c] && !waiting_now[c] && ((queue_filled & context_stream[c]) != '0 || buffer_done[c]);
    assign ready[c] = runnable[c] && !(loaded && active_select[c]);
    assign context_flush[c] = !context_run[c] && !held[c];
  end

  // The parser asks only while it is loaded, so the loaded term drops out.
  // It asks from the saved state, without the leave of the last cycle: after
  // a leave the parser is either unloaded or has just swapped, with its
  // quantum and stall count at zero, and then no forced leave reads the
  // answer. The assertions below hold both halves of that.
  logic [NUM_CONTEXTS-1:0] runnable_saved;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : saved_state
    logic filled_saved;

    if (c == 0) begin : graphics
      assign filled_saved = (queue_filled[2:0] & level_select) != '0 || (level_select[1] && saved_empty[0]) || (level_select[2] && saved_empty[1]);
    end else begin : compute
      assign filled_saved = queue_filled[c+2];
    end
    assign runnable_saved[c] = clear_done && context_run[c] && !halted_saved[c] && !waiting[c] && filled_saved;
  end

  assign other_ready = (runnable_saved & ~active_select) != '0;

  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (store_valid || other_ready == ((runnable & ~active_select) != '0));
      assert (!(store_valid && loaded && quantum != '0));
    end
  end
  assign active_enable = (context_run & active_select) != '0;
  assign quantum_expired = quantum[8];

  // the offset and buffer count of each context's current stream, formed
  // ahead of the grant
  logic [NUM_CONTEXTS-1:0][2:0] context_offset;
  logic [19:0] graphics_buffer_left;

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      context_offset[c] = offset_now[c+2];
    end
    context_offset[0] = offset_now[level_now];
    case (level_now)
      2'd1: graphics_buffer_left = buffer_left_now[0];
      2'd2: graphics_buffer_left = buffer_left_now[1];
      default: graphics_buffer_left = '0;
    endcase
  end

  // Round robin after the context granted last: the contexts above it in
  // order, then all of them from the lowest. The order is decoded from the
  // last grant alone, so that the ready terms meet it in the last two gates.
  logic [NUM_CONTEXTS-1:0] grant;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : arbitration
    logic [NUM_CONTEXTS-1:0] ahead;

    always_comb begin
      for (int j = 0; j < NUM_CONTEXTS; j++) begin
        ahead[j] = last_grant == '0 && j < c;
        for (int l = 0; l < NUM_CONTEXTS; l++) begin
          if (last_grant[l] && rank(j, l) < rank(c, l)) begin
            ahead[j] = 1'b1;
          end
        end
      end
    end

    assign grant[c] = ready[c] && (ready & ahead) == '0;
  end

  // whether the context that a staged or captured line belongs to is the
  // one granted; both lines carry a one-hot stream
  logic [NUM_CONTEXTS-1:0] stage_owner;
  logic [NUM_CONTEXTS-1:0] capture_owner;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : owner
    assign stage_owner[c] = (stage_stream & context_stream[c]) != '0;
    assign capture_owner[c] = (capture_stream & context_stream[c]) != '0;
  end

  assign stage_granted = (grant & stage_owner) != '0;
  assign capture_granted = (grant & capture_owner) != '0;

  assign load = !loaded && grant != '0;
  assign stage_available = grant != '0;

  always_comb begin
    load_stream = '0;
    load_context = '0;
    load_skip = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (grant[c]) begin
        load_stream = context_stream[c];
        load_context = 2'(c);
        load_skip = skip_now[c];
      end
    end
    load_offset = '0;
    load_buffer_left = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (grant[c]) begin
        load_offset = context_offset[c];
      end
    end
    if (grant[0]) begin
      load_buffer_left = graphics_buffer_left;
    end
  end

  // the stream being left
  logic [NUM_STREAMS-1:0] leaving_stream;

  assign leaving_stream = context_stream[active_context];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_call <= 1'b0;
      store_return <= 1'b0;
      store_wait <= '0;
      store_halt <= '0;
      store_offset <= '0;
      store_empty <= 1'b0;
      store_stream <= '0;
    end else begin
      store_valid <= leave;
      store_call <= leave && leave_reason == LEAVE_CALL && call_size != '0;
      store_return <= leave && leave_reason == LEAVE_RETURN;
      store_wait <= leave && leave_reason == LEAVE_PREDICATE ? active_select : '0;
      store_halt <= leave && leave_reason == LEAVE_HALT ? active_select : '0;
      store_offset <= leave_offset;
      store_empty <= leave_buffer_empty;
      store_stream <= leaving_stream;
    end
  end

  // read only with store_valid
  always_ff @(posedge clk) begin
    store_buffer_left <= leave_buffer_left;
  end

  // the fetcher starts a called buffer and drops a finished one a cycle after
  // the parser leaves, which keeps the offset loop out of the tracker updates.
  logic [NUM_STREAMS-1:0] returned_stream;

  // read only with a call
  always_ff @(posedge clk) begin
    buffer_base <= call_base;
    buffer_size <= call_size;
  end

  assign buffer_start[0] = store_call && level == 2'd0;
  assign buffer_start[1] = store_call && level == 2'd1;
  assign returned_stream = store_return ? store_stream : '0;

  // disabled contexts are emptied once the parser has left them, and their
  // fetches stop at once; a finished buffer is dropped
  always_comb begin
    stream_flush = '0;
    stream_stop = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (c == 0) begin
        stream_flush[2:0] = {3{context_flush[c]}};
        stream_stop[2:0] = {3{!context_run[c]}};
      end else begin
        stream_flush[c+2] = context_flush[c];
        stream_stop[c+2] = !context_run[c];
      end
    end
    stream_flush = stream_flush | returned_stream;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_context <= '0;
      active_select <= '0;
      level <= '0;
      level_select <= 3'b001;
      waiting <= '0;
      halted_saved <= '0;
      skip_valid <= '0;
      saved_offset <= '0;
      saved_buffer_left <= '0;
      saved_empty <= 2'b11;
      quantum <= '0;
      last_grant <= '0;
    end else begin
      if (load || swap) begin
        active_context <= load_context;
        active_select <= grant;
        last_grant <= grant;
        quantum <= '0;
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          if (grant[c]) begin
            skip_valid[c] <= 1'b0;
          end
        end
      end else if (loaded && !quantum[8]) begin
        quantum <= quantum + 9'd1;
      end

      // the leave of the previous cycle
      level <= level_now;
      level_select <= level_select_now;
      waiting <= waiting_now;
      halted_saved <= halted;
      saved_offset <= offset_now;
      saved_buffer_left <= buffer_left_now;
      saved_empty <= empty_now;

      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (predicate_done && predicate_context == 2'(c)) begin
          waiting[c] <= 1'b0;
          if (predicate_failed) begin
            halted_saved[c] <= 1'b1;
          end else begin
            skip_valid[c] <= 1'b1;
          end
        end
      end

      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (context_flush[c]) begin
          waiting[c] <= 1'b0;
          skip_valid[c] <= 1'b0;
          if (c == 0) begin
            level <= '0;
            level_select <= 3'b001;
            saved_offset[2:0] <= '0;
          end else begin
            saved_offset[c+2] <= '0;
          end
        end
      end
    end
  end

  // each skip is read only through its flag
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (predicate_done && predicate_context == 2'(c) && !predicate_failed) begin
        skip[c] <= predicate_skip;
      end
    end
  end

  // a context is idle when it has nothing left to do
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : idle_state
    logic level_zero;

    if (c == 0) begin : graphics
      assign level_zero = level_now == 2'd0;
    end else begin : compute
      assign level_zero = 1'b1;
    end
    assign idle[c] = !context_enable[c] || halted[c] || (level_zero && ring_rptr[c] == ring_wptr[c] && !waiting_now[c] && skip_now[c] == '0 && !(loaded && active_select[c] && parser_busy) && !packer_busy[c] && !splitter_busy[c]);
  end

endmodule
