// -----------------------------------------------------------------------------
// rct_clkrst.sv : register clock divider and reset synchronizers
// -----------------------------------------------------------------------------

module rct_clkrst (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic scan_mode,
  output logic clk_csr,
  output logic csr_aclk,
  output logic core_rst_n,
  output logic csr_rst_n,
  output logic link_rst_n
);

  logic core_seen;
  logic core_release;
  logic csr_divided;

  // Core reset
  rct_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // First cycle after the release. core_seen has no reset, so that a reset
  // asserted between edges only takes core_rst_n low and cannot raise
  // core_release towards the divider.
  always_ff @(posedge clk_core) begin
    core_seen <= core_rst_n;
  end

  assign core_release = core_rst_n & ~core_seen;

  // Divide by two
  // The divider has no asynchronous reset, so a reset never shortens a
  // csr_aclk phase. Its phase is fixed by one synchronous clear at release.
  always_ff @(posedge clk_core) begin
    if (core_release) begin
      csr_divided <= 1'b0;
    end else begin
      csr_divided <= ~csr_divided;
    end
  end

  rct_clk_mux u_clk_mux (
    .clk_func  (csr_divided),
    .clk_test  (clk_core),
    .test_mode (scan_mode),
    .clk_out   (clk_csr)
  );

  assign csr_aclk = clk_csr;

  // Register reset
  // Released from the core reset, so the register side always leaves reset
  // after the core side and never starts a command into a core in reset.
  rct_reset_sync u_csr_rst_sync (
    .clk       (clk_csr),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (csr_rst_n)
  );

  // Link reset, synchronized inside the ingress
  assign link_rst_n = rst_link_n & rst_core_n;

endmodule
