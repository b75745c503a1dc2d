// -----------------------------------------------------------------------------
// rct_sram_128x64.sv : two-port 128x64 register file wrapper
// -----------------------------------------------------------------------------

module rct_sram_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
