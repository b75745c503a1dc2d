// -----------------------------------------------------------------------------
// rct_round.sv : drain rounding to BF16 and row assembly
// -----------------------------------------------------------------------------

module rct_round
  import rct_pkg::*;
#(
  parameter  int LANES    = 4,
  localparam int GROUPS   = ELEMS / LANES,
  localparam int SECTIONS = GROUPS / 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Drain taken by the station
  input  logic                              drn_take,
  input  logic                              drn_nodata,
  input  logic                              drn_last,
  input  logic [CTX_W-1:0]                  drn_ctx,
  input  logic [CPL_INFO_W-1:0]             drn_cpl,

  // Selected FP32 sums, one word group per section
  input  logic [SECTIONS-1:0][32*LANES-1:0] section_sum,

  // Drain output to the return register
  output logic                              drain_valid,
  output logic                              drain_nodata,
  output logic                              drain_last,
  output logic [CTX_W-1:0]                  drain_ctx,
  output logic [CPL_INFO_W-1:0]             drain_cpl,
  output logic [BEAT_W-1:0]                 drain_data
);

  localparam int LAST_AGE = GROUPS + 1;
  localparam int GROUP_W  = 16 * LANES;

  function automatic logic [15:0] to_bf16(input logic [31:0] value);
    logic nan;
    logic up;
    nan = (&value[30:23]) & (|value[22:0]);
    up  = value[15] & (value[16] | (|value[14:0]));
    return nan ? 16'h7FC0 : value[31:16] + {15'd0, up};
  endfunction

  // ---------------------------------------------------------------------------
  // Drain control pipeline
  // ---------------------------------------------------------------------------

  // Data and data-less drains travel the same number of stages, so both
  // reach the return register GROUPS + 2 cycles after the station.
  logic [LAST_AGE:1]                 valid_age;
  logic [LAST_AGE:1]                 nodata_age;
  logic [LAST_AGE:1]                 last_age;
  logic [LAST_AGE:1][CTX_W-1:0]      ctx_age;
  logic [LAST_AGE:1][CPL_INFO_W-1:0] cpl_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_age <= '0;
    end else begin
      valid_age <= {valid_age[LAST_AGE-1:1], drn_take};
    end
  end

  always_ff @(posedge clk) begin
    nodata_age <= {nodata_age[LAST_AGE-1:1], drn_nodata};
    last_age   <= {last_age[LAST_AGE-1:1], drn_last};
    ctx_age    <= {ctx_age[LAST_AGE-1:1], drn_ctx};
    cpl_age    <= {cpl_age[LAST_AGE-1:1], drn_cpl};
  end

  // ---------------------------------------------------------------------------
  // Rounders
  // ---------------------------------------------------------------------------

  logic [SECTIONS-1:0][GROUP_W-1:0] rounded;

  for (genvar h = 0; h < SECTIONS; h++) begin : g_rounder
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign rounded[h][16*l +: 16] = to_bf16(section_sum[h][32*l +: 32]);
    end
  end

  // ---------------------------------------------------------------------------
  // Row assembly
  // ---------------------------------------------------------------------------

  // Group j of section h is rounded at age 4h+j+2. The first three groups
  // of a section wait in its buffer and the fourth joins them directly.
  logic [SECTIONS-1:0][4*GROUP_W-1:0] section_row;

  for (genvar h = 0; h < SECTIONS; h++) begin : g_section
    for (genvar j = 0; j < 3; j++) begin : g_group
      logic               buffer_clk;
      logic [GROUP_W-1:0] held;

      rct_icg u_icg (
        .clk     (clk),
        .en      (valid_age[4*h+j+2] & ~nodata_age[4*h+j+2]),
        .test_en (scan_en),
        .gclk    (buffer_clk)
      );

      always_ff @(posedge buffer_clk) begin
        held <= rounded[h];
      end
    end

    assign section_row[h] = {rounded[h], g_group[2].held, g_group[1].held, g_group[0].held};
  end

  // With two sections (LANES = 2) the first one is complete at age 5 and
  // waits four cycles for the second. Data drains to one bank are at least
  // four cycles apart, so one register suffices.
  if (SECTIONS == 1) begin : g_single
    assign drain_data = section_row[0];
  end else begin : g_dual
    logic                 wait_clk;
    logic [4*GROUP_W-1:0] first_section;

    rct_icg u_icg (
      .clk     (clk),
      .en      (valid_age[5] & ~nodata_age[5]),
      .test_en (scan_en),
      .gclk    (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      first_section <= section_row[0];
    end

    assign drain_data = {section_row[1], first_section};
  end

  assign drain_valid  = valid_age[LAST_AGE];
  assign drain_nodata = nodata_age[LAST_AGE];
  assign drain_last   = last_age[LAST_AGE];
  assign drain_ctx    = ctx_age[LAST_AGE];
  assign drain_cpl    = cpl_age[LAST_AGE];

endmodule
