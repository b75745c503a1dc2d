// -----------------------------------------------------------------------------
// rct_tb.sv : self-checking top-level testbench of rct_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rct_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk_core;
  logic         clk_link;
  logic         rst_core_n;
  logic         rst_link_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         lrx_valid;
  logic         lrx_sop;
  logic         lrx_eop;
  logic [23:0]  lrx_chunk_id;
  logic [5:0]   lrx_rank;
  logic [1:0]   lrx_slot;
  logic [255:0] lrx_data;
  logic         lrx_credit;
  logic         lrx_ready;

  logic         eg_tvalid;
  logic         eg_tready;
  logic [255:0] eg_tdata;
  logic         eg_tlast;
  logic [3:0]   eg_tid;
  logic         eg_flush;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;

  logic         csr_aclk;
  logic         csr_flush;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  rct_top dut (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lrx_valid    (lrx_valid),
    .lrx_sop      (lrx_sop),
    .lrx_eop      (lrx_eop),
    .lrx_chunk_id (lrx_chunk_id),
    .lrx_rank     (lrx_rank),
    .lrx_slot     (lrx_slot),
    .lrx_data     (lrx_data),
    .lrx_credit   (lrx_credit),
    .lrx_ready    (lrx_ready),
    .eg_tvalid    (eg_tvalid),
    .eg_tready    (eg_tready),
    .eg_tdata     (eg_tdata),
    .eg_tlast     (eg_tlast),
    .eg_tid       (eg_tid),
    .eg_flush     (eg_flush),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .csr_aclk     (csr_aclk),
    .csr_flush    (csr_flush),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_awaddr   (csr_awaddr),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_bresp    (csr_bresp),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_araddr   (csr_araddr),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  localparam longint EBUF_DEPTH    = 16;
  localparam int    MAX_ERRORS     = 20;
  localparam int    BEAT_STORE     = 16384;
  localparam longint DRAIN_LIMIT   = 40000;
  localparam int    AXI_LIMIT      = 4000;
  localparam real   REFERENCE_LINK = 1.28;
  localparam real   DRIVE_DELAY    = 0.05;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_ARM_CHUNK      = 12'h010;
  localparam logic [11:0] REG_ARM_SIZE       = 12'h014;
  localparam logic [11:0] REG_COMMAND        = 12'h018;
  localparam logic [11:0] REG_COMMAND_STATUS = 12'h01C;
  localparam logic [11:0] REG_PKT_ACCEPTED   = 12'h020;
  localparam logic [11:0] REG_PKT_UNMATCHED  = 12'h028;
  localparam logic [11:0] REG_PKT_MALFORMED  = 12'h030;
  localparam logic [11:0] REG_CTX_STATE      = 12'h100;
  localparam logic [31:0] ID_VALUE           = 32'h52435401;

  string   test_name;
  string   next_name;
  real     core_period;
  real     link_period;
  real     link_phase;
  int      link_floor_ps;
  int      init_core_cycles;
  int      init_link_cycles;
  int      watchdog_us;
  int      errors;
  longint  core_cycle;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns run %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run %s stopped", errors, test_name);
      $finish;
    end
  endtask

  // Bench random numbers, independent of the simulator's own seed
  logic [31:0] bench_state;

  function automatic logic [31:0] bench_random();
    bench_state ^= bench_state << 13;
    bench_state ^= bench_state >> 17;
    bench_state ^= bench_state << 5;
    return bench_state;
  endfunction

  // Payload generator, identical to the reference model's
  function automatic logic [255:0] payload_beat(ref logic [31:0] state);
    logic [255:0] beat;
    for (int e = 0; e < 16; e++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      beat[16*e +: 16] = {state[31], 8'h78 + {4'h0, state[11:8]}, state[6:0]};
    end
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  task automatic run_core_clock();
    real high;
    real low;
    low = $floor(core_period * 500.0) / 1000.0;
    high = core_period - low;
    forever begin
      clk_core = 1'b1;
      core_rise_time = $realtime;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  endtask

  task automatic run_link_clock();
    #(link_phase);
    forever begin
      clk_link = 1'b1;
      #(link_period / 2.0);
      clk_link = 1'b0;
      #(link_period / 2.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets and the ports that must stay closed during them
  // ---------------------------------------------------------------------------

  realtime core_reset_time;
  realtime link_reset_time;
  bit      reset_active;
  int      reset_count;
  int      reset_target;
  bit      checks_on;

  function automatic bit core_in_reset();
    return !rst_core_n && $realtime > core_reset_time;
  endfunction

  function automatic bit link_in_reset();
    return (!rst_link_n && $realtime > link_reset_time) || core_in_reset();
  endfunction

  // ---------------------------------------------------------------------------
  // Link sender
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic         idle;
    logic         mark;
    logic         sop;
    logic         eop;
    logic [23:0]  chunk;
    logic [5:0]   rank;
    logic [1:0]   slot;
    logic [255:0] data;
  } link_beat_t;

  link_beat_t link_queue[$];
  bit         link_real;
  bit         link_mark;
  bit         mark_next;
  int         mark_kind;
  int         mark_quarters;
  bit         junk_enable;
  longint     credits;
  longint     beats_since_ready;
  longint     credits_since_ready;
  longint     occupancy;
  longint     beats_total;
  bit         xfer_armed;
  bit         cut_check;
  int         packet_id;
  logic [23:0] packet_chunk;
  bit         packet_sop_read;
  bit         packet_eop_sent;
  int         sent_packets[$];
  int         xfer_kind;
  int         xfer_delay;

  // Throughput window of the sustained workload
  bit         figure_armed;
  bit         figure_open;
  bit         figure_closed;
  longint     figure_base;
  longint     figure_beats;
  longint     figure_cycles;

  // Power window of the sustained workload, at the nominal link period
  bit         power_open;
  longint     power_beats;
  longint     power_cycle;

  task automatic run_link_sender();
    bit ready_before;
    bit credit_before;
    link_beat_t item;
    forever begin
      @(posedge clk_link);
      ready_before = lrx_ready;
      credit_before = lrx_credit;

      // Credits returned in the cycle that just ended
      if (!ready_before) begin
        credits = 0;
        beats_since_ready = 0;
        credits_since_ready = 0;
        sent_packets.delete();
      end else if (credit_before) begin
        credits++;
        credits_since_ready++;
        if (credits_since_ready > EBUF_DEPTH && sent_packets.size() != 0) begin
          if (sent_packets[0] == packet_id)
            packet_sop_read = 1;
          void'(sent_packets.pop_front());
        end
        if (credits_since_ready > EBUF_DEPTH) begin
          if (figure_open && !figure_closed && credits_since_ready - EBUF_DEPTH > figure_base)
            figure_beats++;
          if (figure_armed && !figure_open && credits_since_ready - EBUF_DEPTH > figure_base)
            figure_open = 1;
        end
        if (credits > EBUF_DEPTH)
          fail($sformatf("sender holds %0d credits, more than the buffer depth", credits));
      end

      // Beat presented in the cycle that just ended
      if (lrx_valid && link_real && ready_before) begin
        beats_since_ready++;
        beats_total++;
        if (lrx_sop) begin
          packet_id++;
          packet_chunk = lrx_chunk_id;
          packet_sop_read = 0;
          packet_eop_sent = 0;
        end
        if (lrx_eop)
          packet_eop_sent = 1;
        sent_packets.push_back(lrx_sop ? packet_id : -1);
        if (xfer_armed) begin
          xfer_armed = 0;
          schedule_xfer_reset(xfer_kind, xfer_delay);
        end
        if (link_mark)
          schedule_quarter_reset(mark_kind, mark_quarters);
      end
      occupancy = beats_since_ready
                  - ((credits_since_ready > EBUF_DEPTH) ? credits_since_ready - EBUF_DEPTH : 0);
      if (occupancy < 0)
        fail("credit returned for a beat never sent");
      if (figure_open && !figure_closed && occupancy == 0 && link_queue.size() == 0)
        figure_closed = 1;

      // Next beat, driven just after the edge
      #(0.02);
      link_real = 0;
      link_mark = 0;
      lrx_valid = 1'b0;
      if (lrx_ready) begin
        if (link_queue.size() > 0 && link_queue[0].idle) begin
          void'(link_queue.pop_front());
        end else if (link_queue.size() > 0 && credits > 0) begin
          item = link_queue.pop_front();
          credits--;
          link_real = 1;
          link_mark = item.mark;
          lrx_valid = 1'b1;
          lrx_sop = item.sop;
          lrx_eop = item.eop;
          lrx_chunk_id = item.chunk;
          lrx_rank = item.rank;
          lrx_slot = item.slot;
          lrx_data = item.data;
        end
      end else if (junk_enable) begin
        lrx_valid = 1'b1;
        lrx_sop = bench_random() % 2 == 0;
        lrx_eop = bench_random() % 3 == 0;
        lrx_chunk_id = 24'(bench_random());
        lrx_rank = 6'(bench_random());
        lrx_slot = 2'(bench_random());
        lrx_data = {8{bench_random()}};
      end
    end
  endtask

  task automatic queue_packet(input logic [23:0] chunk, input logic [5:0] rank,
                              input logic [1:0] slot, input logic [31:0] seed);
    link_beat_t item;
    logic [31:0] state;
    state = (seed == 0) ? 32'h9E3779B9 : seed;
    for (int i = 0; i < 8; i++) begin
      item.idle = 0;
      item.mark = (i == 0) && mark_next;
      item.sop = (i == 0);
      item.eop = (i == 7);
      item.chunk = chunk;
      item.rank = rank;
      item.slot = slot;
      item.data = payload_beat(state);
      link_queue.push_back(item);
    end
    mark_next = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Egress and completion scoreboard
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  mask;
    logic [23:0] chunk;
    logic [5:0]  nm1;
    logic [1:0]  pm1;
    logic [15:0] base;
    logic        race;
    logic        streamed;
    longint      announced;
  } expect_t;

  expect_t      expected[16][$];
  logic [255:0] beat_store[BEAT_STORE];
  int           beat_top;
  int           done_chunks[$];
  bit           chunk_open;
  int           open_ctx;
  int           open_index;
  int           open_length;
  int           sequence_number;
  longint       last_posted_cycle;
  longint       posted_cycle[16];
  longint       write_response_cycle;
  longint       command_cycle[16];
  int           race_result[16];
  int           race_status[16];

  int           tready_mode;
  int           tready_a;
  int           tready_b;
  int           cready_mode;
  int           cready_a;
  int           cready_b;
  bit           no_bubble;

  function automatic bit pending_expectations();
    for (int c = 0; c < 16; c++)
      if (expected[c].size() != 0)
        return 1;
    return chunk_open;
  endfunction

  function automatic bit ready_pattern(input int mode, input int a, input int b);
    int period;
    case (mode)
      0: return 1'b1;
      1: return (bench_random() % 100) < a;
      2: begin
        period = a + b;
        return (core_cycle % longint'(period)) >= longint'(a);
      end
      4: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic flush_scoreboard();
    for (int c = 0; c < 16; c++)
      expected[c].delete();
    done_chunks.delete();
    chunk_open = 0;
    sequence_number = 0;
  endtask

  // The sop beat of the open packet was read (its credit came back) and its
  // eop beat was never sent, so the core side holds a cut packet: status 3.
  task automatic widen_for_link_reset();
    expect_t item;
    bit cut;
    cut = cut_check && packet_sop_read && !packet_eop_sent;
    for (int c = 0; c < 16; c++)
      for (int i = 0; i < expected[c].size(); i++) begin
        item = expected[c][i];
        if (cut && i == 0 && item.chunk == packet_chunk)
          item.mask = 4'b1000;
        else
          item.mask = item.mask | 4'b1010;
        expected[c][i] = item;
      end
    if (cut)
      $display("RESET cuts the packet of chunk %06h", packet_chunk);
  endtask

  task automatic check_egress_beat(input logic [255:0] data, input logic last, input logic [3:0] tid);
    expect_t head;
    if (!chunk_open) begin
      if (expected[tid].size() == 0 || !expected[tid][0].mask[0] || expected[tid][0].streamed) begin
        fail($sformatf("egress beat for context %0d with no chunk expected", tid));
        return;
      end
      head = expected[tid][0];
      chunk_open = 1;
      open_ctx = int'(tid);
      open_index = 0;
      open_length = 8 * (int'(head.pm1) + 1);
    end
    head = expected[open_ctx][0];
    if (tid != open_ctx[3:0])
      fail($sformatf("egress beat %0d of context %0d has eg_tid %0d", open_index, open_ctx, tid));
    if (data !== beat_store[(int'(head.base) + open_index) % BEAT_STORE])
      fail($sformatf("egress beat %0d of context %0d chunk %06h: expected %064h observed %064h",
                     open_index, open_ctx, head.chunk,
                     beat_store[(int'(head.base) + open_index) % BEAT_STORE], data));
    if (last !== (open_index == open_length - 1))
      fail($sformatf("egress beat %0d of %0d of context %0d: eg_tlast %0b", open_index, open_length,
                     open_ctx, last));
    open_index++;
    if (open_index == open_length) begin
      chunk_open = 0;
      head.streamed = 1;
      expected[open_ctx][0] = head;
      done_chunks.push_back(open_ctx);
    end
  endtask

  task automatic check_descriptor(input logic [63:0] d);
    int ctx;
    int status;
    expect_t head;
    ctx = int'(d[27:24]);
    status = int'(d[29:28]);
    if (expected[ctx].size() == 0) begin
      fail($sformatf("completion %016h for context %0d with none expected", d, ctx));
      sequence_number = (sequence_number + 1) % 256;
      return;
    end
    head = expected[ctx][0];
    if (d[23:0] !== head.chunk || d[37:32] !== head.nm1 || d[39:38] !== head.pm1)
      fail($sformatf("completion of context %0d: expected chunk %06h N-1 %0d P-1 %0d observed %016h",
                     ctx, head.chunk, head.nm1, head.pm1, d));
    if (d[31:30] !== 2'b00 || d[55:46] !== 10'd0)
      fail($sformatf("completion of context %0d: reserved bits set in %016h", ctx, d));
    if (d[63:56] !== sequence_number[7:0])
      fail($sformatf("completion of context %0d: sequence number expected %0d observed %0d",
                     ctx, sequence_number, d[63:56]));
    if (!head.mask[status])
      fail($sformatf("completion of context %0d chunk %06h: status %0d, allowed mask %04b",
                     ctx, head.chunk, status, head.mask));
    if (status == 0) begin
      if (d[45:40] !== 6'(8 * (int'(head.pm1) + 1)))
        fail($sformatf("completion of context %0d: beat count %0d", ctx, d[45:40]));
      if (!head.streamed)
        fail($sformatf("completion of context %0d posted before its chunk was streamed", ctx));
      if (done_chunks.size() == 0 || done_chunks[0] != ctx)
        fail($sformatf("completion of context %0d out of order with the streamed chunks", ctx));
      else
        void'(done_chunks.pop_front());
    end else begin
      if (d[45:40] !== 6'd0)
        fail($sformatf("completion of context %0d status %0d: beat count %0d", ctx, status, d[45:40]));
      if (head.streamed || (chunk_open && open_ctx == ctx))
        fail($sformatf("completion of context %0d status %0d after data beats", ctx, status));
    end
    if (head.race)
      race_status[ctx] = status;
    last_posted_cycle = core_cycle;
    posted_cycle[ctx] = core_cycle;
    if (head.mask != 4'b0001 && head.mask != 4'b0010 && head.mask != 4'b0100 && head.mask != 4'b1000)
      $display("OUTCOME %0.3f ns context %0d chunk %06h status %0d (allowed %04b)", $realtime, ctx,
               head.chunk, status, head.mask);
    void'(expected[ctx].pop_front());
    sequence_number = (sequence_number + 1) % 256;
  endtask

  // A completion must be posted within DRAIN_LIMIT core cycles of the script
  // line that expects it, even while other contexts keep the drain issuer
  // busy. A late one is reported once per DRAIN_LIMIT cycles.
  task automatic run_age_checks();
    expect_t head;
    forever begin
      @(posedge clk_core);
      for (int c = 0; c < 16; c++) begin
        if (expected[c].size() == 0)
          continue;
        head = expected[c][0];
        if (core_cycle - head.announced > DRAIN_LIMIT) begin
          fail($sformatf("completion of context %0d chunk %06h not posted %0d core cycles after it was expected",
                         c, head.chunk, DRAIN_LIMIT));
          head.announced = core_cycle;
          expected[c][0] = head;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core-side monitor and sinks
  // ---------------------------------------------------------------------------

  task automatic run_core_side();
    bit           held_beat;
    logic [255:0] held_data;
    logic         held_last;
    logic [3:0]   held_tid;
    bit           held_cpl;
    logic [63:0]  held_desc;
    bit           cpl_seen;
    held_beat = 0;
    held_cpl = 0;
    cpl_seen = 0;
    forever begin
      @(posedge clk_core);
      core_cycle++;
      if (figure_open && !figure_closed && occupancy > 0)
        figure_cycles++;

      if (core_in_reset()) begin
        if (eg_tvalid !== 1'b0 || cpl_valid !== 1'b0)
          fail("eg_tvalid or cpl_valid high during the core reset");
        if (eg_flush !== 1'b1)
          fail("eg_flush low during the core reset");
        held_beat = 0;
        held_cpl = 0;
        cpl_seen = 0;
      end else if (checks_on) begin
        // Valid held until ready, payload stable
        if (held_beat && (eg_tvalid !== 1'b1 || eg_tdata !== held_data || eg_tlast !== held_last
                          || eg_tid !== held_tid))
          fail("egress beat changed or dropped before eg_tready");
        if (held_cpl && (cpl_valid !== 1'b1 || cpl_data !== held_desc))
          fail("completion descriptor changed or dropped before cpl_ready");

        if (no_bubble && chunk_open && eg_tready && !eg_tvalid)
          fail($sformatf("egress bubble inside the chunk of context %0d, beat %0d", open_ctx, open_index));

        if (eg_tvalid === 1'b1 && eg_tready)
          check_egress_beat(eg_tdata, eg_tlast, eg_tid);

        // A done completion is offered only after its last beat
        if (cpl_valid === 1'b1 && !cpl_seen) begin
          cpl_seen = 1;
          if (cpl_data[29:28] == 2'd0 && expected[cpl_data[27:24]].size() != 0
              && !expected[cpl_data[27:24]][0].streamed)
            fail($sformatf("completion of context %0d offered before its last beat", cpl_data[27:24]));
        end
        if (cpl_valid === 1'b1 && cpl_ready) begin
          check_descriptor(cpl_data);
          cpl_seen = 0;
          if (cready_mode == 4)
            cready_mode = 3;
        end

        held_beat = eg_tvalid === 1'b1 && !eg_tready;
        held_data = eg_tdata;
        held_last = eg_tlast;
        held_tid = eg_tid;
        held_cpl = cpl_valid === 1'b1 && !cpl_ready;
        held_desc = cpl_data;
      end

      // Inputs change just after the edge, never at it
      #(DRIVE_DELAY);
      eg_tready = ready_pattern(tready_mode, tready_a, tready_b);
      cpl_ready = ready_pattern(cready_mode, cready_a, cready_b);
    end
  endtask

  // In two-state simulation with random start values, a flop whose
  // asynchronous reset comes from a reset synchronizer's last stage that
  // starts at 0 sees no falling edge when the reset is asserted at power-on,
  // and keeps its start value until its first clock edge: the gate-level top
  // (ingress as RTL) showed lrx_ready high at the first link edge, 0.3 ns,
  // from the second random start (run R10). On silicon the reset's level
  // clears it. The check therefore leaves out the first link edge after the
  // power-on reset; every later edge, and every later reset, is checked.
  bit link_power_on_edge;

  task automatic run_link_checks();
    forever begin
      @(posedge clk_link);
      if (link_power_on_edge && link_in_reset()) begin
        link_power_on_edge = 0;
        continue;
      end
      if (link_in_reset() && lrx_ready !== 1'b0)
        fail("lrx_ready high while the link side is in reset");
    end
  endtask

  task automatic run_csr_checks();
    forever begin
      @(posedge csr_aclk);
      if (core_in_reset()) begin
        if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0)
          fail("AXI4-Lite ready high during the core reset");
        if (csr_flush !== 1'b1)
          fail("csr_flush low during the core reset");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // csr_aclk and the flush outputs around core resets
  // ---------------------------------------------------------------------------

  // The divider's clear at the release may hold one phase for a second core
  // period, so a phase must last one to two clk_core periods. The first edge
  // after the first release may come later, because a four-state simulator
  // starts the divider unknown. Both flush outputs fall a few cycles after the
  // release, behind the reset synchronizers.
  localparam real CLOCK_TOLERANCE  = 0.001;
  localparam int  EG_FLUSH_CYCLES  = 5;
  localparam int  CSR_FLUSH_CYCLES = 11;

  bit      core_released;
  realtime aclk_watch_time;
  realtime aclk_edge_time;
  longint  release_cycles;
  int      aclk_reset_edges;
  int      aclk_rises;
  bit      test_window;

  task automatic run_release_monitor();
    forever begin
      wait (rst_core_n === 1'b0);
      aclk_reset_edges = 0;
      wait (rst_core_n === 1'b1);
      if (!core_released)
        aclk_watch_time = $realtime;
      core_released = 1;
      release_cycles = 0;
      $display("RELEASE %0.3f ns: %0d csr_aclk edges while rst_core_n was low", $realtime,
               aclk_reset_edges);
    end
  endtask

  task automatic run_aclk_checks();
    realtime phase;
    forever begin
      @(csr_aclk);
      if (rst_core_n !== 1'b1)
        aclk_reset_edges++;
      if (csr_aclk === 1'b1)
        aclk_rises++;
      if (!core_released)
        continue;
      if (csr_aclk !== 1'b0 && csr_aclk !== 1'b1) begin
        fail("csr_aclk unknown after the first core reset");
        aclk_edge_time = 0;
        continue;
      end

      // In test mode csr_aclk is clk_core itself, which the test-mode entry checks
      if (test_window) begin
        aclk_edge_time = 0;
        aclk_watch_time = $realtime;
        continue;
      end
      if (aclk_edge_time > 0) begin
        phase = $realtime - aclk_edge_time;
        if (phase < core_period - CLOCK_TOLERANCE || phase > 2.0 * core_period + CLOCK_TOLERANCE)
          fail($sformatf("csr_aclk %s phase of %0.3f ns, rst_core_n %b", csr_aclk ? "low" : "high",
                         phase, rst_core_n));
      end
      aclk_edge_time = $realtime;
      aclk_watch_time = $realtime;
    end
  endtask

  task automatic run_flush_checks();
    real limit;
    forever begin
      @(posedge clk_core);
      if (!core_released)
        continue;

      // csr_aclk still running, in reset or out of it
      limit = (aclk_edge_time > 0) ? 2.0 : 4.0;
      if ($realtime - aclk_watch_time > limit * core_period + CLOCK_TOLERANCE) begin
        fail($sformatf("csr_aclk stopped since %0.3f ns, rst_core_n %b", aclk_watch_time, rst_core_n));
        aclk_watch_time = $realtime;
        aclk_edge_time = 0;
      end

      // Flush outputs: high through the reset, low once it has passed
      if (rst_core_n !== 1'b1) begin
        if (core_in_reset() && csr_flush !== 1'b1)
          fail("csr_flush low during the core reset");
      end else begin
        release_cycles++;
        if (release_cycles == 1 && !test_window && (eg_flush !== 1'b1 || csr_flush !== 1'b1))
          fail("eg_flush or csr_flush low before the core reset was synchronized");
        if (release_cycles >= EG_FLUSH_CYCLES && eg_flush !== 1'b0)
          fail($sformatf("eg_flush high %0d core cycles after the core reset", release_cycles));
        if (release_cycles >= CSR_FLUSH_CYCLES && csr_flush !== 1'b0)
          fail($sformatf("csr_flush high %0d core cycles after the core reset", release_cycles));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // lrx_ready after a core reset
  // ---------------------------------------------------------------------------

  // core_rst_n is taken as released on the second clk_core edge after
  // rst_core_n rises, and an edge in the same step as the rise is counted.
  // That edge may or may not release the synchronizer, so the delay measured
  // from it can only come out long. A release is not judged when rst_link_n
  // is low at the rise or falls before lrx_ready rises, or when clk_link is
  // off its 1.28 ns period meanwhile, because each of them moves the rise.
  localparam real READY_MIN_CYCLES = 5.0;
  localparam real READY_MAX_CYCLES = 8.0;

  realtime core_rise_time;
  bit      ready_watch;
  realtime ready_release_time;
  int      ready_checks;
  real     ready_fastest;
  real     ready_slowest;

  task automatic run_ready_release();
    int edges;
    forever begin
      @(posedge rst_core_n);
      if (rst_link_n !== 1'b1 || scan_mode !== 1'b0 || link_period != REFERENCE_LINK)
        continue;
      ready_watch = 1;
      ready_release_time = 0;
      edges = (core_rise_time == $realtime) ? 1 : 0;
      while (edges < 2 && ready_watch) begin
        @(posedge clk_core);
        edges++;
      end
      ready_release_time = $realtime;

      // Still low at the latest cycle
      while (ready_watch) begin
        @(posedge clk_core);
        if (link_period != REFERENCE_LINK)
          ready_watch = 0;
        if (ready_watch
            && $realtime - ready_release_time > READY_MAX_CYCLES * core_period + CLOCK_TOLERANCE) begin
          fail($sformatf("lrx_ready still low %0.0f core cycles after core_rst_n was released at %0.3f ns",
                         ($realtime - ready_release_time) / core_period, ready_release_time));
          ready_watch = 0;
        end
      end
    end
  endtask

  task automatic run_ready_rise();
    real delay;
    forever begin
      @(posedge lrx_ready or negedge rst_core_n or negedge rst_link_n);
      if (!ready_watch)
        continue;
      ready_watch = 0;

      // Another reset or another clk_link period before the rise
      if (rst_core_n !== 1'b1 || rst_link_n !== 1'b1 || link_period != REFERENCE_LINK)
        continue;

      if (ready_release_time == 0) begin
        fail("lrx_ready rose before core_rst_n was released");
        continue;
      end
      delay = ($realtime - ready_release_time) / core_period;
      ready_checks++;
      if (ready_checks == 1 || delay < ready_fastest)
        ready_fastest = delay;
      if (ready_checks == 1 || delay > ready_slowest)
        ready_slowest = delay;
      $display("READY %0.3f ns: lrx_ready %0.2f core cycles after core_rst_n was released", $realtime, delay);
      if (delay < READY_MIN_CYCLES - CLOCK_TOLERANCE || delay > READY_MAX_CYCLES + CLOCK_TOLERANCE)
        fail($sformatf("lrx_ready rose %0.2f core cycles after core_rst_n was released at %0.3f ns, outside %0.0f to %0.0f",
                       delay, ready_release_time, READY_MIN_CYCLES, READY_MAX_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on csr_aclk
  // ---------------------------------------------------------------------------

  bit axi_lock;

  task automatic axi_acquire();
    while (axi_lock)
      @(posedge csr_aclk);
    axi_lock = 1;
  endtask

  // An access is voided when csr_flush rises while it is open
  task automatic axi_access(input bit do_write, input logic [11:0] waddr, input logic [31:0] wdata,
                            input bit do_read, input logic [11:0] raddr,
                            output logic [1:0] bresp, output logic [1:0] rresp,
                            output logic [31:0] rdata, output bit done, input bit locked = 0);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit flush_low;
    bit aw_now;
    bit w_now;
    bit b_now;
    bit ar_now;
    bit r_now;
    int guard;
    if (!locked)
      axi_acquire();
    done = 0;
    bresp = 2'b11;
    rresp = 2'b11;
    rdata = '0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    @(posedge csr_aclk);
    flush_low = csr_flush !== 1'b1;
    #(DRIVE_DELAY);
    if (do_write) begin
      csr_awaddr = waddr;
      csr_awvalid = 1'b1;
      csr_wdata = wdata;
      csr_wstrb = 4'hF;
      csr_wvalid = 1'b1;
      csr_bready = 1'b1;
    end
    if (do_read) begin
      csr_araddr = raddr;
      csr_arvalid = 1'b1;
      csr_rready = 1'b1;
    end
    guard = 0;
    while (!(b_done && r_done)) begin
      @(posedge csr_aclk);
      guard++;
      if (flush_low && csr_flush === 1'b1) begin
        #(DRIVE_DELAY);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_arvalid = 1'b0;
        csr_bready = 1'b0;
        csr_rready = 1'b0;
        axi_lock = 0;
        return;
      end
      if (csr_flush !== 1'b1)
        flush_low = 1;
      if (guard > AXI_LIMIT) begin
        fail($sformatf("AXI4-Lite access to %03h/%03h not answered", waddr, raddr));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      aw_now = !aw_done && csr_awvalid && csr_awready === 1'b1;
      w_now = !w_done && csr_wvalid && csr_wready === 1'b1;
      b_now = !b_done && csr_bvalid === 1'b1 && csr_bready;
      ar_now = !ar_done && csr_arvalid && csr_arready === 1'b1;
      r_now = !r_done && csr_rvalid === 1'b1 && csr_rready;
      if (b_now) begin
        if (!(aw_done && w_done))
          fail("write response before the address and data were accepted");
        bresp = csr_bresp;
        write_response_cycle = core_cycle;
      end
      if (r_now) begin
        if (!ar_done)
          fail("read data before the address was accepted");
        rresp = csr_rresp;
        rdata = csr_rdata;
      end
      aw_done |= aw_now;
      w_done |= w_now;
      b_done |= b_now;
      ar_done |= ar_now;
      r_done |= r_now;
      #(DRIVE_DELAY);
      if (aw_now)
        csr_awvalid = 1'b0;
      if (w_now)
        csr_wvalid = 1'b0;
      if (b_now)
        csr_bready = 1'b0;
      if (ar_now)
        csr_arvalid = 1'b0;
      if (r_now)
        csr_rready = 1'b0;
    end
    done = 1;
    axi_lock = 0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    bit done;
    axi_access(1, addr, data, 0, 0, bresp, rresp, rdata, done);
    if (!done)
      fail($sformatf("write of %03h voided by a reset", addr));
    else if (bresp !== resp)
      fail($sformatf("write of %03h: expected response %0d observed %0d", addr, resp, bresp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] resp);
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit done;
    axi_access(0, 0, 0, 1, addr, bresp, rresp, data, done);
    if (!done)
      fail($sformatf("read of %03h voided by a reset", addr));
    else if (rresp !== resp)
      fail($sformatf("read of %03h: expected response %0d observed %0d", addr, resp, rresp));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                           input logic [1:0] resp);
    logic [31:0] data;
    reg_read(addr, data, resp);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h: expected %08h observed %08h (mask %08h)", addr, value, data, mask));
  endtask

  // Two writes issued back to back: the second's address and data are
  // presented as soon as the first's are taken. The block takes one write at
  // a time, so neither may be accepted before the first response.
  task automatic write_pair(input logic [11:0] addr1, input logic [31:0] data1,
                            input logic [11:0] addr2, input logic [31:0] data2);
    bit aw_taken;
    bit w_taken;
    int responses;
    bit aw_now;
    bit w_now;
    bit b_now;
    int guard;
    axi_acquire();
    aw_taken = 0;
    w_taken = 0;
    responses = 0;
    @(posedge csr_aclk);
    #(DRIVE_DELAY);
    csr_awaddr = addr1;
    csr_awvalid = 1'b1;
    csr_wdata = data1;
    csr_wstrb = 4'hF;
    csr_wvalid = 1'b1;
    csr_bready = 1'b1;
    guard = 0;
    while (responses < 2) begin
      @(posedge csr_aclk);
      guard++;
      if (guard > AXI_LIMIT) begin
        fail("back-to-back writes not answered");
        $display("BENCH FAIL watchdog");
        $finish;
      end
      aw_now = csr_awvalid && csr_awready === 1'b1;
      w_now = csr_wvalid && csr_wready === 1'b1;
      b_now = csr_bvalid === 1'b1 && csr_bready;
      if (b_now) begin
        if (csr_bresp !== 2'b00)
          fail($sformatf("back-to-back write %0d: response %0d", responses + 1, csr_bresp));
        responses++;
      end
      if (((aw_now && aw_taken) || (w_now && w_taken)) && responses == 0)
        fail("second write accepted before the first write's response");
      #(DRIVE_DELAY);
      if (aw_now) begin
        if (aw_taken)
          csr_awvalid = 1'b0;
        csr_awaddr = addr2;
        aw_taken = 1;
      end
      if (w_now) begin
        if (w_taken)
          csr_wvalid = 1'b0;
        csr_wdata = data2;
        w_taken = 1;
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    axi_lock = 0;
  endtask

  // Two reads issued back to back, the same way
  task automatic read_pair(input logic [11:0] addr1, input logic [31:0] value1, input logic [31:0] mask1,
                           input logic [11:0] addr2, input logic [31:0] value2, input logic [31:0] mask2);
    bit ar_taken;
    int responses;
    bit ar_now;
    bit r_now;
    int guard;
    axi_acquire();
    ar_taken = 0;
    responses = 0;
    @(posedge csr_aclk);
    #(DRIVE_DELAY);
    csr_araddr = addr1;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    guard = 0;
    while (responses < 2) begin
      @(posedge csr_aclk);
      guard++;
      if (guard > AXI_LIMIT) begin
        fail("back-to-back reads not answered");
        $display("BENCH FAIL watchdog");
        $finish;
      end
      ar_now = csr_arvalid && csr_arready === 1'b1;
      r_now = csr_rvalid === 1'b1 && csr_rready;
      if (r_now) begin
        if (csr_rresp !== 2'b00)
          fail($sformatf("back-to-back read %0d: response %0d", responses + 1, csr_rresp));
        if (responses == 0 && (csr_rdata & mask1) !== (value1 & mask1))
          fail($sformatf("back-to-back read of %03h: expected %08h observed %08h", addr1, value1, csr_rdata));
        if (responses == 1 && (csr_rdata & mask2) !== (value2 & mask2))
          fail($sformatf("back-to-back read of %03h: expected %08h observed %08h", addr2, value2, csr_rdata));
        responses++;
      end
      if (ar_now && ar_taken && responses == 0)
        fail("second read accepted before the first read's data");
      #(DRIVE_DELAY);
      if (ar_now) begin
        if (ar_taken)
          csr_arvalid = 1'b0;
        csr_araddr = addr2;
        ar_taken = 1;
      end
    end
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    axi_lock = 0;
  endtask

  task automatic run_command(input int ctx, input int op, output int result);
    logic [31:0] status;
    reg_write(REG_COMMAND, (op << 8) | ctx, 2'b00);
    command_cycle[ctx] = write_response_cycle;
    reg_read(REG_COMMAND_STATUS, status, 2'b00);
    if (!status[8])
      fail("COMMAND_STATUS shows no command run");
    result = int'(status[2:0]);
  endtask

  task automatic check_command(input int ctx, input int op, input int expected_result);
    int result;
    run_command(ctx, op, result);
    if (result != expected_result)
      fail($sformatf("command %0d on context %0d: expected result %0d observed %0d",
                     op, ctx, expected_result, result));
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequencing
  // ---------------------------------------------------------------------------

  task automatic apply_reset(input int kind, input int core_cycles, input int link_cycles);
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          done;
    reset_active = 1;
    if (kind[0]) begin
      rst_core_n = 1'b0;
      core_reset_time = $realtime;
    end
    if (kind[1]) begin
      rst_link_n = 1'b0;
      link_reset_time = $realtime;
    end
    link_queue.delete();
    if (kind[0])
      flush_scoreboard();
    else
      widen_for_link_reset();
    $display("RESET %0.3f ns kind %0d core %0d link %0d", $realtime, kind, core_cycles, link_cycles);

    fork
      if (kind[0]) begin
        #(core_cycles * core_period);
        rst_core_n = 1'b1;
      end
      if (kind[1]) begin
        #(link_cycles * link_period);
        rst_link_n = 1'b1;
      end
    join

    // Register access from the first csr_aclk cycle after the core reset ends
    if (kind[0]) begin
      axi_acquire();
      reset_active = 0;
      reset_count++;
      axi_access(0, 0, 0, 1, REG_ID, bresp, rresp, data, done, 1);
      if (!done || rresp !== 2'b00 || data !== ID_VALUE)
        fail($sformatf("first read after the core reset: %08h response %0d", data, rresp));
    end else begin
      reset_active = 0;
      reset_count++;
    end
  endtask

  // Arguments are copied per call, so a later script line cannot change them
  task automatic schedule_reset(input int kind, input int core_cycles, input int link_cycles,
                                input int delay);
    fork
      begin
        repeat (delay) @(posedge clk_core);
        #(0.3);
        apply_reset(kind, core_cycles, link_cycles);
      end
    join_none
  endtask

  task automatic schedule_xfer_reset(input int kind, input int delay);
    fork
      begin
        #(delay * core_period + 0.3);
        apply_reset(kind, 16, 8);
      end
    join_none
  endtask

  // Minimum-length reset in steps of a quarter core period after a beat
  task automatic schedule_quarter_reset(input int kind, input int quarters);
    fork
      begin
        #(quarters * core_period / 4.0 + 0.3);
        apply_reset(kind, 16, 8);
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  // scan_mode changes only while rst_core_n is low, four core cycles into a
  // reset of the minimum length, and scan_en stays low throughout.
  task automatic mode_reset(input bit mode);
    @(posedge clk_core);
    #(0.3);
    reset_active = 1;
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    link_queue.delete();
    flush_scoreboard();
    $display("RESET %0.3f ns for scan_mode %0b", $realtime, mode);
    repeat (4) @(posedge clk_core);
    #(0.3);
    scan_mode = mode;
    repeat (12) @(posedge clk_core);
    #(0.3);
    if (!mode)
      test_window = 0;
    rst_core_n = 1'b1;
    reset_active = 0;
  endtask

  // With the divider bypassed csr_aclk is clk_core: high in each high phase,
  // low in each low phase, one rising edge per core cycle. A register side
  // that is still in reset or has no clock would stop every later access, so
  // a failure here ends the run.
  task automatic enter_test_mode();
    int rises;
    int wrong;
    axi_acquire();
    test_window = 1;
    mode_reset(1);
    repeat (4) @(posedge clk_core);
    #(core_period / 4.0);
    rises = aclk_rises;
    wrong = 0;
    repeat (16) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      if (csr_aclk !== 1'b1)
        wrong++;
      @(negedge clk_core);
      #(core_period / 4.0);
      if (csr_aclk !== 1'b0)
        wrong++;
    end
    rises = aclk_rises - rises;
    if (wrong != 0 || rises != 16) begin
      fail($sformatf("test mode: csr_aclk off clk_core in %0d of 32 phases, %0d rising edges in 16 core cycles",
                     wrong, rises));
      $display("BENCH FAIL test mode");
      $finish;
    end
    if (eg_flush !== 1'b0 || csr_flush !== 1'b0 || csr_arready !== 1'b1) begin
      fail($sformatf("test mode: eg_flush %b csr_flush %b csr_arready %b after the core reset",
                     eg_flush, csr_flush, csr_arready));
      $display("BENCH FAIL test mode");
      $finish;
    end
    $display("TESTMODE %0.3f ns: csr_aclk follows clk_core", $realtime);
    axi_lock = 0;
  endtask

  task automatic leave_test_mode();
    logic [31:0] data;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          done;
    axi_acquire();
    mode_reset(0);
    axi_access(0, 0, 0, 1, REG_ID, bresp, rresp, data, done, 1);
    if (!done || rresp !== 2'b00 || data !== ID_VALUE)
      fail($sformatf("first read after leaving test mode: %08h response %0d", data, rresp));
  endtask

  // ---------------------------------------------------------------------------
  // Script interpreter
  // ---------------------------------------------------------------------------

  bit poll_enable;

  task automatic idle_cycle();
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] data;
    bit          done;
    if (poll_enable && rst_core_n && csr_flush === 1'b0 && !reset_active) begin
      axi_access(0, 0, 0, 1, REG_PKT_ACCEPTED, bresp, rresp, data, done);
      if (done && rresp !== 2'b00)
        fail("background read answered with an error");
    end else begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_sync();
    longint start;
    start = core_cycle;
    while (link_queue.size() != 0 || link_real || occupancy != 0 || !lrx_ready) begin
      idle_cycle();
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("link not idle: %0d queued, %0d in the buffer, credits %0d",
                       link_queue.size(), occupancy, credits));
        return;
      end
    end
    repeat (40) @(posedge clk_core);
    if (credits != EBUF_DEPTH)
      fail($sformatf("sender holds %0d credits with the link idle", credits));
  endtask

  task automatic wait_drain();
    longint start;
    start = core_cycle;
    while (pending_expectations()) begin
      idle_cycle();
      if (core_cycle - start > DRAIN_LIMIT) begin
        for (int c = 0; c < 16; c++)
          if (expected[c].size() != 0)
            fail($sformatf("completion of context %0d chunk %06h (mask %04b) never arrived",
                           c, expected[c][0].chunk, expected[c][0].mask));
        flush_scoreboard();
        return;
      end
    end
  endtask

  task automatic arm_retry(input int ctx, input logic [23:0] chunk, input int n, input int p,
                           input int delay);
    int result;
    int attempts;
    longint posted_before;
    longint started;
    bit settled;
    reg_write(REG_ARM_CHUNK, {8'd0, chunk}, 2'b00);
    reg_write(REG_ARM_SIZE, (p << 8) | n, 2'b00);
    fork
      begin
        repeat (delay) @(posedge clk_core);
        cready_mode = 0;
      end
    join_none
    // An arm that starts well after the completion was taken must be accepted
    attempts = 0;
    posted_before = last_posted_cycle;
    do begin
      started = core_cycle;
      settled = last_posted_cycle != posted_before && started - last_posted_cycle >= 10;
      run_command(ctx, 1, result);
      attempts++;
      if (result != 0 && result != 1)
        fail($sformatf("arm on the return to idle: result %0d", result));
      if (result == 1 && settled)
        fail($sformatf("arm refused %0d cycles after the completion of context %0d was taken",
                       started - last_posted_cycle, ctx));
    end while (result == 1 && attempts < 64);
    if (result != 0)
      fail("arm never accepted after the return to idle");
    $display("ARMRETRY delay %0d: accepted at attempt %0d", delay, attempts);
  endtask

  task automatic recover(input logic [15:0] mask);
    logic [31:0] state;
    expect_t head;
    for (int c = 0; c < 16; c++) begin
      if (!mask[c])
        continue;
      reg_read(REG_CTX_STATE + 12'(4 * c), state, 2'b00);
      if (state[1:0] == 2'd1) begin
        if (expected[c].size() == 0) begin
          fail($sformatf("context %0d armed after the link reset with nothing expected", c));
          continue;
        end
        head = expected[c][0];
        if (head.mask == 4'b1000)
          fail($sformatf("context %0d still armed after the link reset cut its packet", c));
        head.mask = 4'b0010;
        expected[c][0] = head;
        check_command(c, 2, 0);
      end else if (expected[c].size() != 0) begin
        head = expected[c][0];
        head.mask = head.mask & 4'b1101;
        expected[c][0] = head;
      end
    end
  endtask

  // One contributor: the chunk's result is the payload of each slot's seed
  task automatic expect_payload(input int ctx, input logic [3:0] mask, input logic [23:0] chunk,
                                input logic [5:0] nm1, input logic [1:0] pm1, input logic [31:0] seeds[4]);
    expect_t     entry;
    logic [31:0] state;
    entry = '0;
    entry.mask = mask;
    entry.chunk = chunk;
    entry.nm1 = nm1;
    entry.pm1 = pm1;
    entry.base = 16'(beat_top);
    entry.announced = core_cycle;
    for (int slot = 0; slot <= int'(pm1); slot++) begin
      state = (seeds[slot] == 0) ? 32'h9E3779B9 : seeds[slot];
      for (int i = 0; i < 8; i++) begin
        beat_store[beat_top] = payload_beat(state);
        beat_top = (beat_top + 1) % BEAT_STORE;
      end
    end
    expected[ctx].push_back(entry);
  endtask

  // Four-slot chunk of one contributor on whichever context of the mask has
  // no completion outstanding. The testbench picks the context because the
  // order in which waiting contexts are drained is not specified.
  task automatic refill(input logic [15:0] mask, input logic [23:0] chunk, input logic [31:0] seeds[4]);
    int     free;
    longint start;
    free = -1;
    start = core_cycle;
    while (free < 0) begin
      for (int c = 0; c < 16; c++)
        if (free < 0 && mask[c] && expected[c].size() == 0)
          free = c;
      if (free >= 0)
        break;
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("no context of mask %04h free to refill", mask));
        return;
      end
      idle_cycle();
    end
    reg_write(REG_ARM_CHUNK, {8'd0, chunk}, 2'b00);
    reg_write(REG_ARM_SIZE, (4 << 8) | 1, 2'b00);
    check_command(free, 1, 0);
    for (int slot = 0; slot < 4; slot++)
      queue_packet(chunk, 0, 2'(slot), seeds[slot]);
    expect_payload(free, 4'b0001, chunk, 0, 3, seeds);
  endtask

  task automatic run_script(input string path);
    int          fd;
    string       line;
    string       op;
    int          count;
    logic [255:0] data;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] value;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          done;
    link_beat_t  item;
    expect_t     entry;
    longint      start;
    logic [31:0] seeds[4];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      count = $sscanf(line, "%s", op);

      if (op == "END") begin
        break;
      end else if (op == "MARK") begin
        count = $sscanf(line, "%s %h", op, a);
        $display("MARK %0.3f ns %0h", $realtime, a);
      end else if (op == "ARM") begin
        count = $sscanf(line, "%s %h %h %h %h %h", op, a, b, c, d, e);
        reg_write(REG_ARM_CHUNK, b, 2'b00);
        reg_write(REG_ARM_SIZE, (d << 8) | c, 2'b00);
        check_command(a, 1, e);
      end else if (op == "CMD") begin
        count = $sscanf(line, "%s %h %h %h", op, a, b, c);
        check_command(a, b, c);
      end else if (op == "ARMRETRY") begin
        count = $sscanf(line, "%s %h %h %h %h %h", op, a, b, c, d, e);
        arm_retry(a, 24'(b), c, d, e);
      end else if (op == "WR") begin
        count = $sscanf(line, "%s %h %h %h", op, a, b, c);
        reg_write(12'(a), b, 2'(c));
      end else if (op == "RD") begin
        count = $sscanf(line, "%s %h %h %h %h", op, a, b, c, d);
        reg_check(12'(a), b, c, 2'(d));
      end else if (op == "RDWR") begin
        count = $sscanf(line, "%s %h %h %h %h %h", op, a, b, c, d, e);
        axi_access(1, 12'(a), b, 1, 12'(c), bresp, rresp, value, done);
        if (!done || bresp !== 2'b00 || rresp !== 2'b00 || (value & e) !== (d & e))
          fail($sformatf("write %03h with read %03h: expected %08h observed %08h", a, c, d, value));
      end else if (op == "WRPAIR") begin
        count = $sscanf(line, "%s %h %h %h %h", op, a, b, c, d);
        write_pair(12'(a), b, 12'(c), d);
      end else if (op == "RDPAIR") begin
        count = $sscanf(line, "%s %h %h %h %h %h %h", op, a, b, c, d, e, f);
        read_pair(12'(a), b, c, 12'(d), e, f);
      end else if (op == "TESTMODE") begin
        count = $sscanf(line, "%s %h", op, a);
        if (a[0])
          enter_test_mode();
        else
          leave_test_mode();
      end else if (op == "CLRCNT") begin
        for (int r = 0; r < 7; r++)
          reg_write(REG_PKT_ACCEPTED + 12'(4 * r), 0, 2'b00);
      end else if (op == "PKT") begin
        count = $sscanf(line, "%s %h %h %h %h", op, a, b, c, d);
        queue_packet(24'(a), 6'(b), 2'(c), d);
      end else if (op == "BEAT") begin
        count = $sscanf(line, "%s %h %h %h %h %h %h", op, a, b, c, d, e, data);
        item.idle = 0;
        item.mark = mark_next;
        item.sop = a[0];
        item.eop = b[0];
        item.chunk = 24'(c);
        item.rank = 6'(d);
        item.slot = 2'(e);
        item.data = data;
        link_queue.push_back(item);
        mark_next = 0;
      end else if (op == "GAP") begin
        count = $sscanf(line, "%s %h", op, a);
        item = '0;
        item.idle = 1;
        repeat (a) link_queue.push_back(item);
      end else if (op == "SYNC") begin
        wait_sync();
      end else if (op == "EXP") begin
        count = $sscanf(line, "%s %h %h %h %h %h", op, a, b, c, d, e);
        entry = '0;
        entry.mask = 4'(b);
        entry.chunk = 24'(c);
        entry.nm1 = 6'(d);
        entry.pm1 = 2'(e);
        entry.base = 16'(beat_top);
        entry.announced = core_cycle;
        if (b[0]) begin
          for (int i = 0; i < 8 * (e + 1); i++) begin
            if ($fgets(line, fd) == 0 || $sscanf(line, "E %h", data) != 1) begin
              fail("expected beat missing in the script");
              break;
            end
            beat_store[beat_top] = data;
            beat_top = (beat_top + 1) % BEAT_STORE;
          end
        end
        expected[a].push_back(entry);
      end else if (op == "EXPS") begin
        count = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h", op, a, b, c, d, e, seeds[0], seeds[1],
                        seeds[2], seeds[3]);
        expect_payload(a, 4'(b), 24'(c), 6'(d), 2'(e), seeds);
      end else if (op == "REFILL") begin
        count = $sscanf(line, "%s %h %h %h %h %h %h", op, a, b, seeds[0], seeds[1], seeds[2], seeds[3]);
        refill(a[15:0], b[23:0], seeds);
      end else if (op == "DRAIN") begin
        wait_drain();
      end else if (op == "TREADY") begin
        count = $sscanf(line, "%s %h %h %h", op, a, b, c);
        tready_mode = a;
        tready_a = b;
        tready_b = c;
      end else if (op == "CREADY") begin
        count = $sscanf(line, "%s %h %h %h", op, a, b, c);
        cready_mode = a;
        cready_a = b;
        cready_b = c;
      end else if (op == "NOBUBBLE") begin
        count = $sscanf(line, "%s %h", op, a);
        no_bubble = a[0];
      end else if (op == "LINKPS") begin
        count = $sscanf(line, "%s %h", op, a);
        link_period = (int'(a) < link_floor_ps ? link_floor_ps : a) / 1000.0;
        if (power_open && link_period < REFERENCE_LINK)
          fail($sformatf("clk_link at %0.3f ns inside the power window", link_period));
      end else if (op == "WAITQ") begin
        count = $sscanf(line, "%s %h", op, a);
        while (link_queue.size() > int'(a))
          idle_cycle();
      end else if (op == "WAITC") begin
        count = $sscanf(line, "%s %h", op, a);
        start = core_cycle;
        while (core_cycle - start < longint'(a))
          idle_cycle();
      end else if (op == "IFPEND") begin
        // The block up to ENDIF runs only while a completion of the context is expected
        count = $sscanf(line, "%s %h", op, a);
        if (expected[a].size() == 0)
          while ($fgets(line, fd) != 0) begin
            count = $sscanf(line, "%s", op);
            if (op == "ENDIF")
              break;
          end
      end else if (op == "ENDIF") begin
      end else if (op == "WAITCV") begin
        start = core_cycle;
        while (cpl_valid !== 1'b1 && core_cycle - start < DRAIN_LIMIT)
          @(posedge clk_core);
        if (cpl_valid !== 1'b1)
          fail("no completion offered");
      end else if (op == "RESET") begin
        count = $sscanf(line, "%s %h %h %h %h", op, a, b, c, d);
        reset_target++;
        schedule_reset(a, b, c, d);
      end else if (op == "XFER") begin
        count = $sscanf(line, "%s %h %h", op, a, b);
        reset_target++;
        xfer_kind = a;
        xfer_delay = b;
        xfer_armed = 1;
      end else if (op == "WAITRST") begin
        start = core_cycle;
        while (reset_count < reset_target) begin
          idle_cycle();
          if (core_cycle - start > DRAIN_LIMIT) begin
            fail("reset never applied");
            break;
          end
        end
      end else if (op == "RECOVER") begin
        count = $sscanf(line, "%s %h", op, a);
        recover(a[15:0]);
      end else if (op == "RACE") begin
        count = $sscanf(line, "%s %h %h", op, a, b);
        if (expected[a].size() != 0) begin
          entry = expected[a][0];
          entry.race = 1;
          expected[a][0] = entry;
        end
        race_status[a] = -1;
        while (link_queue.size() != 0)
          @(posedge clk_core);
        repeat (b) @(posedge clk_core);
        run_command(a, 2, race_result[a]);
      end else if (op == "RACECHK") begin
        count = $sscanf(line, "%s %h", op, a);
        if (!((race_result[a] == 0 && race_status[a] == 1) || (race_result[a] == 4 && race_status[a] == 0)))
          fail($sformatf("abort race on context %0d: abort result %0d with completion status %0d",
                         a, race_result[a], race_status[a]));
      end else if (op == "POSTBY") begin
        // A context that is never completed would stall every later case
        count = $sscanf(line, "%s %h %h", op, a, b);
        while (expected[a].size() != 0 && core_cycle - command_cycle[a] <= longint'(b))
          @(posedge clk_core);
        if (expected[a].size() != 0 || posted_cycle[a] - command_cycle[a] > longint'(b)) begin
          fail($sformatf("completion of context %0d not posted within %0d core cycles of the command's write response",
                         a, b));
          $display("BENCH FAIL completion bound");
          $finish;
        end
      end else if (op == "XFERQ") begin
        count = $sscanf(line, "%s %h %h", op, a, b);
        reset_target++;
        mark_kind = a;
        mark_quarters = b;
        mark_next = 1;
      end else if (op == "TRACK") begin
        count = $sscanf(line, "%s %h", op, a);
        if (expected[a].size() != 0) begin
          entry = expected[a][0];
          entry.race = 1;
          expected[a][0] = entry;
        end
        race_status[a] = -1;
      end else if (op == "HDRCUT") begin
        // Either the header was read (status 2, counted malformed and then
        // unmatched) or the reset came first (status 3, neither counted)
        count = $sscanf(line, "%s %h", op, a);
        reg_read(REG_PKT_MALFORMED, b, 2'b00);
        reg_read(REG_PKT_UNMATCHED, c, 2'b00);
        if (!((race_status[a] == 2 && b == 1 && c == 1) || (race_status[a] == 3 && b == 0 && c == 0)))
          fail($sformatf("link reset behind the short packet of context %0d: status %0d with PKT_MALFORMED %0d and PKT_UNMATCHED %0d",
                         a, race_status[a], b, c));
      end else if (op == "CUTCHECK") begin
        count = $sscanf(line, "%s %h", op, a);
        cut_check = a[0];
      end else if (op == "JUNK") begin
        count = $sscanf(line, "%s %h", op, a);
        junk_enable = a[0];
      end else if (op == "POLL") begin
        count = $sscanf(line, "%s %h", op, a);
        poll_enable = a[0];
      end else if (op == "FIG") begin
        count = $sscanf(line, "%s %h", op, a);
        if (a[0]) begin
          figure_base = (credits_since_ready > EBUF_DEPTH) ? credits_since_ready - EBUF_DEPTH : 0;
          figure_base += occupancy;
          figure_beats = 0;
          figure_cycles = 0;
          figure_open = 0;
          figure_closed = 0;
          figure_armed = 1;
        end else begin
          figure_armed = 0;
          if (!figure_closed || figure_cycles < 4000)
            fail($sformatf("throughput window not complete: %0d cycles", figure_cycles));
          else
            $display("FIGURE beats_per_kcycle %0d", (1000 * figure_beats + figure_cycles / 2) / figure_cycles);
          $display("workload window: %0d beats over %0d core cycles with a beat in the buffer",
                   figure_beats, figure_cycles);
        end
      end else if (op == "PWR") begin
        count = $sscanf(line, "%s %h", op, a);
        if (a[0]) begin
          if (link_period < REFERENCE_LINK)
            fail($sformatf("power window opened with clk_link at %0.3f ns", link_period));
          power_open = 1;
          power_beats = beats_total;
          power_cycle = core_cycle;
          $display("FIGURE power_from_ns %0d", longint'($ceil($realtime)));
        end else begin
          power_open = 0;
          $display("FIGURE power_to_ns %0d", longint'($floor($realtime)));
          $display("power window: %0d link beats over %0d core cycles, clk_link %0.3f ns",
                   beats_total - power_beats, core_cycle - power_cycle, link_period);
        end
      end else if (op == "E") begin
        fail("expected beat outside EXP");
      end else begin
        fail($sformatf("unknown script operation %s", op));
      end
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : main
    logic [31:0] seed;
    errors = 0;
    core_cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("link_phase_ns=%f", link_phase))
      link_phase = 0.3;
    // A power run holds clk_link at or below the frequency it is signed off at
    if (!$value$plusargs("link_floor_ps=%d", link_floor_ps))
      link_floor_ps = 0;
    if (!$value$plusargs("init_core=%d", init_core_cycles))
      init_core_cycles = 32;
    if (!$value$plusargs("init_link=%d", init_link_cycles))
      init_link_cycles = 16;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 150;
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'h1234567;
    bench_state = seed | 32'h1;
    link_period = REFERENCE_LINK;

    // Quiet inputs
    clk_core = 1'b0;
    clk_link = 1'b0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    lrx_valid = 1'b0;
    lrx_sop = 1'b0;
    lrx_eop = 1'b0;
    lrx_chunk_id = '0;
    lrx_rank = '0;
    lrx_slot = '0;
    lrx_data = '0;
    eg_tready = 1'b1;
    cpl_ready = 1'b1;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b0;

    // Bench state
    link_queue.delete();
    link_real = 0;
    junk_enable = 0;
    credits = 0;
    beats_since_ready = 0;
    credits_since_ready = 0;
    occupancy = 0;
    beats_total = 0;
    xfer_armed = 0;
    cut_check = 0;
    packet_id = 0;
    packet_chunk = '0;
    packet_sop_read = 0;
    packet_eop_sent = 0;
    sent_packets.delete();
    xfer_kind = 0;
    xfer_delay = 0;
    figure_armed = 0;
    figure_open = 0;
    figure_closed = 0;
    figure_base = 0;
    figure_beats = 0;
    figure_cycles = 0;
    power_open = 0;
    power_beats = 0;
    power_cycle = 0;
    beat_top = 0;
    last_posted_cycle = 0;
    flush_scoreboard();
    for (int i = 0; i < 16; i++) begin
      race_result[i] = -1;
      race_status[i] = -1;
      posted_cycle[i] = 0;
      command_cycle[i] = 0;
    end
    write_response_cycle = 0;
    link_mark = 0;
    mark_next = 0;
    mark_kind = 0;
    mark_quarters = 0;
    tready_mode = 0;
    tready_a = 0;
    tready_b = 0;
    cready_mode = 0;
    cready_a = 0;
    cready_b = 0;
    no_bubble = 0;
    poll_enable = 0;
    axi_lock = 0;
    reset_active = 0;
    reset_count = 0;
    reset_target = 0;
    checks_on = 0;
    core_reset_time = 1.0e9;
    link_reset_time = 1.0e9;
    link_power_on_edge = 1;
    core_released = 0;
    aclk_watch_time = 0;
    aclk_edge_time = 0;
    release_cycles = 0;
    aclk_reset_edges = 0;
    aclk_rises = 0;
    test_window = 0;
    core_rise_time = 0;
    ready_watch = 0;
    ready_release_time = 0;
    ready_checks = 0;
    ready_fastest = 0;
    ready_slowest = 0;

    fork
      run_core_clock();
      run_link_clock();
      run_link_sender();
      run_core_side();
      run_age_checks();
      run_link_checks();
      run_csr_checks();
      run_release_monitor();
      run_aclk_checks();
      run_flush_checks();
      run_ready_release();
      run_ready_rise();
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR %0.3f ns run %s: watchdog expired", $realtime, test_name);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Both resets from the start, at least their minimum lengths
    #(0.2);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    core_reset_time = $realtime;
    link_reset_time = $realtime;
    fork
      begin
        #(init_core_cycles * core_period);
        rst_core_n = 1'b1;
      end
      begin
        #(init_link_cycles * link_period);
        rst_link_n = 1'b1;
      end
    join
    @(posedge clk_core);
    checks_on = 1;

    $display("RUN %s clk_core %0.3f ns clk_link %0.3f ns", test_name, core_period, link_period);
    run_script({"tests/cases/", test_name, ".txt"});

    // The bench is held to twelve runs, so a run may read a second script
    if ($value$plusargs("then=%s", next_name)) begin
      wait_drain();
      $display("RUN %s continues with %s", test_name, next_name);
      run_script({"tests/cases/", next_name, ".txt"});
    end

    // Nothing left over
    wait_drain();
    repeat (50) @(posedge clk_core);
    if (pending_expectations())
      fail("expected completions left at the end of the run");
    if (ready_checks == 0)
      $display("lrx_ready judged after no core reset");
    else
      $display("lrx_ready judged after %0d core resets: %0.2f to %0.2f core cycles after core_rst_n was released",
               ready_checks, ready_fastest, ready_slowest);
    $display("RUN %s done at %0.3f ns, %0d core cycles, %0d link beats", test_name, $realtime,
             core_cycle, beats_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
