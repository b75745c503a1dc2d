// -----------------------------------------------------------------------------
// fakeregfile_128x64.v : two-port register file model from Liberty
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read; a word written at the same edge reads as unknown.
  // Both clocks are one net in this design, so the write port is sampled here.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in) && (wmask_in != 64'd0)) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
