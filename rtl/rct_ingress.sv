// -----------------------------------------------------------------------------
// rct_ingress.sv : ingress and context partition
// -----------------------------------------------------------------------------

module rct_ingress
  import rct_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]            scan_out,

  input  logic                  clk_link,
  input  logic                  link_rst_n,

  input  logic                  lrx_valid,
  input  logic                  lrx_sop,
  input  logic                  lrx_eop,
  input  logic [CHUNK_W-1:0]    lrx_chunk_id,
  input  logic [RANK_W-1:0]     lrx_rank,
  input  logic [SLOT_W-1:0]     lrx_slot,
  input  logic [BEAT_W-1:0]     lrx_data,
  output logic                  lrx_credit,
  output logic                  lrx_ready,

  input  logic                  cmd_req,
  input  logic [2:0]            cmd_op,
  input  logic [CTX_W-1:0]      cmd_ctx,
  input  logic [CHUNK_W-1:0]    cmd_chunk,
  input  logic [6:0]            cmd_n,
  input  logic [2:0]            cmd_p,
  input  logic [6:0]            cmd_addr,
  output logic                  cmd_ack,
  output logic [2:0]            cmd_result,
  output logic [31:0]           cmd_rdata,

  input  logic                  egr_credit,
  input  logic                  egr_posted,
  input  logic [CTX_W-1:0]      egr_posted_ctx,

  output logic                  beat_out_acc_valid,
  output logic [HOP_W-1:0]      beat_out_acc_hop,
  output logic [CTX_W-1:0]      beat_out_acc_ctx,
  output logic [ROW_W-1:0]      beat_out_acc_row,
  output logic                  beat_out_acc_first,
  output logic [BEAT_W-1:0]     beat_out_acc_data,
  output logic                  beat_out_drn_valid,
  output logic [HOP_W-1:0]      beat_out_drn_hop,
  output logic [CTX_W-1:0]      beat_out_drn_ctx,
  output logic [ROW_W-1:0]      beat_out_drn_row,
  output logic                  beat_out_drn_last,
  output logic                  beat_out_drn_nodata,
  output logic [CPL_INFO_W-1:0] beat_out_drn_cpl
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Elastic buffer
  logic               rd_valid;
  logic               rd_sop;
  logic               rd_eop;
  logic [CHUNK_W-1:0] rd_chunk;
  logic [RANK_W-1:0]  rd_rank;
  logic [SLOT_W-1:0]  rd_slot;
  logic [BEAT_W-1:0]  rd_data;
  logic               rd_take;
  logic               rd_link_down;

  rct_ebuf u_ebuf (
    .clk_link     (clk_link),
    .clk_core     (clk_core),
    .link_rst_n   (link_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .lrx_valid    (lrx_valid),
    .lrx_sop      (lrx_sop),
    .lrx_eop      (lrx_eop),
    .lrx_chunk_id (lrx_chunk_id),
    .lrx_rank     (lrx_rank),
    .lrx_slot     (lrx_slot),
    .lrx_data     (lrx_data),
    .lrx_credit   (lrx_credit),
    .lrx_ready    (lrx_ready),
    .rd_valid     (rd_valid),
    .rd_sop       (rd_sop),
    .rd_eop       (rd_eop),
    .rd_chunk     (rd_chunk),
    .rd_rank      (rd_rank),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .rd_take      (rd_take),
    .rd_link_down (rd_link_down)
  );

  // Launch stage
  logic               hdr_valid;
  logic [CHUNK_W-1:0] hdr_chunk;
  logic [RANK_W-1:0]  hdr_rank;
  logic [SLOT_W-1:0]  hdr_slot;
  logic               hdr_malformed;
  logic               dec_accept;
  logic [CTX_W-1:0]   dec_ctx;
  logic               dec_first;
  logic [SLOT_W-1:0]  dec_slot;
  logic               end_valid;
  logic [CTX_W-1:0]   end_ctx;
  logic [1:0]         end_status;
  logic               launch_accept;
  logic               next_acc_valid;
  logic [HOP_W-1:0]   next_acc_hop;
  logic               pend_valid;
  logic [CTX_W-1:0]   pend_ctx;
  logic [CONTEXTS-1:0] ctx_draining;

  rct_launch #(.LANES(LANES)) u_launch (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rd_valid           (rd_valid),
    .rd_sop             (rd_sop),
    .rd_eop             (rd_eop),
    .rd_chunk           (rd_chunk),
    .rd_rank            (rd_rank),
    .rd_slot            (rd_slot),
    .rd_data            (rd_data),
    .rd_link_down       (rd_link_down),
    .rd_take            (rd_take),
    .hdr_valid          (hdr_valid),
    .hdr_chunk          (hdr_chunk),
    .hdr_rank           (hdr_rank),
    .hdr_slot           (hdr_slot),
    .hdr_malformed      (hdr_malformed),
    .dec_accept         (dec_accept),
    .dec_ctx            (dec_ctx),
    .dec_first          (dec_first),
    .dec_slot           (dec_slot),
    .ctx_draining       (ctx_draining),
    .end_valid          (end_valid),
    .end_ctx            (end_ctx),
    .end_status         (end_status),
    .launch_accept      (launch_accept),
    .next_acc_valid     (next_acc_valid),
    .next_acc_hop       (next_acc_hop),
    .pend_valid         (pend_valid),
    .pend_ctx           (pend_ctx),
    .beat_out_acc_valid (beat_out_acc_valid),
    .beat_out_acc_hop   (beat_out_acc_hop),
    .beat_out_acc_ctx   (beat_out_acc_ctx),
    .beat_out_acc_row   (beat_out_acc_row),
    .beat_out_acc_first (beat_out_acc_first),
    .beat_out_acc_data  (beat_out_acc_data)
  );

  // Contexts
  logic [1:0]                       ctx_status [CONTEXTS];
  logic [CHUNK_W-1:0]               ctx_chunk  [CONTEXTS];
  logic [RANK_W-1:0]                ctx_n_m1   [CONTEXTS];
  logic [SLOT_W-1:0]                ctx_p_m1   [CONTEXTS];
  logic                             drain_done;
  logic [CTX_W-1:0]                 drain_done_ctx;

  rct_ctx u_ctx (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_chunk      (hdr_chunk),
    .hdr_rank       (hdr_rank),
    .hdr_slot       (hdr_slot),
    .hdr_malformed  (hdr_malformed),
    .dec_accept     (dec_accept),
    .dec_ctx        (dec_ctx),
    .dec_first      (dec_first),
    .dec_slot       (dec_slot),
    .end_valid      (end_valid),
    .end_ctx        (end_ctx),
    .end_status     (end_status),
    .ctx_draining   (ctx_draining),
    .ctx_status     (ctx_status),
    .ctx_chunk      (ctx_chunk),
    .ctx_n_m1       (ctx_n_m1),
    .ctx_p_m1       (ctx_p_m1),
    .drain_done     (drain_done),
    .drain_done_ctx (drain_done_ctx),
    .egr_posted     (egr_posted),
    .egr_posted_ctx (egr_posted_ctx),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_ctx        (cmd_ctx),
    .cmd_chunk      (cmd_chunk),
    .cmd_n          (cmd_n),
    .cmd_p          (cmd_p),
    .cmd_addr       (cmd_addr),
    .cmd_ack        (cmd_ack),
    .cmd_result     (cmd_result),
    .cmd_rdata      (cmd_rdata)
  );

  // Drain issuer
  rct_drain u_drain (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .ctx_draining        (ctx_draining),
    .ctx_status          (ctx_status),
    .ctx_chunk           (ctx_chunk),
    .ctx_n_m1            (ctx_n_m1),
    .ctx_p_m1            (ctx_p_m1),
    .drain_done          (drain_done),
    .drain_done_ctx      (drain_done_ctx),
    .next_acc_valid      (next_acc_valid),
    .next_acc_hop        (next_acc_hop),
    .pend_valid          (pend_valid),
    .pend_ctx            (pend_ctx),
    .launch_accept       (launch_accept),
    .launch_ctx          (beat_out_acc_ctx),
    .egr_credit          (egr_credit),
    .beat_out_drn_valid  (beat_out_drn_valid),
    .beat_out_drn_hop    (beat_out_drn_hop),
    .beat_out_drn_ctx    (beat_out_drn_ctx),
    .beat_out_drn_row    (beat_out_drn_row),
    .beat_out_drn_last   (beat_out_drn_last),
    .beat_out_drn_nodata (beat_out_drn_nodata),
    .beat_out_drn_cpl    (beat_out_drn_cpl)
  );

endmodule
