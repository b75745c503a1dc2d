// -----------------------------------------------------------------------------
// rct_return_pipe.sv : egress return registers along the south channel
// -----------------------------------------------------------------------------

module rct_return_pipe
  import rct_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             credit_in,
  input  logic             posted_in,
  input  logic [CTX_W-1:0] posted_ctx_in,
  output logic             credit_out,
  output logic             posted_out,
  output logic [CTX_W-1:0] posted_ctx_out
);

  logic             credit_mid;
  logic             posted_mid;
  logic [CTX_W-1:0] posted_ctx_mid;

  // First stage
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_mid     <= 1'b0;
      posted_mid     <= 1'b0;
      posted_ctx_mid <= '0;
    end else begin
      credit_mid     <= credit_in;
      posted_mid     <= posted_in;
      posted_ctx_mid <= posted_ctx_in;
    end
  end

  // Second stage
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_out     <= 1'b0;
      posted_out     <= 1'b0;
      posted_ctx_out <= '0;
    end else begin
      credit_out     <= credit_mid;
      posted_out     <= posted_mid;
      posted_ctx_out <= posted_ctx_mid;
    end
  end

endmodule
