`timescale 1ns/1ps

package cp_model_pkg;

  // must equal the default of the design's own parameter, which the bench may not override
  localparam int NUM_COMPUTE = 3;
  localparam int CONTEXTS = 1 + NUM_COMPUTE;
  localparam int STREAMS = 3 + NUM_COMPUTE;
  localparam int RINGS_DECODED = 4;
  localparam int POOL = 16;

  localparam bit [13:0] CP_CTRL = 14'h000;
  localparam bit [13:0] CP_STATUS = 14'h004;
  localparam bit [13:0] CP_ERROR = 14'h008;
  localparam bit [13:0] CP_ERROR_INFO = 14'h00C;
  localparam bit [13:0] CP_ERROR_ADDR = 14'h010;
  localparam bit [13:0] CP_ERROR_ADDRH = 14'h014;
  localparam bit [13:0] CP_CREDIT_DROPS = 14'h018;
  localparam bit [13:0] CP_TEST = 14'h01C;
  localparam bit [13:0] RING_BASE = 14'h100;
  localparam bit [13:0] RING_BASEH = 14'h104;
  localparam bit [13:0] RING_SIZE = 14'h108;
  localparam bit [13:0] RING_WPTR = 14'h10C;
  localparam bit [13:0] RING_RPTR = 14'h110;

  localparam int ERR_AXI = 0;
  localparam int ERR_ILLEGAL = 1;
  localparam int ERR_NESTING = 2;
  localparam int ERR_PARITY = 3;
  localparam int ERR_CREDIT = 4;
  localparam int ERR_OVERRUN = 5;

  localparam bit [7:0] OP_NOP = 8'h10;
  localparam bit [7:0] OP_SET_PRED = 8'h20;
  localparam bit [7:0] OP_COND_EXEC = 8'h22;
  localparam bit [7:0] OP_IB = 8'h3F;
  localparam bit [7:0] OP_SET_CTX = 8'h69;
  localparam bit [7:0] OP_SET_SH = 8'h76;
  localparam bit [7:0] OP_SET_UCFG = 8'h79;

  typedef enum int {ITEM_WRITE, ITEM_BEAT} item_kind_e;

  localparam int OPEN_NONE = 0;
  localparam int OPEN_ENGINE = 1;
  localparam int OPEN_TYPE0 = 2;
  localparam int OPEN_RANGE = 3;
  localparam int OPEN_NOP = 4;

  function automatic bit is_shadowed(bit [15:0] address);
    return (address >= 16'hA000 && address <= 16'hA3FF) ||
           (address >= 16'h2C00 && address <= 16'h2CFF) ||
           (address >= 16'hC000 && address <= 16'hC0FF);
  endfunction

  function automatic string hex_beat(bit [255:0] data);
    string text = "";
    for (int i = 7; i >= 0; i--) begin
      text = {text, $sformatf("%08h", data[32*i +: 32])};
      if (i > 0) text = {text, "_"};
    end
    return text;
  endfunction

  class cp_memory;
    bit [255:0] lines[longint];
    bit [1:0] response[longint];

    function void write_dword(longint address, bit [31:0] value);
      longint line = address >>> 5;
      bit [255:0] word = lines.exists(line) ? lines[line] : '0;
      word[32 * ((address >>> 2) & 7) +: 32] = value;
      lines[line] = word;
    endfunction

    function bit [31:0] read_dword(longint address);
      longint line = address >>> 5;
      if (!lines.exists(line)) return '0;
      return lines[line][32 * ((address >>> 2) & 7) +: 32];
    endfunction

    function bit failed(longint address);
      longint line = address >>> 5;
      return response.exists(line) && response[line] >= 2;
    endfunction

    function void inject(longint address, bit [1:0] resp);
      if (!lines.exists(address >>> 5)) lines[address >>> 5] = '0;
      response[address >>> 5] = resp;
    endfunction

    function void heal(longint address);
      if (response.exists(address >>> 5)) response.delete(address >>> 5);
    endfunction
  endclass

  class cp_item;
    item_kind_e kind;
    bit first;
    int packet;
    int phase;
    bit [15:0] address;
    bit [31:0] data;
    longint source;
    bit [255:0] beat;
    int dwords;
    bit sop;
    bit eop;
    bit abort;
    bit measured;
  endclass

  // port activity of one measured phase
  class cp_record;
    longint write_cycles[$];
    longint beat_cycles[$];
    int beat_dwords[$];
    bit beat_sop[$];
    int beat_ctx[$];
  endclass

  // every write that a shadow has taken since reset
  class cp_trail;
    longint cycles[$];
    bit [31:0] values[$];
    bit bads[$];
  endclass

  class cp_context;
    int id;
    bit enabled;
    bit halted;
    bit cut_ok;
    longint offset;
    longint skip;
    int level;
    longint ib_address[3];
    longint ib_size[3];
    longint ib_offset[3];
    bit flag;
    int packets;
    int open_kind;
    longint open_length;
    longint open_done;
    longint open_header;
    bit [15:0] open_address;
    bit [15:0] open_base;
    bit open_first;
    bit open_measured;
    int open_beats;
    bit [31:0] open_words[$];
    bit rptr_other_valid;
    int rptr_other;
    bit port_open;
    cp_item expected[$];

    function new(int number);
      id = number;
      flag = 1;
    endfunction
  endclass

  class cp_model;
    cp_memory memory;
    cp_context contexts[CONTEXTS];

    bit [31:0] ctrl;
    bit [31:0] test;
    bit [5:0] error;
    bit [31:0] info;
    bit [31:0] error_address;
    bit [31:0] error_address_high;
    int drops;
    bit [31:0] ring_base[RINGS_DECODED];
    bit [31:0] ring_base_high[RINGS_DECODED];
    bit [31:0] ring_size[RINGS_DECODED];
    bit [31:0] ring_wptr[RINGS_DECODED];

    bit [31:0] shadow[int];
    bit shadow_bad[int];
    cp_trail trails[int];
    int clear_state;

    int phase;
    longint beat_cycle[longint];
    cp_record records[int];
    int latency_max;
    int latency_count;
    int latency_phase;
    longint last_line;

    typedef struct {
      bit valid;
      int context_id;
      bit [255:0] data;
      int dwords;
      bit sop;
      bit eop;
      bit abort;
      bit first_look;
      bit accepted;
    } beat_event_t;

    typedef struct {
      bit [15:0] address;
      bit [31:0] data;
    } write_event_t;

    beat_event_t pending_beat;
    write_event_t pending_writes[$];
    longint now;
    int writes_seen;
    int beats_seen;
    int halts;

    function new();
      memory = new();
      for (int k = 0; k < CONTEXTS; k++) contexts[k] = new(k);
      latency_phase = -1;
      reset_registers();
    endfunction

    function void reset_registers();
      ctrl = 0;
      test = 0;
      error = 0;
      info = 0;
      error_address = 0;
      error_address_high = 0;
      drops = 0;
      for (int r = 0; r < RINGS_DECODED; r++) begin
        ring_base[r] = 0;
        ring_base_high[r] = 0;
        ring_size[r] = (r <= CONTEXTS - 1) ? 3 : 0;
        ring_wptr[r] = 0;
      end
      shadow.delete();
      shadow_bad.delete();
      trails.delete();
      clear_state = 0;
    endfunction

    // core reset: everything not yet seen at the ports is lost
    function void core_reset();
      reset_registers();
      for (int k = 0; k < CONTEXTS; k++) begin
        contexts[k] = new(k);
      end
      pending_beat.valid = 0;
      pending_writes.delete();
    endfunction

    // ring geometry
    function longint ring_address(int r);
      return (longint'(ring_base_high[r][7:0]) << 32) | longint'(ring_base[r] & 32'hFFFF_FFE0);
    endfunction

    function longint ring_dwords(int r);
      return longint'(8) << ring_size[r];
    endfunction

    function int stream_of(cp_context c);
      return (c.id == 0) ? c.level : c.id + 2;
    endfunction

    function longint stream_address(cp_context c, longint index);
      if (c.level == 0) return ring_address(c.id) + 4 * ((c.offset + index) % ring_dwords(c.id));
      return c.ib_address[c.level] + 4 * (c.ib_offset[c.level] + index);
    endfunction

    function longint available(cp_context c);
      longint total;
      if (c.level > 0) return c.ib_size[c.level] - c.ib_offset[c.level];
      total = ring_dwords(c.id);
      return ((longint'(ring_wptr[c.id]) * 8 - c.offset) % total + total) % total;
    endfunction

    function void advance(cp_context c, longint count);
      if (count > 0) last_line = stream_address(c, count - 1) >>> 5;
      if (c.level == 0) c.offset = (c.offset + count) % ring_dwords(c.id);
      else c.ib_offset[c.level] += count;
    endfunction

    // expected items
    function cp_item new_item(cp_context c, item_kind_e kind, bit first);
      cp_item item = new();
      item.kind = kind;
      item.first = first;
      item.packet = c.packets;
      item.phase = phase;
      return item;
    endfunction

    function void emit_write(cp_context c, bit [15:0] address, bit [31:0] data, longint source, bit first);
      cp_item item = new_item(c, ITEM_WRITE, first);
      item.address = address;
      item.data = data;
      item.source = source;
      item.measured = c.open_measured;
      c.expected.push_back(item);
    endfunction

    // errors
    function void halt(cp_context c, int bit_index);
      c.halted = 1;
      halts++;
      error[bit_index] = 1;
    endfunction

    function void record_axi(int stream, int context_id, longint address);
      if (!error[ERR_AXI]) begin
        info = 0;
        info[2:0] = stream;
        info[5:4] = memory.response[address >>> 5];
        info[9:8] = context_id;
        error_address = address & 40'hFF_FFFF_FFE0;
        error_address_high = (address >>> 32) & 8'hFF;
      end
      error[ERR_AXI] = 1;
    endfunction

    // the parser stops at the first dword of the failed beat; the ring offset moves there
    function void axi_halt(cp_context c, longint address, longint index);
      record_axi(stream_of(c), c.id, address);
      c.halted = 1;
      halts++;
      if (c.level == 0 && index > 0) begin
        c.rptr_other_valid = 1;
        c.rptr_other = c.offset / 8;
        advance(c, index);
      end
    endfunction

    function longint first_failed(cp_context c, longint from, longint count);
      for (longint i = from; i < count; i++) if (memory.failed(stream_address(c, i))) return i;
      return -1;
    endfunction

    // one parser step; returns 0 while the context waits or has stopped
    function bit step(cp_context c);
      longint room;
      longint length;
      bit [31:0] header;
      bit [31:0] words[$];
      if (c.halted || !c.enabled) return 0;
      if (c.skip > 0) begin
        longint bad;
        room = available(c);
        if (room == 0) return 0;
        if (room > c.skip) room = c.skip;
        bad = first_failed(c, 0, room);
        if (bad >= 0) begin
          axi_halt(c, stream_address(c, bad), bad);
          return 0;
        end
        advance(c, room);
        c.skip -= room;
        return 1;
      end
      if (c.open_kind != OPEN_NONE) return body(c);
      room = available(c);
      if (c.level > 0 && room == 0) begin
        c.level--;
        return 1;
      end
      if (room == 0) return 0;
      if (memory.failed(stream_address(c, 0))) begin
        axi_halt(c, stream_address(c, 0), 0);
        return 0;
      end
      header = memory.read_dword(stream_address(c, 0));
      if (header[31:30] == 2'd1) begin
        halt(c, ERR_ILLEGAL);
        return 0;
      end
      if (header[31:30] == 2'd2) begin
        advance(c, 1);
        return 1;
      end
      length = longint'(header[29:16]) + 2;
      if (c.level > 0 && length > room) begin
        overrun(c);
        return 0;
      end
      if (header[31:30] == 2'd0) return open(c, OPEN_TYPE0, header, length);
      if (header[0] && !c.flag) begin
        c.packets++;
        advance(c, 1);
        c.skip = length - 1;
        return 1;
      end
      case (header[15:8])
        OP_NOP: return open(c, OPEN_NOP, header, length);
        OP_SET_CTX, OP_SET_SH, OP_SET_UCFG: return open(c, OPEN_RANGE, header, length);
        OP_SET_PRED, OP_COND_EXEC, OP_IB: begin
          if ((header[15:8] == OP_SET_PRED && length != 7) || (header[15:8] == OP_COND_EXEC && length != 8) ||
              (header[15:8] == OP_IB && length != 4)) begin
            halt(c, ERR_ILLEGAL);
            return 0;
          end
          if (header[15:8] == OP_IB && (c.id != 0 || c.level == 2)) begin
            halt(c, ERR_NESTING);
            return 0;
          end
          if (length > room) return 0;
          c.packets++;
          for (longint i = 0; i < length; i++) words.push_back(memory.read_dword(stream_address(c, i)));
          if (header[15:8] == OP_IB) return call(c, words);
          return predicate(c, words);
        end
        default: return open(c, OPEN_ENGINE, header, length);
      endcase
    endfunction

    // a packet whose body is taken as its lines become available
    function bit open(cp_context c, int kind, bit [31:0] header, longint length);
      c.packets++;
      c.open_kind = kind;
      c.open_length = length;
      c.open_done = 1;
      c.open_header = c.offset;
      c.open_first = 1;
      c.open_beats = 0;
      c.open_words.delete();
      c.open_words.push_back(header);
      c.open_address = header[15:0];
      c.open_measured = (stream_address(c, 0) >>> 5) != last_line;
      c.open_base = (header[15:8] == OP_SET_CTX) ? 16'hA000 : (header[15:8] == OP_SET_SH) ? 16'h2C00 : 16'hC000;
      advance(c, 1);
      if (length == 1) c.open_kind = OPEN_NONE;
      return 1;
    endfunction

    function void engine_beat(cp_context c, int count, bit last, bit aborted);
      cp_item item = new_item(c, ITEM_BEAT, c.open_beats == 0);
      item.dwords = count;
      item.beat = '0;
      for (int i = 0; i < count; i++) item.beat[32*i +: 32] = c.open_words[8 * c.open_beats + i];
      item.sop = (c.open_beats == 0);
      item.eop = last;
      item.abort = aborted;
      c.expected.push_back(item);
      c.open_beats++;
    endfunction

    function bit body(cp_context c);
      longint room = available(c);
      longint count;
      if (room == 0) return 0;
      count = c.open_length - c.open_done;
      if (count > room) count = room;
      for (longint i = 0; i < count; i++) begin
        longint address = stream_address(c, i);
        bit [31:0] word;
        if (memory.failed(address)) begin
          if (c.open_kind == OPEN_ENGINE) engine_beat(c, c.open_words.size() - 8 * c.open_beats, 1, 1);
          record_axi(stream_of(c), c.id, address);
          c.halted = 1;
          halts++;
          if (c.level == 0) begin
            c.rptr_other_valid = 1;
            c.rptr_other = c.open_header / 8;
            advance(c, i);
          end
          c.open_kind = OPEN_NONE;
          return 0;
        end
        word = memory.read_dword(address);
        case (c.open_kind)
          OPEN_ENGINE: begin
            c.open_words.push_back(word);
            if (c.open_words.size() % 8 == 0 && c.open_words.size() < c.open_length) engine_beat(c, 8, 0, 0);
          end
          OPEN_TYPE0: begin
            emit_write(c, c.open_address, word, address, c.open_first);
            c.open_address++;
            c.open_first = 0;
          end
          OPEN_RANGE: begin
            if (c.open_done + i == 1) c.open_address = c.open_base + word[15:0];
            else begin
              emit_write(c, c.open_address, word, address, c.open_first);
              c.open_address++;
              c.open_first = 0;
            end
          end
          default: ;
        endcase
      end
      advance(c, count);
      c.open_done += count;
      if (c.open_done == c.open_length) begin
        if (c.open_kind == OPEN_ENGINE) engine_beat(c, c.open_words.size() - 8 * c.open_beats, 1, 0);
        c.open_kind = OPEN_NONE;
      end
      return 1;
    endfunction

    function bit predicate(cp_context c, bit [31:0] words[$]);
      bit [7:0] opcode = words[0][15:8];
      longint count = words[0][29:16];
      longint bad;
      longint value_address;
      bit [31:0] low;
      bit [31:0] high;
      bit result;
      if ((opcode == OP_SET_PRED && count != 5) || (opcode == OP_COND_EXEC && count != 6)) begin
        halt(c, ERR_ILLEGAL);
        return 0;
      end
      bad = first_failed(c, 1, words.size());
      if (bad >= 0) begin
        axi_halt(c, stream_address(c, bad), bad);
        return 0;
      end
      value_address = (longint'(words[2][7:0]) << 32) | longint'({words[1][31:3], 3'b000});
      if (memory.failed(value_address)) begin
        record_axi(7, c.id, value_address);
        c.halted = 1;
        halts++;
        return 0;
      end
      low = memory.read_dword(value_address);
      high = memory.read_dword(value_address + 4);
      result = ((low & words[3]) == (words[5] & words[3]));
      if (words[2][31]) result = result && ((high & words[4]) == (words[6] & words[4]));
      if (opcode == OP_SET_PRED) begin
        c.flag = result;
        advance(c, words.size());
        return 1;
      end
      if (result) begin
        advance(c, words.size());
        return 1;
      end
      if (c.level > 0) begin
        if (c.ib_offset[c.level] + words.size() + longint'(words[7]) > c.ib_size[c.level]) begin
          halt(c, ERR_OVERRUN);
          return 0;
        end
        bad = first_failed(c, words.size(), words.size() + longint'(words[7]));
        if (bad >= 0) begin
          axi_halt(c, stream_address(c, bad), bad);
          return 0;
        end
        advance(c, words.size() + longint'(words[7]));
        return 1;
      end
      advance(c, words.size());
      c.skip = words[7];
      return 1;
    endfunction

    function bit call(cp_context c, bit [31:0] words[$]);
      longint count = words[0][29:16];
      longint bad;
      if (count != 2) begin
        halt(c, ERR_ILLEGAL);
        return 0;
      end
      if (c.id != 0 || c.level == 2) begin
        halt(c, ERR_NESTING);
        return 0;
      end
      bad = first_failed(c, 1, 4);
      if (bad >= 0) begin
        axi_halt(c, stream_address(c, bad), bad);
        return 0;
      end
      advance(c, 4);
      if (words[3][19:0] != 0) begin
        c.level++;
        c.ib_address[c.level] = (longint'(words[2][7:0]) << 32) | longint'({words[1][31:5], 5'b00000});
        c.ib_size[c.level] = words[3][19:0];
        c.ib_offset[c.level] = 0;
      end
      return 1;
    endfunction

    // a packet that runs past the end of its buffer: the end is known before it starts, so nothing of it leaves
    function void overrun(cp_context c);
      halt(c, ERR_OVERRUN);
    endfunction

    function void run(cp_context c);
      int guard = 0;
      while (step(c)) begin
        guard++;
        if (guard > 4000000) begin
          $display("model: context %0d does not settle", c.id);
          break;
        end
      end
    endfunction

    // register file
    function bit [31:0] clamp_size(bit [31:0] value);
      if (value[4:0] < 3) return 3;
      if (value[4:0] > 16) return 16;
      return value[4:0];
    endfunction

    function bit [31:0] wptr_mask(int r);
      return (32'd1 << ring_size[r]) - 1;
    endfunction

    function void set_ctrl(bit [31:0] value);
      bit [31:0] next = value & ((32'd1 << CONTEXTS) - 1);
      for (int k = 0; k < CONTEXTS; k++) begin
        cp_context c = contexts[k];
        if (!ctrl[k] && next[k]) begin
          if (c.cut_ok && c.expected.size() > 0) $display("model: context %0d enabled again before its cut output settled", k);
          c.cut_ok = 0;
          c.enabled = 1;
          c.offset = 0;
          c.level = 0;
          c.skip = 0;
          c.open_kind = OPEN_NONE;
        end
        if (ctrl[k] && !next[k]) begin
          c.enabled = 0;
          c.cut_ok = !c.halted;
          c.offset = 0;
          c.level = 0;
          c.skip = 0;
          c.open_kind = OPEN_NONE;
        end
      end
      ctrl = next;
      for (int k = 0; k < CONTEXTS; k++) if (ctrl[k]) run(contexts[k]);
    endfunction

    function bit [31:0] status();
      bit [31:0] value = 0;
      for (int k = 0; k < 4; k++) begin
        if (k < CONTEXTS) begin
          cp_context c = contexts[k];
          value[k] = c.halted;
          value[8 + k] = !c.enabled || c.halted || (c.level == 0 && c.skip == 0 && c.open_kind == OPEN_NONE && available(c) == 0);
        end else begin
          value[8 + k] = 1;
        end
      end
      value[16] = (clear_state == 1);
      return value;
    endfunction

    function int rptr(int r);
      cp_context c = contexts[r];
      if (!c.enabled && !c.halted) return 0;
      return c.offset / 8;
    endfunction

    // expected read: data, the bits that must match, another accepted value, and the response
    function void read(bit [13:0] address, output bit [31:0] data, output bit [31:0] care, output bit other_valid,
                       output bit [31:0] other, output bit failed);
      data = 0;
      care = '1;
      other_valid = 0;
      other = 0;
      failed = 0;
      if (address >= 14'h2000 && address < 14'h3800) begin
        int register = shadow_register(address);
        data = shadow.exists(register) ? shadow[register] : 0;
        failed = shadow_bad.exists(register) && shadow_bad[register];
        return;
      end
      if (address >= RING_BASE && address < RING_BASE + 14'h80) begin
        int r = (address - RING_BASE) / 32;
        int field = (address - RING_BASE) % 32;
        if (r >= CONTEXTS) return;
        case (field)
          0: data = ring_base[r];
          4: data = ring_base_high[r];
          8: data = ring_size[r];
          12: data = ring_wptr[r];
          16: begin
            data = rptr(r);
            if (contexts[r].rptr_other_valid && contexts[r].halted) begin
              other_valid = 1;
              other = contexts[r].rptr_other;
            end
          end
          default: data = 0;
        endcase
        return;
      end
      case (address)
        CP_CTRL: data = ctrl;
        CP_STATUS: begin
          data = status();
          if (clear_state == 2) care[16] = 0;
        end
        CP_ERROR: data = error;
        CP_ERROR_INFO: data = info;
        CP_ERROR_ADDR: data = error_address;
        CP_ERROR_ADDRH: data = error_address_high;
        CP_CREDIT_DROPS: data = drops;
        CP_TEST: data = test;
        default: data = 0;
      endcase
    endfunction

    function int shadow_register(bit [13:0] address);
      if (address < 14'h3000) return 16'hA000 + (address - 14'h2000) / 4;
      if (address < 14'h3400) return 16'h2C00 + (address - 14'h3000) / 4;
      return 16'hC000 + (address - 14'h3400) / 4;
    endfunction

    // expected response of a word write, and its effect
    function bit write(bit [13:0] address, bit [31:0] data);
      if (address >= 14'h2000 && address < 14'h3800) return 1;
      if (address >= RING_BASE && address < RING_BASE + 14'h80) begin
        int r = (address - RING_BASE) / 32;
        int field = (address - RING_BASE) % 32;
        if (r >= CONTEXTS) return 0;
        case (field)
          0: ring_base[r] = data & 32'hFFFF_FFE0;
          4: ring_base_high[r] = data & 32'hFF;
          8: ring_size[r] = clamp_size(data);
          12: begin
            ring_wptr[r] = data & wptr_mask(r) & 32'hFFFF;
            if (contexts[r].enabled) run(contexts[r]);
          end
          default: ;
        endcase
        return 0;
      end
      case (address)
        CP_CTRL: set_ctrl(data);
        CP_ERROR: error = error & ~data[5:0];
        CP_TEST: test = data & 32'h1;
        default: ;
      endcase
      return 0;
    endfunction

    function void read_done(bit [13:0] address, bit failed);
      if (failed && address >= 14'h2000 && address < 14'h3800) error[ERR_PARITY] = 1;
    endfunction

    function void credit_dropped();
      error[ERR_CREDIT] = 1;
      if (drops < 255) drops++;
    endfunction

    function void apply_shadow(bit [15:0] address, bit [31:0] data);
      if (is_shadowed(address)) begin
        cp_trail trail;
        shadow[address] = data;
        shadow_bad[address] = test[0];
        if (!trails.exists(address)) trails[address] = new();
        trail = trails[address];
        trail.cycles.push_back(now);
        trail.values.push_back(data);
        trail.bads.push_back(test[0]);
      end
    endfunction

    // the values that a shadow read between two cycles may return
    function void shadow_candidates(bit [13:0] window_address, longint from, longint to, output bit [31:0] values[$], output bit bads[$]);
      int register = shadow_register(window_address);
      bit [31:0] earlier = 0;
      bit earlier_bad = 0;
      values.delete();
      bads.delete();
      if (trails.exists(register)) begin
        cp_trail trail = trails[register];
        for (int i = 0; i < trail.cycles.size(); i++) begin
          if (trail.cycles[i] < from) begin
            earlier = trail.values[i];
            earlier_bad = trail.bads[i];
          end else if (trail.cycles[i] <= to) begin
            values.push_back(trail.values[i]);
            bads.push_back(trail.bads[i]);
          end
        end
      end
      values.push_front(earlier);
      bads.push_front(earlier_bad);
    endfunction

    // bookkeeping for the checker
    function int pending(bit cut_too = 1);
      int total = 0;
      for (int k = 0; k < CONTEXTS; k++) begin
        cp_context c = contexts[k];
        if (cut_too || !c.cut_ok) total += c.expected.size();
      end
      return total;
    endfunction

    function string describe(cp_item item);
      case (item.kind)
        ITEM_WRITE: return $sformatf("write %04h <= %08h (packet %0d)", item.address, item.data, item.packet);
        default: return $sformatf("beat dwords=%0d sop=%0d eop=%0d abort=%0d data=%s (packet %0d)", item.dwords, item.sop, item.eop,
                                  item.abort, hex_beat(item.beat), item.packet);
      endcase
    endfunction

    function string head(int k);
      if (contexts[k].expected.size() == 0) return "nothing";
      return describe(contexts[k].expected[0]);
    endfunction

    // A disabled context may stop anywhere, also inside a packet, but a
    // micro-engine packet that it has opened on the port must be closed.
    function string settle_cut();
      string problem = "";
      for (int k = 0; k < CONTEXTS; k++) begin
        cp_context c = contexts[k];
        if (c.cut_ok && c.port_open)
          problem = $sformatf("context %0d left a micro-engine packet open after its enable was cleared; next expected %s", k, head(k));
        if (c.cut_ok) c.expected.delete();
        c.cut_ok = 0;
      end
      return problem;
    endfunction

    // the beat that closes a packet cut by a disable
    function bit closing_beat(int k, beat_event_t b);
      return contexts[k].cut_ok && contexts[k].port_open && b.abort && b.eop && !b.sop && b.dwords == 0;
    endfunction

    function cp_record record(int phase);
      if (!records.exists(phase)) records[phase] = new();
      return records[phase];
    endfunction

    // per-cycle port events, matched once both ports have been sampled
    function void post_write(bit [15:0] address, bit [31:0] data);
      write_event_t event_entry;
      event_entry.address = address;
      event_entry.data = data;
      pending_writes.push_back(event_entry);
    endfunction

    function void post_beat(int context_id, bit [255:0] data, int dwords, bit sop, bit eop, bit abort, bit first_look, bit accepted);
      pending_beat.valid = 1;
      pending_beat.context_id = context_id;
      pending_beat.data = data;
      pending_beat.dwords = dwords;
      pending_beat.sop = sop;
      pending_beat.eop = eop;
      pending_beat.abort = abort;
      pending_beat.first_look = first_look;
      pending_beat.accepted = accepted;
    endfunction

    function string match_beat(cp_item item, beat_event_t b);
      if (item.kind == ITEM_WRITE) return $sformatf("the context still owes %s", describe(item));
      if (b.data != item.beat || b.dwords != item.dwords || b.sop != item.sop || b.eop != item.eop || b.abort != item.abort)
        return $sformatf("expected %s", describe(item));
      return "";
    endfunction

    // match this cycle's events; returns a message on a mismatch
    function string resolve(longint cycle);
      string problem = "";
      int order_count;
      int writes = pending_writes.size();
      now = cycle;
      if (!pending_beat.valid && writes == 0) return "";
      order_count = pending_beat.valid ? writes + 1 : 1;
      for (int position = 0; position < order_count; position++) begin
        problem = try_order(position, 0);
        if (problem == "") begin
          void'(try_order(position, 1));
          break;
        end
      end
      if (problem != "") problem = try_order(writes, 0);
      pending_beat.valid = 0;
      pending_writes.delete();
      return problem;
    endfunction

    function string try_order(int beat_position, bit commit);
      int used[CONTEXTS];
      bit closed[CONTEXTS];
      int pair_ctx = -1;
      cp_item pair_item;
      int writes = pending_writes.size();
      for (int k = 0; k < CONTEXTS; k++) begin
        used[k] = 0;
        closed[k] = 0;
      end
      for (int e = 0; e <= writes; e++) begin
        if (e == beat_position && pending_beat.valid && pending_beat.context_id < CONTEXTS &&
            closing_beat(pending_beat.context_id, pending_beat) && used[pending_beat.context_id] == 0) begin
          if (pending_beat.accepted) begin
            closed[pending_beat.context_id] = 1;
            if (commit) beats_seen++;
          end
        end else if (e == beat_position && pending_beat.valid) begin
          int k = pending_beat.context_id;
          cp_item item;
          string problem;
          if (k >= CONTEXTS) return $sformatf("me_ctx %0d names no context", k);
          item = (used[k] < contexts[k].expected.size()) ? contexts[k].expected[used[k]] : null;
          if (item == null) return $sformatf("micro-engine beat of context %0d (dwords=%0d sop=%0d eop=%0d abort=%0d data=%s): no packet expected",
                                             k, pending_beat.dwords, pending_beat.sop, pending_beat.eop, pending_beat.abort,
                                             hex_beat(pending_beat.data));
          if (pending_beat.first_look) begin
            problem = match_beat(item, pending_beat);
            if (problem != "")
              return $sformatf("micro-engine beat of context %0d (dwords=%0d sop=%0d eop=%0d abort=%0d data=%s): %s",
                               k, pending_beat.dwords, pending_beat.sop, pending_beat.eop, pending_beat.abort,
                               hex_beat(pending_beat.data), problem);
          end
          if (pending_beat.accepted) begin
            used[k]++;
            if (commit) begin
              contexts[k].port_open = !pending_beat.eop;
              beats_seen++;
              if (item.phase > 0) begin
                cp_record log = record(item.phase);
                log.beat_cycles.push_back(now);
                log.beat_dwords.push_back(pending_beat.dwords);
                log.beat_sop.push_back(pending_beat.sop);
                log.beat_ctx.push_back(k);
              end
            end
          end
        end
        if (e < writes) begin
          int found = -1;
          for (int k = 0; k < CONTEXTS && found < 0; k++) begin
            if (used[k] < contexts[k].expected.size()) begin
              cp_item item = contexts[k].expected[used[k]];
              if (item.kind == ITEM_WRITE && item.address == pending_writes[e].address && item.data == pending_writes[e].data)
                found = k;
            end
          end
          if (found < 0) begin
            string heads = "";
            for (int k = 0; k < CONTEXTS; k++)
              heads = {heads, $sformatf("; context %0d expects %s", k,
                       (used[k] < contexts[k].expected.size()) ? describe(contexts[k].expected[used[k]]) : "nothing")};
            return $sformatf("register write %04h <= %08h matches no context%s", pending_writes[e].address,
                             pending_writes[e].data, heads);
          end
          begin
            cp_item item = contexts[found].expected[used[found]];
            if (e == 0) begin
              pair_ctx = found;
              pair_item = item;
            end else if (found != pair_ctx || item.packet != pair_item.packet || item.address != pair_item.address + 16'd1)
              return $sformatf("lanes 0 and 1 carry %04h and %04h, which are not consecutive writes of one packet (specification, Register splitter and shadows)",
                               pair_item.address, item.address);
          end
          if (commit) begin
            cp_item item = contexts[found].expected[used[found]];
            writes_seen++;
            apply_shadow(item.address, item.data);
            if (item.phase > 0) begin
              cp_record log = record(item.phase);
              log.write_cycles.push_back(now);
            end
            if (item.phase == latency_phase && item.measured && beat_cycle.exists(item.source >>> 5)) begin
              int latency = int'(now - (beat_cycle[item.source >>> 5] + 2));
              latency_count++;
              if (latency > latency_max) latency_max = latency;
              if ($test$plusargs("trace")) $display("trace latency %0d: write %04h from line %010h taken in cycle %0d", latency, item.address,
                                                    item.source & ~longint'(31), beat_cycle[item.source >>> 5]);
            end
          end
          used[found]++;
        end
      end
      if (commit) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          cp_context c = contexts[k];
          for (int i = 0; i < used[k]; i++) void'(c.expected.pop_front());
          if (closed[k]) begin
            c.expected.delete();
            c.port_open = 0;
          end
        end
      end
      return "";
    endfunction

  endclass

  cp_model model;

endpackage
