// -----------------------------------------------------------------------------
// rct_station.sv : bank station on the beat and return chains
// -----------------------------------------------------------------------------

module rct_station
  import rct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Beat chain, west
  input  logic                  beat_in_acc_valid,
  input  logic [HOP_W-1:0]      beat_in_acc_hop,
  input  logic [CTX_W-1:0]      beat_in_acc_ctx,
  input  logic [ROW_W-1:0]      beat_in_acc_row,
  input  logic                  beat_in_acc_first,
  input  logic [BEAT_W-1:0]     beat_in_acc_data,
  input  logic                  beat_in_drn_valid,
  input  logic [HOP_W-1:0]      beat_in_drn_hop,
  input  logic [CTX_W-1:0]      beat_in_drn_ctx,
  input  logic [ROW_W-1:0]      beat_in_drn_row,
  input  logic                  beat_in_drn_last,
  input  logic                  beat_in_drn_nodata,
  input  logic [CPL_INFO_W-1:0] beat_in_drn_cpl,

  // Beat chain, east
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
  output logic [CPL_INFO_W-1:0] beat_out_drn_cpl,

  // Items taken by this bank; their fields are the beat_out_* registers
  output logic                  acc_take,
  output logic                  drn_take,

  // Drain output of this bank
  input  logic                  drain_valid,
  input  logic                  drain_nodata,
  input  logic                  drain_last,
  input  logic [CTX_W-1:0]      drain_ctx,
  input  logic [CPL_INFO_W-1:0] drain_cpl,
  input  logic [BEAT_W-1:0]     drain_data,

  // Return chain
  input  logic                  ret_in_valid,
  input  logic                  ret_in_nodata,
  input  logic                  ret_in_last,
  input  logic [CTX_W-1:0]      ret_in_ctx,
  input  logic [CPL_INFO_W-1:0] ret_in_cpl,
  input  logic [BEAT_W-1:0]     ret_in_data,
  output logic                  ret_out_valid,
  output logic                  ret_out_nodata,
  output logic                  ret_out_last,
  output logic [CTX_W-1:0]      ret_out_ctx,
  output logic [CPL_INFO_W-1:0] ret_out_cpl,
  output logic [BEAT_W-1:0]     ret_out_data
);

  // ---------------------------------------------------------------------------
  // Beat chain register
  // ---------------------------------------------------------------------------

  // The hop decode sits ahead of the register so that beat_out_* leave the
  // partition straight from flops.
  logic acc_here;
  logic drn_here;

  assign acc_here = beat_in_acc_hop == '0;
  assign drn_here = beat_in_drn_hop == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_out_acc_valid <= 1'b0;
      beat_out_acc_hop   <= '0;
      acc_take           <= 1'b0;
      beat_out_drn_valid <= 1'b0;
      beat_out_drn_hop   <= '0;
      drn_take           <= 1'b0;
    end else begin
      beat_out_acc_valid <= beat_in_acc_valid & ~acc_here;
      beat_out_acc_hop   <= beat_in_acc_hop - 1'b1;
      acc_take           <= beat_in_acc_valid & acc_here;
      beat_out_drn_valid <= beat_in_drn_valid & ~drn_here;
      beat_out_drn_hop   <= beat_in_drn_hop - 1'b1;
      drn_take           <= beat_in_drn_valid & drn_here;
    end
  end

  always_ff @(posedge clk) begin
    beat_out_acc_ctx    <= beat_in_acc_ctx;
    beat_out_acc_row    <= beat_in_acc_row;
    beat_out_acc_first  <= beat_in_acc_first;
    beat_out_acc_data   <= beat_in_acc_data;
    beat_out_drn_ctx    <= beat_in_drn_ctx;
    beat_out_drn_row    <= beat_in_drn_row;
    beat_out_drn_last   <= beat_in_drn_last;
    beat_out_drn_nodata <= beat_in_drn_nodata;
    beat_out_drn_cpl    <= beat_in_drn_cpl;
  end

  // ---------------------------------------------------------------------------
  // Return chain register
  // ---------------------------------------------------------------------------

  // Every bank adds the same drain latency and the ingress issues one drain
  // per cycle, so this bank's output never meets a valid ret_in beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_out_valid  <= 1'b0;
      ret_out_nodata <= 1'b0;
      ret_out_last   <= 1'b0;
    end else begin
      ret_out_valid  <= drain_valid | ret_in_valid;
      ret_out_nodata <= drain_valid ? drain_nodata : ret_in_nodata;
      ret_out_last   <= drain_valid ? drain_last : ret_in_last;
    end
  end

  always_ff @(posedge clk) begin
    ret_out_ctx  <= drain_valid ? drain_ctx : ret_in_ctx;
    ret_out_cpl  <= drain_valid ? drain_cpl : ret_in_cpl;
    ret_out_data <= drain_valid ? drain_data : ret_in_data;
  end

endmodule
