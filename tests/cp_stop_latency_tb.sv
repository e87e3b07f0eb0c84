`timescale 1ns/1ps

module cp_stop_latency_tb;
  import cp_stop_latency_pkg::*;
  import cp_stimulus_pkg::cp_random;
  import cp_stimulus_pkg::cp_stream;
  import cp_model_pkg::OP_SET_CTX;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n;
  logic hresetn;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

  logic axi_arvalid;
  logic axi_arready;
  logic [2:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [2:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic ahb_hsel;
  logic [13:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [1:0] rb_valid;
  logic [15:0] rb_addr0;
  logic [31:0] rb_data0;
  logic [15:0] rb_addr1;
  logic [31:0] rb_data1;
  logic [1:0] rb_credit;

  logic me_valid;
  logic me_ready;
  logic [255:0] me_data;
  logic [3:0] me_dwords;
  logic me_sop;
  logic me_eop;
  logic me_abort;
  logic [1:0] me_ctx;

  cp_parser dut (.*);

  cp_stop_latency_axi axi (.*);

  cp_stop_latency_spine spine (
    .clk       (clk),
    .rst_n     (rst_n),
    .rb_valid  (rb_valid),
    .rb_credit (rb_credit)
  );

  cp_stop_latency_engine engine (.*);

  cp_stop_latency_ahb ahb (.*);

  assign rst_n = rst_n_drive;
  assign hresetn = hresetn_drive;
  assign ahb_hready = ahb_hreadyout;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.413;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(negedge clk) cycle++;

  // both output ports, matched once per cycle
  always @(posedge clk) begin
    if (rst_n === 1'b1 && watching && scoreboard != null) begin
      automatic cp_item beat = null;
      automatic int writes = (rb_valid === 2'b11) ? 2 : (rb_valid === 2'b01) ? 1 : 0;
      if (me_valid === 1'b1 && me_ready === 1'b1) begin
        beat = new();
        beat.beat = 1;
        beat.ctx = int'(me_ctx);
        beat.words = me_data;
        beat.dwords = int'(me_dwords);
        beat.sop = me_sop;
        beat.eop = me_eop;
        beat.abort = me_abort;
      end
      scoreboard.port_cycle(writes, rb_addr0, rb_data0, rb_addr1, rb_data1, beat, me_ready === 1'b1);
    end
    -> clk_edge;
  end

  initial begin
    forever begin
      #1000;
      if ($realtime > 1000.0 * watchdog_us) begin
        $display("BENCH FAIL %s: watchdog, the run did not finish in %0d us (%s)", test_name, watchdog_us, case_name);
        $finish;
      end
    end
  end

  // a long packet in compute ring 0 published in part, compute ring 2 waiting behind it
  task automatic disable_partial(int index);
    cp_stream stream;
    cp_stream other;
    cp_stream fresh;
    bit engine_packet = (index % 2 == 0);
    bit no_beat = (index % 4 == 2);
    bit stall = (index % 4 == 0 || index % 4 == 3);
    int length = random.range(100, 300);
    int lead = random.range(0, 3);
    int long_id;
    int first_line;
    int last_line;
    int published;
    int delay;
    int size;
    int packets;
    int sent;
    longint done;
    string kind = engine_packet ? "micro-engine packet" : "type-0 write";
    string unit = engine_packet ? "beats" : "writes";

    begin_case($sformatf("partial %0d", index));
    port_defaults();
    ring_program(1, ring_line(1), 10);
    ring_program(3, ring_line(3), 10);
    set_enables(4'b1010);

    // the lines of the long packet are all in memory; RING_WPTR stops inside it
    stream = new(random);
    short_packets(stream, lead, 16'h4000);
    if (no_beat) begin
      stream.pad();
      stream.nop(random.range(2, 4));
    end
    long_id = scoreboard.contexts[1].packets + packet_count(stream);
    first_line = stream.size() / 8;
    if (engine_packet) stream.engine(length - 2);
    else stream.type0(16'h5000 + 16'(random.range(0, 255)), length - 1);
    last_line = (stream.size() - 1) / 8;
    expect_stream(1, stream);
    store_lines(1, stream, 0, stream.size() / 8);
    published = no_beat ? first_line + 1 : random.range(first_line + 2, last_line);
    doorbell(1, published);
    settle(300, 5000);
    sent = (scoreboard.contexts[1].open_packet == long_id) ? scoreboard.contexts[1].open_taken : 0;
    if (scoreboard.contexts[1].open_packet != long_id && !no_beat)
      fail("rb_valid/me_valid", $sformatf("the published part of the long packet did not leave%s", scoreboard.heads()));

    // a stalled micro-engine holds the next beats in the packer and the parser inside the packet, and then the
    // closing beat back until the new ring has been programmed
    if (stall) begin
      engine_stall_until = 64'h3FFF_FFFF_FFFF_FFFF;
      published = (published + 8 < last_line) ? published + 8 : last_line;
      doorbell(1, published);
    end

    other = new(random);
    packets = random.range(3, 200);
    short_packets(other, packets, 16'h6000);
    ring_push(3, other);
    wait_cycles(random.range(100, 400));

    // disable, then the documented sequence for a new ring
    set_enables(4'b1000);
    done = scoreboard.contexts[1].stop_cycle;
    scoreboard.watch_resume(3, done, stall ? 64'h3FFF_FFFF_FFFF_FFFF : done);
    delay = (stall || random.chance(50)) ? random.range(1, 60) : random.range(200, 3000);
    while (cycle < done + delay) @(clk_edge);
    size = random.range(4, 7);
    ring_program(1, ring_line(1), size);
    if (stall) begin
      engine_stall_until = cycle + random.range(0, 100);
      scoreboard.watch_base = engine_stall_until;
    end
    set_enables(4'b1010);
    fresh = new(random);
    short_packets(fresh, random.range(20, 200), 16'h7000);
    ring_push_paced(1, fresh, 5000);
    drain(20000);
    $display("case %s: %s of %0d dwords cut after %0d %s (RING_WPTR at line %0d of lines %0d to %0d), micro-engine stalled until %0d cycles after the disable, %0d packets in compute ring 2 resumed after %0d cycles, new ring of %0d lines after %0d cycles, %0d closing beats: %s",
             case_name, kind, length, sent, unit, published, first_line, last_line, stall ? int'(engine_stall_until - done) : 0, packets,
             scoreboard.resumed_after, 1 << size, delay, scoreboard.contexts[1].closes, verdict());
  endtask

  // a long packet fully published, cut once part of it has left, and the new ring programmed soon after
  task automatic disable_long(int index);
    cp_stream stream;
    cp_stream fresh;
    bit engine_packet = (index % 2 == 0);
    int k = (index + index / 4) % 4;
    bit stall = (index % 4 == 2);
    int length = random.range(1200, 3000);
    int cut_after = random.range(20, 120);
    int long_id;
    int delay = random.range(1, 60);
    int size = random.range(4, 9);
    int sent;
    longint start;
    longint done;
    string kind = engine_packet ? "micro-engine packet" : "type-0 write";
    string unit = engine_packet ? "beats" : "writes";

    begin_case($sformatf("long %0d", index));
    port_defaults();
    ring_program(k, ring_line(k), 10);
    set_enables(4'(1 << k));

    stream = new(random);
    stream.engine(1);
    long_id = scoreboard.contexts[k].packets + 1;
    if (engine_packet) stream.engine(length - 2);
    else stream.type0(16'h5000 + 16'(random.range(0, 255)), length - 1);
    stream.engine(2);
    ring_push(k, stream);

    start = cycle;
    while (!(scoreboard.contexts[k].open_packet == long_id && scoreboard.contexts[k].open_taken >= cut_after) && case_errors == 0) begin
      @(clk_edge);
      if (cycle - start > 20000) begin
        fail("rb_valid/me_valid", $sformatf("the long packet did not start%s", scoreboard.heads()));
        break;
      end
    end
    if (stall) engine_stall_until = cycle + random.range(100, 500);
    set_enables(4'b0000);
    done = scoreboard.contexts[k].stop_cycle;
    sent = scoreboard.contexts[k].open_taken;
    while (cycle < done + delay) @(clk_edge);
    ring_program(k, ring_line(k), size);
    set_enables(4'(1 << k));
    fresh = new(random);
    short_packets(fresh, random.range(20, 200), 16'h7000);
    ring_push_paced(k, fresh, 5000);
    drain(20000);
    $display("case %s: context %0d, %s of %0d dwords cut after %0d %s were sent (%0d when the disable completed), micro-engine stalled until %0d cycles after the disable, new ring of %0d lines %0d cycles later, %0d closing beats: %s",
             case_name, k, kind, length, cut_after, unit, sent, stall ? int'(engine_stall_until - done) : 0, 1 << size, delay,
             scoreboard.contexts[k].closes, verdict());
  endtask

  // register-write packets at the start of a line, each published while the parser waits
  task automatic regbus_latency(int index);
    int latencies[4] = '{6, 20, 40, 150};
    int k = index;
    int long_packets = 0;

    begin_case($sformatf("latency %0d", latencies[index]));
    axi_latency_min = latencies[index];
    axi_latency_max = latencies[index];
    axi_gap_percent = 0;
    axi_arready_percent = 100;
    credit_delay_min = 1;
    credit_delay_max = 2;
    engine_ready_percent = 100;
    ring_program(k, ring_line(k), 8);
    set_enables(4'(1 << k));
    scoreboard.measure = 1;

    // the first packet after the enable fits in its line
    for (int p = 0; p < 16 && case_errors == 0; p++) begin
      cp_stream stream = new(random);
      bit short_one = (p == 0);
      if (random.chance(50)) stream.type0(16'(random.range(16'h0400, 16'h9000)), short_one ? random.range(4, 7) : random.range(4, 16));
      else stream.range_write(OP_SET_CTX, 16'(random.range(0, 900)), short_one ? random.range(3, 6) : random.range(3, 14));
      if (stream.size() > 8) long_packets++;
      ring_push(k, stream);
      drain(3000, random.range(4, 12));
    end
    drain(3000, 100);
    $display("case %s: 16 packets (%0d of two or three lines), %0d writes from header lines, worst %0d cycles, first packet %0d, other lines up to %0d: %s",
             case_name, long_packets, scoreboard.latency_count, scoreboard.latency_worst, scoreboard.latency_first, scoreboard.latency_other,
             verdict());
    $display("regbus latency at AXI latency %0d: %0d cycles, bound %0d (specification, Rates and latency)", latencies[index],
             scoreboard.latency_worst, LATENCY_BOUND);
  endtask

  // packets of a stream that send something
  function automatic int packet_count(cp_stream stream);
    cp_scoreboard scratch = new();
    longint lines[$];
    for (int i = 0; i < stream.size(); i++) lines.push_back(0);
    scratch.expect_words(0, stream.words, lines);
    return scratch.contexts[0].packets;
  endfunction

  int cases = 8;

  initial begin
    test_name = "disable_long";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("errors=%d", shown));
    trace = $test$plusargs("trace");
    random = new(seed);
    axi.reseed(seed * 7 + 1);
    spine.reseed(seed * 7 + 2);
    engine.reseed(seed * 7 + 3);
    scoreboard = new();
    $display("%s, seed %0d, clk %.3f ns, hclk %.3f ns", test_name, seed, clk_period, hclk_period);
    power_up();
    case (test_name)
      "disable_partial": for (int i = 0; i < cases; i++) disable_partial(i);
      "disable_long": for (int i = 0; i < cases; i++) disable_long(i);
      "regbus_latency": for (int i = 0; i < 4; i++) regbus_latency(i);
      default: fail("plusargs", $sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (failures > 0) $display("BENCH FAIL %s: %0d errors, first %s", test_name, failures, first_failure);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
