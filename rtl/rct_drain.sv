// -----------------------------------------------------------------------------
// rct_drain.sv : drain command issuer with egress credits
// -----------------------------------------------------------------------------

module rct_drain
  import rct_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Context unit
  input  logic [CONTEXTS-1:0]              ctx_draining,
  input  logic [1:0]                       ctx_status [CONTEXTS],
  input  logic [CHUNK_W-1:0]               ctx_chunk  [CONTEXTS],
  input  logic [RANK_W-1:0]                ctx_n_m1   [CONTEXTS],
  input  logic [SLOT_W-1:0]                ctx_p_m1   [CONTEXTS],
  output logic                             drain_done,
  output logic [CTX_W-1:0]                 drain_done_ctx,

  // Launch stage
  input  logic                             next_acc_valid,
  input  logic [HOP_W-1:0]                 next_acc_hop,
  input  logic                             pend_valid,
  input  logic [CTX_W-1:0]                 pend_ctx,
  input  logic                             launch_accept,
  input  logic [CTX_W-1:0]                 launch_ctx,

  // Egress
  input  logic                             egr_credit,

  // Beat chain, drain fields
  output logic                             beat_out_drn_valid,
  output logic [HOP_W-1:0]                 beat_out_drn_hop,
  output logic [CTX_W-1:0]                 beat_out_drn_ctx,
  output logic [ROW_W-1:0]                 beat_out_drn_row,
  output logic                             beat_out_drn_last,
  output logic                             beat_out_drn_nodata,
  output logic [CPL_INFO_W-1:0]            beat_out_drn_cpl
);

  // A launched beat keeps its context blocked for HISTORY more cycles. The
  // eligible vector is registered, then picked, then issued, so the first
  // command reaches the drain register exactly DRAIN_GAP cycles after the
  // context's last beat was in the launch register.
  localparam int HISTORY  = DRAIN_GAP - 4;
  localparam int CREDIT_W = $clog2(EGR_DEPTH + 1);

  function automatic logic [CONTEXTS-1:0] one_hot(input logic valid, input logic [CTX_W-1:0] index);
    return valid ? (CONTEXTS'(1) << index) : '0;
  endfunction

  // ===========================================================================
  // Eligibility
  // ===========================================================================

  logic                              active;
  logic [CTX_W-1:0]                  active_ctx;
  logic [HISTORY-1:0][CONTEXTS-1:0]  launched;
  logic [CONTEXTS-1:0]               blocked;
  logic [CONTEXTS-1:0]               eligible;

  always_comb begin
    blocked = one_hot(pend_valid, pend_ctx) | one_hot(launch_accept, launch_ctx) | one_hot(active, active_ctx);
    for (int h = 0; h < HISTORY; h++) begin
      blocked = blocked | launched[h];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= '0;
      eligible <= '0;
    end else begin
      launched[0] <= one_hot(launch_accept, launch_ctx);
      for (int h = 1; h < HISTORY; h++) begin
        launched[h] <= launched[h-1];
      end
      eligible <= ctx_draining & ~blocked;
    end
  end

  // ===========================================================================
  // Round-robin pick
  // ===========================================================================

  logic [CTX_W-1:0]    last_pick;
  logic [CONTEXTS-1:0] above_last;
  logic [CONTEXTS-1:0] eligible_above;
  logic [CTX_W-1:0]    pick;

  assign above_last     = ~((CONTEXTS'(2) << last_pick) - 1'b1);
  assign eligible_above = eligible & above_last;

  always_comb begin
    pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        pick = CTX_W'(c);
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible_above[c]) begin
        pick = CTX_W'(c);
      end
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic [BEAT_IDX_W-1:0] beat;
  logic [CREDIT_W-1:0]   credits;
  logic                  credit_back;

  logic                  cmd_nodata;
  logic [SLOT_W-1:0]     cmd_p_m1;
  logic [HOP_W-1:0]      cmd_hop;
  logic                  cmd_last;
  logic                  issue;

  assign cmd_nodata = ctx_status[active_ctx] != STATUS_DONE;
  assign cmd_p_m1   = ctx_p_m1[active_ctx];
  assign cmd_hop    = cmd_nodata ? '0 : beat[HOP_W-1:0];
  assign cmd_last   = cmd_nodata || (beat == {cmd_p_m1, 3'b111});

  // Skip the bank that takes the accumulate beat launched in the same cycle
  assign issue = active && (credits != '0) && !(next_acc_valid && next_acc_hop == cmd_hop);

  assign drain_done     = issue && cmd_last;
  assign drain_done_ctx = active_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      active_ctx  <= '0;
      last_pick   <= '0;
      beat        <= '0;
      credit_back <= 1'b0;
      credits     <= CREDIT_W'(EGR_DEPTH);
    end else begin
      credit_back <= egr_credit;
      credits     <= credits - CREDIT_W'(issue) + CREDIT_W'(credit_back);
      if (!active && eligible != '0) begin
        active     <= 1'b1;
        active_ctx <= pick;
        last_pick  <= pick;
        beat       <= '0;
      end else if (issue) begin
        beat <= beat + 1'b1;
        if (cmd_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_out_drn_valid  <= 1'b0;
      beat_out_drn_hop    <= '0;
      beat_out_drn_ctx    <= '0;
      beat_out_drn_row    <= '0;
      beat_out_drn_last   <= 1'b0;
      beat_out_drn_nodata <= 1'b0;
    end else begin
      beat_out_drn_valid  <= issue;
      beat_out_drn_hop    <= cmd_hop;
      beat_out_drn_ctx    <= active_ctx;
      beat_out_drn_row    <= cmd_nodata ? '0 : beat[BEAT_IDX_W-1:HOP_W];
      beat_out_drn_last   <= cmd_last;
      beat_out_drn_nodata <= cmd_nodata;
    end
  end

  always_ff @(posedge clk) begin
    beat_out_drn_cpl <= {ctx_status[active_ctx], cmd_p_m1, ctx_n_m1[active_ctx], ctx_chunk[active_ctx]};
  end

endmodule
