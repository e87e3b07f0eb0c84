`timescale 1ns/1ps

package cp_stop_latency_pkg;
  import cp_model_pkg::CONTEXTS;
  import cp_model_pkg::STREAMS;
  import cp_model_pkg::POOL;
  import cp_model_pkg::CP_CTRL;
  import cp_model_pkg::RING_BASE;
  import cp_model_pkg::RING_BASEH;
  import cp_model_pkg::RING_SIZE;
  import cp_model_pkg::RING_WPTR;
  import cp_model_pkg::RING_RPTR;
  import cp_model_pkg::OP_NOP;
  import cp_model_pkg::OP_SET_CTX;
  import cp_model_pkg::OP_SET_SH;
  import cp_model_pkg::OP_SET_UCFG;
  import cp_model_pkg::hex_beat;
  import cp_stimulus_pkg::cp_random;
  import cp_stimulus_pkg::cp_stream;

  // a cut packet may still send what was on its way: writes for this many cycles after the disable completed, beats
  // for this many cycles of me_ready
  localparam int CUT_CYCLES = 64;
  localparam int CUT_READY_CYCLES = 16;
  localparam int RESUME_CYCLES = 200;
  localparam int LATENCY_BOUND = 8;

  longint cycle = 0;
  real clk_period = 1.176;
  real hclk_period = 2.5;
  int watchdog_us = 100;
  logic rst_n_drive = 1'b1;
  logic hresetn_drive = 1'b1;
  bit watching = 0;
  bit trace = 0;
  event clk_edge;

  // port models
  longint seed = 1;
  int axi_latency_min = 4;
  int axi_latency_max = 40;
  int axi_gap_percent = 10;
  int axi_arready_percent = 80;
  int credit_delay_min = 1;
  int credit_delay_max = 12;
  int engine_ready_percent = 85;
  longint engine_stall_until = 0;
  bit [255:0] memory[longint];

  // results
  string test_name = "";
  string case_name = "";
  int failures = 0;
  int case_errors = 0;
  int case_misses = 0;
  int shown = 3;
  string first_failure = "";

  function automatic void report(string where, string message);
    failures++;
    if (case_errors + case_misses <= shown) $display("ERROR cycle %0d %s, %s: %s", cycle, case_name, where, message);
    if (first_failure == "") first_failure = $sformatf("%s, %s: %s", case_name, where, message);
  endfunction

  // an error ends the case at its next wait; a bound that is missed lets it run on for its figure
  function automatic void fail(string where, string message);
    case_errors++;
    report(where, message);
  endfunction

  function automatic void miss(string where, string message);
    case_misses++;
    report(where, message);
  endfunction

  function automatic string verdict();
    return (case_errors + case_misses == 0) ? "pass" : "FAIL";
  endfunction

  // AHB-Lite transfers, served by the master model in order
  class cp_request;
    bit [13:0] address = '0;
    bit write = 0;
    bit [31:0] wdata = '0;
    bit [31:0] rdata = '0;
    bit error = 0;
    bit done = 0;
    longint done_cycle = 0;
  endclass

  cp_request ahb_queue[$];

  // one expected or observed item on the register bus or the micro-engine port
  class cp_item;
    bit beat = 0;
    int packet = 0;
    bit first = 0;
    bit last = 0;
    bit [15:0] address = '0;
    bit [31:0] data = '0;
    longint line = 0;
    bit header_line = 0;
    bit [255:0] words = '0;
    int dwords = 0;
    bit sop = 0;
    bit eop = 0;
    bit abort = 0;
    int ctx = 0;
  endclass

  function automatic string describe(cp_item item);
    if (!item.beat) return $sformatf("write %04h <= %08h", item.address, item.data);
    return $sformatf("beat of context %0d (sop=%0d eop=%0d abort=%0d dwords=%0d data=%s)", item.ctx, item.sop, item.eop,
                     item.abort, item.dwords, hex_beat(item.words));
  endfunction

  function automatic bit same(cp_item expected, cp_item seen);
    if (expected.beat != seen.beat) return 0;
    if (!seen.beat) return expected.address == seen.address && expected.data == seen.data;
    return expected.words == seen.words && expected.dwords == seen.dwords && expected.sop == seen.sop &&
           expected.eop == seen.eop && !seen.abort;
  endfunction

  function automatic bit closing(cp_item seen);
    return seen.beat && seen.eop && seen.abort && !seen.sop && seen.dwords == 0 && seen.words == '0;
  endfunction

  // the fetch sequence of a ring since its enable
  class cp_ring;
    longint base_line = 0;
    longint lines = 0;
    longint next_line = 0;
    longint published = 0;
    longint fetched = 0;
    longint fill = 0;
    longint allowed_until = -1;
    longint stop_cycle = 0;
  endclass

  class cp_context;
    cp_item queue[$];
    int optional = 0;
    bit cutting = 0;
    longint cut_cycle = 0;
    longint stop_cycle = 0;
    int ready_cycles = 0;
    int packets = 0;
    int open_packet = -1;
    bit open_engine = 0;
    int open_beats = 0;
    int open_taken = 0;
    longint taken = 0;
    int closes = 0;
  endclass

  class cp_scoreboard;
    cp_context contexts[CONTEXTS];
    cp_ring rings[CONTEXTS];
    longint line_cycle[longint];
    bit measure = 0;
    int latency_worst = 0;
    int latency_count = 0;
    int latency_first = 0;
    int latency_other = 0;
    int watch_context = -1;
    longint watch_from = 0;
    longint watch_base = 0;
    longint watch_taken = 0;
    int resumed_after = -1;

    function new();
      for (int k = 0; k < CONTEXTS; k++) begin
        contexts[k] = new();
        rings[k] = new();
      end
      latency_first = -1;
    endfunction

    // stream expectations: every write and beat in order, with the memory line of each data dword
    function void expect_words(int k, bit [31:0] words[$], longint lines[$]);
      cp_context c = contexts[k];
      int i = 0;
      while (i < words.size()) begin
        bit [31:0] header = words[i];
        int count = int'(header[29:16]);
        if (header[31:30] == 2'd0) begin
          for (int n = 0; n <= count; n++) add_write(c, header[15:0] + 16'(n), words[i + 1 + n], lines[i + 1 + n], lines[i], n == 0, n == count);
          c.packets++;
          i += count + 2;
        end else if (header[31:30] == 2'd3) begin
          bit [7:0] opcode = header[15:8];
          int length = count + 2;
          if (opcode == OP_SET_CTX || opcode == OP_SET_SH || opcode == OP_SET_UCFG) begin
            bit [15:0] base = (opcode == OP_SET_CTX) ? 16'hA000 : (opcode == OP_SET_SH) ? 16'h2C00 : 16'hC000;
            bit [15:0] start = base + words[i + 1][15:0];
            for (int n = 0; n < count; n++) add_write(c, start + 16'(n), words[i + 2 + n], lines[i + 2 + n], lines[i], n == 0, n == count - 1);
            if (count > 0) c.packets++;
          end else if (opcode != OP_NOP) begin
            for (int b = 0; 8 * b < length; b++) begin
              cp_item item = new();
              item.beat = 1;
              item.ctx = k;
              item.packet = c.packets;
              item.dwords = (length - 8 * b > 8) ? 8 : length - 8 * b;
              item.words = '0;
              for (int n = 0; n < item.dwords; n++) item.words[32 * n +: 32] = words[i + 8 * b + n];
              item.sop = (b == 0);
              item.eop = (8 * (b + 1) >= length);
              item.first = item.sop;
              item.last = item.eop;
              c.queue.push_back(item);
            end
            c.packets++;
          end
          i += length;
        end else begin
          i++;
        end
      end
    endfunction

    function void add_write(cp_context c, bit [15:0] address, bit [31:0] data, longint line, longint header_line, bit first, bit last);
      cp_item item = new();
      item.beat = 0;
      item.packet = c.packets;
      item.address = address;
      item.data = data;
      item.line = line;
      item.header_line = (line == header_line);
      item.first = first;
      item.last = last;
      c.queue.push_back(item);
    endfunction

    function void consume(int k);
      cp_context c = contexts[k];
      cp_item item = c.queue.pop_front();
      if (c.optional > 0) c.optional--;
      if (item.first) begin
        c.open_packet = item.packet;
        c.open_engine = item.beat;
        c.open_beats = 0;
        c.open_taken = 0;
      end
      c.open_taken++;
      if (item.beat) c.open_beats++;
      if (item.last) c.open_packet = -1;
      c.taken++;
      if (measure && !item.beat) latency(item);
    endfunction

    // the queue read is taken as the earliest read slot, two cycles after the beat's handshake
    function void latency(cp_item item);
      int value;
      if (!line_cycle.exists(item.line)) begin
        fail("rb_valid", $sformatf("%s was sent before its line %010h was read on AXI", describe(item), item.line << 5));
        return;
      end
      value = int'(cycle - (line_cycle[item.line] + 2));
      if (!item.header_line) begin
        if (value > latency_other) latency_other = value;
        return;
      end
      latency_count++;
      if (value > latency_worst) latency_worst = value;
      if (item.packet == 0 && value > latency_first) latency_first = value;
      if (value > LATENCY_BOUND)
        miss("rb_valid", $sformatf("%s of packet %0d is valid %0d cycles after the earliest read slot of its line %010h, bound %0d (specification, Rates and latency)",
                                   describe(item), item.packet, value, item.line << 5, LATENCY_BOUND));
    endfunction

    function bit cut_open(cp_context c);
      return c.cutting && c.open_packet >= 0 && c.open_engine && c.open_beats > 0;
    endfunction

    function void drop_cut(cp_context c);
      repeat (c.optional) void'(c.queue.pop_front());
      c.optional = 0;
      c.cutting = 0;
      c.open_packet = -1;
    endfunction

    // match one observed item against context k; nothing changes unless commit is set and the item fits
    function string try_item(int k, cp_item seen, bit commit);
      cp_context c = contexts[k];
      int start = 0;
      if (c.cutting) begin
        if (c.optional > 0 && same(c.queue[0], seen)) begin
          if (!seen.beat && cycle > c.cut_cycle + CUT_CYCLES)
            return $sformatf("%s of the packet that the disable cut is sent %0d cycles after the write that cleared the enable completed (interface manual, CP_CTRL)",
                             describe(seen), cycle - c.stop_cycle);
          if (seen.beat && c.ready_cycles > CUT_READY_CYCLES)
            return $sformatf("%s of the packet that the disable cut is sent after %0d cycles of me_ready since the write that cleared the enable completed (interface manual, CP_CTRL)",
                             describe(seen), c.ready_cycles);
          if (commit) consume(k);
          return "";
        end
        if (cut_open(c)) begin
          if (closing(seen)) begin
            if (commit) begin
              c.closes++;
              drop_cut(c);
            end
            return "";
          end
          return $sformatf("expected the beat that closes the cut micro-engine packet (me_sop=0 me_eop=1 me_abort=1 me_dwords=0) after %0d of its beats, got %s",
                           c.open_beats, describe(seen));
        end
        start = c.optional;
      end
      if (c.queue.size() <= start) return $sformatf("nothing more is expected of context %0d, got %s", k, describe(seen));
      if (!same(c.queue[start], seen)) return $sformatf("context %0d expects %s, got %s", k, describe(c.queue[start]), describe(seen));
      if (commit) begin
        if (c.cutting) drop_cut(c);
        consume(k);
      end
      return "";
    endfunction

    function bit beat_next(int k);
      cp_context c = contexts[k];
      if (c.cutting) begin
        if (c.optional > 0) return c.queue[0].beat;
        if (cut_open(c)) return 1;
      end
      return c.queue.size() > c.optional && c.queue[c.optional].beat;
    endfunction

    function void take_write(bit [15:0] address, bit [31:0] data);
      cp_item seen = new();
      string problems = "";
      seen.beat = 0;
      seen.address = address;
      seen.data = data;
      for (int k = 0; k < CONTEXTS; k++) begin
        string problem = try_item(k, seen, 0);
        if (problem == "") begin
          void'(try_item(k, seen, 1));
          return;
        end
        if (contexts[k].queue.size() > 0 || contexts[k].cutting) problems = {problems, "; ", problem};
      end
      fail("rb_valid", $sformatf("register write %04h <= %08h fits no context%s", address, data, problems));
    endfunction

    function void take_beat(cp_item seen);
      string problem;
      if (seen.ctx >= CONTEXTS) begin
        fail("me_ctx", $sformatf("me_ctx %0d names no context", seen.ctx));
        return;
      end
      problem = try_item(seen.ctx, seen, 1);
      if (problem != "") fail("me_valid", problem);
    endfunction

    // both ports of one cycle; within a context the older item goes first
    function void port_cycle(int writes, bit [15:0] address0, bit [31:0] data0, bit [15:0] address1, bit [31:0] data1, cp_item beat, bit ready);
      bit beat_first = (beat != null) && beat.ctx < CONTEXTS && beat_next(beat.ctx);
      if (trace && writes > 0) $display("trace %0d rb %0d %04h <= %08h %04h <= %08h", cycle, writes, address0, data0, address1, data1);
      if (trace && beat != null) $display("trace %0d me %s", cycle, describe(beat));
      foreach (contexts[k]) if (ready && contexts[k].cutting && cycle > contexts[k].cut_cycle) contexts[k].ready_cycles++;
      if (beat_first) take_beat(beat);
      if (writes >= 1) take_write(address0, data0);
      if (writes == 2) take_write(address1, data1);
      if (beat != null && !beat_first) take_beat(beat);
      if (watch_context >= 0) begin
        if (contexts[watch_context].taken != watch_taken) begin
          resumed_after = int'(cycle - watch_from);
          watch_context = -1;
        end else if (cycle - watch_base > RESUME_CYCLES) begin
          fail("rb_valid/me_valid", $sformatf("context %0d sent nothing in the %0d cycles after the enable of another context was cleared, with its packets published (interface manual, CP_CTRL)",
                                              watch_context, RESUME_CYCLES));
          watch_context = -1;
        end
      end
    endfunction

    // a disable of context k is on its way: the packet in progress may go on or be cut, and nothing after it may leave
    function void cut(int k);
      cp_context c = contexts[k];
      int packet = c.open_packet;
      int keep = 0;
      if (packet < 0 && c.queue.size() > 0) packet = c.queue[0].packet;
      while (keep < c.queue.size() && c.queue[keep].packet == packet) keep++;
      while (c.queue.size() > keep) void'(c.queue.pop_back());
      c.optional = keep;
      c.cutting = 1;
      c.cut_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
      c.ready_cycles = 0;
    endfunction

    // the write that cleared the enable completed on AHB in cycle done
    function void cut_done(int k, longint done);
      contexts[k].cut_cycle = done;
      contexts[k].stop_cycle = done;
      rings[k].allowed_until = done + 3;
      rings[k].stop_cycle = done;
    endfunction

    // the deadline counts from base, the later of the disable and the end of a micro-engine stall
    function void watch_resume(int k, longint from, longint base);
      if (contexts[k].queue.size() == 0) return;
      watch_context = k;
      watch_from = from;
      watch_base = base;
      watch_taken = contexts[k].taken;
      resumed_after = -1;
    endfunction

    function int pending();
      int total = 0;
      foreach (contexts[k]) begin
        total += contexts[k].queue.size() - contexts[k].optional;
        if (cut_open(contexts[k])) total++;
      end
      return total;
    endfunction

    function string heads();
      string text = "";
      foreach (contexts[k]) begin
        cp_context c = contexts[k];
        if (cut_open(c)) text = {text, $sformatf("; context %0d owes the beat that closes its cut packet", k)};
        else if (c.queue.size() > c.optional)
          text = {text, $sformatf("; context %0d: %0d items left, next %s", k, c.queue.size() - c.optional, describe(c.queue[c.optional]))};
      end
      return text;
    endfunction

    // every read of a ring continues its fetch sequence and stays below the write pointer
    function void ar_request(int id, bit [39:0] address, int length);
      cp_ring ring;
      int r;
      longint line = longint'(address) >>> 5;
      int lines = length + 1;
      if (trace) $display("trace %0d ar id=%0d address=%010h lines=%0d", cycle, id, address, lines);
      if (address[4:0] != 0 || length > 3) begin
        fail("axi_ar", $sformatf("read at %010h with arlen %0d, expected a 32-byte aligned burst of 1 to 4 beats (interface manual, AXI4 read master)", address, length));
        return;
      end
      if (id == 0) r = 0;
      else if (id >= 3 && id < STREAMS) r = id - 2;
      else begin
        fail("axi_arid", $sformatf("read of %010h with arid %0d, while no indirect buffer or predicate is in use", address, id));
        return;
      end
      ring = rings[r];
      if (cycle > ring.allowed_until) begin
        if (ring.allowed_until >= 0)
          fail("axi_ar", $sformatf("stream %0d starts a read of %0d lines at %010h, %0d cycles after the write that cleared the enable of context %0d completed (interface manual, CP_CTRL)",
                                   id, lines, address, cycle - ring.stop_cycle, r));
        else
          fail("axi_ar", $sformatf("stream %0d starts a read of %0d lines at %010h while context %0d is disabled (interface manual, CP_CTRL)", id, lines, address, r));
        return;
      end
      if (line != ring.base_line + ring.next_line)
        fail("axi_araddr", $sformatf("ring %0d reads %0d lines at %010h, expected its next line %0d at %010h (interface manual, Ring registers)",
                                     r, lines, address, ring.next_line, (ring.base_line + ring.next_line) << 5));
      else if (ring.fetched + lines > ring.published)
        fail("axi_araddr", $sformatf("ring %0d reads %0d lines from line %0d, past its RING_WPTR (%0d lines published, %0d fetched) (interface manual, Ring registers)",
                                     r, lines, ring.next_line, ring.published, ring.fetched));
      else if (ring.next_line + lines > ring.lines)
        fail("axi_araddr", $sformatf("ring %0d reads %0d lines from line %0d, past the end of its %0d lines (interface manual, Ring registers)",
                                     r, lines, ring.next_line, ring.lines));
      ring.next_line = (ring.next_line + lines) % ring.lines;
      ring.fetched += lines;
    endfunction
  endclass

  cp_scoreboard scoreboard;
  cp_random random;
  bit [3:0] enables = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(clk_edge);
  endtask

  // register accesses
  task automatic transfer(bit [13:0] address, bit write, bit [31:0] wdata, output cp_request request);
    request = new();
    request.address = address;
    request.write = write;
    request.wdata = wdata;
    ahb_queue.push_back(request);
    while (!request.done) @(clk_edge);
    if (request.error) fail("ahb_hresp", $sformatf("%s of %04h got an ERROR response (interface manual, AHB-Lite slave)", write ? "write" : "read", address));
  endtask

  task automatic reg_write(bit [13:0] address, bit [31:0] data);
    cp_request request;
    transfer(address, 1, data, request);
  endtask

  task automatic reg_read(bit [13:0] address, output bit [31:0] data);
    cp_request request;
    transfer(address, 0, 0, request);
    data = request.rdata;
  endtask

  function automatic bit [13:0] ring_register(int r, bit [13:0] field);
    return field + 14'(32 * r);
  endfunction

  // both resets fall after time 0, so that the synchronizers see an edge from any start state
  task automatic power_up();
    #0.1;
    rst_n_drive = 0;
    hresetn_drive = 0;
    wait_cycles(20);
    #0.2 hresetn_drive = 1;
    wait_cycles(3);
    #0.3 rst_n_drive = 1;
    wait_cycles(300);
  endtask

  // core reset between cases; the port models are reset with the core
  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    case_misses = 0;
    watching = 0;
    #(clk_period * random.range(5, 95) / 100.0);
    rst_n_drive = 0;
    wait_cycles(20);
    #(clk_period * random.range(5, 45) / 100.0);
    rst_n_drive = 1;
    scoreboard = new();
    enables = 0;
    memory.delete();
    wait_cycles(300);
    watching = 1;
  endtask

  task automatic ring_program(int r, longint base_line, int size);
    cp_ring ring = scoreboard.rings[r];
    longint address = base_line << 5;
    reg_write(ring_register(r, RING_BASE), address[31:0]);
    reg_write(ring_register(r, RING_BASEH), {24'h0, address[39:32]});
    reg_write(ring_register(r, RING_SIZE), size);
    reg_write(ring_register(r, RING_WPTR), 0);
    ring.base_line = base_line;
    ring.lines = longint'(1) << size;
    ring.fill = 0;
  endtask

  // a set enable restarts the fetch sequence from line 0; a cleared one cuts the context once the write has completed
  task automatic set_enables(bit [3:0] value);
    cp_request request;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (value[k] && !enables[k]) begin
        cp_ring ring = scoreboard.rings[k];
        ring.next_line = 0;
        ring.published = 0;
        ring.fetched = 0;
        ring.fill = 0;
        ring.allowed_until = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    for (int k = 0; k < CONTEXTS; k++) if (!value[k] && enables[k]) scoreboard.cut(k);
    transfer(CP_CTRL, 1, {28'h0, value}, request);
    if (trace) $display("trace %0d CP_CTRL %h done", cycle, value);
    for (int k = 0; k < CONTEXTS; k++) if (!value[k] && enables[k]) scoreboard.cut_done(k, request.done_cycle);
    enables = value;
  endtask

  // memory lines of a stream laid into ring r from its fill position
  function automatic void stream_lines(int r, cp_stream stream, output longint lines[$]);
    cp_ring ring = scoreboard.rings[r];
    lines.delete();
    for (int i = 0; i < stream.size(); i++) lines.push_back(ring.base_line + (ring.fill + i / 8) % ring.lines);
  endfunction

  function automatic void expect_stream(int r, cp_stream stream);
    longint lines[$];
    stream.pad();
    stream_lines(r, stream, lines);
    scoreboard.expect_words(r, stream.words, lines);
  endfunction

  function automatic void store_lines(int r, cp_stream stream, int first, int count);
    cp_ring ring = scoreboard.rings[r];
    for (int n = first; n < first + count; n++) begin
      bit [255:0] line = '0;
      for (int i = 0; i < 8; i++) line[32 * i +: 32] = stream.words[8 * n + i];
      memory[ring.base_line + ring.fill % ring.lines] = line;
      ring.fill++;
    end
  endfunction

  task automatic doorbell(int r, longint lines = -1);
    cp_ring ring = scoreboard.rings[r];
    if (lines < 0) lines = ring.fill;
    ring.published = lines;
    reg_write(ring_register(r, RING_WPTR), 32'(lines % ring.lines));
  endtask

  task automatic ring_push(int r, cp_stream stream);
    expect_stream(r, stream);
    store_lines(r, stream, 0, stream.size() / 8);
    doorbell(r);
  endtask

  // a stream longer than the ring goes in as the read pointer frees lines
  task automatic ring_push_paced(int r, cp_stream stream, int limit);
    cp_ring ring = scoreboard.rings[r];
    int total;
    int line = 0;
    longint start = cycle;
    expect_stream(r, stream);
    total = stream.size() / 8;
    while (line < total && case_errors == 0) begin
      bit [31:0] rptr;
      int used;
      int room;
      int chunk;
      reg_read(ring_register(r, RING_RPTR), rptr);
      if (trace) $display("trace %0d RING_RPTR %0d reads %0d, %0d lines stored", cycle, r, rptr, ring.fill);
      used = int'(((ring.fill - longint'(rptr)) % ring.lines + ring.lines) % ring.lines);
      if (rptr >= ring.lines || used > ring.fill) begin
        fail("RING_RPTR", $sformatf("ring %0d reads %0d with %0d lines written since its enable was set, in a ring of %0d lines (interface manual, Ring registers)",
                                    r, rptr, ring.fill, ring.lines));
        return;
      end
      room = int'(ring.lines) - 1 - used;
      chunk = random.range(1, 8);
      if (room > chunk) room = chunk;
      if (room > total - line) room = total - line;
      if (room <= 0) begin
        if (cycle - start > limit) begin
          fail("RING_RPTR", $sformatf("ring %0d read pointer stayed at %0d for %0d cycles with %0d lines published%s", r, rptr, limit, used, scoreboard.heads()));
          return;
        end
        wait_cycles(20);
        continue;
      end
      store_lines(r, stream, line, room);
      doorbell(r);
      line += room;
    end
  endtask

  // wait for every expected item, then make sure that nothing more arrives
  task automatic drain(int limit, int quiet = 300);
    longint start = cycle;
    while (scoreboard.pending() > 0 && case_errors == 0) begin
      @(clk_edge);
      if (cycle - start > limit) begin
        fail("rb_valid/me_valid", $sformatf("expected output did not arrive within %0d cycles%s", limit, scoreboard.heads()));
        return;
      end
    end
    wait_cycles(quiet);
    foreach (scoreboard.contexts[k]) begin
      if (scoreboard.cut_open(scoreboard.contexts[k]))
        fail("me_valid", $sformatf("the micro-engine packet that the disable of context %0d cut was never closed (interface manual, CP_CTRL)", k));
    end
  endtask

  // wait until the output has been still for a while
  task automatic settle(int quiet, int limit);
    longint start = cycle;
    longint last = cycle;
    longint taken = -1;
    while (cycle - last < quiet) begin
      longint now_taken = 0;
      foreach (scoreboard.contexts[k]) now_taken += scoreboard.contexts[k].taken;
      if (now_taken != taken) begin
        taken = now_taken;
        last = cycle;
      end
      if (cycle - start > limit) return;
      @(clk_edge);
    end
  endtask

  // short packets of every kind, writes at addresses from region
  function automatic void short_packets(cp_stream stream, int count, bit [15:0] region);
    repeat (count) begin
      case (random.range(0, 11))
        0, 1, 2, 3, 4: stream.engine(random.range(0, 2));
        5: stream.engine(random.range(6, 30));
        6, 7: stream.type0(region + 16'(random.range(0, 255)), random.range(1, 6));
        8: stream.range_write(OP_SET_CTX, 16'(random.range(0, 900)), random.range(0, 5));
        9: stream.range_write(OP_SET_UCFG, 16'(random.range(0, 200)), random.range(1, 3));
        10: stream.nop(random.range(0, 3));
        default: stream.filler(random.range(1, 3));
      endcase
    end
  endfunction

  // rings of different contexts differ in line bits 29 to 27; a ring may start anywhere in a 4-line block
  function automatic longint ring_line(int r);
    return {5'(random.word()), 3'(r), 27'(random.word() & 32'h07FF_F000)} + longint'(random.range(0, 7));
  endfunction

  function automatic void port_defaults();
    axi_latency_min = 4;
    axi_latency_max = 60;
    axi_gap_percent = 10;
    axi_arready_percent = 80;
    credit_delay_min = 1;
    credit_delay_max = 12;
    engine_ready_percent = 85;
    engine_stall_until = 0;
  endfunction

endpackage
