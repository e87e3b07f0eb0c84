module cp_parser #(
  parameter int NUM_COMPUTE = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [2:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [2:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic [1:0]   rb_valid,
  output logic [15:0]  rb_addr0,
  output logic [31:0]  rb_data0,
  output logic [15:0]  rb_addr1,
  output logic [31:0]  rb_data1,
  input  logic [1:0]   rb_credit,

  output logic         me_valid,
  input  logic         me_ready,
  output logic [255:0] me_data,
  output logic [3:0]   me_dwords,
  output logic         me_sop,
  output logic         me_eop,
  output logic         me_abort,
  output logic [1:0]   me_ctx
);

  import cp_pkg::*;

  localparam int NUM_STREAMS = 3 + NUM_COMPUTE;
  localparam int NUM_CONTEXTS = 1 + NUM_COMPUTE;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // Resets. Every core unit registers its own copies of core_rst_n, so the
  // units enter and leave reset one edge after the synchronizer output.
  logic core_rst_n;
  logic fabric_rst_n;

  cp_reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cp_reset_sync fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // register crossing
  logic xreq;
  logic [11:0] xaddr;
  logic xwrite;
  logic [31:0] xwdata;
  logic xack;
  logic [31:0] xrdata;
  logic xerr;

  cp_ahb_slave ahb_slave (
    .hclk         (hclk),
    .hresetn_sync (fabric_rst_n),
    .core_reset_n (core_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .xreq         (xreq),
    .xaddr        (xaddr),
    .xwrite       (xwrite),
    .xwdata       (xwdata),
    .xack         (xack),
    .xrdata       (xrdata),
    .xerr         (xerr)
  );

  // registers
  logic context_enable_write;
  logic [NUM_CONTEXTS-1:0] context_enable_data;
  logic [NUM_CONTEXTS-1:0][34:0] ring_base;
  logic [NUM_CONTEXTS-1:0][4:0] ring_size;
  logic [NUM_CONTEXTS-1:0][15:0] ring_wptr;
  logic [NUM_CONTEXTS-1:0][15:0] ring_rptr;
  logic bad_parity;
  logic all_ones_filler;
  logic [NUM_CONTEXTS-1:0] halted;
  logic [NUM_CONTEXTS-1:0] idle;
  logic clear_done;
  logic clear_last;
  logic axi_error_valid;
  logic [2:0] axi_error_id;
  logic [1:0] axi_error_resp;
  logic [1:0] axi_error_context;
  logic [39:0] axi_error_address;
  logic error_illegal;
  logic error_nesting;
  logic error_overrun;
  logic [1:0] credit_drops;
  logic shadow_request;
  logic [2:0] shadow_bank;
  logic [7:0] shadow_entry;
  logic shadow_done;
  logic [31:0] shadow_data;
  logic shadow_parity_error;

  cp_regs #(.NUM_COMPUTE(NUM_COMPUTE)) regs (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .fabric_rst_n         (fabric_rst_n),
    .xreq                 (xreq),
    .xaddr                (xaddr),
    .xwrite               (xwrite),
    .xwdata               (xwdata),
    .xack                 (xack),
    .xrdata               (xrdata),
    .xerr                 (xerr),
    .context_enable_write (context_enable_write),
    .context_enable_data  (context_enable_data),
    .ring_base            (ring_base),
    .ring_size            (ring_size),
    .ring_wptr            (ring_wptr),
    .bad_parity           (bad_parity),
    .all_ones_filler      (all_ones_filler),
    .ring_rptr            (ring_rptr),
    .halted               (halted),
    .idle                 (idle),
    .clear_done           (clear_done),
    .axi_error_valid      (axi_error_valid),
    .axi_error_id         (axi_error_id),
    .axi_error_resp       (axi_error_resp),
    .axi_error_context    (axi_error_context),
    .axi_error_address    (axi_error_address),
    .error_illegal        (error_illegal),
    .error_nesting        (error_nesting),
    .error_overrun        (error_overrun),
    .credit_drops         (credit_drops),
    .shadow_request       (shadow_request),
    .shadow_bank          (shadow_bank),
    .shadow_entry         (shadow_entry),
    .shadow_done          (shadow_done),
    .shadow_data          (shadow_data),
    .shadow_parity_error  (shadow_parity_error)
  );

  // fetcher and queues
  logic read_phase;
  logic arvalid_held;
  logic rready_phase;
  logic [NUM_STREAMS-1:0] stream_flush;
  logic [NUM_STREAMS-1:0] stream_stop;
  logic [1:0] buffer_start;
  logic [34:0] buffer_base;
  logic [19:0] buffer_size;
  logic [NUM_STREAMS-1:0][6:0] queue_free_lines;
  logic [NUM_STREAMS-1:0][6:0] queue_pending_fill;
  logic [NUM_STREAMS-1:0] queue_reserve;
  logic [NUM_STREAMS-1:0][2:0] queue_reserve_lines;
  logic [NUM_STREAMS-1:0] queue_fill;
  logic [255:0] fill_data;
  logic fill_error;
  logic [NUM_STREAMS-1:0] queue_read;
  logic read_intent;
  logic stage_intent;
  logic [NUM_STREAMS-1:0] read_stream;
  logic active_read;
  logic [NUM_STREAMS-1:0] queue_release;
  logic [NUM_STREAMS-1:0] queue_rewind;
  logic [NUM_STREAMS-1:0] queue_rewind_keep_one;
  logic [NUM_STREAMS-1:0] queue_unread;
  logic [NUM_STREAMS-1:0] queue_filled;
  logic [NUM_STREAMS-1:0][255:0] queue_read_data;
  logic [NUM_STREAMS-1:0] queue_read_error;
  logic predicate_request;
  logic [34:0] predicate_line;
  logic [1:0] predicate_owner;
  logic predicate_taken;
  logic predicate_beat;

  cp_fetcher #(.NUM_COMPUTE(NUM_COMPUTE)) fetcher (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .read_phase          (read_phase),
    .axi_arvalid         (arvalid_held),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (rready_phase),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .ring_wptr           (ring_wptr),
    .ring_rptr           (ring_rptr),
    .stream_flush        (stream_flush),
    .stream_stop         (stream_stop),
    .buffer_start        (buffer_start),
    .buffer_base         (buffer_base),
    .buffer_size         (buffer_size),
    .queue_free_lines    (queue_free_lines),
    .queue_pending_fill  (queue_pending_fill),
    .queue_reserve       (queue_reserve),
    .queue_reserve_lines (queue_reserve_lines),
    .queue_fill          (queue_fill),
    .fill_data           (fill_data),
    .fill_error          (fill_error),
    .queue_release       (queue_release),
    .predicate_request   (predicate_request),
    .predicate_line      (predicate_line),
    .predicate_context   (predicate_owner),
    .predicate_taken     (predicate_taken),
    .predicate_beat      (predicate_beat),
    .axi_error_valid     (axi_error_valid),
    .axi_error_id        (axi_error_id),
    .axi_error_resp      (axi_error_resp),
    .axi_error_context   (axi_error_context),
    .axi_error_address   (axi_error_address)
  );

  // The handshake outputs drop as soon as the synchronizer output asserts,
  // an edge before the fetcher's copy follows. At release the copy still
  // holds the flops behind them at 0, so they need no gate from the copy.
  assign axi_arvalid = arvalid_held && core_rst_n;
  assign axi_rready = rready_phase && core_rst_n;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : queue
    cp_prefetch_queue prefetch (
      .clk               (clk),
      .core_rst_n        (core_rst_n),
      .scan_en           (scan_en),
      .flush             (stream_flush[s]),
      .reserve_valid     (queue_reserve[s]),
      .reserve_lines     (queue_reserve_lines[s]),
      .fill_valid        (queue_fill[s]),
      .fill_data         (fill_data),
      .fill_error        (fill_error),
      .read_request      (queue_read[s]),
      .release_line      (queue_release[s]),
      .rewind            (queue_rewind[s]),
      .rewind_keep_one   (queue_rewind_keep_one[s]),
      .free_lines        (queue_free_lines[s]),
      .pending_fill      (queue_pending_fill[s]),
      .unread            (queue_unread[s]),
      .filled_at_release (queue_filled[s]),
      .read_data         (queue_read_data[s]),
      .read_error        (queue_read_error[s])
    );
  end

  // stream control
  logic load;
  logic stage_available;
  logic swap;
  logic [NUM_STREAMS-1:0] load_stream;
  logic [NUM_STREAMS-1:0] stage_stream;
  logic [NUM_STREAMS-1:0] capture_stream;
  logic stage_granted;
  logic capture_granted;
  logic [1:0] load_context;
  logic [2:0] load_offset;
  logic [19:0] load_buffer_left;
  logic [32:0] load_skip;
  logic active_enable;
  logic other_ready;
  logic quantum_expired;
  logic loaded;
  logic parser_busy;
  logic leave;
  leave_reason_e leave_reason;
  logic [2:0] leave_offset;
  logic [19:0] leave_buffer_left;
  logic leave_buffer_empty;
  logic [34:0] call_base;
  logic [19:0] call_size;
  logic predicate_done;
  logic [1:0] predicate_done_context;
  logic predicate_failed;
  logic [32:0] predicate_skip;
  logic [NUM_CONTEXTS-1:0] context_flush;
  logic [NUM_CONTEXTS-1:0] packer_busy;
  logic [NUM_CONTEXTS-1:0] splitter_busy;

  cp_stream_ctrl #(.NUM_COMPUTE(NUM_COMPUTE)) stream_ctrl (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .context_enable_write (context_enable_write),
    .context_enable_data  (context_enable_data),
    .clear_last           (clear_last),
    .queue_filled         (queue_filled),
    .ring_rptr            (ring_rptr),
    .ring_wptr            (ring_wptr),
    .packer_busy          (packer_busy),
    .splitter_busy        (splitter_busy),
    .load                 (load),
    .stage_available      (stage_available),
    .swap                 (swap),
    .load_stream          (load_stream),
    .stage_stream         (stage_stream),
    .capture_stream       (capture_stream),
    .stage_granted        (stage_granted),
    .capture_granted      (capture_granted),
    .load_context         (load_context),
    .load_offset          (load_offset),
    .load_buffer_left     (load_buffer_left),
    .load_skip            (load_skip),
    .active_enable        (active_enable),
    .other_ready          (other_ready),
    .quantum_expired      (quantum_expired),
    .loaded               (loaded),
    .parser_busy          (parser_busy),
    .leave                (leave),
    .leave_reason         (leave_reason),
    .leave_offset         (leave_offset),
    .leave_buffer_left    (leave_buffer_left),
    .leave_buffer_empty   (leave_buffer_empty),
    .call_base            (call_base),
    .call_size            (call_size),
    .predicate_done       (predicate_done),
    .predicate_context    (predicate_done_context),
    .predicate_failed     (predicate_failed),
    .predicate_skip       (predicate_skip),
    .context_flush        (context_flush),
    .stream_flush         (stream_flush),
    .stream_stop          (stream_stop),
    .buffer_start         (buffer_start),
    .buffer_base          (buffer_base),
    .buffer_size          (buffer_size),
    .halted               (halted),
    .idle                 (idle)
  );

  // Queue reads: the active stream first, else the next context's first
  // line. Each queue checks its own unread flag.
  assign active_read = read_intent && (queue_unread & read_stream) != '0;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : read
    assign queue_read[s] = queue_unread[s] && ((read_intent && read_stream[s]) || (stage_intent && !active_read && load_stream[s]));
  end

  // predicate unit
  logic predicate_busy;
  logic [NUM_CONTEXTS-1:0] predicate_flags;
  logic predicate_start;
  logic predicate_conditional;
  logic [6:0][31:0] predicate_body;
  logic [1:0] active_context;

  cp_predicate #(.NUM_COMPUTE(NUM_COMPUTE)) predicate (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .start             (predicate_start),
    .start_context     (active_context),
    .start_conditional (predicate_conditional),
    .start_body        (predicate_body),
    .busy              (predicate_busy),
    .cancel            (context_flush),
    .fetch_request     (predicate_request),
    .fetch_line        (predicate_line),
    .owner_context     (predicate_owner),
    .fetch_taken       (predicate_taken),
    .beat_valid        (predicate_beat),
    .beat_data         (fill_data),
    .beat_error        (fill_error),
    .flags             (predicate_flags),
    .done              (predicate_done),
    .done_context      (predicate_done_context),
    .done_failed       (predicate_failed),
    .done_skip         (predicate_skip)
  );

  // header loop
  logic beat_valid;
  logic [255:0] beat_data;
  logic [3:0] beat_dwords;
  logic beat_sop;
  logic beat_eop;
  logic beat_abort;
  logic beat_ready;
  logic [1:0] pair_valid;
  logic [15:0] pair_address;
  logic [31:0] pair_data0;
  logic [31:0] pair_data1;
  logic [1:0] pair_context;
  logic pair_ready;

  cp_header_loop #(.NUM_COMPUTE(NUM_COMPUTE)) header_loop (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .read_phase            (read_phase),
    .all_ones_filler       (all_ones_filler),
    .read_intent           (read_intent),
    .stage_intent          (stage_intent),
    .read_stream           (read_stream),
    .queue_release         (queue_release),
    .queue_rewind          (queue_rewind),
    .queue_rewind_keep_one (queue_rewind_keep_one),
    .queue_unread          (queue_unread),
    .queue_read_data       (queue_read_data),
    .queue_read_error      (queue_read_error),
    .load                  (load),
    .stage_available       (stage_available),
    .load_stream           (load_stream),
    .stage_stream          (stage_stream),
    .capture_stream        (capture_stream),
    .stage_granted         (stage_granted),
    .capture_granted       (capture_granted),
    .load_context          (load_context),
    .load_offset           (load_offset),
    .load_buffer_left      (load_buffer_left),
    .load_skip             (load_skip),
    .context_enable        (active_enable),
    .other_ready           (other_ready),
    .quantum_expired       (quantum_expired),
    .loaded                (loaded),
    .swap                  (swap),
    .busy                  (parser_busy),
    .leave                 (leave),
    .leave_reason          (leave_reason),
    .leave_offset          (leave_offset),
    .leave_buffer_left     (leave_buffer_left),
    .leave_buffer_empty    (leave_buffer_empty),
    .call_base             (call_base),
    .call_size             (call_size),
    .error_illegal         (error_illegal),
    .error_nesting         (error_nesting),
    .error_overrun         (error_overrun),
    .predicate_busy        (predicate_busy),
    .predicate_flags       (predicate_flags),
    .predicate_start       (predicate_start),
    .predicate_conditional (predicate_conditional),
    .predicate_body        (predicate_body),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_dwords           (beat_dwords),
    .beat_sop              (beat_sop),
    .beat_eop              (beat_eop),
    .beat_abort            (beat_abort),
    .beat_context          (active_context),
    .beat_ready            (beat_ready),
    .packer_busy           (packer_busy),
    .pair_valid            (pair_valid),
    .pair_address          (pair_address),
    .pair_data0            (pair_data0),
    .pair_data1            (pair_data1),
    .pair_context          (pair_context),
    .pair_ready            (pair_ready)
  );

  // output units
  cp_me_packer #(.NUM_COMPUTE(NUM_COMPUTE)) me_packer (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_dwords  (beat_dwords),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_abort   (beat_abort),
    .beat_context (active_context),
    .beat_ready   (beat_ready),
    .context_busy (packer_busy),
    .me_valid     (me_valid),
    .me_ready     (me_ready),
    .me_data      (me_data),
    .me_dwords    (me_dwords),
    .me_sop       (me_sop),
    .me_eop       (me_eop),
    .me_abort     (me_abort),
    .me_ctx       (me_ctx)
  );

  cp_reg_splitter #(.NUM_COMPUTE(NUM_COMPUTE)) reg_splitter (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_address      (pair_address),
    .pair_data0        (pair_data0),
    .pair_data1        (pair_data1),
    .pair_context      (pair_context),
    .pair_ready        (pair_ready),
    .context_busy      (splitter_busy),
    .rb_valid          (rb_valid),
    .rb_addr0          (rb_addr0),
    .rb_data0          (rb_data0),
    .rb_addr1          (rb_addr1),
    .rb_data1          (rb_data1),
    .rb_credit         (rb_credit),
    .bad_parity        (bad_parity),
    .clear_done        (clear_done),
    .clear_last        (clear_last),
    .credit_drops      (credit_drops),
    .read_request      (shadow_request),
    .read_bank         (shadow_bank),
    .read_entry        (shadow_entry),
    .read_done         (shadow_done),
    .read_data         (shadow_data),
    .read_parity_error (shadow_parity_error)
  );

endmodule
