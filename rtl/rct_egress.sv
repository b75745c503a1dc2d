// -----------------------------------------------------------------------------
// rct_egress.sv : return FIFO, egress stream and completion queue
// -----------------------------------------------------------------------------

module rct_egress
  import rct_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Return chain from the last bank
  input  logic                  ret_in_valid,
  input  logic                  ret_in_nodata,
  input  logic                  ret_in_last,
  input  logic [CTX_W-1:0]      ret_in_ctx,
  input  logic [CPL_INFO_W-1:0] ret_in_cpl,
  input  logic [BEAT_W-1:0]     ret_in_data,

  // AXI4-Stream
  output logic                  eg_tvalid,
  input  logic                  eg_tready,
  output logic [BEAT_W-1:0]     eg_tdata,
  output logic                  eg_tlast,
  output logic [CTX_W-1:0]      eg_tid,
  output logic                  eg_flush,

  // Completion descriptors
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [63:0]           cpl_data,

  // Return to the drain issuer
  output logic                  egr_credit,
  output logic                  egr_posted,
  output logic [CTX_W-1:0]      egr_posted_ctx
);

  // The output register is the FIFO's head entry, so the storage holds one
  // entry fewer and the whole FIFO holds exactly the issuer's credits.
  localparam int STORE_DEPTH = EGR_DEPTH - 1;
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 1);
  localparam int CPLQ_PTR_W  = $clog2(CPLQ_DEPTH);

  // Entry: {nodata, last, ctx, data}
  localparam int ENTRY_W     = 2 + CTX_W + BEAT_W;

  // Completion fields of last data beats wait in a side queue instead of in
  // every entry. A chunk has at least 8 beats, so the FIFO holds at most 3.
  localparam int LAST_DEPTH  = 4;
  localparam int LAST_PTR_W  = $clog2(LAST_DEPTH);

  // ---------------------------------------------------------------------------
  // Flush flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eg_flush <= 1'b1;
    end else begin
      eg_flush <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Head entry handshake
  // ---------------------------------------------------------------------------

  logic                  head_valid;
  logic                  head_nodata;
  logic                  head_last;
  logic [CTX_W-1:0]      head_ctx;
  logic [BEAT_W-1:0]     head_data;
  logic                  head_has_cpl;
  logic                  head_pop;
  logic                  head_load;
  logic                  cplq_room;

  // An entry that carries a completion leaves only when the completion queue
  // has room. A data-less entry leaves without a beat on the stream.
  assign head_has_cpl = head_last | head_nodata;
  assign eg_tvalid    = head_valid & ~head_nodata & (~head_last | cplq_room);
  assign head_pop     = head_valid & (~head_has_cpl | cplq_room) & (head_nodata | eg_tready);
  assign head_load    = ~head_valid | head_pop;

  assign eg_tdata = head_data;
  assign eg_tlast = head_last;
  assign eg_tid   = head_ctx;

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  logic [STORE_DEPTH-1:0] write_slot;
  logic [STORE_DEPTH-1:0] read_slot;
  logic [STORE_DEPTH-1:0] entry_write;
  logic [COUNT_W-1:0]     store_count;
  logic                   store_empty;
  logic                   take_stored;
  logic                   take_incoming;
  logic                   store_push;
  logic [BEAT_W-1:0]      incoming_data;
  logic [ENTRY_W-1:0]     incoming;
  logic [ENTRY_W-1:0]     stored;

  logic [STORE_DEPTH-1:0][ENTRY_W-1:0] entry;

  // A data-less completion carries its fields in the unused data bits
  assign incoming_data = ret_in_nodata ? BEAT_W'(ret_in_cpl) : ret_in_data;
  assign incoming      = {ret_in_nodata, ret_in_last, ret_in_ctx, incoming_data};

  assign store_empty   = (store_count == '0);
  assign take_stored   = head_load & ~store_empty;
  assign take_incoming = head_load & store_empty & ret_in_valid;
  assign store_push    = ret_in_valid & ~take_incoming;

  // Every arriving item is written at the write slot, which is always free.
  // When the item goes straight to the head the slot is simply not counted,
  // which keeps the gate enables off the stream's ready path.
  assign entry_write = write_slot & {STORE_DEPTH{ret_in_valid}};

  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    rct_icg u_icg (
      .clk     (clk_core),
      .en      (entry_write[k]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign entry[k] = entry_q;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_slot  <= STORE_DEPTH'(1);
      read_slot   <= STORE_DEPTH'(1);
      store_count <= '0;
    end else begin
      if (store_push) begin
        write_slot <= {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]};
      end
      if (take_stored) begin
        read_slot <= {read_slot[STORE_DEPTH-2:0], read_slot[STORE_DEPTH-1]};
      end
      if (store_push & ~take_stored) begin
        store_count <= store_count + 1'b1;
      end else if (take_stored & ~store_push) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  // Oldest stored entry
  always_comb begin
    stored = '0;
    for (int k = 0; k < STORE_DEPTH; k++) begin
      stored = stored | (entry[k] & {ENTRY_W{read_slot[k]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Head entry
  // ---------------------------------------------------------------------------

  logic               head_clk;
  logic               head_fill;
  logic [ENTRY_W-1:0] head_next;

  assign head_fill = take_stored | take_incoming;
  assign head_next = store_empty ? incoming : stored;

  rct_icg u_head_icg (
    .clk     (clk_core),
    .en      (head_fill),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next[BEAT_W-1:0];
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid  <= 1'b0;
      head_nodata <= 1'b0;
      head_last   <= 1'b0;
      head_ctx    <= '0;
    end else begin
      if (head_load) begin
        head_valid <= head_fill;
      end
      if (head_fill) begin
        head_nodata <= head_next[ENTRY_W-1];
        head_last   <= head_next[ENTRY_W-2];
        head_ctx    <= head_next[BEAT_W +: CTX_W];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion fields of last data beats
  // ---------------------------------------------------------------------------

  logic [LAST_PTR_W-1:0] last_write;
  logic [LAST_PTR_W-1:0] last_read;
  logic                  last_push;
  logic                  last_pop;
  logic [CPL_INFO_W-1:0] last_info [LAST_DEPTH];

  assign last_push = ret_in_valid & ret_in_last & ~ret_in_nodata;
  assign last_pop  = head_pop & head_last & ~head_nodata;

  always_ff @(posedge clk_core) begin
    if (last_push) begin
      last_info[last_write] <= ret_in_cpl;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_write <= '0;
      last_read  <= '0;
    end else begin
      if (last_push) begin
        last_write <= last_write + 1'b1;
      end
      if (last_pop) begin
        last_read <= last_read + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion queue
  // ---------------------------------------------------------------------------

  logic [CPLQ_PTR_W-1:0] cplq_write;
  logic [CPLQ_PTR_W-1:0] cplq_read;
  logic [CPLQ_PTR_W:0]   cplq_count;
  logic                  cplq_push;
  logic                  cplq_pop;
  logic [CPL_INFO_W-1:0] head_cpl;
  logic [7:0]            posted_count;

  logic [CPL_INFO_W-1:0] cplq_info [CPLQ_DEPTH];
  logic [CTX_W-1:0]      cplq_ctx  [CPLQ_DEPTH];

  assign head_cpl  = head_nodata ? head_data[CPL_INFO_W-1:0] : last_info[last_read];
  assign cplq_room = (cplq_count != CPLQ_DEPTH[CPLQ_PTR_W:0]);
  assign cplq_push = head_pop & head_has_cpl;
  assign cplq_pop  = cpl_valid & cpl_ready;

  always_ff @(posedge clk_core) begin
    if (cplq_push) begin
      cplq_info[cplq_write] <= head_cpl;
      cplq_ctx[cplq_write]  <= head_ctx;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cplq_write   <= '0;
      cplq_read    <= '0;
      cplq_count   <= '0;
      posted_count <= '0;
    end else begin
      if (cplq_push) begin
        cplq_write <= cplq_write + 1'b1;
      end
      if (cplq_pop) begin
        cplq_read    <= cplq_read + 1'b1;
        posted_count <= posted_count + 1'b1;
      end
      if (cplq_push & ~cplq_pop) begin
        cplq_count <= cplq_count + 1'b1;
      end else if (cplq_pop & ~cplq_push) begin
        cplq_count <= cplq_count - 1'b1;
      end
    end
  end

  // Descriptor
  logic [CPL_INFO_W-1:0] cpl_info;
  logic [1:0]            cpl_status;
  logic [1:0]            cpl_p_minus1;
  logic [5:0]            cpl_n_minus1;
  logic [5:0]            cpl_beats;

  assign cpl_info     = cplq_info[cplq_read];
  assign cpl_status   = cpl_info[33:32];
  assign cpl_p_minus1 = cpl_info[31:30];
  assign cpl_n_minus1 = cpl_info[29:24];
  assign cpl_beats    = (cpl_status == STATUS_DONE) ? {cpl_p_minus1 + 3'd1, 3'd0} : 6'd0;

  assign cpl_valid = (cplq_count != '0);
  assign cpl_data  = {posted_count,
                      10'd0,
                      cpl_beats,
                      cpl_p_minus1,
                      cpl_n_minus1,
                      2'd0,
                      cpl_status,
                      cplq_ctx[cplq_read],
                      cpl_info[CHUNK_W-1:0]};

  // ---------------------------------------------------------------------------
  // Return to the drain issuer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egr_credit     <= 1'b0;
      egr_posted     <= 1'b0;
      egr_posted_ctx <= '0;
    end else begin
      egr_credit <= head_pop;
      egr_posted <= cplq_pop;
      if (cplq_pop) begin
        egr_posted_ctx <= cplq_ctx[cplq_read];
      end
    end
  end

endmodule
