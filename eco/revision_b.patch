Revision B: CP_CTRL.FILL_EN (bit 8), read back, wired to the header loop's
all-ones decode; the reference model's filler rule; the bench's fill runs
and the workload's rate with the bit set. The fill run takes the place of
the second random run in the bench list, which holds at most twelve runs.
Applied with patch -p1 to a copy of the sources (make revision-b-src).

--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=reset +seed=7",
       "+test=reset +seed=8 +verilator+rand+reset+2",
       "+test=random +seed=11",
-      "+test=random +seed=12",
+      "+test=fill +seed=12",
       "+test=stress +seed=13"
     ]
   },
--- a/rtl/cp_regs.sv
+++ b/rtl/cp_regs.sv
@@ -193,6 +193,7 @@
   logic [NUM_CONTEXTS-1:0][26:0] base_low;
   logic [NUM_CONTEXTS-1:0][7:0] base_high;
   logic test_bad_parity;
+  logic fill_enable;
 
   cp_clock_gate control_gate (
     .clk         (clk),
@@ -211,9 +212,11 @@
       end
       ring_wptr <= '0;
       test_bad_parity <= 1'b0;
+      fill_enable <= 1'b0;
     end else if (register_write) begin
       if (address == ADDRESS_CTRL) begin
         enable_bits <= write_data[NUM_CONTEXTS-1:0];
+        fill_enable <= write_data[8];
       end
       if (address == ADDRESS_TEST) begin
         test_bad_parity <= write_data[0];
@@ -244,7 +247,7 @@
   assign context_enable_write = register_write && address == ADDRESS_CTRL;
   assign context_enable_data = write_data[NUM_CONTEXTS-1:0];
   assign bad_parity = test_bad_parity;
-  assign all_ones_filler = 1'b0;
+  assign all_ones_filler = fill_enable;
 
   for (genvar r = 0; r < NUM_CONTEXTS; r++) begin : ring
     assign ring_base[r] = {base_high[r], base_low[r]};
@@ -301,7 +304,10 @@
   always_comb begin
     read_value = '0;
     case (address)
-      ADDRESS_CTRL: read_value[NUM_CONTEXTS-1:0] = enable_bits;
+      ADDRESS_CTRL: begin
+        read_value[NUM_CONTEXTS-1:0] = enable_bits;
+        read_value[8] = fill_enable;
+      end
       ADDRESS_STATUS: read_value = {15'd0, clear_done, 4'd0, idle_bits, 4'd0, halted_bits};
       ADDRESS_ERROR: read_value = {26'd0, error_bits};
       ADDRESS_ERROR_INFO: read_value = {22'd0, info_context, 2'd0, info_resp, 1'b0, info_id};
--- a/model/cp_model.sv
+++ b/model/cp_model.sv
@@ -23,6 +23,8 @@
   localparam bit [13:0] RING_WPTR = 14'h10C;
   localparam bit [13:0] RING_RPTR = 14'h110;
 
+  localparam int FILL_EN = 8;
+
   localparam int ERR_AXI = 0;
   localparam int ERR_ILLEGAL = 1;
   localparam int ERR_NESTING = 2;
@@ -375,6 +377,12 @@
         advance(c, 1);
         return 1;
       end
+      // Revision B takes an all-ones type-3 count as a filler before any other
+      // check, so that it raises no error and is never skipped as predicated.
+      if (ctrl[FILL_EN] && header[31:30] == 2'd3 && header[29:16] == 14'h3FFF) begin
+        advance(c, 1);
+        return 1;
+      end
       length = longint'(header[29:16]) + 2;
       if (c.level > 0 && length > room) begin
         overrun(c);
@@ -603,7 +611,7 @@
     endfunction
 
     function void set_ctrl(bit [31:0] value);
-      bit [31:0] next = value & ((32'd1 << CONTEXTS) - 1);
+      bit [31:0] next = value & (((32'd1 << CONTEXTS) - 1) | (32'd1 << FILL_EN));
       for (int k = 0; k < CONTEXTS; k++) begin
         cp_context c = contexts[k];
         if (!ctrl[k] && next[k]) begin
--- a/tb/cp_stimulus_pkg.sv
+++ b/tb/cp_stimulus_pkg.sv
@@ -168,6 +168,12 @@
       repeat (count + 1) words.push_back(random.word());
     endfunction
 
+    // a type-3 header with a count of 0x3FFF and no body, which revision B takes as a filler while CP_CTRL.FILL_EN is 1
+    function void all_ones(bit [7:0] opcode = 0, bit predicated = 0);
+      if (opcode == 0) opcode = engine_opcode();
+      words.push_back(header3(14'h3FFF, opcode, predicated));
+    endfunction
+
     function void nop(int count);
       words.push_back(header3(count, 8'h10, 0));
       repeat (count + 1) words.push_back(random.word());
--- a/tb/cp_bench_pkg.sv
+++ b/tb/cp_bench_pkg.sv
@@ -499,7 +499,24 @@
     endtask
 
     task enable_all();
-      reg_write(CP_CTRL, (32'd1 << CONTEXTS) - 1);
+      reg_write(CP_CTRL, ((32'd1 << CONTEXTS) - 1) | (model.ctrl & (32'd1 << FILL_EN)));
+    endtask
+
+    // CP_CTRL.FILL_EN, changed only while CP_STATUS.IDLE reads 0xF (interface manual, CP_CTRL)
+    task set_fill(bit on);
+      bit [31:0] value;
+      cp_ahb_request request;
+      wait_quiet();
+      for (int attempt = 0; attempt < 50; attempt++) begin
+        transfer(CP_STATUS, 0, 0, 3'd2, 0, request);
+        if (request.rdata[11:8] == 4'hF) break;
+        wait_cycles(40);
+      end
+      if (request.rdata[11:8] != 4'hF) fail("ahb_hrdata", $sformatf("CP_STATUS reads %08h, so FILL_EN cannot be changed (testbench)", request.rdata));
+      value = model.ctrl;
+      value[FILL_EN] = on;
+      reg_write(CP_CTRL, value);
+      reg_check(CP_CTRL);
     endtask
 
     // figures
@@ -513,6 +530,19 @@
       return real'(counted) / real'(starts[starts.size() - 33] - starts[32] + 1);
     endfunction
 
+    // headers per cycle with fillers[i] all-ones fillers before packet i, where the fillers between the measured packets
+    // count as headers
+    function real header_rate_with_fillers(int phase, int fillers[$], output int counted);
+      cp_record log = model.record(phase);
+      longint starts[$];
+      counted = 0;
+      for (int i = 0; i < log.beat_cycles.size(); i++) if (log.beat_sop[i]) starts.push_back(log.beat_cycles[i]);
+      if (starts.size() < 80 || starts.size() != fillers.size()) return 0.0;
+      counted = starts.size() - 64;
+      for (int i = 33; i <= starts.size() - 33; i++) counted += fillers[i];
+      return real'(counted) / real'(starts[starts.size() - 33] - starts[32] + 1);
+    endfunction
+
     function real payload_rate(int phase);
       cp_record log = model.record(phase);
       int last = log.beat_cycles.size() - 1;
@@ -918,6 +948,37 @@
                regwrite_rate(5));
       $display("FIGURE regbus_latency_cycles %0d", model.latency_max);
       $display("regbus_latency_cycles bound: at most 8 (%0d writes measured)", model.latency_count);
+      // back-to-back short packets with FILL_EN set, without and with all-ones fillers among them
+      begin
+        int fillers[$];
+        real rate;
+        set_fill(1);
+        stream = new(random);
+        repeat (800) stream.engine(random.range(0, 2));
+        model.phase = 25;
+        ring_push(0, stream);
+        wait_quiet();
+        rate = header_rate(25, counted);
+        $display("FIGURE header_rate_fill %.4f", rate);
+        $display("header_rate with FILL_EN set: bound at least 1.0 (%0d packets counted)", counted);
+        if (rate < 1.0) fail("me_sop", $sformatf("header_rate %.4f with FILL_EN set, expected at least 1.0 (specification, Rates and latency)", rate));
+        stream = new(random);
+        for (int i = 0; i < 800; i++) begin
+          fillers.push_back(random.range(0, 2));
+          repeat (fillers[i]) stream.all_ones(random.chance(20) ? OP_NOP : 8'h00, random.chance(10));
+          stream.engine(random.range(0, 2));
+        end
+        model.phase = 26;
+        ring_push(0, stream);
+        wait_quiet();
+        rate = header_rate_with_fillers(26, fillers, counted);
+        $display("FIGURE header_rate_all_ones %.4f", rate);
+        $display("header_rate with all-ones fillers among the packets, fillers counted: %0d headers", counted);
+        if (rate < 1.0) fail("me_sop", $sformatf("%.4f headers per cycle with all-ones fillers, expected at least 1.0 (specification, Rates and latency)", rate));
+        model.phase = 0;
+        set_fill(0);
+      end
+
       both = header_rate(6, counted);
       switch_cost(6, switches, average, worst);
       $display("two busy contexts: %.4f headers per cycle, %0d switches, %.2f cycles lost per switch on average, %0d at most", both,
@@ -2335,6 +2396,266 @@
       check_shadows(24);
     endtask
 
+    // all-ones headers of every kind at each dword of a line, each followed by a packet that must leave
+    function void all_ones_columns(cp_stream stream);
+      bit [7:0] opcodes[8] = '{8'h00, OP_NOP, OP_SET_PRED, OP_COND_EXEC, OP_IB, OP_SET_CTX, OP_SET_SH, OP_SET_UCFG};
+      for (int column = 0; column < 8; column++) begin
+        foreach (opcodes[i]) begin
+          reach(stream, column);
+          stream.all_ones(opcodes[i], random.chance(50));
+          if (random.chance(60)) stream.engine(random.range(0, 3));
+          else stream.type0(register_address(), random.range(1, 3));
+        end
+      end
+    endfunction
+
+    // runs of all-ones headers, across a line end and over a whole window
+    function void all_ones_runs(cp_stream stream);
+      reach(stream, 5);
+      repeat (6) stream.all_ones(random.chance(30) ? OP_IB : 8'h00, random.chance(30));
+      stream.engine(1);
+      reach(stream, 0);
+      repeat (16) stream.all_ones(random.chance(30) ? OP_COND_EXEC : 8'h00);
+      stream.type0(register_address(), 2);
+      repeat (3) stream.all_ones(OP_SET_PRED);
+      stream.engine(0);
+    endfunction
+
+    // predicated all-ones headers under both flags, COND_EXEC skips over them, and a skip that ends just before one
+    function void all_ones_predicates(cp_stream stream);
+      longint address;
+      bit [63:0] mask;
+      bit [63:0] reference;
+      for (int want = 0; want < 2; want++) begin
+        operand(want, random.chance(50), address, mask, reference);
+        stream.set_pred(address, 0, mask, reference);
+        stream.all_ones(8'h00, 1);
+        stream.all_ones(OP_NOP, 1);
+        stream.engine(1, 1);
+        stream.all_ones(OP_SET_CTX, 0);
+        stream.engine(0);
+      end
+      for (int want = 0; want < 2; want++) begin
+        cp_stream skipped = new(random);
+        skipped.all_ones();
+        skipped.engine(1);
+        skipped.all_ones(OP_IB);
+        skipped.type0(register_address(), 2);
+        skipped.all_ones(OP_SET_PRED, 1);
+        operand(want, 0, address, mask, reference);
+        reach(stream, random.range(0, 7));
+        stream.cond_exec(address, 0, mask, reference, skipped.size());
+        stream.append(skipped);
+      end
+      operand(0, 1, address, mask, reference);
+      stream.cond_exec(address, 1, mask, reference, 3);
+      repeat (3) stream.raw(random.word());
+      stream.all_ones(OP_COND_EXEC);
+      stream.engine(2);
+    endfunction
+
+    // FILL_EN set, read back, and all-ones headers in every stream and every context at once; then long packets
+    // with the bit clear, random traffic with it set, and the errors that such headers raise with it clear
+    task test_fill();
+      cp_stream streams[CONTEXTS];
+      cp_stream body;
+      cp_stream inner;
+      longint address;
+      longint inner_address;
+      bit [63:0] mask;
+      bit [63:0] reference;
+      watchdog_us = 200;
+      start();
+      setup_rings(12, 12, 12);
+      reg_write(CP_CTRL, 32'h0000_0100);
+      reg_check(CP_CTRL);
+      reg_write(CP_CTRL, 32'hFFFF_FEFF);
+      reg_check(CP_CTRL);
+      reg_write(CP_CTRL, 32'h0000_0000);
+      reg_check(CP_CTRL);
+      set_fill(1);
+      enable_all();
+      reg_check(CP_CTRL);
+
+      // the second level ends with an all-ones header and holds an IB with that count, which is no nesting error
+      inner = new(random);
+      all_ones_columns(inner);
+      all_ones_runs(inner);
+      inner.all_ones(OP_IB, 1);
+      inner.engine(1);
+      inner.all_ones();
+      inner_address = allocate(inner.size());
+      store(inner_address, inner);
+      body = new(random);
+      all_ones_columns(body);
+      body.ib(inner_address, inner.size());
+      all_ones_predicates(body);
+      body.type0(16'hA000, 16384);
+      body.all_ones(OP_SET_UCFG);
+      address = allocate(body.size());
+      store(address, body);
+
+      streams[0] = new(random);
+      streams[0].raw(32'hFFFF_5A22);
+      streams[0].type0(16'hC0C3, 3);
+      all_ones_columns(streams[0]);
+      all_ones_runs(streams[0]);
+      repeat (3) streams[0].raw(32'hBFFF_0000 | (random.word() & 32'h0000_FFFF));
+      streams[0].engine(0);
+      all_ones_predicates(streams[0]);
+      reach(streams[0], 0);
+      repeat (5) streams[0].all_ones();
+      streams[0].type0(16'hA123, 12);
+      streams[0].ib(address, body.size());
+      streams[0].engine(2);
+      for (int k = 1; k < CONTEXTS; k++) begin
+        streams[k] = new(random);
+        all_ones_columns(streams[k]);
+        streams[k].all_ones(OP_IB);
+        all_ones_runs(streams[k]);
+        all_ones_predicates(streams[k]);
+        random_packets(streams[k], k, 0, 20, 0);
+      end
+      for (int k = 0; k < CONTEXTS; k++) ring_store(k, streams[k]);
+      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
+      wait_quiet(80000);
+      check_state();
+      check_shadows(24);
+
+      // with the bit clear the same headers start packets of 16,385 dwords, and a predicated one is skipped whole
+      set_fill(0);
+      streams[0] = new(random);
+      streams[0].engine(16383);
+      streams[0].engine(1);
+      ring_push(0, streams[0]);
+      wait_quiet();
+      streams[1] = new(random);
+      operand(0, 0, address, mask, reference);
+      streams[1].set_pred(address, 0, mask, reference);
+      streams[1].engine(16383, 1);
+      operand(1, 0, address, mask, reference);
+      streams[1].set_pred(address, 0, mask, reference);
+      streams[1].engine(2, 1);
+      ring_push(1, streams[1]);
+      wait_quiet();
+      check_state();
+
+      // random traffic with all-ones headers in every context, the bit set
+      set_fill(1);
+      for (int round = 0; round < 3; round++) begin
+        for (int k = 0; k < CONTEXTS; k++) begin
+          streams[k] = new(random);
+          for (int n = 0; n < 6; n++) begin
+            random_packets(streams[k], k, 0, random.range(2, 6), 8);
+            repeat (random.range(1, 3)) streams[k].all_ones(random.chance(50) ? 8'h00 : OP_NOP, random.chance(20));
+          end
+          ring_store(k, streams[k]);
+        end
+        for (int k = 0; k < CONTEXTS; k++) doorbell(k);
+        wait_cycles(300);
+      end
+      wait_quiet();
+      check_state();
+      check_shadows(24);
+
+      fill_change_rounds();
+
+      // with the bit clear after a core reset, an all-ones IB, SET_PRED or COND_EXEC is ILLEGAL
+      error_round_start();
+      reg_check(CP_CTRL);
+      streams[0] = new(random);
+      streams[0].engine(1);
+      streams[0].all_ones(OP_IB);
+      streams[0].engine(0);
+      streams[1] = new(random);
+      streams[1].all_ones(OP_SET_PRED);
+      streams[1].engine(0);
+      streams[2] = new(random);
+      streams[2].engine(2);
+      streams[2].all_ones(OP_COND_EXEC);
+      streams[2].engine(0);
+      for (int k = 3; k < CONTEXTS; k++) begin
+        streams[k] = new(random);
+        random_packets(streams[k], k, 0, 10, 0);
+      end
+      for (int k = 0; k < CONTEXTS; k++) ring_store(k, streams[k]);
+      for (int k = 0; k < CONTEXTS; k++) doorbell(k);
+      wait_quiet();
+      check_state();
+
+      // and an all-ones header as the last dword of a buffer is an OVERRUN
+      error_round_start();
+      body = new(random);
+      body.engine(1);
+      body.all_ones();
+      address = allocate(body.size());
+      store(address, body);
+      streams[0] = new(random);
+      streams[0].ib(address, body.size());
+      streams[0].engine(0);
+      ring_push(0, streams[0]);
+      wait_quiet();
+      check_state();
+    endtask
+
+    // the bit changed while every context is idle, then calls, returns and context switches over all-ones headers
+    // in lines that are read again
+    task fill_change_rounds();
+      cp_stream streams[CONTEXTS];
+      cp_stream body;
+      longint address;
+      longint value_address;
+      bit [63:0] mask;
+      bit [63:0] reference;
+      for (int round = 0; round < 3; round++) begin
+        bit on = round != 1;
+        set_fill(on);
+        body = new(random);
+        random_packets(body, 0, 1, 6, 0);
+        address = allocate(body.size());
+        store(address, body);
+        streams[0] = new(random);
+        reach(streams[0], 0);
+        streams[0].ib(address, body.size());
+        if (on) streams[0].all_ones(OP_NOP);
+        else streams[0].nop(16383);
+        streams[0].engine(1);
+        streams[0].type0(register_address(), 3);
+
+        // a predicate fetch yields the grant, and its line is read again on resumption
+        reach(streams[0], 2);
+        operand(1, 0, value_address, mask, reference);
+        streams[0].set_pred(value_address, 0, mask, reference);
+        if (on) streams[0].all_ones(8'h00, 1);
+        streams[0].engine(0, 1);
+        for (int k = 1; k < CONTEXTS; k++) begin
+          streams[k] = new(random);
+          for (int n = 0; n < 120; n++) begin
+            streams[k].engine(random.range(0, 2));
+            if (on && random.chance(25)) streams[k].all_ones(random.chance(50) ? 8'h00 : OP_IB, random.chance(20));
+          end
+        end
+        for (int n = 0; n < 150; n++) begin
+          streams[0].engine(random.range(0, 2));
+          if (on && random.chance(25)) streams[0].all_ones(random.chance(50) ? 8'h00 : OP_SET_PRED);
+        end
+        for (int k = 0; k < CONTEXTS; k++) ring_store(k, streams[k]);
+        for (int k = 0; k < CONTEXTS; k++) doorbell(k);
+        wait_quiet();
+        check_state();
+      end
+    endtask
+
+    task test_fill_change();
+      watchdog_us = 100;
+      start();
+      setup_rings(12, 11, 11);
+      enable_all();
+      fill_change_rounds();
+      set_fill(0);
+      check_state();
+    endtask
+
     // every register, reserved and illegal accesses, and the registers after a minimum-length reset
     task test_ahb();
       cp_ahb_request request;
@@ -2871,9 +3192,11 @@
         "power_up": test_power_up();
         "random": test_random();
         "stress": test_stress();
+        "fill": test_fill();
+        "fill_change": test_fill_change();
         default: fail("plusargs", $sformatf("unknown test %s", test));
       endcase
-      if (test != "errors" && test != "cut_packets" && model.halts > 0) fail("testbench", $sformatf("the stimulus of run %s stopped a context by an error", test));
+      if (test != "errors" && test != "cut_packets" && test != "fill" && model.halts > 0) fail("testbench", $sformatf("the stimulus of run %s stopped a context by an error", test));
     endtask
   endclass
 
