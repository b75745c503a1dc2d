// -----------------------------------------------------------------------------
// rct_accum.sv : bank sum memories, operand select and add lanes
// -----------------------------------------------------------------------------

module rct_accum
  import rct_pkg::*;
#(
  parameter  int LANES    = 4,
  localparam int GROUPS   = ELEMS / LANES,
  localparam int SECTIONS = GROUPS / 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Items taken by the station
  input  logic                              acc_take,
  input  logic [CTX_W-1:0]                  acc_ctx,
  input  logic [ROW_W-1:0]                  acc_row,
  input  logic                              acc_first,
  input  logic [BEAT_W-1:0]                 acc_data,
  input  logic                              drn_take,
  input  logic                              drn_nodata,
  input  logic [CTX_W-1:0]                  drn_ctx,
  input  logic [ROW_W-1:0]                  drn_row,

  // Selected FP32 sums of a drain, one word group per section
  output logic [SECTIONS-1:0][32*LANES-1:0] section_sum
);

  localparam int SRAMS           = 8;
  localparam int SRAMS_PER_GROUP = LANES / 2;
  localparam int ADDR_W          = CTX_W + ROW_W;
  localparam int GROUP_W         = 32 * LANES;
  localparam int ELEM_GROUP_W    = 16 * LANES;
  localparam int WRITE_AGE       = 5;
  localparam int LAST_AGE        = GROUPS + WRITE_AGE - 1;

  // ---------------------------------------------------------------------------
  // Station item
  // ---------------------------------------------------------------------------

  // Word group g of an item is read at age g, selected at age g+1 and, for
  // an accumulate beat, written at age g+5. The beat written at age 5 is the
  // only one whose write can meet this item's read of the same word, and it
  // meets it in every group, so one compare at the station serves all groups.
  logic                          data_drain;
  logic [ADDR_W-1:0]             station_addr;
  logic                          needs_sum;
  logic                          bypass_hit;
  logic                          from_memory;
  logic                          from_bypass;

  logic [LAST_AGE:1]             acc_age;
  logic [GROUPS:1]               drain_age;
  logic [GROUPS:1]               memory_age;
  logic [GROUPS:1]               bypass_age;
  logic [LAST_AGE:1][ADDR_W-1:0] addr_age;

  assign data_drain   = drn_take & ~drn_nodata;
  assign station_addr = acc_take ? {acc_ctx, acc_row} : {drn_ctx, drn_row};
  assign needs_sum    = (acc_take & ~acc_first) | data_drain;
  assign bypass_hit   = acc_age[WRITE_AGE] & (addr_age[WRITE_AGE] == station_addr);
  assign from_memory  = needs_sum & ~bypass_hit;
  assign from_bypass  = needs_sum & bypass_hit;

  // ---------------------------------------------------------------------------
  // Item pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_age    <= '0;
      drain_age  <= '0;
      memory_age <= '0;
      bypass_age <= '0;
    end else begin
      acc_age    <= {acc_age[LAST_AGE-1:1], acc_take};
      drain_age  <= {drain_age[GROUPS-1:1], data_drain};
      memory_age <= {memory_age[GROUPS-1:1], from_memory};
      bypass_age <= {bypass_age[GROUPS-1:1], from_bypass};
    end
  end

  always_ff @(posedge clk) begin
    addr_age <= {addr_age[LAST_AGE-1:1], station_addr};
  end

  // Beat payload, held for the lanes while its groups go by. Accumulate beats
  // reach a bank at least GROUPS cycles apart, so the lanes and this register
  // serve one beat at a time.
  logic              beat_clk;
  logic [BEAT_W-1:0] beat_data;

  rct_icg u_beat_icg (
    .clk     (clk),
    .en      (acc_take),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= acc_data;
  end

  // ---------------------------------------------------------------------------
  // Sum memories
  // ---------------------------------------------------------------------------

  // A first-arrival beat and a bypassed group read nothing, so the memory
  // never sees a read and a write of one word in the same cycle.
  logic [GROUPS-1:0]             read_en;
  logic [GROUPS-1:0][ADDR_W-1:0] read_addr;
  logic [GROUPS-1:0]             write_en;
  logic [GROUPS-1:0][ADDR_W-1:0] write_addr;
  logic [SRAMS*64-1:0]           row_data;
  logic [GROUP_W-1:0]            lane_result;

  always_comb begin
    read_en[0]   = from_memory;
    read_addr[0] = station_addr;
    for (int g = 1; g < GROUPS; g++) begin
      read_en[g]   = memory_age[g];
      read_addr[g] = addr_age[g];
    end
    for (int g = 0; g < GROUPS; g++) begin
      write_en[g]   = acc_age[g+WRITE_AGE];
      write_addr[g] = addr_age[g+WRITE_AGE];
    end
  end

  for (genvar m = 0; m < SRAMS; m++) begin : g_sram
    localparam int GROUP = m / SRAMS_PER_GROUP;
    localparam int SLICE = m % SRAMS_PER_GROUP;

    rct_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (read_en[GROUP]),
      .rd_addr (read_addr[GROUP]),
      .rd_data (row_data[64*m +: 64]),
      .wr_en   (write_en[GROUP]),
      .wr_addr (write_addr[GROUP]),
      .wr_data (lane_result[64*SLICE +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

  // Value written in the previous cycle, for the read-modify-write bypass
  logic               hold_clk;
  logic [GROUP_W-1:0] write_hold;

  rct_icg u_hold_icg (
    .clk     (clk),
    .en      (|acc_age[LAST_AGE:WRITE_AGE]),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= lane_result;
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  // All select terms come from flops, so after the memory output only an
  // AND-OR of the groups being read and the bypass remains. No term selected
  // gives +0.0 for a first arrival.
  logic [GROUPS-1:0]       lane_group;
  logic [GROUPS-1:0]       lane_memory;
  logic                    lane_load;
  logic                    lane_bypass;
  logic [GROUP_W-1:0]      lane_sum;
  logic [ELEM_GROUP_W-1:0] lane_elem;

  assign lane_group  = acc_age[GROUPS:1];
  assign lane_memory = lane_group & memory_age;
  assign lane_load   = |lane_group;
  assign lane_bypass = |(lane_group & bypass_age);

  always_comb begin
    lane_sum  = write_hold & {GROUP_W{lane_bypass}};
    lane_elem = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lane_sum  = lane_sum | (row_data[GROUP_W*g +: GROUP_W] & {GROUP_W{lane_memory[g]}});
      lane_elem = lane_elem | (beat_data[ELEM_GROUP_W*g +: ELEM_GROUP_W] & {ELEM_GROUP_W{lane_group[g]}});
    end
  end

  // A drain section covers four groups. Data drains to one bank are at least
  // four cycles apart, so each section serves at most one drain at a time.
  for (genvar h = 0; h < SECTIONS; h++) begin : g_drain
    logic [3:0]         section_group;
    logic [3:0]         section_memory;
    logic               section_bypass;
    logic               section_clk;
    logic [GROUP_W-1:0] section_next;
    logic [GROUP_W-1:0] section_q;

    assign section_group  = drain_age[4*h+4:4*h+1];
    assign section_memory = section_group & memory_age[4*h+4:4*h+1];
    assign section_bypass = |(section_group & bypass_age[4*h+4:4*h+1]);

    always_comb begin
      section_next = write_hold & {GROUP_W{section_bypass}};
      for (int j = 0; j < 4; j++) begin
        section_next = section_next | (row_data[GROUP_W*(4*h+j) +: GROUP_W] & {GROUP_W{section_memory[j]}});
      end
    end

    rct_icg u_icg (
      .clk     (clk),
      .en      (|section_group),
      .test_en (scan_en),
      .gclk    (section_clk)
    );

    always_ff @(posedge section_clk) begin
      section_q <= section_next;
    end

    assign section_sum[h] = section_q;
  end

  // ---------------------------------------------------------------------------
  // Add lanes
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rct_fadd u_fadd (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (lane_load),
      .in_elem  (lane_elem[16*l +: 16]),
      .in_sum   (lane_sum[32*l +: 32]),
      .out_sum  (lane_result[32*l +: 32])
    );
  end

endmodule
