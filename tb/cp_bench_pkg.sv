`timescale 1ns/1ps

package cp_bench_pkg;
  import cp_model_pkg::*;
  import cp_stimulus_pkg::*;

  function automatic void track_clear(bit running);
    if (!running) model.clear_state = 0;
    else if (cycle - release_cycle < 240) model.clear_state = 0;
    else if (cycle - release_cycle < 300) model.clear_state = 2;
    else model.clear_state = 1;
  endfunction

  // packets of one context between two context switches on the micro-engine port
  class cp_run;
    int ctx;
    longint first;
    longint last;
    longint settled;
    int packets;
  endclass

  typedef cp_run cp_run_list[$];

  class cp_bench;
    cp_random random;
    longint ring_fill[CONTEXTS];
    longint region_next;
    longint value_next;
    cp_ahb_request ahb_dummy;
    bit status_strict;
    int wait_after[CONTEXTS][$];

    function new(longint seed);
      random = new(seed);
      region_next = {5'(random.word()), 3'd6, random.word() & 32'hEFF0_0000};
      value_next = {5'(random.word()), 3'd7, random.word() & 32'hEFF0_0000};
      for (int k = 0; k < CONTEXTS; k++) ring_fill[k] = 0;
    endfunction

    // resets
    task assert_core_reset();
      rst_n_drive = 0;
      model.core_reset();
      for (int k = 0; k < CONTEXTS; k++) ring_fill[k] = 0;
    endtask

    task core_reset(int cycles = 16);
      #(clk_period * random.range(5, 95) / 100.0);
      assert_core_reset();
      repeat (cycles) @(clk_edge);
      #(clk_period * random.range(5, 45) / 100.0);
      rst_n_drive = 1;
    endtask

    task fabric_reset(int cycles = 4);
      #(hclk_period * random.range(5, 95) / 100.0);
      hresetn_drive = 0;
      repeat (cycles) @(hclk_edge);
      #(hclk_period * random.range(5, 45) / 100.0);
      hresetn_drive = 1;
      repeat (2) @(hclk_edge);
    endtask

    task both_resets();
      #(clk_period * random.range(5, 95) / 100.0);
      assert_core_reset();
      hresetn_drive = 0;
      fork
        begin
          repeat (16) @(clk_edge);
          #(clk_period * random.range(5, 45) / 100.0);
          rst_n_drive = 1;
        end
        begin
          repeat (4) @(hclk_edge);
          #(hclk_period * random.range(5, 45) / 100.0);
          hresetn_drive = 1;
          repeat (2) @(hclk_edge);
        end
      join
    endtask

    task wait_cycles(int count);
      repeat (count) @(clk_edge);
    endtask

    // both resets fall after time 0, so that the reset synchronizers see an edge from any start state
    task start();
      #0.1;
      rst_n_drive = 0;
      hresetn_drive = 0;
      model.core_reset();
      repeat (20) @(clk_edge);
      #0.2 hresetn_drive = 1;
      repeat (3) @(clk_edge);
      #0.3 rst_n_drive = 1;
      wait_cycles(300);
      check_ring_count();
    endtask

    // the last compute ring must be built and the next one not
    task check_ring_count();
      bit [31:0] size;
      transfer(ring_register(CONTEXTS - 1, RING_SIZE), 0, 0, 3'd2, 0, ahb_dummy);
      size = ahb_dummy.rdata;
      if (size != 3) fail("ahb_hrdata", $sformatf("RING_SIZE of ring %0d reads %0d, expected 3: the design does not have %0d compute rings as the bench does",
                                                  CONTEXTS - 1, size, NUM_COMPUTE));
      if (CONTEXTS < 4) reg_check(ring_register(CONTEXTS, RING_SIZE));
    endtask

    // register accesses
    task transfer(bit [13:0] address, bit write, bit [31:0] wdata, bit [2:0] size, int kind, output cp_ahb_request request,
                  input bit wait_done = 1);
      request = new();
      request.address = address;
      request.write = write;
      request.wdata = wdata;
      request.size = size;
      request.kind = kind;
      knobs.ahb_queue.push_back(request);
      if (wait_done) finish_transfer(request);
    endtask

    task finish_transfer(cp_ahb_request request);
      int spent = 0;
      while (!request.done) begin
        @(hclk_edge);
        spent++;
        if (spent > 3000) begin
          fail("ahb_hreadyout", $sformatf("transfer to %04h did not finish in 3000 hclk cycles (interface manual, AHB-Lite slave)", request.address));
          return;
        end
      end
    endtask

    function string response_name(bit error);
      string name = "OKAY";
      if (error) name = "ERROR";
      return name;
    endfunction

    function bit core_register(bit [13:0] address);
      if (address <= CP_TEST && address[1:0] == 0) return 1;
      if (address >= RING_BASE && address < RING_BASE + 14'(32 * CONTEXTS) && (address - RING_BASE) % 32 <= 16) return 1;
      return 0;
    endfunction

    task reg_write(bit [13:0] address, bit [31:0] data);
      cp_ahb_request request;
      bit expect_error = model.write(address, data);
      transfer(address, 1, data, 3'd2, 0, request);
      if (request.dropped) return;
      if (request.error != expect_error)
        fail("ahb_hresp", $sformatf("write of %08h to %04h: response %s, expected %s (interface manual, Registers)", data, address,
                                    response_name(request.error), response_name(expect_error)));
      if (!request.error && core_register(address) && request.waits == 0)
        fail("ahb_hreadyout", $sformatf("write to core register %04h finished without a wait state (interface manual, AHB-Lite slave)", address));
    endtask

    function void check_read(cp_ahb_request request);
      bit [31:0] data;
      bit [31:0] care;
      bit other_valid;
      bit [31:0] other;
      bit failed;
      bit [13:0] address = request.address;
      if (request.dropped) return;
      if (address >= 14'h2000 && address < 14'h3800) begin
        bit [31:0] values[$];
        bit bads[$];
        bit good = 0;
        model.shadow_candidates(address, request.accepted_clk, request.done_clk, values, bads);
        foreach (values[i]) if (values[i] == request.rdata && bads[i] == request.error) good = 1;
        if (!good)
          fail("ahb_hrdata",
               $sformatf("shadow read at %04h returned %08h with %s, expected %08h with %s (interface manual, Shadow window)", address,
                         request.rdata, response_name(request.error), values[values.size() - 1], response_name(bads[bads.size() - 1])));
        model.read_done(address, request.error);
        return;
      end
      model.clear_state = (request.done_clk - release_cycle < 240) ? 0 : (request.accepted_clk - release_cycle > 300) ? 1 : 2;
      model.read(address, data, care, other_valid, other, failed);
      track_clear(rst_n_drive === 1'b1);

      // the model is ahead of the core: a context that it has halted or drained may still be running there
      if (address == CP_STATUS && !status_strict) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          if (!model.contexts[k].enabled && !model.contexts[k].cut_ok) continue;
          if (data[k]) care[k] = 0;
          if (data[8 + k]) care[8 + k] = 0;
        end
      end
      if (request.error != failed) begin
        fail("ahb_hresp", $sformatf("read of %04h: response %s, expected %s (interface manual, Registers)", address,
                                    response_name(request.error), response_name(failed)));
        return;
      end
      if (((request.rdata ^ data) & care) != 0 && !(other_valid && request.rdata == other))
        fail("ahb_hrdata", $sformatf("read of %04h returned %08h, expected %08h (interface manual, Registers)", address, request.rdata, data));

      // output that has still not left after the read was answered was waiting while the core sampled the status
      if (address == CP_STATUS && !request.error) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          cp_context c = model.contexts[k];
          if (c.enabled && !c.halted && c.expected.size() > 0 && request.rdata[8 + k])
            fail("ahb_hrdata", $sformatf("CP_STATUS.IDLE of context %0d is 1 while it still owes %s (interface manual, CP_STATUS)", k, model.head(k)));
        end
      end
      if (!request.error && core_register(address) && request.waits == 0)
        fail("ahb_hreadyout", $sformatf("read of core register %04h finished without a wait state (interface manual, AHB-Lite slave)", address));
    endfunction

    task reg_read(bit [13:0] address, output bit [31:0] data);
      cp_ahb_request request;
      transfer(address, 0, 0, 3'd2, 0, request);
      data = request.rdata;
      check_read(request);
    endtask

    task reg_check(bit [13:0] address);
      bit [31:0] data;
      reg_read(address, data);
    endtask

    // read until the core answers OKAY, for accesses right after a core reset
    task reg_read_settled(bit [13:0] address, output bit [31:0] data);
      cp_ahb_request request;
      for (int attempt = 0; attempt < 400; attempt++) begin
        transfer(address, 0, 0, 3'd2, 0, request);
        if (!request.error || (address >= 14'h2000 && cycle - release_cycle > 40)) break;
      end
      data = request.rdata;
      check_read(request);
    endtask

    function bit [13:0] ring_register(int r, bit [13:0] field);
      return RING_BASE + 14'(32 * r) + (field - RING_BASE);
    endfunction

    task check_registers();
      reg_check(CP_CTRL);
      reg_check(CP_STATUS);
      reg_check(CP_ERROR);
      reg_check(CP_ERROR_INFO);
      reg_check(CP_ERROR_ADDR);
      reg_check(CP_ERROR_ADDRH);
      reg_check(CP_CREDIT_DROPS);
      reg_check(CP_TEST);
      for (int r = 0; r < 4; r++) begin
        reg_check(ring_register(r, RING_BASE));
        reg_check(ring_register(r, RING_BASEH));
        reg_check(ring_register(r, RING_SIZE));
        reg_check(ring_register(r, RING_WPTR));
        reg_check(ring_register(r, RING_RPTR));
      end
    endtask

    // wait until the idle bits agree, then compare the state registers
    task check_state();
      bit [31:0] expected = model.status();
      for (int attempt = 0; attempt < 50; attempt++) begin
        cp_ahb_request request;
        transfer(CP_STATUS, 0, 0, 3'd2, 0, request);
        if (request.rdata[11:0] == expected[11:0]) break;
        wait_cycles(40);
      end
      status_strict = 1;
      check_registers();
      status_strict = 0;
    endtask

    // rings and memory
    task ring_setup(int r, longint base, int size);
      reg_write(ring_register(r, RING_BASE), base[31:0]);
      reg_write(ring_register(r, RING_BASEH), {24'h0, base[39:32]});
      reg_write(ring_register(r, RING_SIZE), size);
      reg_write(ring_register(r, RING_WPTR), 0);
      ring_fill[r] = 0;
    endtask

    task set_enable(int r, bit on);
      bit [31:0] value = model.ctrl;
      value[r] = on;
      reg_write(CP_CTRL, value);
    endtask

    function void ring_store(int r, cp_stream stream);
      longint base = model.ring_address(r);
      longint lines = longint'(1) << model.ring_size[r];
      stream.pad();
      for (int i = 0; i < stream.size(); i++) begin
        longint line = (ring_fill[r] + i / 8) % lines;
        model.memory.write_dword(base + 32 * line + 4 * (i % 8), stream.words[i]);
      end
      ring_fill[r] += stream.size() / 8;
    endfunction

    task doorbell(int r);
      reg_write(ring_register(r, RING_WPTR), 32'(ring_fill[r] % (longint'(1) << model.ring_size[r])));
    endtask

    task ring_push(int r, cp_stream stream);
      ring_store(r, stream);
      doorbell(r);
    endtask

    // a ring of few lines: write at most as many lines as the read pointer has freed
    task ring_push_paced(int r, cp_stream stream);
      int lines_total;
      int line = 0;
      longint size = longint'(1) << model.ring_size[r];
      stream.pad();
      lines_total = stream.size() / 8;
      while (line < lines_total) begin
        bit [31:0] rptr;
        int used;
        int room;
        cp_stream chunk = new(random);
        transfer(ring_register(r, RING_RPTR), 0, 0, 3'd2, 0, ahb_dummy);
        rptr = ahb_dummy.rdata;
        used = int'((ring_fill[r] - rptr) % size);
        room = int'(size) - 1 - used;
        begin
          int chunk_lines = random.range(1, 4);
          if (room > chunk_lines) room = chunk_lines;
        end
        if (room > lines_total - line) room = lines_total - line;
        if (room <= 0) begin
          wait_cycles(20);
          continue;
        end
        for (int i = 0; i < 8 * room; i++) chunk.words.push_back(stream.words[8 * line + i]);
        ring_store(r, chunk);
        doorbell(r);
        line += room;
      end
    endtask

    function longint allocate(int dwords);
      longint address = (region_next & ~longint'(31)) + 32 * random.range(0, 3);
      region_next = ((address + 4 * dwords + 31) & ~longint'(31)) + 32 * random.range(1, 6);
      return address;
    endfunction

    function void store(longint address, cp_stream stream);
      int i;
      for (i = 0; i < stream.size(); i++) model.memory.write_dword(address + 4 * i, stream.words[i]);
      for (; i % 8 != 0; i++) model.memory.write_dword(address + 4 * i, random.word());
    endfunction

    // a predicate operand that compares as asked
    function void operand(bit want, bit wide, output longint address, output bit [63:0] mask, output bit [63:0] reference);
      bit [63:0] value = {random.word(), random.word()};
      address = value_next + 8 * random.range(0, 3);
      value_next += 64 * random.range(1, 3);
      model.memory.write_dword(address, value[31:0]);
      model.memory.write_dword(address + 4, value[63:32]);
      mask = {random.word(), random.word()} | 64'h0000_0001_0000_0001;
      reference = value ^ ({random.word(), random.word()} & ~mask);
      if (!wide) reference[63:32] = random.word();
      if (!want) begin
        if (wide && random.chance(60)) reference[32] = !reference[32];
        else reference[0] = !reference[0];
      end
    endfunction

    function bit [15:0] register_address();
      int pick = random.range(0, 9);
      if (pick < 4) return 16'hA000 + 16'(random.range(0, 16'h3FF));
      if (pick < 6) return 16'h2C00 + 16'(random.range(0, 16'hFF));
      if (pick < 8) return 16'hC000 + 16'(random.range(0, 16'hFF));
      if (pick < 9) return 16'(random.range(16'h1000, 16'h1FFF));
      return 16'(random.range(16'hFFF0, 16'hFFFF));
    endfunction

    function void range_packet(cp_stream stream, int writes);
      int pick = random.range(0, 2);
      bit [7:0] opcode = (pick == 0) ? OP_SET_CTX : (pick == 1) ? OP_SET_SH : OP_SET_UCFG;
      int span = (pick == 0) ? 16'h400 : 16'h100;
      bit [15:0] offset = random.chance(90) ? 16'(random.range(0, span - 1)) : 16'(random.range(0, 16'hFFFF));
      stream.range_write(opcode, offset, writes, random.chance(5));
    endfunction

    // a mix of every packet that does not stop the context
    function void random_packets(cp_stream stream, int context_id, int level, int count, int weight_ib = 6, bit short_only = 0);
      for (int n = 0; n < count; n++) begin
        int pick = random.range(0, 99);
        if (short_only) pick = random.chance(90) ? 0 : 45;
        if (pick < 32) stream.engine(random.range(0, 6), random.chance(6));
        else if (pick < 40) stream.engine(random.range(7, 70), random.chance(4));
        else if (pick < 50) stream.type0(register_address(), random.range(1, 40));
        else if (pick < 52) begin
          bit [15:0] address = register_address();
          stream.type0(address, 1);
          stream.type0(address + 16'(4 * random.range(0, 3)), random.range(1, 2));
        end
        else if (pick < 62) range_packet(stream, random.range(0, 24));
        else if (pick < 66) stream.nop(random.range(0, 10));
        else if (pick < 71) stream.filler(random.range(1, 9));
        else if (pick < 78) begin
          longint address;
          bit [63:0] mask;
          bit [63:0] reference;
          bit wide = random.chance(50);
          operand(random.chance(50), wide, address, mask, reference);
          stream.set_pred(address, wide, mask, reference);
        end else if (pick < 85) begin
          longint address;
          bit [63:0] mask;
          bit [63:0] reference;
          bit wide = random.chance(50);
          cp_stream skipped = new(random);
          random_packets(skipped, context_id, 3, random.range(1, 3), 0);
          operand(random.chance(50), wide, address, mask, reference);
          stream.cond_exec(address, wide, mask, reference, skipped.size());
          stream.append(skipped);
        end else if (pick < 85 + weight_ib && context_id == 0 && level < 2) begin
          longint address;
          int dwords;
          make_ib(level + 1, random.range(0, 10), address, dwords);
          stream.ib(address, dwords, random.chance(5));
        end else stream.engine(random.range(0, 2));
      end
    endfunction

    function void make_ib(int level, int packets, output longint address, output int dwords);
      cp_stream body = new(random);
      random_packets(body, 0, level, packets);
      dwords = body.size();
      address = allocate(dwords);
      store(address, body);
    endfunction

    // settle: expected output drained, then a quiet spell on both ports
    task wait_quiet(int limit = 40000);
      longint begin_cycle = cycle;
      string problem;
      while (model.pending(0) > 0) begin
        @(clk_edge);
        if (cycle - begin_cycle > limit) begin
          string heads = "";
          for (int k = 0; k < CONTEXTS; k++) heads = {heads, $sformatf("; context %0d: %0d left, next %s", k, model.contexts[k].expected.size(), model.head(k))};
          fail("rb_valid/me_valid", $sformatf("expected output did not arrive within %0d cycles%s", limit, heads));
          return;
        end
      end
      while (cycle - knobs.last_activity < 64 && cycle - begin_cycle < limit + 2000) @(clk_edge);
      problem = model.settle_cut();
      if (problem != "") fail("me_valid", {problem, " (interface manual, CP_CTRL)"});
      if (model.pending(1) > 0) fail("rb_valid/me_valid", $sformatf("%0d expected items never arrived; context 0 next %s", model.pending(1), model.head(0)));
    endtask

    task check_shadows(int count);
      int keys[$];
      foreach (model.shadow[address]) keys.push_back(address);
      for (int i = 0; i < count && keys.size() > 0; i++) begin
        int address = keys[random.range(0, keys.size() - 1)];
        bit [13:0] window = (address >= 16'hC000) ? 14'h3400 + 14'(4 * (address - 16'hC000)) :
                            (address >= 16'hA000) ? 14'h2000 + 14'(4 * (address - 16'hA000)) : 14'h3000 + 14'(4 * (address - 16'h2C00));
        reg_check(window);
      end
    endtask

    function bit [13:0] window_of(bit [15:0] address);
      if (address >= 16'hC000) return 14'h3400 + 14'(4 * (address - 16'hC000));
      if (address >= 16'hA000) return 14'h2000 + 14'(4 * (address - 16'hA000));
      return 14'h3000 + 14'(4 * (address - 16'h2C00));
    endfunction

    // default knobs of every component
    task knobs_default();
      knobs.axi_latency_min = 4;
      knobs.axi_latency_max = 40;
      knobs.axi_predicate_latency = 0;
      knobs.axi_gap_percent = 10;
      knobs.axi_pace = 0;
      knobs.axi_arready_percent = 80;
      knobs.axi_interleave = 1;
      knobs.axi_stall = 0;
      knobs.axi_idle_noise = 1;
      for (int i = 0; i < 8; i++) knobs.axi_stream_latency[i] = 0;
      knobs.spine_delay = 3;
      knobs.spine_delay_max = 12;
      knobs.spine_starve = 0;
      knobs.engine_ready_percent = 85;
      knobs.engine_stall_every = 0;
      knobs.engine_stall_length = 0;
      knobs.ahb_noise = 1;
    endtask

    // every compute ring after the first takes the last size; rings, buffers and predicate values differ in bits
    // 34 to 32, and the other address bits are drawn
    task setup_rings(int size0 = 12, int size1 = 11, int size_rest = 11);
      for (int r = 0; r < CONTEXTS; r++) begin
        longint base = {5'(random.word()), 3'(r), random.word() & 32'hFEFF_FFE0};
        ring_setup(r, base, (r == 0) ? size0 : (r == 1) ? size1 : size_rest);
      end
    endtask

    task enable_all();
      reg_write(CP_CTRL, (32'd1 << CONTEXTS) - 1);
    endtask

    // figures
    function real header_rate(int phase, output int counted);
      cp_record log = model.record(phase);
      longint starts[$];
      counted = 0;
      for (int i = 0; i < log.beat_cycles.size(); i++) if (log.beat_sop[i]) starts.push_back(log.beat_cycles[i]);
      if (starts.size() < 80) return 0.0;
      counted = starts.size() - 64;
      return real'(counted) / real'(starts[starts.size() - 33] - starts[32] + 1);
    endfunction

    function real payload_rate(int phase);
      cp_record log = model.record(phase);
      int last = log.beat_cycles.size() - 1;
      longint dwords = 0;
      if (last < 3) return 0.0;
      for (int i = 1; i < last; i++) dwords += log.beat_dwords[i];
      return real'(dwords) / real'(log.beat_cycles[last - 1] - log.beat_cycles[1] + 1);
    endfunction

    function real regwrite_rate(int phase);
      cp_record log = model.record(phase);
      longint first;
      longint last;
      int counted_writes = 0;
      if (log.write_cycles.size() < 64) return 0.0;
      first = log.write_cycles[0] + 16;
      last = log.write_cycles[log.write_cycles.size() - 1] - 16;
      foreach (log.write_cycles[i]) if (log.write_cycles[i] >= first && log.write_cycles[i] <= last) counted_writes++;
      return real'(counted_writes) / real'(last - first + 1);
    endfunction

    // context switches seen on the micro-engine port: count and the cycles lost at each
    function void switch_cost(int phase, output int switches, output real average, output longint worst);
      cp_record log = model.record(phase);
      longint previous = -1;
      int previous_ctx = -1;
      longint total = 0;
      switches = 0;
      worst = 0;
      average = 0.0;
      foreach (log.beat_cycles[i]) begin
        if (!log.beat_sop[i]) continue;
        if (previous_ctx >= 0 && log.beat_ctx[i] != previous_ctx) begin
          longint lost = log.beat_cycles[i] - previous - 1;
          switches++;
          total += lost;
          if (lost > worst) worst = lost;
        end
        previous = log.beat_cycles[i];
        previous_ctx = log.beat_ctx[i];
      end
      if (switches > 0) average = real'(total) / real'(switches);
    endfunction

    // switches after a context has held the grant for a whole quantum, where the next context has been waiting with data
    function void quantum_switches(int phase, output int switches, output longint worst);
      cp_record log = model.record(phase);
      longint previous = -1;
      longint run_start = -1;
      int previous_ctx = -1;
      switches = 0;
      worst = 0;
      foreach (log.beat_cycles[i]) begin
        if (!log.beat_sop[i]) continue;
        if (log.beat_ctx[i] != previous_ctx) begin
          if (previous_ctx >= 0 && previous - run_start >= 240) begin
            switches++;
            if (log.beat_cycles[i] - previous - 1 > worst) worst = log.beat_cycles[i] - previous - 1;
          end
          run_start = log.beat_cycles[i];
        end
        previous = log.beat_cycles[i];
        previous_ctx = log.beat_ctx[i];
      end
    endfunction

    // the longest gap between packets of one context while every context still has packets
    function longint longest_wait(int phase);
      cp_record log = model.record(phase);
      longint last_seen[CONTEXTS];
      longint end_of_busy = -1;
      longint worst = 0;
      for (int k = 0; k < CONTEXTS; k++) last_seen[k] = -1;
      foreach (log.beat_cycles[i]) if (log.beat_sop[i]) last_seen[log.beat_ctx[i]] = log.beat_cycles[i];
      foreach (last_seen[k]) if (end_of_busy < 0 || last_seen[k] < end_of_busy) end_of_busy = last_seen[k];
      for (int k = 0; k < CONTEXTS; k++) last_seen[k] = -1;
      foreach (log.beat_cycles[i]) begin
        int k = log.beat_ctx[i];
        if (!log.beat_sop[i] || log.beat_cycles[i] > end_of_busy) continue;
        if (last_seen[k] >= 0 && log.beat_cycles[i] - last_seen[k] > worst) worst = log.beat_cycles[i] - last_seen[k];
        last_seen[k] = log.beat_cycles[i];
      end
      return worst;
    endfunction

    // runs of packets between context switches
    function cp_run_list context_runs(int phase);
      cp_record log = model.record(phase);
      cp_run_list runs;
      cp_run run;
      foreach (log.beat_cycles[i]) begin
        if (!log.beat_sop[i]) continue;
        if (run == null || log.beat_ctx[i] != run.ctx) begin
          run = new();
          run.ctx = log.beat_ctx[i];
          run.first = log.beat_cycles[i];
          runs.push_back(run);
        end
        if (run.packets < 8) run.settled = log.beat_cycles[i];
        run.last = log.beat_cycles[i];
        run.packets++;
      end
      return runs;
    endfunction

    // a round after the first whole quantum, when every queue has filled
    function int steady_run(cp_run_list runs);
      foreach (runs[i]) if (runs[i].last - runs[i].first >= 240) return i + CONTEXTS;
      return runs.size();
    endfunction

    // Cycles without a header from the last packet of one context to the eighth of the next, which covers the wait for
    // the second line of the new stream. A switch is taken as one at a wait when the context left stopped just before a
    // call or a SET_PRED, and the last run of each context is left out, because its stream ends there.
    function void switch_figures(cp_run_list runs, bit at_quantum, output int switches, output longint least, output real average,
                                 output longint most);
      int seen[CONTEXTS];
      int final_run[CONTEXTS];
      int start = steady_run(runs);
      longint total = 0;
      switches = 0;
      least = 0;
      most = 0;
      average = 0.0;
      for (int k = 0; k < CONTEXTS; k++) seen[k] = 0;
      foreach (runs[i]) final_run[runs[i].ctx] = i;
      for (int i = 0; i + 1 < runs.size(); i++) begin
        int k = runs[i].ctx;
        bit waited = 0;
        longint lost = runs[i + 1].settled - runs[i].last - 8;
        seen[k] += runs[i].packets;
        foreach (wait_after[k][j]) if (wait_after[k][j] == seen[k]) waited = 1;
        if (i < start || i == final_run[k] || runs[i + 1].packets < 8) continue;
        if (at_quantum ? (waited || runs[i].last - runs[i].first < 240) : !waited) continue;
        if ($test$plusargs("trace")) $display("trace switch from context %0d to %0d after cycle %0d: %0d cycles without a header", k,
                                              runs[i + 1].ctx, runs[i].last, lost);
        if (switches == 0 || lost < least) least = lost;
        if (lost > most) most = lost;
        total += lost;
        switches++;
      end
      if (switches > 0) average = real'(total) / real'(switches);
    endfunction

    // headers per cycle from the steady runs until the first context runs out
    function real busy_header_rate(cp_run_list runs, output int counted);
      longint finish[CONTEXTS];
      longint stop = -1;
      longint start;
      int first = steady_run(runs);
      counted = 0;
      if (first >= runs.size()) return 0.0;
      for (int k = 0; k < CONTEXTS; k++) finish[k] = -1;
      foreach (runs[i]) finish[runs[i].ctx] = runs[i].last;
      foreach (finish[k]) if (stop < 0 || finish[k] < stop) stop = finish[k];
      start = runs[first].first;
      if (stop <= start) return 0.0;
      foreach (runs[i]) if (runs[i].first >= start && runs[i].last <= stop) counted += runs[i].packets;
      return real'(counted) / real'(stop - start + 1);
    endfunction

    // payload rate inside the longest packet of a phase
    function real longest_packet_rate(int phase);
      cp_record log = model.record(phase);
      int first = 0;
      int length = 0;
      int start = 0;
      longint dwords = 0;
      foreach (log.beat_cycles[i]) begin
        if (log.beat_sop[i]) start = i;
        if (i - start + 1 > length) begin
          first = start;
          length = i - start + 1;
        end
      end
      if (length < 4) return 0.0;
      for (int i = first + 1; i < first + length - 1; i++) dwords += log.beat_dwords[i];
      return real'(dwords) / real'(log.beat_cycles[first + length - 2] - log.beat_cycles[first + 1] + 1);
    endfunction

    // padding that the parser takes in one cycle: a filler or a NOP up to the given dword of the line
    function void reach(cp_stream stream, int column);
      int gap = (column - stream.position() + 8) % 8;
      if (gap == 1) stream.filler();
      else if (gap >= 2) stream.nop(gap - 2);
    endfunction

    // register-write packets whose lines arrive while the parser waits; those whose header starts its line are measured,
    // the others are checked for order and content only
    function cp_stream latency_stream();
      cp_stream stream = new(random);
      reach(stream, 0);
      stream.type0(16'hA200, 40);
      reach(stream, 0);
      stream.type0(16'hA280, 64);
      reach(stream, 0);
      stream.range_write(OP_SET_CTX, 16'h2C0, 17);
      reach(stream, 0);
      stream.range_write(OP_SET_SH, 16'h40, 30);
      reach(stream, 0);
      stream.engine(0);
      stream.filler(6);
      stream.type0(16'hA300, 33);
      reach(stream, 0);
      stream.range_write(OP_SET_UCFG, 16'h90, 12);
      reach(stream, 0);
      stream.type0(16'hC0A0, 2);
      reach(stream, 0);
      stream.type0(16'h2C70, 1);
      reach(stream, 0);
      stream.engine(0);
      stream.filler(6);
      stream.range_write(OP_SET_CTX, 16'h3F0, 15);
      reach(stream, 0);
      stream.type0(16'h1234, 19);
      reach(stream, 0);
      for (int column = 1; column < 8; column++) begin
        reach(stream, column);
        if (column % 2) stream.type0(16'hA100 + 16'(8 * column), 12);
        else stream.range_write(OP_SET_UCFG, 16'(8 * column), 9);
        reach(stream, 0);
      end
      stream.filler(6);
      stream.type0(16'hA3C0, 9);
      reach(stream, 0);
      return stream;
    endfunction

    task test_workload();
      cp_stream stream;
      cp_stream second;
      int counted;
      real header;
      real payload;
      real lowest;
      real both;
      int switches;
      real average;
      longint worst;
      knobs.axi_latency_min = 12;
      knobs.axi_latency_max = 12;
      knobs.axi_gap_percent = 0;
      knobs.axi_arready_percent = 100;
      knobs.axi_idle_noise = 0;
      knobs.spine_delay = 6;
      knobs.spine_delay_max = 0;
      knobs.engine_ready_percent = 100;
      knobs.ahb_noise = 0;
      watchdog_us = 40;
      start();
      setup_rings(12, 11, 11);
      set_enable(0, 1);

      // back-to-back short packets
      stream = new(random);
      repeat (800) stream.engine(random.range(0, 2));
      model.phase = 1;
      ring_push(0, stream);
      wait_quiet();

      // one long micro-engine packet
      stream = new(random);
      stream.engine(1535);
      model.phase = 2;
      ring_push(0, stream);
      wait_quiet();

      // one long type-0 write in each shadowed range
      for (int i = 0; i < 3; i++) begin
        bit [15:0] starts[3] = '{16'hA100, 16'h2C00, 16'hC000};
        stream = new(random);
        stream.type0(starts[i], 256);
        model.phase = 3 + i;
        ring_push(0, stream);
        wait_quiet();
      end
      check_shadows(24);

      // two busy contexts
      set_enable(1, 1);
      stream = new(random);
      second = new(random);
      repeat (600) stream.engine(random.range(0, 2));
      repeat (600) second.engine(random.range(0, 2));
      model.phase = 6;
      ring_store(0, stream);
      ring_store(1, second);
      doorbell(0);
      doorbell(1);
      wait_quiet();

      // register writes whose lines arrive while the parser waits
      knobs.axi_pace = 6;
      model.phase = 7;
      model.latency_phase = 7;
      ring_push(0, latency_stream());
      wait_quiet();
      knobs.axi_pace = 0;

      // mixed traffic in every context
      model.phase = 8;
      knobs.engine_ready_percent = 95;
      enable_all();
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          stream = new(random);
          random_packets(stream, k, 0, 45);
          ring_store(k, stream);
        end
        for (int k = 0; k < CONTEXTS; k++) doorbell(k);
        wait_cycles(400);
      end
      wait_quiet();
      model.phase = 0;
      check_state();
      check_shadows(24);

      // the same bounds in both indirect levels and in the last compute ring
      begin
        int ring_latency = model.latency_max;
        int ring_latency_count = model.latency_count;
        real rate;
        cp_stream body;
        cp_stream outer;
        longint address;
        knobs.engine_ready_percent = 100;

        // short packets in the first level
        body = new(random);
        repeat (800) body.engine(random.range(0, 2));
        address = allocate(body.size());
        store(address, body);
        stream = new(random);
        stream.ib(address, body.size());
        model.phase = 21;
        ring_push(0, stream);
        wait_quiet();
        rate = header_rate(21, counted);
        $display("first indirect level: header_rate %.4f (%0d packets counted)", rate, counted);
        if (rate < 1.0) fail("me_sop", $sformatf("header_rate %.4f in the first indirect level, expected at least 1.0 (specification, Rates and latency)", rate));

        // one long packet in the second level
        body = new(random);
        body.engine(1535);
        address = allocate(body.size());
        store(address, body);
        outer = new(random);
        outer.engine(0);
        outer.ib(address, body.size());
        outer.engine(0);
        address = allocate(outer.size());
        store(address, outer);
        stream = new(random);
        stream.ib(address, outer.size());
        model.phase = 22;
        ring_push(0, stream);
        wait_quiet();
        rate = payload_rate(22);
        $display("second indirect level: payload_rate %.4f", rate);
        if (rate < 4.0) fail("me_dwords", $sformatf("payload_rate %.4f in the second indirect level, expected at least 4.0 (specification, Rates and latency)", rate));

        // short packets in the last compute ring
        stream = new(random);
        repeat (800) stream.engine(random.range(0, 2));
        model.phase = 23;
        ring_push(CONTEXTS - 1, stream);
        wait_quiet();
        rate = header_rate(23, counted);
        $display("context %0d: header_rate %.4f (%0d packets counted)", CONTEXTS - 1, rate, counted);
        if (rate < 1.0) fail("me_sop", $sformatf("header_rate %.4f in context %0d, expected at least 1.0 (specification, Rates and latency)", rate, CONTEXTS - 1));

        // register writes in the first level whose lines arrive while the parser waits; printed only, because the
        // ports cannot show when a line of a buffer that has just been called is read
        body = latency_stream();
        address = allocate(body.size());
        store(address, body);
        stream = new(random);
        stream.ib(address, body.size());
        model.latency_max = 0;
        model.latency_count = 0;
        model.latency_phase = 24;
        model.phase = 24;
        knobs.axi_pace = 6;
        ring_push(0, stream);
        wait_quiet();
        knobs.axi_pace = 0;
        $display("first indirect level: regbus_latency_cycles %0d (%0d writes measured)", model.latency_max, model.latency_count);
        model.latency_max = ring_latency;
        model.latency_count = ring_latency_count;
        model.phase = 0;
      end

      header = header_rate(1, counted);
      payload = payload_rate(2);
      lowest = regwrite_rate(3);
      for (int i = 4; i <= 5; i++) if (regwrite_rate(i) < lowest) lowest = regwrite_rate(i);
      $display("FIGURE header_rate %.4f", header);
      $display("header_rate bound: at least 1.0 (%0d packets counted)", counted);
      $display("FIGURE payload_rate %.4f", payload);
      $display("payload_rate bound: at least 4.0");
      $display("FIGURE regwrite_rate %.4f", lowest);
      $display("regwrite_rate bound: at least 2.0 (context %.4f, persistent %.4f, uconfig %.4f)", regwrite_rate(3), regwrite_rate(4),
               regwrite_rate(5));
      $display("FIGURE regbus_latency_cycles %0d", model.latency_max);
      $display("regbus_latency_cycles bound: at most 8 (%0d writes measured)", model.latency_count);
      both = header_rate(6, counted);
      switch_cost(6, switches, average, worst);
      $display("two busy contexts: %.4f headers per cycle, %0d switches, %.2f cycles lost per switch on average, %0d at most", both,
               switches, average, worst);
      quantum_switches(6, switches, worst);
      $display("two busy contexts: %0d switches at the end of a quantum, at most %0d cycles without a header there", switches, worst);
    endtask

    // calls and returns at every dword of a line, empty and odd-sized buffers, two levels
    task test_ib();
      cp_stream stream;
      longint address;
      int dwords;
      start();
      setup_rings(10, 3, 9);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);
      model.phase = 0;

      // a call at each dword of a line, with packets after it in the same and the next line
      for (int column = 0; column < 8; column++) begin
        cp_stream body = new(random);
        stream = new(random);
        reach(stream, 0);
        reach(stream, column);
        random_packets(body, 0, 1, random.range(1, 6), 0);
        address = allocate(body.size());
        store(address, body);
        stream.ib(address, body.size());
        stream.engine(random.range(0, 1));
        stream.type0(register_address(), random.range(1, 5));
        stream.engine(random.range(0, 8));
        ring_push(0, stream);
      end
      wait_quiet();

      // empty buffer, one filler, ending mid-line, exactly one line, a start in the last 32 bytes of a 128-byte block
      for (int i = 0; i < 6; i++) begin
        int sizes[6] = '{0, 1, 5, 8, 13, 21};
        cp_stream body = new(random);
        stream = new(random);
        while (body.size() < sizes[i]) begin
          if (sizes[i] - body.size() >= 3 && random.chance(60)) body.engine(random.range(0, sizes[i] - body.size() - 2 > 6 ? 6 : sizes[i] - body.size() - 2));
          else body.filler();
        end
        address = ((region_next + 127) & ~longint'(127)) + 96;
        region_next = ((address + 4 * sizes[i] + 31) & ~longint'(31)) + 256;
        store(address, body);
        reach(stream, random.range(0, 7));
        stream.ib(address, sizes[i]);
        stream.engine(0);
        ring_push(0, stream);
      end
      wait_quiet();

      // second level at several positions, one ending where its caller ends
      for (int column = 0; column < 8; column += 3) begin
        cp_stream inner = new(random);
        cp_stream outer = new(random);
        longint inner_address;
        random_packets(inner, 0, 2, random.range(1, 5), 0);
        inner_address = allocate(inner.size());
        store(inner_address, inner);
        random_packets(outer, 0, 1, 2, 0);
        reach(outer, column);
        outer.ib(inner_address, inner.size());
        if (column != 6) random_packets(outer, 0, 1, 3, 0);
        make_ib(2, 0, address, dwords);
        if (column == 3) outer.ib(address, 0);
        address = allocate(outer.size());
        store(address, outer);
        stream = new(random);
        reach(stream, column);
        stream.ib(address, outer.size());
        random_packets(stream, 0, 0, 3, 0);
        ring_push(0, stream);
      end
      wait_quiet();
      check_state();

      // random nesting in the graphics ring while the compute rings run; ring 1 has eight lines and wraps
      fork
        begin
          for (int round = 0; round < 8; round++) begin
            stream = new(random);
            random_packets(stream, 0, 0, 40, 14);
            ring_push(0, stream);
            wait_cycles(300);
          end
        end
        begin
          stream = new(random);
          random_packets(stream, 1, 0, 90);
          stream.type0(16'hFFFE, 4);
          stream.engine(30);
          ring_push_paced(1, stream);
        end
        begin
          stream = new(random);
          random_packets(stream, 2, 0, 60);
          ring_push(2, stream);
        end
        begin
          for (int k = 3; k < CONTEXTS; k++) begin
            cp_stream extra = new(random);
            random_packets(extra, k, 0, 60);
            extra.type0(16'hC0FE, 3);
            ring_push(k, extra);
          end
        end
      join
      wait_quiet();

      // calls into the second level while the first is still filling, so that returns meet its fills
      for (int round = 0; round < 16; round++) begin
        cp_stream outer = new(random);
        int calls = random.range(3, 7);
        knobs.axi_latency_min = random.range(1, 8);
        knobs.axi_latency_max = knobs.axi_latency_min + random.range(0, 24);
        knobs.axi_gap_percent = random.range(0, 30);
        for (int n = 0; n < calls; n++) begin
          cp_stream inner = new(random);
          longint inner_address;
          repeat (random.range(1, 4)) inner.engine(random.range(0, 5));
          if (random.chance(30)) inner.type0(register_address(), random.range(1, 6));
          inner_address = allocate(inner.size());
          store(inner_address, inner);
          repeat (random.range(0, 8)) outer.engine(random.range(0, 6));
          outer.ib(inner_address, inner.size());
        end
        repeat (random.range(4, 16)) outer.engine(random.range(0, 12));
        address = allocate(outer.size());
        store(address, outer);
        stream = new(random);
        reach(stream, random.range(0, 7));
        stream.ib(address, outer.size());
        stream.engine(0);
        ring_push(0, stream);
        if (round % 4 == 3) wait_quiet();
      end
      knobs_default();

      // buffers in both levels and two rings that cross a 16 MB and a 4 GB boundary
      for (int k = 2; k < CONTEXTS; k++) set_enable(k, 0);
      ring_setup(2, {8'hB2, 32'h00FF_FFC0}, 9);
      if (CONTEXTS > 3) ring_setup(3, {8'hB3, 32'hFFFF_FF80}, 9);
      for (int k = 2; k < CONTEXTS; k++) set_enable(k, 1);
      for (int round = 0; round < 4; round++) begin
        cp_stream inner = new(random);
        cp_stream outer = new(random);
        longint inner_address = round[0] ? {8'hF5, 32'hFFFF_FF60 + 32'(32 * random.range(0, 3))} : {8'hE5, 32'h00FF_FF60 + 32'(32 * random.range(0, 3))};
        longint outer_address = round[1] ? {8'hF4, 32'hFFFF_FF80 + 32'(32 * random.range(0, 2))} : {8'hE4, 32'h0FFF_FF80 + 32'(32 * random.range(0, 2))};
        random_packets(inner, 0, 2, random.range(6, 12), 0);
        store(inner_address, inner);
        random_packets(outer, 0, 1, random.range(4, 10), 0);
        outer.ib(inner_address, inner.size());
        random_packets(outer, 0, 1, random.range(4, 10), 0);
        store(outer_address, outer);
        stream = new(random);
        stream.ib(outer_address, outer.size());
        stream.engine(1);
        ring_push(0, stream);
        for (int k = 2; k < CONTEXTS; k++) begin
          cp_stream ring = new(random);
          random_packets(ring, k, 0, 12, 0);
          ring_push(k, ring);
        end
        wait_quiet();
      end
      check_state();

      // a packet that is not complete before the write pointer waits for the rest
      stream = new(random);
      reach(stream, 5);
      stream.engine(40);
      stream.pad();
      begin
        cp_stream head = new(random);
        cp_stream tail = new(random);
        bit [31:0] status;
        for (int i = 0; i < 24; i++) head.words.push_back(stream.words[i]);
        for (int i = 24; i < stream.size(); i++) tail.words.push_back(stream.words[i]);
        ring_push(2, head);
        wait_cycles(200);
        reg_read(CP_STATUS, status);
        if (status[10]) fail("ahb_hrdata", "CP_STATUS.IDLE of context 2 is 1 with a packet waiting for the write pointer (interface manual, CP_STATUS)");
        ring_push(2, tail);
      end
      wait_quiet();

      // Bodies that leave nothing waiting on either port stop at the write pointer, so that the parser alone holds
      // the packet open while the read pointer equals the write pointer.
      for (int kind = 0; kind < 2; kind++) begin
        cp_stream head = new(random);
        cp_stream tail = new(random);
        bit [31:0] status;
        stream = new(random);
        reach(stream, 5);
        if (kind == 0) stream.nop(40);
        else stream.type0(register_address(), 30);
        stream.engine(1);
        stream.pad();
        for (int i = 0; i < 24; i++) head.words.push_back(stream.words[i]);
        for (int i = 24; i < stream.size(); i++) tail.words.push_back(stream.words[i]);
        ring_push(2, head);
        wait_cycles(200);
        reg_read(CP_STATUS, status);
        if (status[10])
          fail("ahb_hrdata", $sformatf("CP_STATUS.IDLE of context 2 is 1 inside a %s body that waits for the write pointer (interface manual, CP_STATUS)",
                                       kind == 0 ? "NOP" : "type-0"));
        ring_push(2, tail);
        wait_quiet();
      end
      check_state();
    endtask

    // every context busy with short packets: switches at packet boundaries in mid-line
    task test_switch();
      cp_stream streams[CONTEXTS];
      int switches;
      real average;
      longint worst;
      int counted;
      real rate;
      knobs.axi_latency_min = 8;
      knobs.axi_latency_max = 16;
      knobs.axi_gap_percent = 0;
      knobs.axi_arready_percent = 100;
      knobs.spine_delay = 8;
      knobs.spine_delay_max = 0;
      knobs.engine_ready_percent = 100;
      watchdog_us = 150;
      start();
      setup_rings(12, 12, 12);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);
      model.phase = 10;
      for (int k = 0; k < CONTEXTS; k++) begin
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 700, 0, 1);
        ring_store(k, streams[k]);
      end
      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
      wait_quiet();
      switch_cost(10, switches, average, worst);
      rate = header_rate(10, counted);
      $display("%0d busy contexts: %.4f headers per cycle, %0d switches, %.2f cycles lost per switch on average, %0d at most", CONTEXTS,
               rate, switches, average, worst);
      if (switches < 2 * CONTEXTS)
        fail("me_ctx", $sformatf("only %0d context switches with %0d busy contexts (specification, Streams and contexts)", switches, CONTEXTS));
      worst = longest_wait(10);
      $display("%0d busy contexts: a context waited at most %0d cycles for its turn", CONTEXTS, worst);
      if (worst > 256 * (CONTEXTS - 1) + 300)
        fail("me_ctx", $sformatf("a busy context waited %0d cycles for the grant, more than a quantum of 256 for each other context and margin (specification, Streams and contexts)", worst));

      // bodies longer than a quantum keep the grant to their end, also in a buffer and with their lines late
      model.phase = 0;
      for (int round = 0; round < 2 * CONTEXTS; round++) begin
        int k = round % CONTEXTS;
        for (int other = 0; other < CONTEXTS; other++) begin
          streams[other] = new(random);
          if (other != k) begin
            repeat (200) streams[other].engine(random.range(0, 6));
          end else begin
            cp_stream body = new(random);
            case (round / CONTEXTS)
              0: body.engine(random.range(1100, 1500));
              default: begin
                body.type0(16'hA000 + 16'(random.range(0, 255)), 640);
                body.engine(random.range(300, 500));
                body.range_write(OP_SET_UCFG, 16'h10, 600);
              end
            endcase
            if (k == 0) begin
              longint address = allocate(body.size());
              store(address, body);
              streams[other].engine(1);
              streams[other].ib(address, body.size());
            end else begin
              streams[other].append(body);
            end
            streams[other].engine(0);
          end
          ring_store(other, streams[other]);
        end
        knobs.axi_pace = round[0] ? 0 : 3;
        for (int other = 0; other < CONTEXTS; other++) doorbell(other);
        wait_quiet();
        knobs.axi_pace = 0;
      end

      // a context whose queue runs dry gives way
      model.phase = 11;
      knobs.axi_stream_latency[3] = 150;
      knobs.engine_ready_percent = 90;
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          streams[k] = new(random);
          random_packets(streams[k], k, 0, 100);
          ring_push(k, streams[k]);
        end
        wait_cycles(600);
      end
      wait_quiet();
      knobs.axi_stream_latency[3] = 0;
      switch_cost(11, switches, average, worst);
      $display("contexts that wait: %0d switches", switches);

      // clearing an enable stops its context at a packet boundary; it then restarts at line 0, the second time with
      // bursts of the old stream still in flight, whose beats must not reach the new one
      for (int round = 0; round < 2 * CONTEXTS; round++) begin
        int k = CONTEXTS - 1 - round / 2;
        int other = (k == 0) ? 1 : 0;
        int stream = (k == 0) ? 0 : k + 2;
        knobs.axi_stream_latency[stream] = round[0] ? 150 : 0;
        if (k == 0) knobs.axi_stream_latency[1] = round[0] ? 150 : 0;
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 200, 14);
        ring_push(k, streams[k]);
        streams[other] = new(random);
        random_packets(streams[other], other, 0, 100);
        ring_push(other, streams[other]);
        wait_cycles(round[0] ? random.range(180, 260) : random.range(150, 400));
        set_enable(k, 0);
        wait_quiet();
        reg_check(ring_register(k, RING_RPTR));
        reg_write(ring_register(k, RING_WPTR), 0);
        ring_fill[k] = 0;
        knobs.axi_stream_latency[stream] = 0;
        knobs.axi_stream_latency[1] = 0;
        set_enable(k, 1);
        streams[k] = new(random);
        begin
          longint address;
          bit [63:0] mask;
          bit [63:0] reference;
          operand(1, 0, address, mask, reference);
          streams[k].set_pred(address, 0, mask, reference);
        end
        random_packets(streams[k], k, 0, 80);
        ring_push(k, streams[k]);
        wait_quiet();
      end
      // enabled again at once, while every burst of the dropped stream is still in flight: its beats must be dropped
      for (int k = 0; k < CONTEXTS; k++) begin
        int stream = (k == 0) ? 0 : k + 2;
        knobs.axi_stream_latency[stream] = 400;
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 100);
        ring_push(k, streams[k]);
        wait_cycles(120);
        set_enable(k, 0);
        knobs.axi_stream_latency[stream] = 0;
        wait_cycles(30);
        begin
          string problem = model.settle_cut();
          if (problem != "") fail("me_valid", {problem, " (interface manual, CP_CTRL)"});
        end
        reg_write(ring_register(k, RING_WPTR), 0);
        ring_fill[k] = 0;
        set_enable(k, 1);
        streams[k] = new(random);
        begin
          longint address;
          bit [63:0] mask;
          bit [63:0] reference;
          operand(1, 0, address, mask, reference);
          streams[k].set_pred(address, 0, mask, reference);
        end
        random_packets(streams[k], k, 0, 100);
        ring_push(k, streams[k]);
        wait_quiet();
      end

      // a context dropped with its queue full behind a stalled micro-engine, enabled again at once while the
      // other contexts keep switching, and its new lines late
      for (int round = 0; round < 2 * CONTEXTS; round++) begin
        int k = round % CONTEXTS;
        int stream = (k == 0) ? 0 : k + 2;
        knobs.engine_ready_percent = 0;
        for (int other = 0; other < CONTEXTS; other++) begin
          streams[other] = new(random);
          repeat ((other == k) ? 120 : 30) streams[other].engine(random.range(0, 6));
          ring_push(other, streams[other]);
        end
        wait_cycles(random.range(150, 250));
        set_enable(k, 0);
        knobs.engine_ready_percent = 100;
        knobs.axi_stream_latency[stream] = round[0] ? 60 : 200;
        wait_cycles(30);
        begin
          string problem = model.settle_cut();
          if (problem != "") fail("me_valid", {problem, " (interface manual, CP_CTRL)"});
        end
        reg_write(ring_register(k, RING_WPTR), 0);
        ring_fill[k] = 0;
        set_enable(k, 1);
        for (int other = 0; other < CONTEXTS; other++) begin
          streams[other] = new(random);
          if (other == k) streams[other].engine(random.range(0, 6));
          random_packets(streams[other], other, 0, (other == k) ? 60 : 120, 0, 1);
          ring_push(other, streams[other]);
        end
        wait_cycles(100);
        knobs.axi_stream_latency[stream] = 0;
        wait_quiet();
      end
      check_state();
    endtask

    // flags, predicated packets, conditional skips, and two contexts sharing the predicate unit
    task test_predicate();
      cp_stream stream;
      cp_stream sub;
      longint address;
      longint buffer;
      int dwords;
      bit [63:0] mask;
      bit [63:0] reference;
      start();
      setup_rings(10, 10, 10);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);

      // SET_PRED with 32- and 64-bit compares, and packets that follow the flag
      stream = new(random);
      stream.engine(3, 1);
      operand(1, 0, address, mask, reference);
      stream.set_pred(address, 0, mask, reference);
      stream.engine(2, 1);
      stream.range_write(OP_SET_CTX, 16'h10, 3, 1);
      operand(0, 0, address, mask, reference);
      stream.set_pred(address, 0, mask, reference);
      stream.engine(4, 1);
      stream.engine(3, 1, OP_NOP);
      make_ib(1, 3, buffer, dwords);
      stream.ib(buffer, dwords, 1);
      stream.range_write(OP_SET_SH, 16'h20, 2, 1);
      stream.type0(16'hA0F0, 2);
      stream.engine(1);
      operand(1, 1, address, mask, reference);
      reference[32] = !reference[32];
      stream.set_pred(address, 1, mask, reference);
      stream.engine(2, 1);
      operand(1, 1, address, mask, reference);
      stream.set_pred(address, 1, mask, reference);
      make_ib(1, 4, buffer, dwords);
      stream.ib(buffer, dwords, 1);
      stream.engine(9, 1);
      operand(0, 1, address, mask, reference);
      reference[32] = !reference[32];
      reference[0] = !reference[0];
      stream.set_pred(address, 1, mask, reference);
      stream.range_write(OP_SET_UCFG, 16'h30, 2, 1);
      operand(1, 0, address, mask, reference);
      stream.set_pred(address, 0, mask, reference);
      stream.engine(0, 1);

      // COND_EXEC over whole packets, true and false, both widths, and a skip of 0
      for (int wide = 0; wide < 2; wide++) begin
        for (int want = 0; want < 2; want++) begin
          sub = new(random);
          sub.engine(random.range(0, 9));
          sub.type0(register_address(), 3);
          operand(want, wide, address, mask, reference);
          reach(stream, random.range(0, 7));
          stream.cond_exec(address, wide, mask, reference, sub.size());
          stream.append(sub);
        end
      end
      operand(0, 0, address, mask, reference);
      stream.cond_exec(address, 0, mask, reference, 0);
      stream.engine(1);

      // a skip that ends inside a packet: parsing resumes at the dword after it
      for (int want = 0; want < 2; want++) begin
        operand(want, 1, address, mask, reference);
        stream.cond_exec(address, 1, mask, reference, 3);
        stream.raw(stream.header3(5, 8'h5A, 0));
        stream.raw(random.word());
        stream.raw(random.word());
        stream.raw(FILLER);
        stream.raw({2'b00, 14'd0, 16'hA0E0});
        stream.raw(random.word());
        stream.raw(FILLER);
      end

      // a skip across a line and a skip that ends at the end of a buffer
      reach(stream, 6);
      sub = new(random);
      sub.engine(12);
      sub.type0(16'hC010, 5);
      operand(0, 0, address, mask, reference);
      stream.cond_exec(address, 0, mask, reference, sub.size());
      stream.append(sub);
      begin
        cp_stream body = new(random);
        body.engine(1);
        operand(0, 1, address, mask, reference);
        body.cond_exec(address, 1, mask, reference, 5);
        body.engine(3);
        operand(1, 0, address, mask, reference);
        body.cond_exec(address, 0, mask, reference, 5);
        body.engine(3);
        buffer = allocate(body.size());
        store(buffer, body);
        stream.ib(buffer, body.size());
        stream.engine(2);
      end
      ring_push(0, stream);
      wait_quiet();
      check_state();

      // a COND_EXEC waits for its value while the other contexts run and reach their own
      knobs.axi_predicate_latency = 400;
      begin
        cp_stream graphics = new(random);
        cp_stream first = new(random);
        cp_stream second = new(random);
        sub = new(random);
        sub.type0(16'hA0D0, 4);
        sub.engine(3);
        operand(0, 0, address, mask, reference);
        graphics.cond_exec(address, 0, mask, reference, sub.size());
        graphics.append(sub);
        graphics.engine(1);
        repeat (6) first.engine(random.range(0, 4));
        sub = new(random);
        sub.engine(2);
        sub.type0(16'hA0C0, 2);
        operand(1, 1, address, mask, reference);
        first.cond_exec(address, 1, mask, reference, sub.size());
        first.append(sub);
        first.engine(0);
        repeat (3) second.engine(random.range(0, 4));
        operand(0, 0, address, mask, reference);
        second.set_pred(address, 0, mask, reference);
        second.engine(2, 1);
        second.engine(5);
        operand(1, 1, address, mask, reference);
        second.set_pred(address, 1, mask, reference);
        second.engine(1, 1);
        ring_push(0, graphics);
        wait_cycles(30);
        ring_push(1, first);
        ring_push(2, second);
        for (int k = 3; k < CONTEXTS; k++) begin
          cp_stream third = new(random);
          third.engine(random.range(0, 4));
          sub = new(random);
          sub.range_write(OP_SET_UCFG, 16'h60, 5);
          sub.engine(1);
          operand(0, 1, address, mask, reference);
          third.cond_exec(address, 1, mask, reference, sub.size());
          third.append(sub);
          operand(0, 0, address, mask, reference);
          third.set_pred(address, 0, mask, reference);
          third.engine(3, 1);
          third.engine(0);
          ring_push(k, third);
        end
      end
      wait_quiet();
      knobs.axi_predicate_latency = 0;

      // predicate-heavy traffic in every context
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          stream = new(random);
          for (int n = 0; n < 25; n++) begin
            bit wide = random.chance(50);
            operand(random.chance(50), wide, address, mask, reference);
            if (random.chance(50)) stream.set_pred(address, wide, mask, reference);
            else begin
              sub = new(random);
              random_packets(sub, k, 3, random.range(1, 3), 0);
              stream.cond_exec(address, wide, mask, reference, sub.size());
              stream.append(sub);
            end
            stream.engine(random.range(0, 5), 1);
            stream.type0(register_address(), random.range(1, 4));
          end
          ring_push(k, stream);
        end
        wait_cycles(300);
      end
      wait_quiet();

      // the flag is 1 again after a core reset
      stream = new(random);
      operand(0, 0, address, mask, reference);
      stream.set_pred(address, 0, mask, reference);
      ring_push(0, stream);
      wait_quiet();
      core_reset(16);
      wait_cycles(300);
      setup_rings(10, 10, 10);
      set_enable(0, 1);
      stream = new(random);
      stream.engine(2, 1);
      ring_push(0, stream);
      wait_quiet();

      // A true SET_PRED whose context is disabled while the value is on its way, in each context. The flag was 1, so it
      // must still be 1 whether or not the cut compare counts. The value last fetched is 0 after the reset and then
      // each cut value in turn, and bit 0 of the values alternates, so that a compare against the stale value would
      // be false.
      knobs.axi_predicate_latency = 400;
      for (int k = 0; k < CONTEXTS; k++) begin
        bit [31:0] low;
        if (k > 0) set_enable(k, 1);
        stream = new(random);
        operand(1, 0, address, mask, reference);
        low = model.memory.read_dword(address);
        low[0] = !k[0];
        model.memory.write_dword(address, low);
        mask[0] = 1;
        reference[0] = low[0];
        stream.set_pred(address, 0, mask, reference);
        ring_push(k, stream);
        wait_cycles(150);
        set_enable(k, 0);
        wait_cycles(500);
        wait_quiet();
        reg_write(ring_register(k, RING_WPTR), 0);
        ring_fill[k] = 0;
        set_enable(k, 1);
        stream = new(random);
        stream.engine(3, 1);
        stream.engine(1);
        ring_push(k, stream);
        wait_quiet();
      end
      knobs.axi_predicate_latency = 0;
      check_state();
    endtask

    // shadows in every range, pairs in one bank, parity, and the credit pool
    task test_shadow();
      cp_stream stream;
      cp_stream other;
      bit [31:0] data;
      bit [15:0] edges[] = '{16'h9FFF, 16'hA000, 16'hA001, 16'hA3FF, 16'hA400, 16'h2BFF, 16'h2C00, 16'h2CFF, 16'h2D00, 16'hBFFF,
                             16'hC000, 16'hC0FF, 16'hC100};
      start();
      setup_rings(10, 10, 10);
      set_enable(0, 1);
      set_enable(1, 1);

      // shadows read right after a core reset are 0
      stream = new(random);
      for (int i = 0; i < 6; i++) stream.type0(register_address(), random.range(4, 30));
      stream.type0(16'hA000, 8);
      stream.type0(16'h2C00, 8);
      stream.type0(16'hC000, 8);
      ring_push(0, stream);
      wait_quiet();
      check_shadows(12);
      core_reset(16);
      reg_read_settled(14'h2000, data);
      reg_check(CP_STATUS);
      reg_check(14'h3004);
      reg_check(14'h3400);
      reg_check(14'h2FFC);
      reg_check(14'h37FC);
      check_registers();
      wait_cycles(300);
      reg_check(CP_STATUS);
      setup_rings(10, 10, 10);
      set_enable(0, 1);
      set_enable(1, 1);

      // every range and its edges, and every bank
      stream = new(random);
      stream.type0(16'h9FFE, 4);
      stream.type0(16'hA3FE, 4);
      stream.type0(16'h2BFF, 2);
      stream.type0(16'h2CFF, 2);
      stream.type0(16'hBFFF, 2);
      stream.type0(16'hC0FF, 2);
      stream.range_write(OP_SET_CTX, 16'h3FC, 6);
      stream.range_write(OP_SET_SH, 16'hFE, 4);
      stream.range_write(OP_SET_UCFG, 16'hFD, 5);
      stream.range_write(OP_SET_CTX, 16'h0, 0);
      for (int i = 0; i < 8; i++) stream.type0(16'hA010 + 16'(i), 1);
      stream.type0(16'h2C20, 9);
      stream.type0(16'hC021, 9);
      ring_push(0, stream);
      wait_quiet();
      foreach (edges[i]) if (is_shadowed(edges[i])) reg_check(window_of(edges[i]));
      for (int i = 0; i < 12; i++) reg_check(window_of(16'hA010 + 16'(i)));
      check_shadows(40);

      // two back-to-back packets whose pair falls in one bank, and one address twice
      for (int round = 0; round < 3; round++) begin
        stream = new(random);
        reach(stream, random.range(0, 7));
        stream.type0(16'hA004, 1);
        stream.type0(16'hA008, 1);
        stream.type0(16'hA00C, 1);
        stream.type0(16'hA00C, 1);
        stream.type0(16'h2C02, 1);
        stream.type0(16'h2C04, 1);
        stream.type0(16'h2C01, 1);
        stream.type0(16'hC003, 1);
        stream.range_write(OP_SET_CTX, 16'h20, 1);
        stream.range_write(OP_SET_CTX, 16'h24, 1);
        stream.type0(16'hA031, 3);
        stream.type0(16'hA035, 3);
        stream.type0(16'hC0F0, 2);
        stream.type0(16'h2CF0, 2);
        ring_push(0, stream);
        wait_quiet();
        reg_check(window_of(16'hA004));
        reg_check(window_of(16'hA008));
        reg_check(window_of(16'hA00C));
        reg_check(window_of(16'h2C02));
        reg_check(window_of(16'h2C04));
        reg_check(window_of(16'h2C01));
        reg_check(window_of(16'hC003));
        reg_check(window_of(16'hA020));
        reg_check(window_of(16'hA024));
        reg_check(window_of(16'hA033));
        reg_check(window_of(16'hA037));
        reg_check(window_of(16'hC0F1));
        reg_check(window_of(16'h2CF0));
      end

      // shadow reads while writes to the same registers are on the bus
      stream = new(random);
      repeat (4) stream.type0(16'hA100, 64);
      other = new(random);
      repeat (3) other.range_write(OP_SET_UCFG, 16'h40, 48);
      ring_push(0, stream);
      ring_push(1, other);
      for (int i = 0; i < 40; i++) begin
        reg_check(window_of(16'hA100 + 16'(random.range(0, 63))));
        reg_check(window_of(16'hC040 + 16'(random.range(0, 47))));
      end
      wait_quiet();

      // parity: writes stored with a bad parity bit read back with ERROR
      reg_write(CP_TEST, 1);
      stream = new(random);
      stream.type0(16'hA050, 4);
      stream.type0(16'h2C50, 2);
      stream.type0(16'hC050, 2);
      ring_push(0, stream);
      wait_quiet();
      reg_write(CP_TEST, 0);
      reg_check(CP_TEST);
      for (int i = 0; i < 4; i++) reg_check(window_of(16'hA050 + 16'(i)));
      reg_check(window_of(16'h2C51));
      reg_check(window_of(16'hC050));
      reg_check(window_of(16'hA054));
      reg_check(CP_ERROR);
      reg_write(CP_ERROR, 32'(1) << ERR_PARITY);
      reg_check(CP_ERROR);
      stream = new(random);
      stream.type0(16'hA051, 2);
      ring_push(0, stream);
      wait_quiet();
      reg_check(window_of(16'hA051));
      reg_check(window_of(16'hA052));
      reg_check(window_of(16'hA053));
      reg_check(CP_ERROR);

      // a write that waits for a credit holds the next micro-engine packet of its context back
      knobs.spine_starve = 1;
      stream = new(random);
      stream.type0(16'hA200, 40);
      stream.engine(5);
      stream.type0(16'hA300, 4);
      stream.engine(1);
      other = new(random);
      repeat (12) other.engine(random.range(0, 12));
      ring_push(0, stream);
      ring_push(1, other);
      wait_cycles(400);
      reg_check(CP_STATUS);
      if (knobs.spine_outstanding != POOL) fail("rb_valid", $sformatf("%0d writes in flight with credits held, expected the pool of 16 in use (interface manual, Register bus)", knobs.spine_outstanding));
      knobs.spine_starve = 0;
      wait_quiet();

      // the last packet before the write pointer stalls in its body, for credits and then for the micro-engine
      for (int round = 0; round < 4; round++) begin
        int count = 20 + 8 * round + random.range(0, 7);
        stream = new(random);
        reach(stream, (8 - (count + 1) % 8) % 8);
        if (round < 2) stream.type0(16'hA240, count);
        else stream.engine(count - 1);
        if (round < 2) knobs.spine_starve = 1;
        else knobs.engine_ready_percent = 0;
        ring_push(round % 2, stream);
        wait_cycles(200);
        reg_check(CP_STATUS);
        wait_cycles(20);
        reg_check(CP_STATUS);
        knobs.spine_starve = 0;
        knobs.engine_ready_percent = 85;
        wait_quiet();
        reg_check(CP_STATUS);
      end

      // credit returns in the same cycle, the next one, late and at random
      for (int mode = 0; mode < 4; mode++) begin
        int delays[4] = '{0, 1, 40, 1};
        knobs.spine_delay = delays[mode];
        knobs.spine_delay_max = (mode == 3) ? 30 : 0;
        for (int k = 0; k < 2; k++) begin
          stream = new(random);
          random_packets(stream, k, 0, 30);
          stream.type0(register_address(), 33);
          ring_push(k, stream);
        end
        wait_quiet();
      end
      knobs.spine_delay = 3;
      knobs.spine_delay_max = 12;
      check_shadows(30);

      // credits returned into a full pool are dropped and counted
      wait_cycles(50);
      knobs.spine_inject = 3;
      wait_cycles(100);
      check_state();
      reg_write(CP_ERROR, 32'(1) << ERR_CREDIT);
      reg_check(CP_ERROR);
      knobs.spine_delay = 10;
      knobs.spine_delay_max = 0;
      stream = new(random);
      stream.type0(16'hA400 - 16'd2, 6);
      ring_push(0, stream);
      while (model.pending(1) > 0) @(clk_edge);
      knobs.spine_inject = 1;
      wait_quiet();
      wait_cycles(60);
      knobs.spine_delay = 3;
      knobs.spine_delay_max = 12;
      knobs.spine_inject = 300;
      wait_cycles(400);
      check_state();
      check_shadows(20);
    endtask

    // byte address of a dword of a stream that is about to be stored in ring r
    function longint ring_dword_address(int r, int index);
      longint lines = longint'(1) << model.ring_size[r];
      return model.ring_address(r) + 32 * ((ring_fill[r] + index / 8) % lines) + 4 * (index % 8);
    endfunction

    task error_round_start();
      core_reset(16);
      wait_cycles(300);
      setup_rings(8, 8, 8);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);
    endtask

    // each round halts contexts by different errors, then the registers are compared
    task test_errors();
      cp_stream streams[CONTEXTS];
      longint failed;
      longint buffer;
      longint address;
      bit [63:0] mask;
      bit [63:0] reference;
      int start_index;
      start();
      setup_rings(8, 8, 8);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);

      // an AXI error in the fifth beat of a 40-dword packet, a type-1 header, an IB in a compute ring
      for (int k = 0; k < CONTEXTS; k++) begin
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 8, 0);
        reach(streams[k], 0);
      end
      start_index = streams[0].size();
      streams[0].engine(38);
      streams[0].engine(2);
      failed = ring_dword_address(0, start_index + 32);
      streams[1].raw(32'h4000_0000 | (random.word() & 32'h3FFF_FFFF));
      streams[1].engine(1);
      reach(streams[2], 6);
      streams[2].ib(40'h56_0000_0000, 8);
      streams[2].engine(1);
      for (int k = 3; k < CONTEXTS; k++) begin
        streams[k].raw(streams[k].header3(7, OP_COND_EXEC, 0));
        repeat (8) streams[k].raw(random.word());
        streams[k].engine(0);
      end
      for (int k = 0; k < CONTEXTS; k++) ring_store(k, streams[k]);
      model.memory.inject(failed, 2);
      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
      wait_quiet();
      check_state();
      reg_write(CP_ERROR, 32'(1) << ERR_ILLEGAL);
      reg_check(CP_ERROR);
      reg_write(CP_ERROR, 32'h3F);
      reg_check(CP_ERROR);
      model.memory.heal(failed);

      // IB in the second level, DECERR inside a type-0 body, COND_EXEC with a wrong count
      error_round_start();
      begin
        cp_stream inner = new(random);
        cp_stream outer = new(random);
        longint inner_address;
        inner.engine(1);
        inner.ib(40'h56_0000_0000, 8);
        inner.engine(1);
        inner_address = allocate(inner.size());
        store(inner_address, inner);
        outer.engine(2);
        outer.type0(16'hA0A0, 2);
        outer.ib(inner_address, inner.size());
        outer.engine(3);
        buffer = allocate(outer.size());
        store(buffer, outer);
        streams[0] = new(random);
        streams[0].engine(1);
        streams[0].ib(buffer, outer.size());
        streams[0].engine(1);
      end
      streams[1] = new(random);
      random_packets(streams[1], 1, 0, 5, 0);
      reach(streams[1], 2);
      start_index = streams[1].size();
      streams[1].type0(16'hA100, 40);
      failed = ring_dword_address(1, start_index + 20);
      streams[2] = new(random);
      random_packets(streams[2], 2, 0, 5, 0);
      streams[2].raw(streams[2].header3(5, OP_COND_EXEC, 0));
      repeat (6) streams[2].raw(random.word());
      for (int k = 3; k < CONTEXTS; k++) begin
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 40, 0);
      end
      for (int k = 0; k < CONTEXTS; k++) ring_store(k, streams[k]);
      model.memory.inject(failed, 3);
      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
      wait_quiet();
      check_state();
      model.memory.heal(failed);

      // a packet past the end of its buffer, a failed predicate fetch, SET_PRED with a wrong count
      error_round_start();
      begin
        cp_stream body = new(random);
        body.engine(1);
        body.engine(18);
        buffer = allocate(body.size());
        store(buffer, body);
        streams[0] = new(random);
        streams[0].engine(2);
        streams[0].ib(buffer, 15);
        streams[0].engine(1);
      end
      streams[1] = new(random);
      random_packets(streams[1], 1, 0, 4, 0);
      operand(1, 0, address, mask, reference);
      streams[1].set_pred(address, 0, mask, reference);
      streams[1].engine(1);
      failed = address;
      streams[2] = new(random);
      random_packets(streams[2], 2, 0, 4, 0);
      streams[2].raw(streams[2].header3(7, OP_SET_PRED, 0));
      repeat (8) streams[2].raw(random.word());
      for (int k = 3; k < CONTEXTS; k++) begin
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 3, 0);
        reach(streams[k], 5);
        streams[k].ib(40'h56_0000_0000, 16);
        streams[k].engine(2);
      end
      for (int k = 0; k < CONTEXTS; k++) ring_store(k, streams[k]);
      model.memory.inject(failed, 2);
      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
      wait_quiet();
      check_state();
      model.memory.heal(failed);

      // an abort beat with five dwords, a second AXI error that leaves the first recorded, a COND_EXEC skip past the end
      error_round_start();
      streams[2] = new(random);
      random_packets(streams[2], 2, 0, 4, 0);
      reach(streams[2], 0);
      reach(streams[2], 3);
      start_index = streams[2].size();
      streams[2].engine(38);
      failed = ring_dword_address(2, start_index + 29);
      ring_store(2, streams[2]);
      model.memory.inject(failed, 3);
      doorbell(2);
      wait_quiet();
      check_state();
      model.memory.heal(failed);
      streams[1] = new(random);
      random_packets(streams[1], 1, 0, 4, 0);
      reach(streams[1], 0);
      start_index = streams[1].size();
      streams[1].type0(16'hA0B0, 3);
      failed = ring_dword_address(1, start_index);
      ring_store(1, streams[1]);
      model.memory.inject(failed, 2);
      doorbell(1);
      wait_quiet();
      check_state();
      model.memory.heal(failed);
      begin
        cp_stream body = new(random);
        body.engine(1);
        operand(0, 0, address, mask, reference);
        body.cond_exec(address, 0, mask, reference, 6);
        body.engine(2);
        buffer = allocate(body.size());
        store(buffer, body);
        streams[0] = new(random);
        streams[0].ib(buffer, body.size());
        streams[0].engine(1);
        ring_push(0, streams[0]);
      end
      wait_quiet();
      check_state();

      // a predicated packet that is skipped over a failed line halts its context there
      for (int k = 3; k < CONTEXTS; k++) begin
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 4, 0);
        operand(0, 0, address, mask, reference);
        streams[k].set_pred(address, 0, mask, reference);
        reach(streams[k], 0);
        start_index = streams[k].size();
        streams[k].engine(20, 1);
        streams[k].engine(1);
        failed = ring_dword_address(k, start_index + 12);
        ring_store(k, streams[k]);
        model.memory.inject(failed, 2);
        doorbell(k);
        wait_quiet();
        check_state();
        model.memory.heal(failed);
      end
      reg_write(CP_ERROR, 32'h3F);

      // an AXI error inside the first indirect level while the compute rings run on
      error_round_start();
      begin
        cp_stream body = new(random);
        body.engine(2);
        body.engine(20);
        body.engine(0);
        buffer = (allocate(body.size() + 64) + 127) & ~longint'(127);
        store(buffer, body);
        failed = buffer + 32;
        streams[0] = new(random);
        streams[0].engine(1);
        streams[0].ib(buffer, body.size());
        streams[0].engine(1);
      end
      model.memory.inject(failed, 2);
      ring_push(0, streams[0]);
      for (int k = 1; k < CONTEXTS; k++) begin
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 120);
        ring_push(k, streams[k]);
      end
      wait_quiet();
      check_state();
      model.memory.heal(failed);

      // a type-0 packet past the end of its buffer sends none of its writes, and a COND_EXEC that skips over a failed
      // line halts its context there
      error_round_start();
      begin
        cp_stream body = new(random);
        body.engine(1);
        body.type0(16'hA0C0, 12);
        buffer = allocate(body.size());
        store(buffer, body);
        streams[0] = new(random);
        streams[0].engine(0);
        streams[0].ib(buffer, 9);
        streams[0].engine(1);
        ring_push(0, streams[0]);
      end
      streams[2] = new(random);
      random_packets(streams[2], 2, 0, 4, 0);
      reach(streams[2], 0);
      reach(streams[2], 5);
      operand(0, 1, address, mask, reference);
      streams[2].cond_exec(address, 1, mask, reference, 3 + 8 + 2);
      start_index = streams[2].size();
      streams[2].filler(3 + 8 + 2);
      failed = ring_dword_address(2, start_index + 3);
      random_packets(streams[2], 2, 0, 6, 0);
      ring_store(2, streams[2]);
      model.memory.inject(failed, 2);
      doorbell(2);
      wait_quiet();
      check_state();
      model.memory.heal(failed);

      // packets past the end of a buffer in both levels: long bodies, a header in the last dword, every packet kind
      for (int round = 0; round < 8; round++) begin
        cp_stream body = new(random);
        int column = random.range(0, 7);
        int size;
        error_round_start();
        reach(body, column);
        size = body.size() + ((round == 1 || round == 5) ? 1 : random.range(2, 20));
        case (round % 4)
          0: body.type0(16'hA000 + 16'(random.range(0, 255)), random.range(20, 40));
          1: body.engine(random.range(1, 30));
          2: body.range_write(OP_SET_CTX, 16'(random.range(0, 255)), random.range(18, 30));
          default: body.nop(random.range(20, 30));
        endcase
        buffer = allocate(body.size());
        store(buffer, body);
        streams[0] = new(random);
        if (round < 4) begin
          streams[0].ib(buffer, size);
        end else begin
          cp_stream outer = new(random);
          outer.engine(1);
          outer.ib(buffer, size);
          outer.engine(0);
          address = allocate(outer.size());
          store(address, outer);
          streams[0].ib(address, outer.size());
        end
        streams[0].engine(1);
        ring_push(0, streams[0]);
        for (int k = 1; k < CONTEXTS; k++) begin
          streams[k] = new(random);
          random_packets(streams[k], k, 0, 20, 0);
          ring_push(k, streams[k]);
        end
        wait_quiet();
        check_state();
      end

      // with the AXI bit cleared, a NOP body over a failed line records the new error
      reg_write(CP_ERROR, 32'h3F);
      for (int k = 3; k < CONTEXTS; k++) begin
        streams[k] = new(random);
        random_packets(streams[k], k, 0, 6, 0);
        reach(streams[k], 4);
        start_index = streams[k].size();
        streams[k].nop(17);
        streams[k].engine(0);
        failed = ring_dword_address(k, start_index + 9);
        ring_store(k, streams[k]);
        model.memory.inject(failed, 3);
        doorbell(k);
        wait_quiet();
        check_state();
        model.memory.heal(failed);
      end

      // Handled packets cut by the end of a first-level buffer inside their line, and handled packets whose next line
      // failed. Each round has one failed line, so that the first AXI error is known.
      for (int round = 0; round < 4; round++) begin
        cp_stream body = new(random);
        int other = 1 + round % (CONTEXTS - 1);
        int size;
        error_round_start();
        case (round)
          0: body.engine(random.range(0, 2));
          1: body.filler(random.range(0, 1));
          default: body.engine(random.range(0, 3));
        endcase
        size = body.size();
        case (round)
          0: body.ib(40'h56_0000_0000, 16);
          1: begin
            operand(1, 0, address, mask, reference);
            body.set_pred(address, 0, mask, reference);
          end
          default: body.range_write(OP_SET_CTX, 16'h40, 4);
        endcase
        size += (round < 2) ? random.range(1, 3) : 1;
        body.engine(1);
        buffer = allocate(body.size());
        store(buffer, body);
        streams[0] = new(random);
        if (round == 3) begin
          reach(streams[0], 6);
          start_index = streams[0].size();
          streams[0].ib(buffer, body.size());
          streams[0].engine(1);
          failed = ring_dword_address(0, start_index + 2);
        end else begin
          streams[0].ib(buffer, size);
          streams[0].engine(1);
        end
        streams[other] = new(random);
        random_packets(streams[other], other, 0, 4, 0);
        case (round)
          0: reach(streams[other], 7);
          1: reach(streams[other], 4);
          default: reach(streams[other], random.range(3, 7));
        endcase
        start_index = streams[other].size();
        if (round == 1) begin
          operand(1, 0, address, mask, reference);
          streams[other].set_pred(address, 0, mask, reference);
        end else if (round == 2) begin
          streams[other].engine(30);
        end else begin
          streams[other].range_write(OP_SET_UCFG, 16'h50, 6);
        end
        streams[other].engine(0);
        if (round != 3) failed = ring_dword_address(other, start_index + 8 - start_index % 8 + (round == 2 ? 8 : 0));
        ring_store(0, streams[0]);
        ring_store(other, streams[other]);
        model.memory.inject(failed, 2);
        if (round == 2) knobs.engine_ready_percent = 0;
        doorbell(0);
        doorbell(other);
        if (round == 2) begin
          wait_cycles(300);
          knobs.engine_ready_percent = 85;
        end
        wait_quiet();
        check_state();
        model.memory.heal(failed);
      end
    endtask

    // IB, SET_PRED and COND_EXEC packets that cross into the next line past the end of a first-level buffer, which
    // are OVERRUN errors although that line is never fetched
    task test_cut_packets();
      longint buffer;
      longint address;
      bit [63:0] mask;
      bit [63:0] reference;
      start();
      for (int round = 0; round < 9; round++) begin
        cp_stream body = new(random);
        cp_stream ring = new(random);
        int kind = round % 3;
        int length = (kind == 0) ? 4 : (kind == 1) ? 7 : 8;
        int column = random.range(9 - length, 7);
        int size;
        error_round_start();
        reach(body, column);
        size = body.size() + random.range(1, 8 - column);
        case (kind)
          0: body.ib(40'h56_0000_0000, 16);
          1: begin
            operand(1, 0, address, mask, reference);
            body.set_pred(address, 0, mask, reference);
          end
          default: begin
            operand(0, 0, address, mask, reference);
            body.cond_exec(address, 0, mask, reference, 2);
          end
        endcase
        body.engine(1);
        buffer = allocate(body.size());
        store(buffer, body);
        ring.ib(buffer, size);
        ring.engine(1);
        ring_push(0, ring);
        wait_quiet();
        check_state();
      end
    endtask

    // a ring stream that calls a first-level buffer, which calls the body in a second-level buffer; NOPs after each call
    // keep lines in the ring and first-level queues
    function cp_stream nested(cp_stream body, int leading = 0, int trailing = 0, int nops = 24);
      cp_stream outer = short_packets(leading);
      cp_stream ring = new(random);
      longint address = allocate(body.size());
      store(address, body);
      outer.ib(address, body.size());
      outer.append(short_packets(trailing));
      repeat (nops) outer.nop(random.range(0, 6));
      address = allocate(outer.size());
      store(address, outer);
      ring.ib(address, outer.size());
      repeat (nops) ring.nop(random.range(0, 6));
      return ring;
    endfunction

    function cp_stream short_packets(int count);
      cp_stream stream = new(random);
      repeat (count) stream.engine(random.range(0, 2));
      return stream;
    endfunction

    // a measured packet in the second level once every context has had its quantum
    task graphics_measured(cp_stream packet, int compute_packets);
      cp_stream body = short_packets(600);
      body.append(packet);
      body.append(short_packets(100));
      ring_store(0, nested(body));
      for (int k = 1; k < CONTEXTS; k++) ring_store(k, short_packets(compute_packets));
      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
      wait_quiet();
    endtask

    // every context busy at once, the graphics context in its second level
    task test_all_streams();
      int bound = 4;
      cp_run_list runs;
      cp_stream stream;
      int switches;
      int counted;
      longint least;
      longint most;
      real average;
      real header;
      real payload;
      real lowest;
      knobs.axi_latency_min = 12;
      knobs.axi_latency_max = 12;
      knobs.axi_gap_percent = 0;
      knobs.axi_arready_percent = 100;
      knobs.axi_idle_noise = 0;
      knobs.spine_delay = 6;
      knobs.spine_delay_max = 0;
      knobs.engine_ready_percent = 100;
      knobs.ahb_noise = 0;
      watchdog_us = 60;
      void'($value$plusargs("switch_bound=%d", bound));
      start();
      setup_rings(12, 12, 12);
      enable_all();

      // short packets in every context
      model.phase = 30;
      ring_store(0, nested(short_packets(1800)));
      for (int k = 1; k < CONTEXTS; k++) ring_store(k, short_packets(1400));
      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
      wait_quiet();
      runs = context_runs(30);
      switch_figures(runs, 1, switches, least, average, most);
      $display("all streams: %0d switches at the end of a quantum, %0d to %0d cycles without a header, %.2f on average", switches,
               least, most, average);
      $display("switch bound at the end of a quantum: %0d cycles", bound);
      if (switches < 2 * CONTEXTS)
        fail("me_ctx", $sformatf("only %0d switches at the end of a quantum with %0d busy contexts (specification, Streams and contexts)",
                                 switches, CONTEXTS));
      if (most > bound)
        fail("me_sop", $sformatf("%0d cycles without a header at a switch at the end of a quantum, expected at most %0d (specification, Streams and contexts)",
                                 most, bound));
      header = busy_header_rate(runs, counted);
      $display("all streams: header_rate %.4f (%0d packets counted)", header, counted);
      if (header < 1.0 - bound / 256.0)
        fail("me_sop", $sformatf("header_rate %.4f with every context busy, expected at least %.4f (specification, Streams and contexts)",
                                 header, 1.0 - bound / 256.0));

      // calls in the graphics context and predicate waits in the first compute ring, with short packets around each so
      // that every visit of a context sends some
      model.phase = 40;
      for (int k = 0; k < CONTEXTS; k++) begin
        int packets = 0;
        stream = new(random);
        if (k >= 2) stream = short_packets(3200);
        else repeat (12) begin
          int count = random.range(30, 80);
          stream.append(short_packets(count));
          packets += count;
          wait_after[k].push_back(packets);
          if (k == 0) begin
            int leading = random.range(30, 80);
            int middle = random.range(30, 80);
            int trailing = random.range(30, 80);
            stream.append(nested(short_packets(middle), leading, trailing, 0));
            wait_after[k].push_back(packets + leading);
            packets += leading + middle + trailing;
          end else begin
            longint address;
            bit [63:0] mask;
            bit [63:0] reference;
            operand(random.chance(50), 0, address, mask, reference);
            stream.set_pred(address, 0, mask, reference);
          end
        end
        if (k < 2) stream.append(short_packets(20));
        ring_store(k, stream);
      end
      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
      wait_quiet();
      switch_figures(context_runs(40), 0, switches, least, average, most);
      $display("all streams: %0d switches at a wait, %0d to %0d cycles without a header, %.2f on average", switches, least, most, average);
      if (switches < 8) fail("me_ctx", $sformatf("only %0d switches at a call or a predicate wait", switches));

      // one long packet
      stream = new(random);
      stream.engine(1535);
      model.phase = 31;
      graphics_measured(stream, 1200);
      payload = longest_packet_rate(31);
      $display("all streams: payload_rate %.4f", payload);
      if (payload < 4.0)
        fail("me_dwords", $sformatf("payload_rate %.4f with every context busy, expected at least 4.0 (specification, Rates and latency)", payload));

      // one long type-0 write in each shadowed range
      for (int i = 0; i < 3; i++) begin
        bit [15:0] starts[3] = '{16'hA100, 16'h2C00, 16'hC000};
        stream = new(random);
        stream.type0(starts[i], 256);
        model.phase = 32 + i;
        graphics_measured(stream, 900);
      end
      lowest = regwrite_rate(32);
      for (int i = 33; i <= 34; i++) if (regwrite_rate(i) < lowest) lowest = regwrite_rate(i);
      $display("all streams: regwrite_rate %.4f (context %.4f, persistent %.4f, uconfig %.4f)", lowest, regwrite_rate(32),
               regwrite_rate(33), regwrite_rate(34));
      if (lowest < 2.0)
        fail("rb_valid", $sformatf("regwrite_rate %.4f with every context busy, expected at least 2.0 (specification, Rates and latency)", lowest));
      model.phase = 0;
      check_state();
      check_shadows(24);
    endtask

    // every register, reserved and illegal accesses, and the registers after a minimum-length reset
    task test_ahb();
      cp_ahb_request request;
      bit [31:0] data;
      bit [31:0] patterns[] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0001};
      bit [13:0] reserved[] = '{14'h020, 14'h024, 14'h07C, 14'h0FC, 14'h114, 14'h118, 14'h11C, 14'h134, 14'h15C, 14'h160, 14'h164,
                                14'h168, 14'h16C, 14'h170, 14'h17C, 14'h180, 14'h1FC, 14'h200, 14'h800, 14'h1000, 14'h1FFC, 14'h3800,
                                14'h3A00, 14'h3FFC};
      start();
      check_registers();
      foreach (reserved[i]) reg_check(reserved[i]);

      // read-write fields, one pattern at a time
      foreach (patterns[p]) begin
        reg_write(CP_TEST, patterns[p]);
        for (int r = 0; r < 4; r++) begin
          reg_write(ring_register(r, RING_BASE), patterns[p]);
          reg_write(ring_register(r, RING_BASEH), patterns[p] ^ 32'h0000_0F0F);
        end
        check_registers();
      end
      begin
        bit [31:0] sizes[] = '{32'd0, 32'd2, 32'd3, 32'd9, 32'd16, 32'd17, 32'd31, 32'hFFFF_FFFF, 32'h0000_0FE4, 32'hFFFF_FFE0, 32'd5};
        foreach (sizes[i]) begin
          for (int r = 0; r < 4; r++) begin
            reg_write(ring_register(r, RING_SIZE), sizes[i]);
            reg_write(ring_register(r, RING_WPTR), 32'hFFFF_FFFF);
            reg_check(ring_register(r, RING_SIZE));
            reg_check(ring_register(r, RING_WPTR));
            reg_write(ring_register(r, RING_WPTR), 32'h0000_0000);
          end
        end
      end
      reg_write(CP_CTRL, 32'hFFFF_FFFF);
      reg_check(CP_CTRL);
      reg_check(CP_STATUS);
      reg_write(CP_CTRL, 32'h0000_0005);
      reg_check(CP_CTRL);
      reg_write(CP_CTRL, 0);
      check_registers();

      // read-only registers and reserved addresses ignore writes
      reg_write(CP_STATUS, 32'hFFFF_FFFF);
      reg_write(CP_ERROR_INFO, 32'hFFFF_FFFF);
      reg_write(CP_ERROR_ADDR, 32'hFFFF_FFFF);
      reg_write(CP_ERROR_ADDRH, 32'hFFFF_FFFF);
      reg_write(CP_CREDIT_DROPS, 32'hFFFF_FFFF);
      reg_write(CP_ERROR, 32'hFFFF_FFFF);
      for (int r = 0; r < 4; r++) reg_write(ring_register(r, RING_RPTR), 32'hFFFF_FFFF);
      foreach (reserved[i]) reg_write(reserved[i], 32'hFFFF_FFFF);
      check_registers();
      foreach (reserved[i]) reg_check(reserved[i]);

      // shadow traffic for the window accesses
      setup_rings(10, 10, 10);
      set_enable(0, 1);
      begin
        cp_stream stream = new(random);
        stream.type0(16'hA000, 16);
        stream.type0(16'h2C00, 8);
        stream.type0(16'hC000, 8);
        stream.type0(16'hA3F8, 8);
        ring_push(0, stream);
      end
      wait_quiet();

      // sizes other than a word, misaligned addresses, and writes to the shadow window get ERROR and change nothing
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        transfer(CP_TEST, 1, 32'h1, 3'(size), 0, request);
        if (!request.error) fail("ahb_hresp", $sformatf("a write with hsize %0d got OKAY, expected ERROR (interface manual, AHB-Lite slave)", size));
        transfer(ring_register(1, RING_BASE), 0, 0, 3'(size), 0, request);
        if (!request.error) fail("ahb_hresp", $sformatf("a read with hsize %0d got OKAY, expected ERROR (interface manual, AHB-Lite slave)", size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        transfer(ring_register(2, RING_BASE) + 14'(offset), 1, 32'hFFFF_FFFF, 3'd2, 0, request);
        if (!request.error) fail("ahb_hresp", $sformatf("a write to %04h got OKAY, expected ERROR (interface manual, AHB-Lite slave)", request.address));
        transfer(CP_CTRL + 14'(offset), 0, 0, 3'd2, 0, request);
        if (!request.error) fail("ahb_hresp", $sformatf("a read of %04h got OKAY, expected ERROR (interface manual, AHB-Lite slave)", request.address));
        transfer(14'h2000 + 14'(offset), 0, 0, 3'd2, 0, request);
        if (!request.error) fail("ahb_hresp", $sformatf("a read of %04h got OKAY, expected ERROR (interface manual, AHB-Lite slave)", request.address));
      end
      begin
        bit [13:0] windows[] = '{14'h2000, 14'h2004, 14'h2FFC, 14'h3000, 14'h33FC, 14'h3400, 14'h37FC, 14'h2FE0};
        foreach (windows[i]) reg_write(windows[i], 32'hDEAD_BEEF);
        foreach (windows[i]) reg_check(windows[i]);
      end
      check_registers();

      // BUSY and IDLE with select, another slave's wait states, and back-to-back transfers
      for (int i = 0; i < 8; i++) begin
        cp_ahb_request busy;
        cp_ahb_request idle;
        cp_ahb_request other;
        cp_ahb_request read_back;
        busy = new();
        busy.address = CP_TEST;
        busy.kind = 1;
        idle = new();
        idle.address = CP_CTRL;
        idle.kind = 2;
        other = new();
        other.address = 14'h0AA0;
        other.kind = 3;
        other.other_waits = random.range(0, 4);
        knobs.ahb_queue.push_back(busy);
        knobs.ahb_queue.push_back(idle);
        knobs.ahb_queue.push_back(other);
        transfer(CP_TEST, 1, 32'(i & 1), 3'd2, 0, request, 0);
        void'(model.write(CP_TEST, 32'(i & 1)));
        transfer(CP_TEST, 0, 0, 3'd2, 0, read_back, 0);
        finish_transfer(read_back);
        check_read(read_back);
      end
      for (int i = 0; i < 6; i++) begin
        bit [31:0] value = random.word();
        cp_ahb_request read_back;
        transfer(ring_register(1 + i % 2, RING_BASE), 1, value, 3'd2, 0, request, 0);
        void'(model.write(ring_register(1 + i % 2, RING_BASE), value));
        transfer(ring_register(1 + i % 2, RING_BASE), 0, 0, 3'd2, 0, read_back, 0);
        finish_transfer(read_back);
        if (request.error) fail("ahb_hresp", "a back-to-back write got ERROR (interface manual, AHB-Lite slave)");
        check_read(read_back);
      end

      // errors to clear one bit at a time
      reg_write(CP_TEST, 1);
      begin
        cp_stream stream = new(random);
        stream.type0(16'hA0F0, 2);
        ring_push(0, stream);
      end
      wait_quiet();
      reg_write(CP_TEST, 0);
      reg_check(window_of(16'hA0F0));
      knobs.spine_inject = 5;
      wait_cycles(100);
      check_registers();
      reg_write(CP_ERROR, 32'(1) << ERR_PARITY);
      check_registers();
      reg_write(CP_ERROR, 32'(1) << ERR_CREDIT);
      check_registers();

      // every register after a minimum-length core reset with every stream idle
      reg_write(CP_TEST, 1);
      for (int r = 0; r < 4; r++) begin
        reg_write(ring_register(r, RING_BASE), 32'hFFFF_FFFF);
        reg_write(ring_register(r, RING_BASEH), 32'hFF);
        reg_write(ring_register(r, RING_SIZE), 32'd16);
      end
      enable_all();
      knobs.spine_inject = 2;
      wait_cycles(60);
      check_registers();
      core_reset(16);
      wait_cycles(random.range(4, 40));
      for (int attempt = 0; attempt < 100; attempt++) begin
        transfer(CP_CTRL, 0, 0, 3'd2, 0, request);
        if (!request.error) break;
      end
      check_read(request);
      check_registers();
      foreach (reserved[i]) reg_check(reserved[i]);
      wait_cycles(300);
      check_registers();
    endtask

    // a core reset in a given clk cycle of a transfer to a core register
    task cut_by_core_reset(int offset, bit write);
      cp_ahb_request request;
      bit [31:0] data;
      bit [31:0] old_value = 32'h0BAD_0000 | 32'(offset << 5);
      bit [31:0] new_value = 32'hC0DE_0000 | 32'(offset << 6);
      realtime fall;
      reg_write(ring_register(1, RING_BASE), old_value);
      transfer(ring_register(1, RING_BASE), write, new_value, 3'd2, 0, request, 0);
      while (!request.accepted) @(clk_edge);
      repeat (offset) @(clk_edge);
      #(clk_period * random.range(5, 95) / 100.0);
      fall = $realtime;
      assert_core_reset();
      repeat (16) @(clk_edge);
      #(clk_period * random.range(5, 45) / 100.0);
      rst_n_drive = 1;
      finish_transfer(request);
      if (!request.error) begin
        if (request.done_time > fall + 4 * hclk_period)
          fail("ahb_hresp", $sformatf("a transfer cut by rst_n %0d cycles after its address phase finished with OKAY %.1f ns after rst_n fell (interface manual, Resets)",
                                      offset, request.done_time - fall));
        if (!write && request.rdata != old_value)
          fail("ahb_hrdata", $sformatf("a read cut by rst_n returned %08h with OKAY, expected %08h or ERROR (interface manual, Resets)", request.rdata, old_value));
      end
      reg_read_settled(CP_CTRL, data);
      reg_check(ring_register(1, RING_BASE));
    endtask

    // a fabric reset in a given hclk cycle of a transfer: a write lands on its own register or nowhere
    task cut_by_fabric_reset(int offset, int kind);
      cp_ahb_request request;
      bit [31:0] data;
      bit [31:0] old_value;
      bit [31:0] new_value;
      // set before the branches: when it was set inside them, the simulator passed the constant 0 to transfer, so that
      // every cut transfer went to CP_CTRL
      bit [13:0] target = (kind == 0) ? ring_register(1, RING_BASE) : (kind == 1) ? CP_TEST : ring_register(0, RING_WPTR);
      if (kind == 0) begin
        old_value = 32'h1357_0000 | 32'(offset << 5);
        new_value = 32'h2468_0000 | 32'(offset << 7);
        reg_write(target, old_value);
      end else if (kind == 1) begin
        reg_write(target, 1);
      end else begin
        cp_stream stream = new(random);
        stream.filler(16);
        old_value = model.ring_wptr[0];
        ring_store(0, stream);
        new_value = 32'(ring_fill[0] % (longint'(1) << model.ring_size[0]));
      end
      transfer(target, kind != 1, new_value, 3'd2, 0, request, 0);
      while (!request.accepted) @(hclk_edge);
      repeat (offset) @(hclk_edge);
      if ($test$plusargs("trace")) $display("trace fabric reset %0d cycles after the address phase of %04h (kind %0d) at %.3f ns", offset, target, kind, $realtime);
      fabric_reset(4);
      if ($test$plusargs("trace")) $display("trace transfer done %0d dropped %0d error %0d at %.3f ns", request.done, request.dropped, request.error, request.done_time);
      repeat (2) @(hclk_edge);
      if (kind != 1) begin
        cp_ahb_request check;
        transfer(target, 0, 0, 3'd2, 0, check);
        if (check.error || (check.rdata != old_value && check.rdata != new_value))
          fail("ahb_hrdata", $sformatf("register %04h holds %08h after a write cut by hresetn, expected %08h or %08h (interface manual, Resets)",
                                       target, check.rdata, old_value, new_value));
        if (request.done && !request.dropped && !request.error && check.rdata != new_value)
          fail("ahb_hrdata", $sformatf("a write to %04h finished with OKAY before hresetn but did not take effect (interface manual, Resets)", target));
        if (check.rdata == new_value) void'(model.write(target, new_value));
      end

      // a doorbell that got through starts the ring, so wait for the idle bits first
      check_state();
    endtask

    // an access in the first hclk cycle after a reset ends; for hresetn that is the third edge, when the fabric may start again
    task first_access_after_reset(bit core, bit write);
      cp_ahb_request request = new();
      bit [31:0] data;
      bit [31:0] value = write ? 32'hFEED_0020 : 32'h0;
      request.address = ring_register(2, RING_BASE);
      request.write = write;
      request.wdata = value;
      request.size = 3'd2;
      if (core) begin
        #(clk_period * random.range(5, 95) / 100.0);
        assert_core_reset();
        repeat (16) @(clk_edge);
        @(hclk_fall);
        knobs.ahb_queue.push_back(request);
        @(hclk_edge);
        #0.1 rst_n_drive = 1;
      end else begin
        #(hclk_period * random.range(5, 95) / 100.0);
        hresetn_drive = 0;
        repeat (4) @(hclk_edge);
        #(hclk_period * random.range(5, 45) / 100.0);
        hresetn_drive = 1;
        @(hclk_edge);
        knobs.ahb_queue.push_back(request);
      end
      finish_transfer(request);
      if (!core && request.error) fail("ahb_hresp", "the first access after hresetn got ERROR (interface manual, Resets)");
      if (!request.error) begin
        if (write) void'(model.write(request.address, value));
        else check_read(request);
      end
      reg_read_settled(CP_CTRL, data);
      if (write && request.error) begin
        cp_ahb_request check;
        transfer(request.address, 0, 0, 3'd2, 0, check);
        if (check.rdata == value) void'(model.write(request.address, value));
      end
      check_registers();
    endtask

    task restart_rings();
      bit [31:0] data;
      reg_read_settled(CP_CTRL, data);
      wait_cycles(300);
      setup_rings(10, 10, 10);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);
    endtask

    task push_traffic(int packets);
      for (int k = 0; k < CONTEXTS; k++) begin
        cp_stream stream = new(random);
        random_packets(stream, k, 0, packets);
        for (int i = 0; i < 3; i++) stream.engine(random.range(30, 45));
        ring_push(k, stream);
      end
    endtask

    task test_reset();
      bit [31:0] data;
      int spent;
      watchdog_us = 100;
      start();
      setup_rings(10, 10, 10);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);

      // a core reset with a micro-engine packet open, then shadows and registers at once
      knobs.engine_ready_percent = 60;
      push_traffic(40);
      spent = 0;
      while (!(knobs.engine_in_packet && knobs.me_valid) && spent < 4000) begin
        @(clk_edge);
        spent++;
      end
      if (spent >= 4000) fail("me_valid", "no open micro-engine packet to cut (testbench)");
      core_reset(random.range(16, 40));
      reg_read_settled(window_of(16'hA000 + 16'(random.range(0, 1023))), data);
      reg_check(window_of(16'h2C00 + 16'(random.range(0, 255))));
      reg_check(window_of(16'hC000 + 16'(random.range(0, 255))));
      check_registers();
      knobs.engine_ready_percent = 85;
      restart_rings();
      push_traffic(30);
      wait_quiet();
      check_state();

      // rings programmed and rung during the shadow clear after a core reset in mid-traffic: the parser starts
      // only when the clear is done
      for (int round = 0; round < 3; round++) begin
        push_traffic(random.range(20, 40));
        wait_cycles(random.range(100, 400));
        core_reset(16);
        reg_read_settled(CP_CTRL, data);
        setup_rings(10, 10, 10);
        enable_all();
        push_traffic(random.range(10, 30));
        reg_check(CP_STATUS);
        wait_quiet();
        check_state();
      end

      // a fabric reset while the core runs
      push_traffic(60);
      wait_cycles(random.range(50, 300));
      fabric_reset(random.range(4, 8));
      reg_check(CP_CTRL);
      reg_check(ring_register(0, RING_BASE));
      wait_quiet();
      check_state();

      // an access in the first cycle after each reset
      for (int write = 0; write < 2; write++) begin
        first_access_after_reset(1, write);
        first_access_after_reset(0, write);
      end

      // minimum-length resets, alone and together, from a random state
      restart_rings();
      for (int i = 0; i < 6; i++) begin
        push_traffic(random.range(10, 40));
        wait_cycles(random.range(20, 600));
        case (i % 3)
          0: core_reset(16);
          1: fabric_reset(4);
          default: both_resets();
        endcase
        if (i % 3 != 1) begin
          reg_read_settled(window_of(16'hA000 + 16'(random.range(0, 1023))), data);
          check_registers();
          restart_rings();
        end else begin
          wait_quiet();
          check_state();
        end
      end
      wait_quiet();

      // a reset in each cycle of a transfer across the clocks
      for (int offset = 0; offset < 24; offset++) cut_by_core_reset(offset, offset % 2);
      for (int offset = 0; offset < 24; offset++) cut_by_core_reset(offset, !(offset % 2));
      restart_rings();
      for (int offset = 0; offset < 12; offset++) for (int kind = 0; kind < 3; kind++) cut_by_fabric_reset(offset, kind);
      wait_quiet();
      check_state();

      // credits offered during a core reset are not counted
      #(clk_period * 0.3);
      assert_core_reset();
      knobs.spine_noise = 1;
      repeat (16) @(clk_edge);
      knobs.spine_noise = 0;
      repeat (2) @(clk_edge);
      #(clk_period * 0.4) rst_n_drive = 1;
      reg_read_settled(CP_CTRL, data);
      check_registers();
    endtask

    // power-up from the state that the simulator draws, then the registers and a short workload
    task test_power_up();
      start();
      check_registers();
      setup_rings(10, 10, 10);
      enable_all();
      push_traffic(10);
      wait_quiet();
      check_state();
    endtask

    task random_knobs();
      knobs.axi_latency_min = random.range(1, 10);
      knobs.axi_latency_max = knobs.axi_latency_min + random.range(0, 60);
      knobs.axi_gap_percent = random.range(0, 40);
      knobs.axi_arready_percent = random.range(30, 100);
      knobs.axi_interleave = random.chance(70);
      knobs.spine_delay = random.range(0, 10);
      knobs.spine_delay_max = random.chance(50) ? knobs.spine_delay + random.range(0, 20) : 0;
      knobs.engine_ready_percent = random.range(40, 100);
      knobs.engine_stall_every = random.chance(30) ? random.range(20, 200) : 0;
      knobs.engine_stall_length = random.range(5, 60);
    endtask

    task test_random();
      start();
      setup_rings(random.range(9, 12), random.range(9, 12), random.range(9, 12));
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);
      for (int round = 0; round < 8; round++) begin
        random_knobs();
        for (int k = 0; k < CONTEXTS; k++) begin
          cp_stream stream = new(random);
          random_packets(stream, k, 0, random.range(20, 60), 10);
          ring_push(k, stream);
        end
        for (int i = 0; i < 6; i++) begin
          reg_check(window_of(register_address() & 16'hA3FF | 16'hA000));
          reg_check(ring_register(random.range(0, 3), RING_BASE));
          reg_check(CP_STATUS);
          wait_cycles(random.range(20, 120));
        end
        if (round % 3 == 2) begin
          wait_quiet();
          check_state();
        end
      end
      wait_quiet();
      check_state();
      check_shadows(40);
    endtask

    task test_stress();
      bit done = 0;
      start();
      setup_rings(11, 11, 11);
      for (int k = 0; k < CONTEXTS; k++) set_enable(k, 1);

      // queues filled to the last line behind a stalled micro-engine, in a ring and in a long buffer
      knobs.engine_ready_percent = 0;
      knobs.axi_latency_min = 2;
      knobs.axi_latency_max = 12;
      begin
        cp_stream stream = new(random);
        cp_stream body = new(random);
        longint address;
        repeat (60) body.engine(random.range(10, 30));
        address = allocate(body.size());
        store(address, body);
        repeat (50) stream.engine(random.range(6, 30));
        stream.ib(address, body.size());
        random_packets(stream, 0, 0, 40, 0);
        ring_push(0, stream);
        for (int k = 1; k < CONTEXTS; k++) begin
          stream = new(random);
          repeat (50) stream.engine(random.range(10, 30));
          ring_push(k, stream);
        end
      end
      wait_cycles(600);
      reg_check(CP_STATUS);
      knobs.engine_ready_percent = 100;
      wait_quiet();
      knobs_default();
      fork
        begin
          while (!done) begin
            wait_cycles(random.range(20, 200));
            knobs.axi_stall = random.chance(30);
            knobs.spine_starve = random.chance(20);
            knobs.axi_predicate_latency = random.chance(20) ? random.range(50, 250) : 0;
            knobs.engine_ready_percent = random.range(10, 100);
          end
          knobs.axi_stall = 0;
          knobs.spine_starve = 0;
        end
        begin
          for (int round = 0; round < 6; round++) begin
            knobs.axi_arready_percent = random.range(20, 100);
            knobs.axi_gap_percent = random.range(0, 60);
            knobs.axi_interleave = round % 2;
            knobs.spine_delay = (round % 3 == 0) ? 0 : (round % 3 == 1) ? 1 : 40;
            knobs.spine_delay_max = 0;
            knobs.engine_stall_every = (round % 2) ? 80 : 0;
            knobs.engine_stall_length = 50;
            for (int k = 0; k < CONTEXTS; k++) begin
              cp_stream stream = new(random);
              random_packets(stream, k, 0, (k == round % 3) ? 140 : random.range(30, 70), 12);
              ring_push(k, stream);
            end
            wait_cycles(random.range(600, 1200));
          end
          done = 1;
        end
      join
      knobs.axi_predicate_latency = 0;
      knobs.engine_ready_percent = 100;
      knobs.engine_stall_every = 0;
      wait_quiet();
      check_state();
      check_shadows(30);
    endtask


    task run(string test);
      knobs_default();
      case (test)
        "workload": test_workload();
        "ib": test_ib();
        "switch": test_switch();
        "predicate": test_predicate();
        "shadow": test_shadow();
        "errors": test_errors();
        "cut_packets": test_cut_packets();
        "all_streams": test_all_streams();
        "ahb": test_ahb();
        "reset": test_reset();
        "power_up": test_power_up();
        "random": test_random();
        "stress": test_stress();
        default: fail("plusargs", $sformatf("unknown test %s", test));
      endcase
      if (test != "errors" && test != "cut_packets" && model.halts > 0) fail("testbench", $sformatf("the stimulus of run %s stopped a context by an error", test));
    endtask
  endclass

endpackage
