`timescale 1ns/1ps

// AXI memory, in-order responses; a burst sends its first beat after its drawn latency, then a beat in every ready cycle
module cp_stop_latency_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [2:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [2:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);
  import cp_stop_latency_pkg::*;
  import cp_stimulus_pkg::cp_random;

  typedef struct {
    int id;
    longint line;
    int beats;
    int sent;
    longint ready_at;
  } burst_t;

  cp_random random = new(1);
  burst_t bursts[$];
  bit presenting = 0;
  bit address_held = 0;
  logic [2:0] held_id = '0;
  logic [39:0] held_address = '0;
  logic [7:0] held_length = '0;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

  function automatic void reseed(longint value);
    random = new(value);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      bursts.delete();
      presenting = 0;
      address_held = 0;
      axi_arready <= 0;
      axi_rvalid <= 0;
    end else if (watching) begin
      // address channel
      if (address_held && (axi_arvalid !== 1'b1 || axi_arid !== held_id || axi_araddr !== held_address || axi_arlen !== held_length))
        fail("axi_ar", $sformatf("read of %010h with arid %0d changed or dropped before axi_arready (interface manual, AXI4 read master)", held_address, held_id));
      if (axi_arvalid === 1'b1) begin
        if ($isunknown({axi_arid, axi_araddr, axi_arlen})) fail("axi_ar", "X on axi_arid, axi_araddr or axi_arlen with axi_arvalid 1");
        else if (!address_held) scoreboard.ar_request(int'(axi_arid), axi_araddr, int'(axi_arlen));
        if (axi_arready) begin
          automatic burst_t burst;
          burst.id = int'(axi_arid);
          burst.line = longint'(axi_araddr) >>> 5;
          burst.beats = int'(axi_arlen[1:0]) + 1;
          burst.sent = 0;
          burst.ready_at = cycle + random.range(axi_latency_min, axi_latency_max);
          bursts.push_back(burst);
          address_held = 0;
        end else begin
          address_held = 1;
          held_id = axi_arid;
          held_address = axi_araddr;
          held_length = axi_arlen;
        end
      end else begin
        address_held = 0;
      end

      // data channel
      if (presenting && axi_rready === 1'b1) begin
        scoreboard.line_cycle[bursts[0].line + bursts[0].sent] = cycle;
        bursts[0].sent++;
        if (bursts[0].sent == bursts[0].beats) void'(bursts.pop_front());
        presenting = 0;
      end
      if (!presenting && bursts.size() > 0 && !random.chance(axi_gap_percent)) begin
        if (bursts[0].ready_at <= cycle) begin
          automatic longint line = bursts[0].line + bursts[0].sent;
          presenting = 1;
          axi_rvalid <= 1;
          axi_rid <= 3'(bursts[0].id);
          axi_rdata <= memory.exists(line) ? memory[line] : {8{32'h8000_0000}};
          axi_rresp <= 2'd0;
          axi_rlast <= (bursts[0].sent == bursts[0].beats - 1);
          if (trace) $display("trace %0d r id=%0d address=%010h data=%s", cycle, bursts[0].id, line << 5, cp_model_pkg::hex_beat(memory.exists(line) ? memory[line] : {8{32'h8000_0000}}));
        end
      end
      if (!presenting) axi_rvalid <= 0;
      axi_arready <= random.chance(axi_arready_percent);
    end else begin
      axi_arready <= 0;
      axi_rvalid <= 0;
    end
  end

endmodule

// register bus spine: each write returns its credit after a drawn delay, at most two credits a cycle
module cp_stop_latency_spine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rb_valid,
  output logic [1:0]  rb_credit
);
  import cp_stop_latency_pkg::*;
  import cp_stimulus_pkg::cp_random;

  cp_random random = new(1);
  longint due[$];
  int outstanding = 0;
  int recent = 0;

  initial begin
    rb_credit = 0;
  end

  function automatic void reseed(longint value);
    random = new(value);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !watching) begin
      due.delete();
      outstanding = 0;
      recent = 0;
      rb_credit <= 0;
    end else begin
      automatic int count;
      automatic int returned;
      automatic int picked = 0;
      if ($isunknown(rb_valid) || rb_valid == 2'b10) fail("rb_valid", $sformatf("rb_valid is %b, expected 0, 1 or 3 (interface manual, Register bus)", rb_valid));
      count = (rb_valid === 2'b11) ? 2 : (rb_valid === 2'b01) ? 1 : 0;

      // a credit returned in cycle c serves a write in cycle c + 2 at the earliest
      if (count > cp_model_pkg::POOL - outstanding - recent)
        fail("rb_valid", $sformatf("%0d writes with %0d usable credits in the pool of %0d (interface manual, Register bus)", count, cp_model_pkg::POOL - outstanding - recent, cp_model_pkg::POOL));
      repeat (count) due.push_back(cycle + random.range(credit_delay_min, credit_delay_max));
      returned = (rb_credit == 2'b11) ? 2 : (rb_credit != 2'b00) ? 1 : 0;
      outstanding += count - returned;
      recent = returned;

      for (int i = 0; i < due.size() && picked < 2; i++) begin
        if (due[i] <= cycle + 1) begin
          due.delete(i);
          i--;
          picked++;
        end
      end
      rb_credit <= (picked == 2) ? 2'b11 : (picked == 1) ? (random.chance(50) ? 2'b01 : 2'b10) : 2'b00;
    end
  end

endmodule

// micro-engine: ready drawn each cycle, and the beat rules of the port
module cp_stop_latency_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         me_valid,
  output logic         me_ready,
  input  logic [255:0] me_data,
  input  logic [3:0]   me_dwords,
  input  logic         me_sop,
  input  logic         me_eop,
  input  logic         me_abort,
  input  logic [1:0]   me_ctx
);
  import cp_stop_latency_pkg::*;
  import cp_stimulus_pkg::cp_random;

  cp_random random = new(1);
  bit held = 0;
  bit in_packet = 0;
  int packet_ctx = 0;
  logic [255:0] held_data = '0;
  logic [8:0] held_flags = '0;

  initial begin
    me_ready = 0;
  end

  function automatic void reseed(longint value);
    random = new(value);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !watching) begin
      held = 0;
      in_packet = 0;
      me_ready <= 0;
    end else begin
      if ($isunknown(me_valid)) fail("me_valid", "X on me_valid after reset (interface manual, Resets)");
      if (held && (me_valid !== 1'b1 || me_data !== held_data || {me_dwords, me_sop, me_eop, me_abort, me_ctx} !== held_flags))
        fail("me_valid", "a me_ output changed while me_valid was 1 and me_ready 0 (interface manual, Micro-engine port)");
      if (me_valid === 1'b1) begin
        if ($isunknown({me_data, me_dwords, me_sop, me_eop, me_abort, me_ctx})) fail("me_data", "X on a me_ output with me_valid 1");
        else if (!held) begin
          if (me_dwords > 8) fail("me_dwords", $sformatf("me_dwords is %0d (interface manual, Micro-engine port)", me_dwords));
          else if (me_dwords < 8 && (me_data >> (32 * me_dwords)) != 0)
            fail("me_data", $sformatf("dwords above me_dwords=%0d are not 0: %s (interface manual, Micro-engine port)", me_dwords, cp_model_pkg::hex_beat(me_data)));
          if (me_abort && !me_eop) fail("me_abort", "me_abort without me_eop (interface manual, Micro-engine port)");
          if (me_dwords == 0 && !me_abort) fail("me_dwords", "me_dwords is 0 in a beat without me_abort (interface manual, Micro-engine port)");
          if (!me_eop && me_dwords != 8) fail("me_dwords", $sformatf("a beat before the last of its packet holds %0d dwords (interface manual, Micro-engine port)", me_dwords));
          if (!in_packet && !me_sop) fail("me_sop", $sformatf("a beat of context %0d without me_sop outside a packet (interface manual, Micro-engine port)", me_ctx));
          if (in_packet && me_sop) fail("me_sop", $sformatf("me_sop of context %0d inside an open packet of context %0d (interface manual, Micro-engine port)", me_ctx, packet_ctx));
          if (in_packet && int'(me_ctx) != packet_ctx)
            fail("me_ctx", $sformatf("beat of context %0d inside an open packet of context %0d (interface manual, Micro-engine port)", me_ctx, packet_ctx));
        end
        if (me_ready === 1'b1) begin
          if (me_sop) packet_ctx = int'(me_ctx);
          in_packet = !me_eop;
        end
        held = (me_ready !== 1'b1);
        held_data = me_data;
        held_flags = {me_dwords, me_sop, me_eop, me_abort, me_ctx};
      end else begin
        held = 0;
      end
      me_ready <= (cycle + 1 < engine_stall_until) ? 1'b0 : random.chance(engine_ready_percent);
    end
  end

endmodule

// AHB-Lite master: one transfer at a time from the request queue, driven on the falling edge
module cp_stop_latency_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [13:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);
  import cp_stop_latency_pkg::*;

  cp_request current = null;
  int phase = 0;
  int waits = 0;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
  end

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      phase = 0;
      ahb_hsel = 0;
      ahb_htrans = 0;
    end else begin
      if (phase == 1) begin
        ahb_hsel = 0;
        ahb_htrans = 0;
        ahb_hwdata = current.wdata;
        phase = 2;
        waits = 0;
      end
      if (phase == 2) begin
        if (ahb_hreadyout === 1'b1) begin
          current.error = (ahb_hresp !== 1'b0);
          current.rdata = ahb_hrdata;
          current.done_cycle = cycle;
          current.done = 1;
          phase = 0;
        end else if (++waits > 2000) begin
          fail("ahb_hreadyout", $sformatf("transfer at %04h did not complete in 2000 hclk cycles", current.address));
          current.error = 1;
          current.done_cycle = cycle;
          current.done = 1;
          phase = 0;
        end
      end
      if (phase == 0 && ahb_queue.size() > 0) begin
        current = ahb_queue.pop_front();
        ahb_hsel = 1;
        ahb_htrans = 2'd2;
        ahb_haddr = current.address;
        ahb_hwrite = current.write;
        ahb_hsize = 3'd2;
        phase = 1;
      end
    end
  end

endmodule
