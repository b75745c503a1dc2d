// -----------------------------------------------------------------------------
// rct_launch.sv : packet framing, payload delay line and beat launch
// -----------------------------------------------------------------------------

module rct_launch
  import rct_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // Elastic-buffer read register
  input  logic               rd_valid,
  input  logic               rd_sop,
  input  logic               rd_eop,
  input  logic [CHUNK_W-1:0] rd_chunk,
  input  logic [RANK_W-1:0]  rd_rank,
  input  logic [SLOT_W-1:0]  rd_slot,
  input  logic [BEAT_W-1:0]  rd_data,
  input  logic               rd_link_down,
  output logic               rd_take,

  // Header and length errors in stage 1
  output logic               hdr_valid,
  output logic [CHUNK_W-1:0] hdr_chunk,
  output logic [RANK_W-1:0]  hdr_rank,
  output logic [SLOT_W-1:0]  hdr_slot,
  output logic               hdr_malformed,

  // Decision for the header in stage 5
  input  logic               dec_accept,
  input  logic [CTX_W-1:0]   dec_ctx,
  input  logic               dec_first,
  input  logic [SLOT_W-1:0]  dec_slot,

  // Contexts in the draining state
  input  logic [CONTEXTS-1:0] ctx_draining,

  // End of an accepted packet, its last slot in stage 4
  output logic               end_valid,
  output logic [CTX_W-1:0]   end_ctx,
  output logic [1:0]         end_status,

  // Launch register state
  output logic               launch_accept,

  // Drain issuer view
  output logic               next_acc_valid,
  output logic [HOP_W-1:0]   next_acc_hop,
  output logic               pend_valid,
  output logic [CTX_W-1:0]   pend_ctx,

  // Beat chain, accumulate fields
  output logic               beat_out_acc_valid,
  output logic [HOP_W-1:0]   beat_out_acc_hop,
  output logic [CTX_W-1:0]   beat_out_acc_ctx,
  output logic [ROW_W-1:0]   beat_out_acc_row,
  output logic               beat_out_acc_first,
  output logic [BEAT_W-1:0]  beat_out_acc_data
);

  localparam int STAGES = 5;
  localparam int INDEX_W = $clog2(BEATS_PER_PKT);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(BEATS_PER_PKT - 1);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_FILL,
    FRAME_DISCARD
  } frame_t;

  // ===========================================================================
  // Packet framing
  // ===========================================================================

  // Every packet takes exactly 8 slots into stage 1. Missing beats of a short
  // packet become empty slots while the next header waits in the read
  // register, so the bank stripe and the 8-cycle spacing of headers hold.
  // After a length error, beats without lrx_sop are dropped uncounted until
  // the next lrx_sop or a link reset. A link cut comes from the buffer behind
  // the last beat read before the reset and is taken like a beat.

  frame_t             frame;
  frame_t             frame_next;
  logic [INDEX_W-1:0] frame_index;
  logic [INDEX_W-1:0] frame_index_next;
  logic [1:0]         frame_status;
  logic [1:0]         frame_status_next;
  logic               slot_hold;

  logic               emit;
  logic               emit_present;
  logic [INDEX_W-1:0] emit_index;
  logic [1:0]         emit_error;
  logic               stray;

  always_comb begin
    rd_take           = 1'b0;
    emit              = 1'b0;
    emit_present      = 1'b0;
    emit_index        = frame_index;
    emit_error        = frame_status;
    stray             = 1'b0;
    frame_next        = frame;
    frame_index_next  = frame_index;
    frame_status_next = frame_status;

    if (!slot_hold) begin
      case (frame)
        FRAME_FILL: begin
          emit             = 1'b1;
          frame_index_next = frame_index + 1'b1;
          if (frame_index == LAST_INDEX && frame_status == STATUS_LINK_CUT) begin
            frame_next = FRAME_IDLE;
          end else if (frame_index == LAST_INDEX) begin
            frame_next = FRAME_DISCARD;
          end
        end

        FRAME_OPEN: begin
          if (rd_link_down || (rd_valid && rd_sop)) begin
            rd_take           = rd_link_down;
            emit              = 1'b1;
            emit_error        = rd_link_down ? STATUS_LINK_CUT : STATUS_MALFORMED;
            frame_status_next = emit_error;
            frame_index_next  = frame_index + 1'b1;
            if (frame_index != LAST_INDEX) begin
              frame_next = FRAME_FILL;
            end else if (rd_link_down) begin
              frame_next = FRAME_IDLE;
            end else begin
              frame_next = FRAME_DISCARD;
            end
          end else if (rd_valid) begin
            rd_take          = 1'b1;
            emit             = 1'b1;
            emit_present     = 1'b1;
            frame_index_next = frame_index + 1'b1;
            if (frame_index == LAST_INDEX) begin
              if (rd_eop) begin
                frame_next = FRAME_IDLE;
              end else begin
                emit_error = STATUS_MALFORMED;
                frame_next = FRAME_DISCARD;
              end
            end else if (rd_eop) begin
              frame_status_next = STATUS_MALFORMED;
              frame_next        = FRAME_FILL;
            end
          end
        end

        default: begin
          if (rd_link_down) begin
            rd_take    = 1'b1;
            frame_next = FRAME_IDLE;
          end else if (rd_valid) begin
            rd_take = 1'b1;
            if (rd_sop) begin
              emit              = 1'b1;
              emit_present      = 1'b1;
              emit_index        = '0;
              frame_index_next  = INDEX_W'(1);
              if (rd_eop) begin
                frame_status_next = STATUS_MALFORMED;
                frame_next        = FRAME_FILL;
              end else begin
                frame_status_next = STATUS_DONE;
                frame_next        = FRAME_OPEN;
              end
            end else begin
              stray = (frame == FRAME_IDLE);
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame        <= FRAME_IDLE;
      frame_index  <= '0;
      frame_status <= STATUS_DONE;
    end else begin
      frame        <= frame_next;
      frame_index  <= frame_index_next;
      frame_status <= frame_status_next;
    end
  end

  // Pacing: with two lanes a bank needs two cycles per group of four sums
  if (LANES == 2) begin : g_pace
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_hold <= 1'b0;
      end else begin
        slot_hold <= emit;
      end
    end
  end else begin : g_no_pace
    assign slot_hold = 1'b0;
  end

  // ===========================================================================
  // Stages 1 to 5
  // ===========================================================================

  logic [STAGES-1:0]              st_valid;
  logic [STAGES-1:0]              st_present;
  logic [STAGES-1:0][INDEX_W-1:0] st_index;
  logic [STAGES-1:0][1:0]         st_status;
  logic [STAGES-1:0][BEAT_W-1:0]  st_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid      <= '0;
      st_present    <= '0;
      st_index      <= '0;
      st_status     <= '0;
      hdr_valid     <= 1'b0;
      hdr_malformed <= 1'b0;
    end else begin
      st_valid      <= {st_valid[STAGES-2:0], emit};
      st_present    <= {st_present[STAGES-2:0], emit_present};
      st_index      <= {st_index[STAGES-2:0], emit_index};
      st_status     <= {st_status[STAGES-2:0], (emit_index == LAST_INDEX) ? emit_error : STATUS_DONE};
      hdr_valid     <= emit && (emit_index == '0);
      hdr_malformed <= stray || (emit && (emit_index == LAST_INDEX) && (emit_error == STATUS_MALFORMED));
    end
  end

  always_ff @(posedge clk) begin
    st_data   <= {st_data[STAGES-2:0], rd_data};
    hdr_chunk <= rd_chunk;
    hdr_rank  <= rd_rank;
    hdr_slot  <= rd_slot;
  end

  // ===========================================================================
  // Launch register (cycle 6)
  // ===========================================================================

  logic               tail_valid;
  logic               tail_present;
  logic [INDEX_W-1:0] tail_index;
  logic               tail_header;
  logic               tail_last;

  assign tail_valid   = st_valid[STAGES-1];
  assign tail_present = st_present[STAGES-1];
  assign tail_index   = st_index[STAGES-1];
  assign tail_header  = tail_valid && (tail_index == '0);
  assign tail_last    = tail_valid && (tail_index == LAST_INDEX);

  // Decision of the packet being launched
  logic              pkt_open;
  logic              pkt_accept;
  logic [CTX_W-1:0]  pkt_ctx;
  logic              pkt_first;
  logic [SLOT_W-1:0] pkt_slot;

  logic              use_accept;
  logic [CTX_W-1:0]  use_ctx;
  logic              use_first;
  logic [SLOT_W-1:0] use_slot;

  assign use_accept = tail_header ? dec_accept : pkt_accept;
  assign use_ctx    = tail_header ? dec_ctx    : pkt_ctx;
  assign use_first  = tail_header ? dec_first  : pkt_first;
  assign use_slot   = tail_header ? dec_slot   : pkt_slot;

  // A context that leaves the armed state drops its claim on the open packet
  // at once. The drain must not wait for link input that may never come, and
  // the context may be armed again before the rest of the packet arrives,
  // which is then launched into no context.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_open   <= 1'b0;
      pkt_accept <= 1'b0;
      pkt_ctx    <= '0;
      pkt_first  <= 1'b0;
      pkt_slot   <= '0;
    end else begin
      if (tail_header) begin
        pkt_open   <= dec_accept;
        pkt_accept <= dec_accept;
        pkt_ctx    <= dec_ctx;
        pkt_first  <= dec_first;
        pkt_slot   <= dec_slot;
      end else begin
        if (tail_last) begin
          pkt_open <= 1'b0;
        end
        if (ctx_draining[pkt_ctx]) begin
          pkt_open   <= 1'b0;
          pkt_accept <= 1'b0;
        end
      end
    end
  end

  // A packet is counted, or its length error or link cut aborts its context,
  // while its last slot is in stage 4, not at launch, because the next header
  // is decided in its own stage 4 as early as one cycle later.
  assign end_valid  = st_valid[STAGES-2] && (st_index[STAGES-2] == LAST_INDEX) && pkt_accept;
  assign end_ctx    = pkt_ctx;
  assign end_status = st_status[STAGES-2];

  assign next_acc_valid = tail_valid && tail_present && use_accept;
  assign next_acc_hop   = tail_index[HOP_W-1:0];
  assign pend_valid     = (tail_header && dec_accept) || pkt_open;
  assign pend_ctx       = use_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_out_acc_valid <= 1'b0;
      beat_out_acc_hop   <= '0;
      beat_out_acc_ctx   <= '0;
      beat_out_acc_row   <= '0;
      beat_out_acc_first <= 1'b0;
      launch_accept      <= 1'b0;
    end else begin
      beat_out_acc_valid <= next_acc_valid;
      beat_out_acc_hop   <= next_acc_hop;
      beat_out_acc_ctx   <= use_ctx;
      beat_out_acc_row   <= {use_slot, tail_index[INDEX_W-1]};
      beat_out_acc_first <= use_first;
      launch_accept      <= tail_valid && use_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_out_acc_data <= st_data[STAGES-1];
  end

endmodule
