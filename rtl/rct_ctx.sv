// -----------------------------------------------------------------------------
// rct_ctx.sv : contexts, bitmap test and set, commands and counters
// -----------------------------------------------------------------------------

module rct_ctx
  import rct_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Header in stage 1
  input  logic                               hdr_valid,
  input  logic [CHUNK_W-1:0]                 hdr_chunk,
  input  logic [RANK_W-1:0]                  hdr_rank,
  input  logic [SLOT_W-1:0]                  hdr_slot,
  input  logic                               hdr_malformed,

  // Decision, valid with the header in stage 5
  output logic                               dec_accept,
  output logic [CTX_W-1:0]                   dec_ctx,
  output logic                               dec_first,
  output logic [SLOT_W-1:0]                  dec_slot,

  // End of an accepted packet, its last slot in stage 4
  input  logic                               end_valid,
  input  logic [CTX_W-1:0]                   end_ctx,
  input  logic [1:0]                         end_status,

  // Drain issuer
  output logic [CONTEXTS-1:0]                ctx_draining,
  output logic [1:0]                         ctx_status [CONTEXTS],
  output logic [CHUNK_W-1:0]                 ctx_chunk  [CONTEXTS],
  output logic [RANK_W-1:0]                  ctx_n_m1   [CONTEXTS],
  output logic [SLOT_W-1:0]                  ctx_p_m1   [CONTEXTS],
  input  logic                               drain_done,
  input  logic [CTX_W-1:0]                   drain_done_ctx,

  // Egress
  input  logic                               egr_posted,
  input  logic [CTX_W-1:0]                   egr_posted_ctx,

  // Command port
  input  logic                               cmd_req,
  input  logic [2:0]                         cmd_op,
  input  logic [CTX_W-1:0]                   cmd_ctx,
  input  logic [CHUNK_W-1:0]                 cmd_chunk,
  input  logic [6:0]                         cmd_n,
  input  logic [2:0]                         cmd_p,
  input  logic [6:0]                         cmd_addr,
  output logic                               cmd_ack,
  output logic [2:0]                         cmd_result,
  output logic [31:0]                        cmd_rdata
);

  localparam int COUNT_W   = 9;
  localparam int TARGET_W  = 8;
  localparam int COUNTERS  = 7;

  localparam logic [1:0] STATE_IDLE     = 2'd0;
  localparam logic [1:0] STATE_ARMED    = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;
  localparam logic [1:0] STATE_POSTING  = 2'd3;

  localparam int CNT_ACCEPTED  = 0;
  localparam int CNT_DUPLICATE = 1;
  localparam int CNT_UNMATCHED = 2;
  localparam int CNT_RANGE     = 3;
  localparam int CNT_MALFORMED = 4;
  localparam int CNT_DONE      = 5;
  localparam int CNT_ABORTED   = 6;

  // Context registers
  logic [1:0]          state  [CONTEXTS];
  logic [1:0]          status [CONTEXTS];
  logic [CHUNK_W-1:0]  chunk  [CONTEXTS];
  logic [RANK_W-1:0]   n_m1   [CONTEXTS];
  logic [SLOT_W-1:0]   p_m1   [CONTEXTS];
  logic [TARGET_W-1:0] target [CONTEXTS];
  logic [COUNT_W-1:0]  count  [CONTEXTS];
  logic [SLOTS-1:0]    seen   [CONTEXTS];

  logic [CONTEXTS-1:0] armed;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_armed
    assign armed[c]        = state[c] == STATE_ARMED;
    assign ctx_draining[c] = state[c] == STATE_DRAINING;
  end

  assign ctx_status = status;
  assign ctx_chunk  = chunk;
  assign ctx_n_m1   = n_m1;
  assign ctx_p_m1   = p_m1;

  // ===========================================================================
  // Header pipeline
  // ===========================================================================

  // Stage 1: chunk ID match and range check against every context. The
  // comparators serve the arm command's chunk check in cycles without a
  // header, which leave at least seven of every eight cycles free.
  logic [CHUNK_W-1:0]  chunk_q;
  logic [CHUNK_W-1:0]  compare_chunk;
  logic [CONTEXTS-1:0] match_1;
  logic [CONTEXTS-1:0] fit_1;

  assign compare_chunk = hdr_valid ? hdr_chunk : chunk_q;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_match
    assign match_1[c] = armed[c] && (chunk[c] == compare_chunk);
    assign fit_1[c]   = (hdr_rank <= n_m1[c]) && (hdr_slot <= p_m1[c]);
  end

  logic                s2_hdr;
  logic [CONTEXTS-1:0] s2_match;
  logic [CONTEXTS-1:0] s2_fit;
  logic [RANK_W-1:0]   s2_rank;
  logic [SLOT_W-1:0]   s2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_hdr <= 1'b0;
    end else begin
      s2_hdr <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_match <= match_1;
    s2_fit   <= fit_1;
    s2_rank  <= hdr_rank;
    s2_slot  <= hdr_slot;
  end

  // Stage 2: context number, range result, bitmap-valid flag
  logic               hit_2;
  logic [CTX_W-1:0]   ctx_2;
  logic               fit_2;
  logic               seen_2;

  always_comb begin
    ctx_2  = '0;
    seen_2 = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_2  = ctx_2 | ({CTX_W{s2_match[c]}} & CTX_W'(c));
      seen_2 = seen_2 | (s2_match[c] & seen[c][s2_slot]);
    end
  end

  assign hit_2 = |s2_match;
  assign fit_2 = |(s2_match & s2_fit);

  logic               s3_hdr;
  logic               s3_hit;
  logic [CTX_W-1:0]   s3_ctx;
  logic               s3_fit;
  logic               s3_seen;
  logic [RANK_W-1:0]  s3_rank;
  logic [SLOT_W-1:0]  s3_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_hdr <= 1'b0;
    end else begin
      s3_hdr <= s2_hdr;
    end
  end

  always_ff @(posedge clk) begin
    s3_hit  <= hit_2;
    s3_ctx  <= ctx_2;
    s3_fit  <= fit_2;
    s3_seen <= seen_2;
    s3_rank <= s2_rank;
    s3_slot <= s2_slot;
  end

  // Stage 3: bitmap read; a word whose flag is clear reads as 0 without access
  logic [RANKS-1:0] bitmap_word;

  logic               s4_hdr;
  logic               s4_hit;
  logic [CTX_W-1:0]   s4_ctx;
  logic               s4_fit;
  logic               s4_seen;
  logic [RANK_W-1:0]  s4_rank;
  logic [SLOT_W-1:0]  s4_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_hdr <= 1'b0;
    end else begin
      s4_hdr <= s3_hdr;
    end
  end

  always_ff @(posedge clk) begin
    s4_hit  <= s3_hit;
    s4_ctx  <= s3_ctx;
    s4_fit  <= s3_fit;
    s4_seen <= s3_seen;
    s4_rank <= s3_rank;
    s4_slot <= s3_slot;
  end

  // Stage 4: bitmap test and drop rules in the order unmatched, range, duplicate.
  // The context must still be armed here, so that an abort or an error
  // completion reaches every header not yet decided.
  logic live_4;
  logic dup_4;

  assign live_4 = s4_hit && armed[s4_ctx];
  assign dup_4  = s4_seen && bitmap_word[s4_rank];

  logic              s5_accept;
  logic              s5_unmatched;
  logic              s5_range;
  logic              s5_dup;
  logic [CTX_W-1:0]  s5_ctx;
  logic              s5_first;
  logic [RANK_W-1:0] s5_rank;
  logic [SLOT_W-1:0] s5_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_accept    <= 1'b0;
      s5_unmatched <= 1'b0;
      s5_range     <= 1'b0;
      s5_dup       <= 1'b0;
      s5_ctx       <= '0;
      s5_first     <= 1'b0;
      s5_slot      <= '0;
    end else begin
      s5_accept    <= s4_hdr && live_4 && s4_fit && !dup_4;
      s5_unmatched <= s4_hdr && !live_4;
      s5_range     <= s4_hdr && live_4 && !s4_fit;
      s5_dup       <= s4_hdr && live_4 && s4_fit && dup_4;
      s5_ctx       <= s4_ctx;
      s5_first     <= !s4_seen;
      s5_slot      <= s4_slot;
    end
  end

  always_ff @(posedge clk) begin
    s5_rank <= s4_rank;
  end

  assign dec_accept = s5_accept;
  assign dec_ctx    = s5_ctx;
  assign dec_first  = s5_first;
  assign dec_slot   = s5_slot;

  // Stage 5: bitmap set; the first packet of a slot writes the whole word
  logic [RANKS-1:0] rank_bit;

  assign rank_bit = RANKS'(1) << s5_rank;

  rct_sram_64x64 u_bitmap (
    .clk     (clk),
    .rd_en   (s3_hdr && s3_hit && s3_fit && s3_seen),
    .rd_addr ({s3_ctx, s3_slot}),
    .rd_data (bitmap_word),
    .wr_en   (s5_accept),
    .wr_addr ({s5_ctx, s5_slot}),
    .wr_data (rank_bit),
    .wr_mask (s5_first ? {RANKS{1'b1}} : rank_bit)
  );

  // ===========================================================================
  // Command port
  // ===========================================================================

  logic               req_q;
  logic [2:0]         op_q;
  logic [CTX_W-1:0]   ctx_q;
  logic [6:0]         n_q;
  logic [2:0]         p_q;
  logic [6:0]         addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cmd_req;
    end
  end

  always_ff @(posedge clk) begin
    op_q    <= cmd_op;
    ctx_q   <= cmd_ctx;
    chunk_q <= cmd_chunk;
    n_q     <= cmd_n;
    p_q     <= cmd_p;
    addr_q  <= cmd_addr;
  end

  // Chunk ID in use, size limits and packets expected are registered every
  // cycle. The fields are stable before the request rises, so the command
  // runs in the cycle after the first one with the request and no header.
  logic                exec;
  logic                chunk_busy;
  logic                size_bad;
  logic [TARGET_W-1:0] size_target;
  logic [CONTEXTS-1:0] chunk_busy_vec;
  logic [TARGET_W:0]   size_product;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_chunk_busy
    assign chunk_busy_vec[c] = match_1[c] && (ctx_q != CTX_W'(c));
  end

  assign size_product = ((TARGET_W+1)'(n_q) & {(TARGET_W+1){p_q[0]}})
                      + ((TARGET_W+1)'({n_q, 1'b0}) & {(TARGET_W+1){p_q[1]}})
                      + ((TARGET_W+1)'({n_q, 2'b0}) & {(TARGET_W+1){p_q[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec <= 1'b0;
    end else begin
      exec <= req_q && !cmd_ack && !exec && !hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_busy  <= |chunk_busy_vec;
    size_bad    <= (n_q == '0) || (n_q > 7'd64) || (p_q == '0) || (p_q > 3'd4);
    size_target <= TARGET_W'(size_product - 1'b1);
  end

  // Execute cycle
  logic [1:0]  cmd_state;
  logic [2:0]  result;
  logic        arm_run;
  logic        abort_run;
  logic        clear_run;
  logic [31:0] read_word;
  logic [31:0] counter [COUNTERS];

  assign cmd_state = state[ctx_q];

  always_comb begin
    arm_run   = 1'b0;
    abort_run = 1'b0;
    clear_run = 1'b0;
    case (op_q)
      CMD_ARM: begin
        if (cmd_state != STATE_IDLE) begin
          result = RESULT_BUSY_CTX;
        end else if (chunk_busy) begin
          result = RESULT_CHUNK_USE;
        end else if (size_bad) begin
          result = RESULT_RANGE;
        end else begin
          result  = RESULT_OK;
          arm_run = exec;
        end
      end
      CMD_ABORT: begin
        if (cmd_state != STATE_ARMED) begin
          result = RESULT_NOT_ARMED;
        end else begin
          result    = RESULT_OK;
          abort_run = exec;
        end
      end
      CMD_READ: begin
        result = RESULT_OK;
      end
      CMD_CLEAR: begin
        result    = RESULT_OK;
        clear_run = exec;
      end
      default: begin
        result = RESULT_BAD_OP;
      end
    endcase
  end

  // Register read mux: counters at words 8 to 14, CTX_STATE at 64, CTX_CHUNK at 80
  always_comb begin
    read_word = '0;
    if (op_q == CMD_READ) begin
      if (addr_q[6:3] == 4'b0001 && addr_q[2:0] != 3'd7) begin
        read_word = counter[addr_q[2:0]];
      end else if (addr_q[6:4] == 3'b100) begin
        read_word = {15'd0, count[addr_q[3:0]], 6'd0, state[addr_q[3:0]]};
      end else if (addr_q[6:4] == 3'b101) begin
        read_word = {p_m1[addr_q[3:0]], n_m1[addr_q[3:0]], chunk[addr_q[3:0]]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ack    <= 1'b0;
      cmd_result <= RESULT_OK;
      cmd_rdata  <= '0;
    end else begin
      if (exec) begin
        cmd_ack    <= 1'b1;
        cmd_result <= result;
        cmd_rdata  <= read_word;
      end else if (!req_q) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Context state
  // ===========================================================================

  logic posted_q;
  logic [CTX_W-1:0] posted_ctx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_q     <= 1'b0;
      posted_ctx_q <= '0;
    end else begin
      posted_q     <= egr_posted;
      posted_ctx_q <= egr_posted_ctx;
    end
  end

  // A packet counts when its last slot is in stage 4. The context then leaves
  // the armed state before the next header can be tested, and the drain
  // issuer still holds it until that slot has been launched.
  logic packet_end;
  logic packet_error;

  assign packet_end   = end_valid && (end_status == STATUS_DONE);
  assign packet_error = end_valid && (end_status != STATUS_DONE);

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    logic own_arm;
    logic own_abort;
    logic own_error;
    logic own_end;
    logic own_done;
    logic own_posted;
    logic own_set;

    assign own_arm    = arm_run && (ctx_q == CTX_W'(c));
    assign own_abort  = abort_run && (ctx_q == CTX_W'(c));
    assign own_error  = packet_error && (end_ctx == CTX_W'(c));
    assign own_end    = packet_end && (end_ctx == CTX_W'(c));
    assign own_done   = drain_done && (drain_done_ctx == CTX_W'(c));
    assign own_posted = posted_q && (posted_ctx_q == CTX_W'(c));
    assign own_set    = s5_accept && (s5_ctx == CTX_W'(c));

    // The abort wins over an error or a completion in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[c]  <= STATE_IDLE;
        status[c] <= STATUS_DONE;
      end else begin
        if (own_arm) begin
          state[c]  <= STATE_ARMED;
          status[c] <= STATUS_DONE;
        end else if (own_abort) begin
          state[c]  <= STATE_DRAINING;
          status[c] <= STATUS_ABORTED;
        end else if (own_error && armed[c]) begin
          state[c]  <= STATE_DRAINING;
          status[c] <= end_status;
        end else if (own_end && armed[c] && count[c] == COUNT_W'(target[c])) begin
          state[c] <= STATE_DRAINING;
        end else if (own_done) begin
          state[c] <= STATE_POSTING;
        end else if (own_posted && state[c] == STATE_POSTING) begin
          state[c] <= STATE_IDLE;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
        seen[c]  <= '0;
      end else begin
        if (own_arm) begin
          count[c] <= '0;
          seen[c]  <= '0;
        end else begin
          if (own_end && armed[c]) begin
            count[c] <= count[c] + 1'b1;
          end
          if (own_set) begin
            seen[c][s5_slot] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chunk[c]  <= '0;
        n_m1[c]   <= '0;
        p_m1[c]   <= '0;
        target[c] <= '0;
      end else if (own_arm) begin
        chunk[c]  <= chunk_q;
        n_m1[c]   <= RANK_W'(n_q - 1'b1);
        p_m1[c]   <= SLOT_W'(p_q - 1'b1);
        target[c] <= size_target;
      end
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [COUNTERS-1:0] event_hit;
  logic                posted_done;

  assign posted_done = status[posted_ctx_q] == STATUS_DONE;

  assign event_hit[CNT_ACCEPTED]  = s5_accept;
  assign event_hit[CNT_DUPLICATE] = s5_dup;
  assign event_hit[CNT_UNMATCHED] = s5_unmatched;
  assign event_hit[CNT_RANGE]     = s5_range;
  assign event_hit[CNT_MALFORMED] = hdr_malformed;
  assign event_hit[CNT_DONE]      = posted_q && posted_done;
  assign event_hit[CNT_ABORTED]   = posted_q && !posted_done;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (clear_run && addr_q == 7'(8 + i)) begin
        counter[i] <= 32'(event_hit[i]);
      end else begin
        counter[i] <= counter[i] + 32'(event_hit[i]);
      end
    end
  end

endmodule
