// -----------------------------------------------------------------------------
// rct_top.sv : receive completion tracker top level
// -----------------------------------------------------------------------------

module rct_top
  import rct_pkg::*;
(
  // Clocks, resets and test
  input  logic                clk_core,
  input  logic                clk_link,
  input  logic                rst_core_n,
  input  logic                rst_link_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out,

  // Link receive
  input  logic                lrx_valid,
  input  logic                lrx_sop,
  input  logic                lrx_eop,
  input  logic [CHUNK_W-1:0]  lrx_chunk_id,
  input  logic [RANK_W-1:0]   lrx_rank,
  input  logic [SLOT_W-1:0]   lrx_slot,
  input  logic [BEAT_W-1:0]   lrx_data,
  output logic                lrx_credit,
  output logic                lrx_ready,

  // Egress stream and completions
  output logic                eg_tvalid,
  input  logic                eg_tready,
  output logic [BEAT_W-1:0]   eg_tdata,
  output logic                eg_tlast,
  output logic [CTX_W-1:0]    eg_tid,
  output logic                eg_flush,
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic [63:0]         cpl_data,

  // AXI4-Lite
  output logic                csr_aclk,
  output logic                csr_flush,
  input  logic                csr_awvalid,
  output logic                csr_awready,
  input  logic [11:0]         csr_awaddr,
  input  logic                csr_wvalid,
  output logic                csr_wready,
  input  logic [31:0]         csr_wdata,
  // Byte strobes are ignored, every write is a full word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                csr_bvalid,
  input  logic                csr_bready,
  output logic [1:0]          csr_bresp,
  input  logic                csr_arvalid,
  output logic                csr_arready,
  input  logic [11:0]         csr_araddr,
  output logic                csr_rvalid,
  input  logic                csr_rready,
  output logic [31:0]         csr_rdata,
  output logic [1:0]          csr_rresp
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_csr;
  logic core_rst_n;
  logic csr_rst_n;
  logic link_rst_n;

  rct_clkrst u_clkrst (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .scan_mode  (scan_mode),
    .clk_csr    (clk_csr),
    .csr_aclk   (csr_aclk),
    .core_rst_n (core_rst_n),
    .csr_rst_n  (csr_rst_n),
    .link_rst_n (link_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic               cmd_req;
  logic [2:0]         cmd_op;
  logic [CTX_W-1:0]   cmd_ctx;
  logic [CHUNK_W-1:0] cmd_chunk;
  logic [6:0]         cmd_n;
  logic [2:0]         cmd_p;
  logic [6:0]         cmd_addr;
  logic               cmd_ack;
  logic [2:0]         cmd_result;
  logic [31:0]        cmd_rdata;

  rct_csr u_csr (
    .clk_csr     (clk_csr),
    .csr_rst_n   (csr_rst_n),
    .csr_flush   (csr_flush),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .cmd_req     (cmd_req),
    .cmd_op      (cmd_op),
    .cmd_ctx     (cmd_ctx),
    .cmd_chunk   (cmd_chunk),
    .cmd_n       (cmd_n),
    .cmd_p       (cmd_p),
    .cmd_addr    (cmd_addr),
    .cmd_ack     (cmd_ack),
    .cmd_result  (cmd_result),
    .cmd_rdata   (cmd_rdata)
  );

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  // Beat chain, index k enters bank k
  logic [3:0]                    acc_valid;
  logic [3:0][HOP_W-1:0]         acc_hop;
  logic [3:0][CTX_W-1:0]         acc_ctx;
  logic [3:0][ROW_W-1:0]         acc_row;
  logic [3:0]                    acc_first;
  logic [3:0][BEAT_W-1:0]        acc_data;
  logic [3:0]                    drn_valid;
  logic [3:0][HOP_W-1:0]         drn_hop;
  logic [3:0][CTX_W-1:0]         drn_ctx;
  logic [3:0][ROW_W-1:0]         drn_row;
  logic [3:0]                    drn_last;
  logic [3:0]                    drn_nodata;
  logic [3:0][CPL_INFO_W-1:0]    drn_cpl;

  // Return chain, index k leaves bank k-1
  logic [4:1]                    ret_valid;
  logic [4:1]                    ret_nodata;
  logic [4:1]                    ret_last;
  logic [4:1][CTX_W-1:0]         ret_ctx;
  logic [4:1][CPL_INFO_W-1:0]    ret_cpl;
  logic [4:1][BEAT_W-1:0]        ret_data;

  // Egress return toward the drain issuer
  logic                          egr_credit_east;
  logic                          egr_posted_east;
  logic [CTX_W-1:0]              egr_posted_ctx_east;
  logic                          egr_credit;
  logic                          egr_posted;
  logic [CTX_W-1:0]              egr_posted_ctx;

  // ---------------------------------------------------------------------------
  // Ingress and context partition
  // ---------------------------------------------------------------------------

  rct_ingress u_ingress (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[14:12]),
    .scan_out             (scan_out[14:12]),
    .clk_link             (clk_link),
    .link_rst_n           (link_rst_n),
    .lrx_valid            (lrx_valid),
    .lrx_sop              (lrx_sop),
    .lrx_eop              (lrx_eop),
    .lrx_chunk_id         (lrx_chunk_id),
    .lrx_rank             (lrx_rank),
    .lrx_slot             (lrx_slot),
    .lrx_data             (lrx_data),
    .lrx_credit           (lrx_credit),
    .lrx_ready            (lrx_ready),
    .cmd_req              (cmd_req),
    .cmd_op               (cmd_op),
    .cmd_ctx              (cmd_ctx),
    .cmd_chunk            (cmd_chunk),
    .cmd_n                (cmd_n),
    .cmd_p                (cmd_p),
    .cmd_addr             (cmd_addr),
    .cmd_ack              (cmd_ack),
    .cmd_result           (cmd_result),
    .cmd_rdata            (cmd_rdata),
    .egr_credit           (egr_credit),
    .egr_posted           (egr_posted),
    .egr_posted_ctx       (egr_posted_ctx),
    .beat_out_acc_valid   (acc_valid[0]),
    .beat_out_acc_hop     (acc_hop[0]),
    .beat_out_acc_ctx     (acc_ctx[0]),
    .beat_out_acc_row     (acc_row[0]),
    .beat_out_acc_first   (acc_first[0]),
    .beat_out_acc_data    (acc_data[0]),
    .beat_out_drn_valid   (drn_valid[0]),
    .beat_out_drn_hop     (drn_hop[0]),
    .beat_out_drn_ctx     (drn_ctx[0]),
    .beat_out_drn_row     (drn_row[0]),
    .beat_out_drn_last    (drn_last[0]),
    .beat_out_drn_nodata  (drn_nodata[0]),
    .beat_out_drn_cpl     (drn_cpl[0])
  );

  // ---------------------------------------------------------------------------
  // Accumulation banks
  // ---------------------------------------------------------------------------

  rct_bank u_bank0 (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[2:0]),
    .scan_out             (scan_out[2:0]),
    .beat_in_acc_valid    (acc_valid[0]),
    .beat_in_acc_hop      (acc_hop[0]),
    .beat_in_acc_ctx      (acc_ctx[0]),
    .beat_in_acc_row      (acc_row[0]),
    .beat_in_acc_first    (acc_first[0]),
    .beat_in_acc_data     (acc_data[0]),
    .beat_in_drn_valid    (drn_valid[0]),
    .beat_in_drn_hop      (drn_hop[0]),
    .beat_in_drn_ctx      (drn_ctx[0]),
    .beat_in_drn_row      (drn_row[0]),
    .beat_in_drn_last     (drn_last[0]),
    .beat_in_drn_nodata   (drn_nodata[0]),
    .beat_in_drn_cpl      (drn_cpl[0]),
    .ret_in_valid         (1'b0),
    .ret_in_nodata        (1'b0),
    .ret_in_last          (1'b0),
    .ret_in_ctx           ('0),
    .ret_in_cpl           ('0),
    .ret_in_data          ('0),
    .beat_out_acc_valid   (acc_valid[1]),
    .beat_out_acc_hop     (acc_hop[1]),
    .beat_out_acc_ctx     (acc_ctx[1]),
    .beat_out_acc_row     (acc_row[1]),
    .beat_out_acc_first   (acc_first[1]),
    .beat_out_acc_data    (acc_data[1]),
    .beat_out_drn_valid   (drn_valid[1]),
    .beat_out_drn_hop     (drn_hop[1]),
    .beat_out_drn_ctx     (drn_ctx[1]),
    .beat_out_drn_row     (drn_row[1]),
    .beat_out_drn_last    (drn_last[1]),
    .beat_out_drn_nodata  (drn_nodata[1]),
    .beat_out_drn_cpl     (drn_cpl[1]),
    .ret_out_valid        (ret_valid[1]),
    .ret_out_nodata       (ret_nodata[1]),
    .ret_out_last         (ret_last[1]),
    .ret_out_ctx          (ret_ctx[1]),
    .ret_out_cpl          (ret_cpl[1]),
    .ret_out_data         (ret_data[1])
  );

  rct_bank u_bank1 (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[5:3]),
    .scan_out             (scan_out[5:3]),
    .beat_in_acc_valid    (acc_valid[1]),
    .beat_in_acc_hop      (acc_hop[1]),
    .beat_in_acc_ctx      (acc_ctx[1]),
    .beat_in_acc_row      (acc_row[1]),
    .beat_in_acc_first    (acc_first[1]),
    .beat_in_acc_data     (acc_data[1]),
    .beat_in_drn_valid    (drn_valid[1]),
    .beat_in_drn_hop      (drn_hop[1]),
    .beat_in_drn_ctx      (drn_ctx[1]),
    .beat_in_drn_row      (drn_row[1]),
    .beat_in_drn_last     (drn_last[1]),
    .beat_in_drn_nodata   (drn_nodata[1]),
    .beat_in_drn_cpl      (drn_cpl[1]),
    .ret_in_valid         (ret_valid[1]),
    .ret_in_nodata        (ret_nodata[1]),
    .ret_in_last          (ret_last[1]),
    .ret_in_ctx           (ret_ctx[1]),
    .ret_in_cpl           (ret_cpl[1]),
    .ret_in_data          (ret_data[1]),
    .beat_out_acc_valid   (acc_valid[2]),
    .beat_out_acc_hop     (acc_hop[2]),
    .beat_out_acc_ctx     (acc_ctx[2]),
    .beat_out_acc_row     (acc_row[2]),
    .beat_out_acc_first   (acc_first[2]),
    .beat_out_acc_data    (acc_data[2]),
    .beat_out_drn_valid   (drn_valid[2]),
    .beat_out_drn_hop     (drn_hop[2]),
    .beat_out_drn_ctx     (drn_ctx[2]),
    .beat_out_drn_row     (drn_row[2]),
    .beat_out_drn_last    (drn_last[2]),
    .beat_out_drn_nodata  (drn_nodata[2]),
    .beat_out_drn_cpl     (drn_cpl[2]),
    .ret_out_valid        (ret_valid[2]),
    .ret_out_nodata       (ret_nodata[2]),
    .ret_out_last         (ret_last[2]),
    .ret_out_ctx          (ret_ctx[2]),
    .ret_out_cpl          (ret_cpl[2]),
    .ret_out_data         (ret_data[2])
  );

  rct_bank u_bank2 (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[8:6]),
    .scan_out             (scan_out[8:6]),
    .beat_in_acc_valid    (acc_valid[2]),
    .beat_in_acc_hop      (acc_hop[2]),
    .beat_in_acc_ctx      (acc_ctx[2]),
    .beat_in_acc_row      (acc_row[2]),
    .beat_in_acc_first    (acc_first[2]),
    .beat_in_acc_data     (acc_data[2]),
    .beat_in_drn_valid    (drn_valid[2]),
    .beat_in_drn_hop      (drn_hop[2]),
    .beat_in_drn_ctx      (drn_ctx[2]),
    .beat_in_drn_row      (drn_row[2]),
    .beat_in_drn_last     (drn_last[2]),
    .beat_in_drn_nodata   (drn_nodata[2]),
    .beat_in_drn_cpl      (drn_cpl[2]),
    .ret_in_valid         (ret_valid[2]),
    .ret_in_nodata        (ret_nodata[2]),
    .ret_in_last          (ret_last[2]),
    .ret_in_ctx           (ret_ctx[2]),
    .ret_in_cpl           (ret_cpl[2]),
    .ret_in_data          (ret_data[2]),
    .beat_out_acc_valid   (acc_valid[3]),
    .beat_out_acc_hop     (acc_hop[3]),
    .beat_out_acc_ctx     (acc_ctx[3]),
    .beat_out_acc_row     (acc_row[3]),
    .beat_out_acc_first   (acc_first[3]),
    .beat_out_acc_data    (acc_data[3]),
    .beat_out_drn_valid   (drn_valid[3]),
    .beat_out_drn_hop     (drn_hop[3]),
    .beat_out_drn_ctx     (drn_ctx[3]),
    .beat_out_drn_row     (drn_row[3]),
    .beat_out_drn_last    (drn_last[3]),
    .beat_out_drn_nodata  (drn_nodata[3]),
    .beat_out_drn_cpl     (drn_cpl[3]),
    .ret_out_valid        (ret_valid[3]),
    .ret_out_nodata       (ret_nodata[3]),
    .ret_out_last         (ret_last[3]),
    .ret_out_ctx          (ret_ctx[3]),
    .ret_out_cpl          (ret_cpl[3]),
    .ret_out_data         (ret_data[3])
  );

  rct_bank u_bank3 (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[11:9]),
    .scan_out             (scan_out[11:9]),
    .beat_in_acc_valid    (acc_valid[3]),
    .beat_in_acc_hop      (acc_hop[3]),
    .beat_in_acc_ctx      (acc_ctx[3]),
    .beat_in_acc_row      (acc_row[3]),
    .beat_in_acc_first    (acc_first[3]),
    .beat_in_acc_data     (acc_data[3]),
    .beat_in_drn_valid    (drn_valid[3]),
    .beat_in_drn_hop      (drn_hop[3]),
    .beat_in_drn_ctx      (drn_ctx[3]),
    .beat_in_drn_row      (drn_row[3]),
    .beat_in_drn_last     (drn_last[3]),
    .beat_in_drn_nodata   (drn_nodata[3]),
    .beat_in_drn_cpl      (drn_cpl[3]),
    .ret_in_valid         (ret_valid[3]),
    .ret_in_nodata        (ret_nodata[3]),
    .ret_in_last          (ret_last[3]),
    .ret_in_ctx           (ret_ctx[3]),
    .ret_in_cpl           (ret_cpl[3]),
    .ret_in_data          (ret_data[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .beat_out_acc_valid   (),
    .beat_out_acc_hop     (),
    .beat_out_acc_ctx     (),
    .beat_out_acc_row     (),
    .beat_out_acc_first   (),
    .beat_out_acc_data    (),
    .beat_out_drn_valid   (),
    .beat_out_drn_hop     (),
    .beat_out_drn_ctx     (),
    .beat_out_drn_row     (),
    .beat_out_drn_last    (),
    .beat_out_drn_nodata  (),
    .beat_out_drn_cpl     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ret_out_valid        (ret_valid[4]),
    .ret_out_nodata       (ret_nodata[4]),
    .ret_out_last         (ret_last[4]),
    .ret_out_ctx          (ret_ctx[4]),
    .ret_out_cpl          (ret_cpl[4]),
    .ret_out_data         (ret_data[4])
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  rct_egress u_egress (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ret_in_valid   (ret_valid[4]),
    .ret_in_nodata  (ret_nodata[4]),
    .ret_in_last    (ret_last[4]),
    .ret_in_ctx     (ret_ctx[4]),
    .ret_in_cpl     (ret_cpl[4]),
    .ret_in_data    (ret_data[4]),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .eg_tdata       (eg_tdata),
    .eg_tlast       (eg_tlast),
    .eg_tid         (eg_tid),
    .eg_flush       (eg_flush),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .egr_credit     (egr_credit_east),
    .egr_posted     (egr_posted_east),
    .egr_posted_ctx (egr_posted_ctx_east)
  );

  rct_return_pipe u_return_pipe (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .credit_in      (egr_credit_east),
    .posted_in      (egr_posted_east),
    .posted_ctx_in  (egr_posted_ctx_east),
    .credit_out     (egr_credit),
    .posted_out     (egr_posted),
    .posted_ctx_out (egr_posted_ctx)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chain is stitched by the flow.
  assign scan_out[15] = 1'b0;

endmodule
