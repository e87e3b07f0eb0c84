module cp_header_step (
  input  logic                          loaded,
  input  cp_pkg::parse_state_e          state,
  input  logic [2:0]                    offset,
  input  logic [7:0]                    offset_select,
  input  cp_pkg::header_info_t [7:0]    line_info,
  input  logic [4:0]                    window_end,
  input  logic                          end_failed,
  input  logic [1:0]                    slot_valid,
  input  logic                          slot_error,
  input  logic [3:0]                    slot_age,
  input  logic                          capture_pending,
  input  logic [32:0]                   remaining,
  input  logic                          remaining_high,
  input  logic                          body_first,
  input  logic [15:0]                   register_address,
  input  logic                          in_buffer,
  input  logic [19:0]                   buffer_left,
  input  logic                          call_allowed,
  input  logic                          predicate_flag,
  input  logic                          splitter_clean,
  input  logic                          packer_clean,
  input  logic                          beat_ready,
  input  logic                          pair_ready,
  input  logic                          predicate_busy,
  input  logic                          forced_leave,
  input  logic [29:0]                   header_dword,
  input  logic [15:0]                   offset_dword,

  output logic [2:0]                    offset_next,
  output logic                          shift,
  output cp_pkg::parse_state_e          state_next,
  output logic [32:0]                   remaining_next,
  output logic [15:0]                   register_address_next,
  output logic [3:0]                    consumed,
  output logic                          progress,
  output logic                          reload,
  output logic                          discard,
  output logic                          load_body,
  output logic                          leave,
  output cp_pkg::leave_reason_e         leave_reason,
  output logic                          error_illegal,
  output logic                          error_nesting,
  output logic                          error_overrun,
  output logic                          predicate_start,
  output logic                          predicate_conditional,
  output logic                          beat_valid,
  output logic [3:0]                    beat_dwords,
  output logic                          beat_sop,
  output logic                          beat_eop,
  output logic                          beat_abort,
  output logic [1:0]                    pair_valid
);

  import cp_pkg::*;

  logic fast;
  logic header_mode;

  header_info_t header;
  logic [4:0] next_header;
  logic packet_fits;
  logic buffer_short_ok;
  logic predicated_off;
  logic fast_skip;
  logic fast_me;
  logic buffer_end;

  // the header at the offset, chosen by the one-hot copy of the offset
  always_comb begin
    header = '0;
    for (int d = 0; d < 8; d++) begin
      header = header | (offset_select[d] ? line_info[d] : '0);
    end
  end
  assign next_header = {1'b0, header.next_position};
  assign packet_fits = header.next_in_window && next_header <= window_end;
  assign buffer_short_ok = !in_buffer || buffer_left[19:4] != '0 || header.length_low <= buffer_left[3:0];
  assign predicated_off = header.predicated && !predicate_flag;
  assign fast_skip = (header.filler || header.skip || predicated_off) && packet_fits && buffer_short_ok;
  assign fast_me = header.me_single && !predicated_off && packet_fits && buffer_short_ok && beat_ready && splitter_clean;
  assign buffer_end = in_buffer && buffer_left == '0;
  assign fast = header_mode && !forced_leave && !buffer_end && (fast_skip || fast_me);

  // fields of the packet at the offset
  logic [13:0] header_count;
  logic [15:0] header_length;
  logic [15:0] range_base;
  logic offset_dword_present;
  logic call_present;
  logic [2:0] offset_plus_one;
  logic [2:0] offset_plus_two;
  logic [2:0] offset_plus_four;

  assign header_count = header_dword[29:16];
  assign header_length = {2'd0, header_count} + 16'd2;
  assign offset_dword_present = {2'd0, offset} + 5'd2 <= window_end;
  assign call_present = {2'd0, offset} + 5'd4 <= window_end;
  assign offset_plus_one = offset + 3'd1;
  assign offset_plus_two = offset + 3'd2;
  assign offset_plus_four = offset + 3'd4;

  always_comb begin
    case (header.header_class)
      CLASS_SET_SH: range_base = BASE_PERSISTENT;
      CLASS_SET_UCFG: range_base = BASE_UCONFIG;
      default: range_base = BASE_CONTEXT;
    endcase
  end

  // body progress
  logic [3:0] beat_size;
  logic [4:0] dwords_held;
  logic body_overrun;
  logic line_extends;
  logic [3:0] drain_cycles;
  logic stale_line;
  logic [3:0] skip_room;
  logic [3:0] register_step;
  logic above_eight;

  // remaining_high flags bits 32:4, kept beside the count, so that the
  // small compares below see four bits
  assign above_eight = remaining_high || (remaining[3] && remaining[2:0] != '0);

  assign beat_size = above_eight ? 4'd8 : remaining[3:0];
  assign dwords_held = window_end > {2'd0, offset} ? window_end - {2'd0, offset} : 5'd0;
  assign body_overrun = in_buffer && remaining > {13'd0, buffer_left};
  assign line_extends = remaining_high || remaining[3:0] > 4'd8 - {1'b0, offset};
  assign drain_cycles = (4'd9 - {1'b0, offset}) >> 1;
  assign stale_line = slot_valid[0] && ({1'b0, slot_age} + {1'b0, drain_cycles}) > 5'd7;
  assign skip_room = 4'd8 - {1'b0, offset};
  assign register_step = (offset[0] || (!remaining_high && remaining[3:0] == 4'd1)) ? 4'd1 : 4'd2;

  always_comb begin
    offset_next = offset;
    shift = 1'b0;
    state_next = state;
    remaining_next = remaining;
    register_address_next = register_address;
    consumed = 4'd0;
    progress = 1'b0;
    reload = 1'b0;
    discard = 1'b0;
    load_body = 1'b0;
    leave = 1'b0;
    leave_reason = LEAVE_YIELD;
    error_illegal = 1'b0;
    error_nesting = 1'b0;
    error_overrun = 1'b0;
    predicate_start = 1'b0;
    beat_valid = 1'b0;
    beat_dwords = header.length_low;
    beat_sop = 1'b1;
    beat_eop = 1'b1;
    beat_abort = 1'b0;
    pair_valid = 2'b00;

    if (fast) begin
      progress = 1'b1;
      offset_next = next_header[2:0];
      shift = next_header[3];
      consumed = header.length_low;
      beat_valid = fast_me;
    end else if (forced_leave) begin
      // a micro-engine packet open on the port is closed with an empty beat
      if (loaded && state == BODY_ME && !body_first) begin
        beat_dwords = 4'd0;
        beat_sop = 1'b0;
        beat_abort = 1'b1;
        beat_valid = beat_ready;
        leave = beat_ready;
      end else begin
        leave = 1'b1;
      end
    end else if (header_mode) begin
      if (buffer_end) begin
        progress = 1'b1;
        leave = 1'b1;
        leave_reason = LEAVE_RETURN;
      end else if (window_end == 5'd0) begin
        if (end_failed) begin
          progress = 1'b1;
          leave = 1'b1;
          leave_reason = LEAVE_HALT;
        end
      end else if (header.filler || header.skip || predicated_off) begin
        progress = 1'b1;
        load_body = 1'b1;
        state_next = BODY_SKIP;
        remaining_next = {17'd0, header_length};
      end else begin
        case (header.header_class)
          CLASS_ME: begin
            // a single-beat packet waits here for its data or for the packer
            if (!(header.me_single && buffer_short_ok && (packet_fits || !end_failed))) begin
              progress = 1'b1;
              load_body = 1'b1;
              state_next = BODY_ME;
              remaining_next = {17'd0, header_length};
            end
          end
          CLASS_REG_WRITE: begin
            if (packer_clean) begin
              progress = 1'b1;
              load_body = 1'b1;
              state_next = BODY_REG;
              remaining_next = {19'd0, header_count} + 33'd1;
              register_address_next = header_dword[15:0];
              offset_next = offset_plus_one;
              shift = offset == 3'd7;
              consumed = 4'd1;
            end
          end
          CLASS_SET_CTX, CLASS_SET_SH, CLASS_SET_UCFG: begin
            if (in_buffer && buffer_left == 20'd1) begin
              progress = 1'b1;
              leave = 1'b1;
              leave_reason = LEAVE_HALT;
              error_overrun = 1'b1;
            end else if (!offset_dword_present) begin
              // a failed second line halts the context at its first dword
              if (end_failed) begin
                progress = 1'b1;
                offset_next = 3'd0;
                shift = 1'b1;
                consumed = skip_room;
                leave = 1'b1;
                leave_reason = LEAVE_HALT;
              end
            end else if (packer_clean) begin
              progress = 1'b1;
              load_body = 1'b1;
              state_next = BODY_REG;
              remaining_next = {19'd0, header_count};
              register_address_next = range_base + offset_dword;
              offset_next = offset_plus_two;
              shift = offset >= 3'd6;
              consumed = 4'd2;
            end
          end
          CLASS_SET_PRED, CLASS_COND_EXEC: begin
            // a packet longer than its buffer halts before its next line is
            // awaited, because that line is never fetched
            if (!buffer_short_ok) begin
              progress = 1'b1;
              leave = 1'b1;
              leave_reason = LEAVE_HALT;
              error_overrun = 1'b1;
            end else if (!packet_fits) begin
              if (end_failed) begin
                progress = 1'b1;
                offset_next = 3'd0;
                shift = 1'b1;
                consumed = skip_room;
                leave = 1'b1;
                leave_reason = LEAVE_HALT;
              end
            end else if (!predicate_busy) begin
              progress = 1'b1;
              leave = 1'b1;
              leave_reason = LEAVE_PREDICATE;
              predicate_start = 1'b1;
            end
          end
          CLASS_IB: begin
            if (!buffer_short_ok) begin
              progress = 1'b1;
              leave = 1'b1;
              leave_reason = LEAVE_HALT;
              error_overrun = 1'b1;
            end else if (!call_allowed) begin
              progress = 1'b1;
              leave = 1'b1;
              leave_reason = LEAVE_HALT;
              error_nesting = 1'b1;
            end else if (!call_present) begin
              if (end_failed) begin
                progress = 1'b1;
                offset_next = 3'd0;
                shift = 1'b1;
                consumed = skip_room;
                leave = 1'b1;
                leave_reason = LEAVE_HALT;
              end
            end else begin
              // a buffer of size 0 is dropped by the stream control
              progress = 1'b1;
              offset_next = offset_plus_four;
              shift = offset >= 3'd4;
              consumed = 4'd4;
              leave = 1'b1;
              leave_reason = LEAVE_CALL;
            end
          end
          default: begin
            progress = 1'b1;
            leave = 1'b1;
            leave_reason = LEAVE_HALT;
            error_illegal = 1'b1;
          end
        endcase
      end
    end else if (loaded && state == BODY_ME) begin
      beat_dwords = beat_size;
      beat_sop = body_first;
      beat_eop = !above_eight;
      if (body_first && body_overrun) begin
        leave = 1'b1;
        leave_reason = LEAVE_HALT;
        error_overrun = 1'b1;
        state_next = HEADER;
      end else if (body_first && !splitter_clean) begin
        beat_valid = 1'b0;
      end else if (dwords_held >= {1'b0, beat_size}) begin
        if (beat_ready) begin
          beat_valid = 1'b1;
          remaining_next = remaining - {29'd0, beat_size};
          offset_next = offset + beat_size[2:0];
          shift = {1'b0, offset} + beat_size >= 4'd8;
          consumed = beat_size;
          if (!above_eight) begin
            state_next = HEADER;
          end
        end
      end else if (end_failed) begin
        if (beat_ready) begin
          // the context halts at the first dword of the failed line
          beat_valid = 1'b1;
          beat_dwords = dwords_held[3:0];
          beat_eop = 1'b1;
          beat_abort = 1'b1;
          offset_next = offset + dwords_held[2:0];
          shift = dwords_held != 5'd0;
          consumed = dwords_held[3:0];
          leave = 1'b1;
          leave_reason = LEAVE_HALT;
          state_next = HEADER;
        end
      end
    end else if (loaded && state == BODY_REG) begin
      if (!remaining_high && remaining[3:0] == 4'd0) begin
        state_next = HEADER;
      end else if (body_first && body_overrun) begin
        leave = 1'b1;
        leave_reason = LEAVE_HALT;
        error_overrun = 1'b1;
        state_next = HEADER;
      end else if (body_first && stale_line) begin
        reload = 1'b1;
      end else if (body_first && slot_valid[0] && line_extends && (slot_valid[1] || capture_pending)) begin
        // The lines behind the header line were read too early and are read
        // again, while the first pair leaves. A pair that ends the line
        // reloads the window instead.
        discard = 1'b1;
        if (!slot_error && pair_ready) begin
          pair_valid = register_step == 4'd2 ? 2'b11 : 2'b01;
          remaining_next = remaining - {29'd0, register_step};
          register_address_next = register_address + {12'd0, register_step};
          offset_next = offset + register_step[2:0];
          shift = {1'b0, offset} + register_step == 4'd8;
          consumed = register_step;
          discard = !shift;
          reload = shift;
        end
      end else if (slot_valid[0] && !slot_error) begin
        if (pair_ready) begin
          pair_valid = register_step == 4'd2 ? 2'b11 : 2'b01;
          remaining_next = remaining - {29'd0, register_step};
          register_address_next = register_address + {12'd0, register_step};
          offset_next = offset + register_step[2:0];
          shift = {1'b0, offset} + register_step == 4'd8;
          consumed = register_step;
          if (!remaining_high && remaining[3:0] == register_step) begin
            state_next = HEADER;
          end
        end
      end else if (slot_valid[0]) begin
        leave = 1'b1;
        leave_reason = LEAVE_HALT;
        state_next = HEADER;
      end
    end else if (loaded && state == BODY_SKIP) begin
      if (body_first && body_overrun) begin
        leave = 1'b1;
        leave_reason = LEAVE_HALT;
        error_overrun = 1'b1;
        state_next = HEADER;
      end else if (slot_valid[0] && !slot_error) begin
        if (!remaining_high && remaining[3:0] <= skip_room) begin
          offset_next = offset + remaining[2:0];
          shift = {1'b0, offset} + remaining[3:0] == 4'd8;
          consumed = remaining[3:0];
          remaining_next = '0;
          state_next = HEADER;
        end else begin
          offset_next = 3'd0;
          shift = 1'b1;
          consumed = skip_room;
          remaining_next = remaining - {29'd0, skip_room};
        end
      end else if (slot_valid[0]) begin
        leave = 1'b1;
        leave_reason = LEAVE_HALT;
        state_next = HEADER;
      end
    end

  end

  assign header_mode = loaded && state == HEADER;
  assign predicate_conditional = header.header_class == CLASS_COND_EXEC;

endmodule
