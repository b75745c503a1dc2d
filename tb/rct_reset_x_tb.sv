// -----------------------------------------------------------------------------
// rct_reset_x_tb.sv : four-state check of the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module rct_reset_x_tb;

  localparam int CORE_HALF_PS  = 555;
  localparam int LINK_HALF_PS  = 640;
  localparam int CORE_RESET    = 16;
  localparam int LINK_RESET    = 8;
  localparam int CHECK_CYCLES  = 800;
  localparam int DRIVE_PS      = 100;
  localparam int RELEASE_EDGES = 2;

  localparam logic [23:0] CHUNK   = 24'h5A1C37;
  localparam logic [3:0]  CONTEXT = 4'd5;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         clk_link = 1'b0;
  logic         rst_core_n;
  logic         rst_link_n;
  logic [15:0]  scan_out;

  logic         lrx_valid = 1'b0;
  logic         lrx_sop = 1'b0;
  logic         lrx_eop = 1'b0;
  logic [23:0]  lrx_chunk_id = '0;
  logic [5:0]   lrx_rank = '0;
  logic [1:0]   lrx_slot = '0;
  logic [255:0] lrx_data = '0;
  logic         lrx_credit;
  logic         lrx_ready;

  logic         eg_tvalid;
  logic [255:0] eg_tdata;
  logic         eg_tlast;
  logic [3:0]   eg_tid;
  logic         eg_flush;
  logic         cpl_valid;
  logic [63:0]  cpl_data;

  logic         csr_aclk;
  logic         csr_flush;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic         csr_bvalid;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  rct_top dut (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .lrx_valid    (lrx_valid),
    .lrx_sop      (lrx_sop),
    .lrx_eop      (lrx_eop),
    .lrx_chunk_id (lrx_chunk_id),
    .lrx_rank     (lrx_rank),
    .lrx_slot     (lrx_slot),
    .lrx_data     (lrx_data),
    .lrx_credit   (lrx_credit),
    .lrx_ready    (lrx_ready),
    .eg_tvalid    (eg_tvalid),
    .eg_tready    (1'b1),
    .eg_tdata     (eg_tdata),
    .eg_tlast     (eg_tlast),
    .eg_tid       (eg_tid),
    .eg_flush     (eg_flush),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b1),
    .cpl_data     (cpl_data),
    .csr_aclk     (csr_aclk),
    .csr_flush    (csr_flush),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_awaddr   (csr_awaddr),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (4'hF),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (1'b1),
    .csr_bresp    (csr_bresp),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_araddr   (csr_araddr),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (1'b1),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always begin
    #CORE_HALF_PS clk_core = 1'b1;
    #(CORE_HALF_PS + 1) clk_core = 1'b0;
  end

  always #LINK_HALF_PS clk_link = ~clk_link;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int  errors = 0;
  bit  checking = 1'b0;
  bit  aclk_checking = 1'b0;
  int  beats = 0;
  int  completions = 0;
  int  checked = 0;

  // Icarus gives $isunknown of a concatenation as 1 even when every bit is
  // known, so the check reduces the bits with XOR instead.
  task automatic expect_known(input string name, input logic [299:0] value);
    if ((^value) === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t ps: %s is unknown (%0h)", $time, name, value);
      end
    end
  endtask

  // Every control output, sampled ahead of each core edge, and the data
  // outputs whenever their valid is high
  always @(posedge clk_core) begin
    if (checking) begin
      checked++;
      expect_known("eg_tvalid", eg_tvalid);
      expect_known("eg_tlast", eg_tlast);
      expect_known("eg_flush", eg_flush);
      expect_known("cpl_valid", cpl_valid);
      expect_known("csr_flush", csr_flush);
      expect_known("csr_awready", csr_awready);
      expect_known("csr_wready", csr_wready);
      expect_known("csr_bvalid", csr_bvalid);
      expect_known("csr_arready", csr_arready);
      expect_known("csr_rvalid", csr_rvalid);
      if (eg_tvalid === 1'b1)  expect_known("eg_tdata and eg_tid", {eg_tdata, eg_tid});
      if (cpl_valid === 1'b1)  expect_known("cpl_data", cpl_data);
      if (csr_bvalid === 1'b1) expect_known("csr_bresp", csr_bresp);
      if (csr_rvalid === 1'b1) expect_known("csr_rdata and csr_rresp", {csr_rdata, csr_rresp});

      // Transfer count, so that the data checks above are never empty
      if (eg_tvalid === 1'b1) beats++;
      if (cpl_valid === 1'b1) begin
        completions++;
        if (cpl_data[29:28] !== 2'd0 || cpl_data[23:0] !== CHUNK) begin
          errors++;
          $display("ERROR %0t ps: completion %h is not a done completion of chunk %h", $time, cpl_data, CHUNK);
        end
      end
    end
    if (aclk_checking) expect_known("csr_aclk", csr_aclk);
  end

  always @(posedge clk_link) begin
    if (checking) begin
      expect_known("lrx_ready", lrx_ready);
      expect_known("lrx_credit", lrx_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // lrx_ready in the power-on reset
  // ---------------------------------------------------------------------------

  // The link side is in reset from the assertion until the second clk_link
  // edge after both resets are high, and lrx_ready must be low throughout
  // (Kaitaia-RCT Ports, Registers and Behaviour, section 7, and Kaitaia-RCT
  // Specification, sections 6.1 and 6.3). A clear that waits for clk_link
  // leaves it unknown until the first link edge.
  bit power_on_link = 1'b0;
  int power_on_edges = 0;
  int release_edges = 0;

  task automatic expect_ready_low();
    if (lrx_ready !== 1'b0) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t ps: lrx_ready is %b while the link side is in its power-on reset",
                 $time, lrx_ready);
      end
    end
  endtask

  initial begin
    wait (rst_link_n === 1'b0 && rst_core_n === 1'b0);
    #1;
    expect_ready_low();
    power_on_link = 1'b1;
  end

  always @(lrx_ready) begin
    if (power_on_link) expect_ready_low();
  end

  always @(posedge clk_link) begin
    if (power_on_link) begin
      expect_ready_low();
      power_on_edges++;
      if (rst_link_n === 1'b1 && rst_core_n === 1'b1) release_edges++;
      if (release_edges == RELEASE_EDGES) power_on_link = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge csr_aclk);
    #DRIVE_PS;
    csr_awvalid = 1'b1;
    csr_awaddr  = address;
    csr_wvalid  = 1'b1;
    csr_wdata   = data;
    while (!(address_done && data_done)) begin
      @(posedge csr_aclk);
      address_done |= csr_awvalid && csr_awready === 1'b1;
      data_done    |= csr_wvalid && csr_wready === 1'b1;
      #DRIVE_PS;
      if (address_done) csr_awvalid = 1'b0;
      if (data_done)    csr_wvalid  = 1'b0;
    end
    do @(posedge csr_aclk); while (csr_bvalid !== 1'b1);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge csr_aclk);
    #DRIVE_PS;
    csr_arvalid = 1'b1;
    csr_araddr  = address;
    do @(posedge csr_aclk); while (csr_arready !== 1'b1);
    #DRIVE_PS;
    csr_arvalid = 1'b0;
    while (csr_rvalid !== 1'b1) @(posedge csr_aclk);
    data = csr_rdata;
  endtask

  // ---------------------------------------------------------------------------
  // Link sender
  // ---------------------------------------------------------------------------

  // The sender zeroes its credits while lrx_ready is low, as the link layer does
  int credits = 0;
  int to_send = 0;
  int sent = 0;

  always @(posedge clk_link) begin
    int available;
    available = (lrx_ready === 1'b1) ? credits + (lrx_credit === 1'b1) : 0;
    #DRIVE_PS;
    lrx_valid = 1'b0;
    lrx_sop   = 1'b0;
    lrx_eop   = 1'b0;
    if (sent < to_send && available > 0) begin
      lrx_valid    = 1'b1;
      lrx_sop      = (sent == 0);
      lrx_eop      = (sent == 7);
      lrx_chunk_id = CHUNK;
      lrx_rank     = 6'd0;
      lrx_slot     = 2'd0;
      lrx_data     = {16{16'h3F80 + 16'(sent)}};
      sent++;
      available--;
    end
    credits = available;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] status;

  initial begin
    // Both resets at their minimum lengths, with every register starting
    // unknown. The resets start unknown and fall before the first clock edge,
    // because a reset that starts at 0 gives no falling edge and every
    // asynchronous clear would wait for its first clock edge.
    #DRIVE_PS;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    fork
      begin
        repeat (LINK_RESET) @(posedge clk_link);
        #DRIVE_PS rst_link_n = 1'b1;
      end
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        #DRIVE_PS rst_core_n = 1'b1;
      end
    join
    checking = 1'b1;

    // The divider is cleared in the cycle after the core reset leaves its
    // synchronizer, so csr_aclk is known from the fourth core edge on.
    repeat (4) @(posedge clk_core);
    aclk_checking = 1'b1;

    // One context of one packet, which drains eight beats and a completion
    wait (lrx_ready === 1'b1);
    csr_write(12'h010, {8'd0, CHUNK});
    csr_write(12'h014, 32'h0000_0101);
    csr_write(12'h018, {22'd0, 2'd1, 4'd0, CONTEXT});
    csr_read(12'h01C, status);
    if (status[8] !== 1'b1 || status[2:0] !== 3'd0) begin
      errors++;
      $display("ERROR %0t ps: COMMAND_STATUS reads %h after the arm", $time, status);
    end
    to_send = 8;

    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (beats != 8 || completions != 1) begin
      errors++;
      $display("ERROR: %0d egress beats and %0d completions, expected 8 and 1", beats, completions);
    end
    if (power_on_link || release_edges != RELEASE_EDGES) begin
      errors++;
      $display("ERROR: the power-on link reset check ended after %0d of %0d edges past the release",
               release_edges, RELEASE_EDGES);
    end
    $display("RESET_X lrx_ready checked at %0d clk_link edges of the power-on link reset, %0d after the release",
             power_on_edges, release_edges);
    $display("RESET_X %0d core cycles checked, %0d egress beats, %0d completions, %0d errors",
             checked, beats, completions, errors);
    $display("RESET_X %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #((CORE_RESET + CHECK_CYCLES + 2000) * 2 * CORE_HALF_PS);
    $display("ERROR %0t ps: watchdog", $time);
    $display("RESET_X FAIL");
    $finish;
  end

endmodule
