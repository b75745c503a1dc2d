// -----------------------------------------------------------------------------
// rct_ebuf.sv : link-to-core elastic buffer with credit return
// -----------------------------------------------------------------------------

module rct_ebuf
  import rct_pkg::*;
(
  input  logic               clk_link,
  input  logic               clk_core,
  input  logic               link_rst_n,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,

  input  logic               lrx_valid,
  input  logic               lrx_sop,
  input  logic               lrx_eop,
  input  logic [CHUNK_W-1:0] lrx_chunk_id,
  input  logic [RANK_W-1:0]  lrx_rank,
  input  logic [SLOT_W-1:0]  lrx_slot,
  input  logic [BEAT_W-1:0]  lrx_data,
  output logic               lrx_credit,
  output logic               lrx_ready,

  output logic               rd_valid,
  output logic               rd_sop,
  output logic               rd_eop,
  output logic [CHUNK_W-1:0] rd_chunk,
  output logic [RANK_W-1:0]  rd_rank,
  output logic [SLOT_W-1:0]  rd_slot,
  output logic [BEAT_W-1:0]  rd_data,
  input  logic               rd_take,
  output logic               rd_link_down
);

  localparam int INDEX_W = $clog2(EBUF_DEPTH);
  localparam int PTR_W   = INDEX_W + 1;
  localparam int ENTRY_W = 2 + CHUNK_W + RANK_W + SLOT_W + BEAT_W;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    bin[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // ===========================================================================
  // Link side
  // ===========================================================================

  logic link_side_rst_n;

  rct_reset_sync u_link_rst_sync (
    .clk       (clk_link),
    .rst_n_in  (link_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_side_rst_n)
  );

  // Input register
  logic               in_valid;
  logic [ENTRY_W-1:0] in_entry;

  always_ff @(posedge clk_link or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lrx_valid & lrx_ready;
    end
  end

  always_ff @(posedge clk_link) begin
    in_entry <= {lrx_sop, lrx_eop, lrx_chunk_id, lrx_rank, lrx_slot, lrx_data};
  end

  // Ready handshake from the core side
  // core_ready is low while the read side is in reset and rises once the
  // read side has seen the write pointer at zero. Its synchronizer has no
  // reset, so that core_ready_link falls only after the read side has
  // stopped loading, never at once with a link reset.
  logic core_ready;
  logic core_ready_link;

  rct_sync u_ready_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_link)
  );

  // Write pointer
  // A link reset does not clear the write pointer. It is cleared on clk_link
  // while core_ready_link is low, which follows the read side's stop, and it
  // advances again only after lrx_ready has risen from the same synchronizer.
  // The read side therefore never sees a cleared pointer before it has
  // stopped, whatever order its two synchronizers resolve in.
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;

  assign wr_bin_next = core_ready_link ? wr_bin + PTR_W'(in_valid) : '0;

  always_ff @(posedge clk_link) begin
    wr_bin  <= wr_bin_next;
    wr_gray <= to_gray(wr_bin_next);
  end

  // Entries, each on its own gated clock
  logic [ENTRY_W-1:0] entry [EBUF_DEPTH];

  for (genvar i = 0; i < EBUF_DEPTH; i++) begin : g_entry
    logic entry_clk;

    rct_icg u_icg (
      .clk     (clk_link),
      .en      (in_valid && (wr_bin[INDEX_W-1:0] == INDEX_W'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [ENTRY_W-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= in_entry;
    end

    assign entry[i] = word;
  end

  // Ready output
  always_ff @(posedge clk_link or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      lrx_ready <= 1'b0;
    end else begin
      lrx_ready <= core_ready_link;
    end
  end

  // Credit return
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_link;
  logic [PTR_W-1:0] rd_bin_link;
  logic [PTR_W-1:0] rd_bin_seen;
  logic [PTR_W-1:0] reads_seen;
  logic [PTR_W-1:0] credit_owed;
  logic             credit_give;

  rct_sync #(.WIDTH(PTR_W)) u_rd_sync (
    .clk   (clk_link),
    .rst_n (link_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_link)
  );

  assign reads_seen  = rd_bin_link - rd_bin_seen;
  assign credit_give = credit_owed != '0;

  always_ff @(posedge clk_link or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      rd_bin_link <= '0;
      rd_bin_seen <= '0;
      credit_owed <= '0;
      lrx_credit  <= 1'b0;
    end else begin
      rd_bin_link <= from_gray(rd_gray_link);
      rd_bin_seen <= rd_bin_link;
      lrx_credit  <= credit_give;
      if (core_ready_link && !lrx_ready) begin
        credit_owed <= PTR_W'(EBUF_DEPTH);
      end else begin
        credit_owed <= credit_owed - PTR_W'(credit_give) + reads_seen;
      end
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  // Read-side reset
  // The link reset is synchronized into clk_core and asserts on a clock edge
  // as well as releasing on one, so that no read-side register changes
  // between edges under the framing registers of the core reset domain.
  logic link_released;
  logic read_side_rst_n;

  rct_sync u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_rst_n),
    .q     (link_released)
  );

  // Test mode takes the reset straight from the pin
  assign read_side_rst_n = scan_mode ? link_rst_n : link_released;

  // Link cut for the packet framing
  // The read-side reset sets it, and the framing takes it like a beat once
  // the read register is empty. It holds back the next load until then, so
  // the framing sees every beat read before the reset, then the cut, then
  // the beats sent after it.
  logic link_cut;

  always_ff @(posedge clk_core or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      link_cut <= 1'b1;
    end else if (rd_take && !rd_valid) begin
      link_cut <= 1'b0;
    end
  end

  assign rd_link_down = link_cut && !rd_valid;

  // Write pointer on the core side
  // The synchronizer has no reset, so that the read side sees the write
  // pointer as it is, also while it is in reset.
  logic [PTR_W-1:0] wr_gray_core;

  rct_sync #(.WIDTH(PTR_W)) u_wr_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  // Ready flag
  // After a reset the read side loads nothing until it has seen the write
  // pointer at zero. The link side clears the pointer only once this flag
  // has fallen, so the pointer jumps to zero while nothing is loaded, and a
  // sampled mix of old and cleared bits reads zero only when every bit has
  // cleared.
  always_ff @(posedge clk_core or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      core_ready <= 1'b0;
    end else if (wr_gray_core == '0) begin
      core_ready <= 1'b1;
    end
  end

  // Read pointer
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic             rd_load;

  assign rd_load     = core_ready && !link_cut && (rd_gray != wr_gray_core) && (!rd_valid || rd_take);
  assign rd_bin_next = rd_bin + PTR_W'(rd_load);

  always_ff @(posedge clk_core or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // The read register belongs to the core side. A link reset leaves the beat
  // in it, which the framing may already have acted on.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_load || (rd_valid && !rd_take);
    end
  end

  // Read register
  logic read_clk;

  rct_icg u_read_icg (
    .clk     (clk_core),
    .en      (rd_load),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    {rd_sop, rd_eop, rd_chunk, rd_rank, rd_slot, rd_data} <= entry[rd_bin[INDEX_W-1:0]];
  end

endmodule
