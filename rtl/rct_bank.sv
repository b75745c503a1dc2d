// -----------------------------------------------------------------------------
// rct_bank.sv : accumulation bank partition
// -----------------------------------------------------------------------------

module rct_bank
  import rct_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [2:0]            scan_in,
  output logic [2:0]            scan_out,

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

  // Return chain, west
  input  logic                  ret_in_valid,
  input  logic                  ret_in_nodata,
  input  logic                  ret_in_last,
  input  logic [CTX_W-1:0]      ret_in_ctx,
  input  logic [CPL_INFO_W-1:0] ret_in_cpl,
  input  logic [BEAT_W-1:0]     ret_in_data,

  // Return chain, east
  output logic                  ret_out_valid,
  output logic                  ret_out_nodata,
  output logic                  ret_out_last,
  output logic [CTX_W-1:0]      ret_out_ctx,
  output logic [CPL_INFO_W-1:0] ret_out_cpl,
  output logic [BEAT_W-1:0]     ret_out_data
);

  localparam int SECTIONS = ELEMS / LANES / 4;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Station
  // ---------------------------------------------------------------------------

  logic                  acc_take;
  logic                  drn_take;
  logic                  drain_valid;
  logic                  drain_nodata;
  logic                  drain_last;
  logic [CTX_W-1:0]      drain_ctx;
  logic [CPL_INFO_W-1:0] drain_cpl;
  logic [BEAT_W-1:0]     drain_data;

  rct_station u_station (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .beat_in_acc_valid   (beat_in_acc_valid),
    .beat_in_acc_hop     (beat_in_acc_hop),
    .beat_in_acc_ctx     (beat_in_acc_ctx),
    .beat_in_acc_row     (beat_in_acc_row),
    .beat_in_acc_first   (beat_in_acc_first),
    .beat_in_acc_data    (beat_in_acc_data),
    .beat_in_drn_valid   (beat_in_drn_valid),
    .beat_in_drn_hop     (beat_in_drn_hop),
    .beat_in_drn_ctx     (beat_in_drn_ctx),
    .beat_in_drn_row     (beat_in_drn_row),
    .beat_in_drn_last    (beat_in_drn_last),
    .beat_in_drn_nodata  (beat_in_drn_nodata),
    .beat_in_drn_cpl     (beat_in_drn_cpl),
    .beat_out_acc_valid  (beat_out_acc_valid),
    .beat_out_acc_hop    (beat_out_acc_hop),
    .beat_out_acc_ctx    (beat_out_acc_ctx),
    .beat_out_acc_row    (beat_out_acc_row),
    .beat_out_acc_first  (beat_out_acc_first),
    .beat_out_acc_data   (beat_out_acc_data),
    .beat_out_drn_valid  (beat_out_drn_valid),
    .beat_out_drn_hop    (beat_out_drn_hop),
    .beat_out_drn_ctx    (beat_out_drn_ctx),
    .beat_out_drn_row    (beat_out_drn_row),
    .beat_out_drn_last   (beat_out_drn_last),
    .beat_out_drn_nodata (beat_out_drn_nodata),
    .beat_out_drn_cpl    (beat_out_drn_cpl),
    .acc_take            (acc_take),
    .drn_take            (drn_take),
    .drain_valid         (drain_valid),
    .drain_nodata        (drain_nodata),
    .drain_last          (drain_last),
    .drain_ctx           (drain_ctx),
    .drain_cpl           (drain_cpl),
    .drain_data          (drain_data),
    .ret_in_valid        (ret_in_valid),
    .ret_in_nodata       (ret_in_nodata),
    .ret_in_last         (ret_in_last),
    .ret_in_ctx          (ret_in_ctx),
    .ret_in_cpl          (ret_in_cpl),
    .ret_in_data         (ret_in_data),
    .ret_out_valid       (ret_out_valid),
    .ret_out_nodata      (ret_out_nodata),
    .ret_out_last        (ret_out_last),
    .ret_out_ctx         (ret_out_ctx),
    .ret_out_cpl         (ret_out_cpl),
    .ret_out_data        (ret_out_data)
  );

  // ---------------------------------------------------------------------------
  // Sums and add lanes
  // ---------------------------------------------------------------------------

  logic [SECTIONS-1:0][32*LANES-1:0] section_sum;

  rct_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .acc_take    (acc_take),
    .acc_ctx     (beat_out_acc_ctx),
    .acc_row     (beat_out_acc_row),
    .acc_first   (beat_out_acc_first),
    .acc_data    (beat_out_acc_data),
    .drn_take    (drn_take),
    .drn_nodata  (beat_out_drn_nodata),
    .drn_ctx     (beat_out_drn_ctx),
    .drn_row     (beat_out_drn_row),
    .section_sum (section_sum)
  );

  // ---------------------------------------------------------------------------
  // Drain rounding
  // ---------------------------------------------------------------------------

  rct_round #(
    .LANES (LANES)
  ) u_round (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .drn_take     (drn_take),
    .drn_nodata   (beat_out_drn_nodata),
    .drn_last     (beat_out_drn_last),
    .drn_ctx      (beat_out_drn_ctx),
    .drn_cpl      (beat_out_drn_cpl),
    .section_sum  (section_sum),
    .drain_valid  (drain_valid),
    .drain_nodata (drain_nodata),
    .drain_last   (drain_last),
    .drain_ctx    (drain_ctx),
    .drain_cpl    (drain_cpl),
    .drain_data   (drain_data)
  );

endmodule
