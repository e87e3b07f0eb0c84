module cp_header_loop #(
  parameter int NUM_COMPUTE = 2,
  localparam int NUM_STREAMS = 3 + NUM_COMPUTE,
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE
) (
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  input  logic                               read_phase,
  input  logic                               all_ones_filler,

  // queues of every stream
  output logic                               read_intent,
  output logic                               stage_intent,
  output logic [NUM_STREAMS-1:0]             read_stream,
  output logic [NUM_STREAMS-1:0]             queue_release,
  output logic [NUM_STREAMS-1:0]             queue_rewind,
  output logic [NUM_STREAMS-1:0]             queue_rewind_keep_one,
  input  logic [NUM_STREAMS-1:0]             queue_unread,
  input  logic [NUM_STREAMS-1:0][255:0]      queue_read_data,
  input  logic [NUM_STREAMS-1:0]             queue_read_error,

  // stream control
  input  logic                               load,
  input  logic                               stage_available,
  input  logic [NUM_STREAMS-1:0]             load_stream,
  output logic [NUM_STREAMS-1:0]             stage_stream,
  output logic [NUM_STREAMS-1:0]             capture_stream,
  input  logic                               stage_granted,
  input  logic                               capture_granted,
  input  logic [1:0]                         load_context,
  input  logic [2:0]                         load_offset,
  input  logic [19:0]                        load_buffer_left,
  input  logic [32:0]                        load_skip,
  input  logic                               context_enable,
  input  logic                               other_ready,
  input  logic                               quantum_expired,
  output logic                               loaded,
  output logic                               swap,
  output logic                               busy,
  output logic                               leave,
  output cp_pkg::leave_reason_e              leave_reason,
  output logic [2:0]                         leave_offset,
  output logic [19:0]                        leave_buffer_left,
  output logic                               leave_buffer_empty,
  output logic [34:0]                        call_base,
  output logic [19:0]                        call_size,
  output logic                               error_illegal,
  output logic                               error_nesting,
  output logic                               error_overrun,

  // predicate unit
  input  logic                               predicate_busy,
  input  logic [NUM_CONTEXTS-1:0]            predicate_flags,
  output logic                               predicate_start,
  output logic                               predicate_conditional,
  output logic [6:0][31:0]                   predicate_body,

  // micro-engine packer
  output logic                               beat_valid,
  output logic [255:0]                       beat_data,
  output logic [3:0]                         beat_dwords,
  output logic                               beat_sop,
  output logic                               beat_eop,
  output logic                               beat_abort,
  output logic [1:0]                         beat_context,
  input  logic                               beat_ready,
  input  logic [NUM_CONTEXTS-1:0]            packer_busy,

  // register splitter
  output logic [1:0]                         pair_valid,
  output logic [15:0]                        pair_address,
  output logic [31:0]                        pair_data0,
  output logic [31:0]                        pair_data1,
  output logic [1:0]                         pair_context,
  input  logic                               pair_ready
);

  import cp_pkg::*;

  // Local copy of the core reset for the loop, the staging register and the
  // data selects. Each window slot has a copy of its own.
  logic rst_n;

  cp_reset_stage reset_stage (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // active stream
  logic [NUM_STREAMS-1:0] stream;
  logic [1:0] context_number;
  logic [NUM_CONTEXTS-1:0] context_select;
  logic in_buffer;
  logic call_allowed;
  logic [19:0] buffer_left;
  parse_state_e state;

  // The loop offset and the copy that steers the data are kept apart so that
  // the loop register drives only the length choice and its adder. Each has
  // a one-hot copy that picks the header information at the offset.
  logic [2:0] offset;
  (* keep *) logic [2:0] data_offset;
  logic [7:0] offset_select;
  logic [7:0] data_select;

  // body of the packet in progress
  logic [32:0] remaining;
  logic remaining_high;
  logic body_first;
  logic [15:0] register_address;

  // window: slot 0 holds the offset, slots 1 and 2 follow
  logic [2:0] slot_valid;
  logic [2:0] slot_error;
  logic [2:0][3:0] slot_age;
  logic [2:0][255:0] slot_data;
  header_info_t [2:0][7:0] slot_info;
  logic capture_pending;
  logic capture_to_stage;
  logic [3:0] stall_cycles;

  // line arriving from a queue
  logic [255:0] capture_data;
  logic capture_error;
  header_info_t [7:0] capture_info;

  always_comb begin
    capture_data = '0;
    capture_error = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (capture_stream[s]) begin
        capture_data = capture_data | queue_read_data[s];
        capture_error = capture_error | queue_read_error[s];
      end
    end
  end

  for (genvar d = 0; d < 8; d++) begin : decode
    assign capture_info[d] = decode_header(capture_data[32*d+8 +: 24], capture_data[32*d], 3'(d), all_ones_filler);
  end

  // the dwords seen from the data offset, which never reaches the last one
  logic [14:0][31:0] window_dwords;
  logic [7:0][31:0] rotated;

  assign window_dwords = {slot_data[1][223:0], slot_data[0]};

  logic take_new;
  logic [2:0] window_offset_next;

  // Each output dword is chosen from the eight that it can reach by its own
  // copy of the data offset, kept in a unit of its own so that synthesis
  // cannot merge the copies, and each drives only the select of its dword.
  for (genvar j = 0; j < 8; j++) begin : rotate
    cp_window_select select (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (take_new),
      .step        (loaded),
      .load_offset (load_offset),
      .next_offset (window_offset_next),
      .reach       (window_dwords[j+7:j]),
      .dword       (rotated[j])
    );
  end

  // window end: 16, 8 or 0 dwords of usable data from slot 0
  logic [4:0] window_end;
  logic end_failed;

  always_comb begin
    if (!slot_valid[0] || slot_error[0]) begin
      window_end = 5'd0;
    end else if (!slot_valid[1] || slot_error[1]) begin
      window_end = 5'd8;
    end else begin
      window_end = 5'd16;
    end
  end

  assign end_failed = (slot_valid[0] && slot_error[0]) || (slot_valid[0] && slot_valid[1] && slot_error[1]);

  // decision of this cycle, and a copy from the data offset that steers the
  // window so that the loop register drives only the length choice
  logic header_mode;
  logic predicate_flag;
  logic splitter_clean;
  logic packer_clean;
  logic starved;
  logic forced_leave;
  logic [2:0] offset_next;
  logic shift;
  logic window_shift;
  parse_state_e state_next;
  logic [32:0] remaining_next;
  logic [15:0] register_address_next;
  logic [3:0] consumed;
  logic progress;
  logic reload;
  logic discard;
  logic load_body;

  assign header_mode = loaded && state == HEADER;

  // The splitter's hold on each context follows the pairs that it takes, so
  // that the check does not come from the far side of the die.
  logic [NUM_CONTEXTS-1:0] splitter_holds;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splitter_holds <= '0;
    end else if (pair_ready) begin
      splitter_holds <= pair_valid[0] ? context_select : '0;
    end
  end
  assign predicate_flag = (predicate_flags & context_select) != '0;
  assign splitter_clean = (splitter_holds & context_select) == '0;
  assign packer_clean = (packer_busy & context_select) == '0;

  // A context that waits gives way at the packet boundary, and a disabled one
  // leaves at once, inside a packet too. The decision uses registered state
  // only, so it stays off the offset loop. The starved flag of the queue is
  // taken a cycle late, which can move a yield by a cycle, so that the queue
  // flags from across the die stay off the loop as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved <= 1'b0;
    end else begin
      starved <= (queue_unread & stream) == '0 && !capture_pending;
    end
  end

  assign forced_leave = loaded && (!context_enable || (state == HEADER && other_ready && !(in_buffer && buffer_left == '0) && (quantum_expired || stall_cycles == 4'd15 || (stall_cycles != 4'd0 && starved))));

  cp_header_step step (
    .loaded                (loaded),
    .state                 (state),
    .offset                (offset),
    .offset_select         (offset_select),
    .line_info             (slot_info[0]),
    .window_end            (window_end),
    .end_failed            (end_failed),
    .slot_valid            (slot_valid[1:0]),
    .slot_error            (slot_error[0]),
    .slot_age              (slot_age[0]),
    .capture_pending       (capture_pending),
    .remaining             (remaining),
    .remaining_high        (remaining_high),
    .body_first            (body_first),
    .register_address      (register_address),
    .in_buffer             (in_buffer),
    .buffer_left           (buffer_left),
    .call_allowed          (call_allowed),
    .predicate_flag        (predicate_flag),
    .splitter_clean        (splitter_clean),
    .packer_clean          (packer_clean),
    .beat_ready            (beat_ready),
    .pair_ready            (pair_ready),
    .predicate_busy        (predicate_busy),
    .forced_leave          (forced_leave),
    .header_dword          (rotated[0][29:0]),
    .offset_dword          (rotated[1][15:0]),
    .offset_next           (offset_next),
    .shift                 (shift),
    .state_next            (state_next),
    .remaining_next        (remaining_next),
    .register_address_next (register_address_next),
    .consumed              (consumed),
    .progress              (progress),
    .reload                (reload),
    .discard               (discard),
    .load_body             (load_body),
    .leave                 (leave),
    .leave_reason          (leave_reason),
    .error_illegal         (error_illegal),
    .error_nesting         (error_nesting),
    .error_overrun         (error_overrun),
    .predicate_start       (predicate_start),
    .predicate_conditional (predicate_conditional),
    .beat_valid            (beat_valid),
    .beat_dwords           (beat_dwords),
    .beat_sop              (beat_sop),
    .beat_eop              (beat_eop),
    .beat_abort            (beat_abort),
    .pair_valid            (pair_valid)
  );

  logic window_reload;
  logic window_discard;
  logic window_leave;

  /* verilator lint_off PINCONNECTEMPTY */
  cp_header_step window_step (
    .loaded                (loaded),
    .state                 (state),
    .offset                (data_offset),
    .offset_select         (data_select),
    .line_info             (slot_info[0]),
    .window_end            (window_end),
    .end_failed            (end_failed),
    .slot_valid            (slot_valid[1:0]),
    .slot_error            (slot_error[0]),
    .slot_age              (slot_age[0]),
    .capture_pending       (capture_pending),
    .remaining             (remaining),
    .remaining_high        (remaining_high),
    .body_first            (body_first),
    .register_address      (register_address),
    .in_buffer             (in_buffer),
    .buffer_left           (buffer_left),
    .call_allowed          (call_allowed),
    .predicate_flag        (predicate_flag),
    .splitter_clean        (splitter_clean),
    .packer_clean          (packer_clean),
    .beat_ready            (beat_ready),
    .pair_ready            (pair_ready),
    .predicate_busy        (predicate_busy),
    .forced_leave          (forced_leave),
    .header_dword          (rotated[0][29:0]),
    .offset_dword          (rotated[1][15:0]),
    .offset_next           (window_offset_next),
    .shift                 (window_shift),
    .state_next            (),
    .remaining_next        (),
    .register_address_next (),
    .consumed              (),
    .progress              (),
    .reload                (window_reload),
    .discard               (window_discard),
    .load_body             (),
    .leave                 (window_leave),
    .leave_reason          (),
    .error_illegal         (),
    .error_nesting         (),
    .error_overrun         (),
    .predicate_start       (),
    .predicate_conditional (),
    .beat_valid            (),
    .beat_dwords           (),
    .beat_sop              (),
    .beat_eop              (),
    .beat_abort            (),
    .pair_valid            ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // queue reads: prefetch up to three lines, but read just in time in
  // register-write bodies so that each write leaves within 8 cycles
  logic read_room;
  logic read_now;
  logic stage_read;
  logic stage_valid;
  logic stage_mismatch;
  logic stage_take;
  logic window_swap;
  logic window_take_new;
  logic stage_capture;
  logic stage_capture_drop;
  logic start_capture;

  logic body_beyond_line;

  assign body_beyond_line = remaining_high || remaining[3:0] > 4'd8 - {1'b0, data_offset};

  always_comb begin
    if (state == BODY_REG) begin
      read_room = !slot_valid[1] && !slot_valid[2] && !capture_pending && (!slot_valid[0] || (data_offset >= 3'd2 && body_beyond_line));
    end else begin
      read_room = !slot_valid[2] && !capture_pending;
    end
  end

  // A read issued as the stream is left is dropped at capture, which keeps
  // the loop decision away from the memory pins. The queues check their own
  // unread flags against the two read intents, so that no flag makes the trip
  // to the window and back in one cycle.
  assign read_intent = read_phase && loaded && !reload && !discard && read_room;
  assign read_now = read_intent && (queue_unread & stream) != '0;
  assign read_stream = stream;

  // The next context's first line is read into the staging register in a
  // read slot that the active stream leaves free, so that a switch takes it
  // straight into the window. An idle parser reads it in the slot of the
  // load, and the line then goes to the window.
  assign stage_mismatch = stage_valid && !stage_granted;
  assign stage_intent = read_phase && stage_available && !stage_valid && !(capture_pending && capture_to_stage);
  assign stage_read = stage_intent && !read_now && (queue_unread & load_stream) != '0;
  assign stage_capture = capture_pending && capture_to_stage && capture_granted && !(!loaded && load);
  assign stage_capture_drop = capture_pending && capture_to_stage && !stage_capture && !start_capture;
  assign swap = leave && stage_valid && !stage_mismatch;
  assign take_new = (!loaded && load) || swap;

  // the window follows its own copy of the decision
  assign window_swap = window_leave && stage_valid && !stage_mismatch;
  assign window_take_new = (!loaded && load) || window_swap;
  assign stage_take = window_take_new && stage_valid && !stage_mismatch;

  always_comb begin
    queue_rewind = '0;
    queue_rewind_keep_one = '0;
    if (leave || reload || discard) begin
      queue_rewind = stream;
    end
    if (discard) begin
      queue_rewind_keep_one = stream;
    end
    if (stage_mismatch) begin
      queue_rewind = queue_rewind | stage_stream;
    end
    if (stage_capture_drop) begin
      queue_rewind = queue_rewind | capture_stream;
    end
  end

  assign queue_release = shift ? stream : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_to_stage <= 1'b0;
      capture_stream <= '0;
    end else begin
      capture_pending <= read_now || stage_read;
      capture_to_stage <= stage_read && loaded;
      capture_stream <= stage_read ? load_stream : stream;
    end
  end

  // A line is read for the staging register only while the register is
  // empty, and nothing else fills it before the line arrives. A line that
  // arrives for it therefore never meets a swap, and its capture and drop
  // leave the swap decision out.
  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (!(capture_pending && capture_to_stage && stage_valid));
    end
  end

  // staging register
  logic [255:0] stage_data;
  header_info_t [7:0] stage_info;
  logic stage_error;
  logic [3:0] stage_age;
  logic stage_clock;

  cp_clock_gate stage_gate (
    .clk         (clk),
    .enable      (stage_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      stage_info <= '0;
    end else begin
      stage_info <= capture_info;
    end
  end

  // The window data has no reset, because it is read only where its slot is
  // valid. The header information beside it keeps its reset, because the
  // loop reads it in every cycle.
  always_ff @(posedge stage_clock) begin
    stage_data <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_stream <= '0;
      stage_error <= 1'b0;
      stage_age <= '0;
    end else if (stage_capture) begin
      stage_valid <= 1'b1;
      stage_stream <= capture_stream;
      stage_error <= capture_error;
      stage_age <= 4'd2;
    end else begin
      stage_valid <= stage_valid && !stage_mismatch && !stage_take;
      stage_age <= stage_age == 4'd15 ? 4'd15 : stage_age + 4'd1;
    end
  end

  // window update
  logic capture;
  logic [2:0] after_shift_valid;
  logic [1:0] capture_slot;
  logic [2:0] slot_load;
  logic [2:0] slot_from_next;
  logic [2:0] slot_from_capture;
  logic window_clear;

  assign window_clear = window_leave || window_reload || !loaded;

  // A line read for the staging register while the parser is idle goes
  // straight into the window when its stream is loaded in the same cycle,
  // instead of being read again.
  assign start_capture = !loaded && load && capture_pending && capture_to_stage && capture_granted;
  assign capture = capture_pending && !capture_to_stage && capture_stream == stream && !window_clear && !window_discard;
  assign after_shift_valid = window_shift ? {1'b0, slot_valid[2:1]} : slot_valid;
  assign capture_slot = after_shift_valid[1] ? 2'd2 : (after_shift_valid[0] ? 2'd1 : 2'd0);

  // The data selects of slots 0 and 1 follow an inverted copy of the valid
  // flag of the slot behind, so that the flag that the loop reads does not
  // also drive 384 multiplexers.
  logic [2:1] slot_empty;

  for (genvar i = 0; i < 3; i++) begin : slot
    logic slot_clock;
    logic from_stage;
    logic data_from_next;
    logic slot_rst_n;

    cp_reset_stage reset_stage (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .rst_n_out (slot_rst_n)
    );

    // The valid slots always form a prefix, so a slot whose successor is
    // valid can only load by a shift, and an empty one only by a capture.
    // The data select thus comes from registered state, and the late shift
    // decision reaches only the clock gate.
    if (i < 2) begin : next
      assign slot_from_next[i] = window_shift && slot_valid[i+1];
      assign data_from_next = !slot_empty[i+1];
    end else begin : last
      assign slot_from_next[i] = 1'b0;
      assign data_from_next = 1'b0;
    end
    assign from_stage = i == 0 && stage_take;
    assign slot_from_capture[i] = (capture && capture_slot == 2'(i)) || (i == 0 && start_capture);
    assign slot_load[i] = slot_from_next[i] || slot_from_capture[i] || from_stage;

    cp_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_load[i] || !slot_rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [255:0] data;
    header_info_t [7:0] info;

    always_ff @(posedge slot_clock) begin
      if (!slot_rst_n) begin
        info <= '0;
      end else if (from_stage) begin
        info <= stage_info;
      end else if (data_from_next) begin
        info <= slot_info[(i+1)%3];
      end else begin
        info <= capture_info;
      end
    end

    always_ff @(posedge slot_clock) begin
      if (from_stage) begin
        data <= stage_data;
      end else if (data_from_next) begin
        data <= slot_data[(i+1)%3];
      end else begin
        data <= capture_data;
      end
    end

    assign slot_data[i] = data;
    assign slot_info[i] = info;

    // the status that a stage take loads is formed beside the rest, so that
    // the late take only picks between the two
    logic valid_next;
    logic error_next;
    logic [3:0] age_next;

    always_comb begin
      valid_next = slot_valid[i];
      error_next = slot_error[i];
      age_next = slot_age[i];
      if (i == 0 && start_capture) begin
        valid_next = 1'b1;
        error_next = capture_error;
        age_next = 4'd2;
      end else if (window_clear) begin
        valid_next = 1'b0;
      end else if (slot_from_next[i]) begin
        valid_next = 1'b1;
        error_next = slot_error[(i+1)%3];
        age_next = slot_age[(i+1)%3] == 4'd15 ? 4'd15 : slot_age[(i+1)%3] + 4'd1;
      end else if (slot_from_capture[i]) begin
        valid_next = 1'b1;
        error_next = capture_error;
        age_next = 4'd2;
      end else begin
        valid_next = after_shift_valid[i] && !(window_discard && i != 0);
        age_next = slot_age[i] == 4'd15 ? 4'd15 : slot_age[i] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!slot_rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_error[i] <= 1'b0;
        slot_age[i] <= '0;
      end else if (from_stage) begin
        slot_valid[i] <= 1'b1;
        slot_error[i] <= stage_error;
        slot_age[i] <= stage_age == 4'd15 ? 4'd15 : stage_age + 4'd1;
      end else begin
        slot_valid[i] <= valid_next;
        slot_error[i] <= error_next;
        slot_age[i] <= age_next;
      end
    end

    if (i > 0) begin : empty
      always_ff @(posedge clk) begin
        if (!slot_rst_n) begin
          slot_empty[i] <= 1'b1;
        end else if (window_clear) begin
          slot_empty[i] <= 1'b1;
        end else if (slot_from_next[i] || slot_from_capture[i]) begin
          slot_empty[i] <= 1'b0;
        end else begin
          slot_empty[i] <= !after_shift_valid[i] || window_discard;
        end
      end
    end
  end

  // A register write reaches the register-bus flop two cycles after it
  // leaves the window, so a line may be at most 6 cycles old then. Lines that
  // were read or held while the body waited for register-bus credits are
  // exempt.
  logic [2:0] slot_held;
  logic capture_held;
  logic bus_wait;

  assign bus_wait = loaded && state == BODY_REG && slot_valid[0] && !pair_ready;

  always_ff @(posedge clk) begin
    capture_held <= bus_wait;
  end

  for (genvar i = 0; i < 3; i++) begin : held
    always_ff @(posedge clk) begin
      if (!rst_n || slot[i].from_stage) begin
        slot_held[i] <= 1'b0;
      end else if (slot_from_capture[i]) begin
        slot_held[i] <= capture_held || bus_wait;
      end else if (slot_from_next[i]) begin
        slot_held[i] <= slot_held[(i+1)%3] || bus_wait;
      end else begin
        slot_held[i] <= slot_held[i] || bus_wait;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (slot_valid == 3'b000 || slot_valid == 3'b001 || slot_valid == 3'b011 || slot_valid == 3'b111);
      if (pair_valid != 2'b00 && !slot_held[0]) begin
        assert (slot_age[0] <= 4'd6)
          else $error("register write at %h leaves the window %0d cycles after its queue read", register_address, slot_age[0]);
      end
    end
  end

  // loop and body registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      stream <= '0;
      context_number <= '0;
      context_select <= '0;
      in_buffer <= 1'b0;
      call_allowed <= 1'b0;
      buffer_left <= '0;
      state <= HEADER;
      offset <= '0;
      data_offset <= '0;
      offset_select <= 8'd1;
      data_select <= 8'd1;
      remaining <= '0;
      remaining_high <= 1'b0;
      body_first <= 1'b0;
      register_address <= '0;
      stall_cycles <= '0;
    end else if (take_new) begin
      loaded <= 1'b1;
      stream <= load_stream;
      context_number <= load_context;
      context_select <= NUM_CONTEXTS'(1) << load_context;
      in_buffer <= load_stream[1] || load_stream[2];
      call_allowed <= load_stream[0] || load_stream[1];
      buffer_left <= load_buffer_left;
      offset <= load_offset;
      data_offset <= load_offset;
      offset_select <= 8'd1 << load_offset;
      data_select <= 8'd1 << load_offset;
      stall_cycles <= '0;
      remaining <= load_skip;
      remaining_high <= load_skip[32:4] != '0;
      body_first <= 1'b1;
      state <= parse_state_e'(load_skip != '0 ? BODY_SKIP : HEADER);
    end else if (loaded) begin
      loaded <= !leave;
      state <= parse_state_e'(leave ? HEADER : state_next);
      offset <= offset_next;
      data_offset <= window_offset_next;
      offset_select <= 8'd1 << offset_next;
      data_select <= 8'd1 << window_offset_next;
      remaining <= remaining_next;
      remaining_high <= remaining_next[32:4] != '0;
      register_address <= register_address_next;
      buffer_left <= buffer_left - {16'd0, consumed};
      if (load_body) begin
        body_first <= 1'b1;
      end else if (state == BODY_REG) begin
        body_first <= body_first && pair_valid == 2'b00;
      end else if (state == BODY_ME) begin
        body_first <= body_first && !beat_valid;
      end else begin
        body_first <= 1'b0;
      end
      // a new line in the window restarts the count
      if (progress || !header_mode || capture) begin
        stall_cycles <= '0;
      end else if (stall_cycles != 4'd15) begin
        stall_cycles <= stall_cycles + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (remaining_high == (remaining[32:4] != '0));
    end
  end

  // a context that has just been swapped in starts with no stall count,
  // which stream control relies on when it answers other_ready
  logic left_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_last <= 1'b0;
    end else begin
      left_last <= leave;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert (!(left_last && loaded && stall_cycles != '0));
    end
  end

  // outputs
  assign busy = loaded && state != HEADER;
  assign leave_offset = offset_next;
  assign leave_buffer_left = buffer_left - {16'd0, consumed};
  assign leave_buffer_empty = buffer_left[19:4] == '0 && buffer_left[3:0] == consumed;
  assign call_base = {rotated[2][7:0], rotated[1][31:5]};
  assign call_size = rotated[3][19:0];
  assign predicate_body = rotated[7:1];
  assign beat_data = rotated;
  assign beat_context = context_number;
  assign pair_address = register_address;
  assign pair_data0 = rotated[0];
  assign pair_data1 = rotated[1];
  assign pair_context = context_number;

endmodule
