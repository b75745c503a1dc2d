// -----------------------------------------------------------------------------
// rct_csr.sv : AXI4-Lite register slave and command master
// -----------------------------------------------------------------------------

module rct_csr
  import rct_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk_csr,
  input  logic                csr_rst_n,
  output logic                csr_flush,

  // AXI4-Lite
  input  logic                csr_awvalid,
  output logic                csr_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                csr_wvalid,
  output logic                csr_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                csr_bvalid,
  input  logic                csr_bready,
  output logic [1:0]          csr_bresp,
  input  logic                csr_arvalid,
  output logic                csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                csr_rvalid,
  input  logic                csr_rready,
  output logic [31:0]         csr_rdata,
  output logic [1:0]          csr_rresp,

  // Command port
  output logic                cmd_req,
  output logic [2:0]          cmd_op,
  output logic [CTX_W-1:0]    cmd_ctx,
  output logic [CHUNK_W-1:0]  cmd_chunk,
  output logic [6:0]          cmd_n,
  output logic [2:0]          cmd_p,
  output logic [6:0]          cmd_addr,
  input  logic                cmd_ack,
  input  logic [2:0]          cmd_result,
  input  logic [31:0]         cmd_rdata
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = 32'h5243_5401;
  localparam logic [31:0] CONFIG_VALUE = {8'(CONTEXTS), 8'(EGR_DEPTH), 8'(EBUF_DEPTH), 8'(LANES)};

  // Word indices (byte offset / 4)
  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CONFIG     = 10'd1;
  localparam logic [9:0] WORD_ARM_CHUNK  = 10'd4;
  localparam logic [9:0] WORD_ARM_SIZE   = 10'd5;
  localparam logic [9:0] WORD_COMMAND    = 10'd6;
  localparam logic [9:0] WORD_STATUS     = 10'd7;
  localparam logic [9:0] WORD_COUNT_LO   = 10'd8;
  localparam logic [9:0] WORD_COUNT_HI   = 10'd14;
  localparam logic [9:0] WORD_CTX_LO     = 10'd64;
  localparam logic [9:0] WORD_CTX_HI     = 10'd95;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ACK,
    ENGINE_RELEASE
  } engine_state_t;

  // ---------------------------------------------------------------------------
  // Channel acceptance
  // ---------------------------------------------------------------------------

  logic                running;
  logic                aw_held;
  logic                w_held;
  logic                ar_held;
  logic [9:0]          write_word;
  logic [CHUNK_W-1:0]  write_data;
  logic [9:0]          read_word;

  always_ff @(posedge clk_csr or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      running   <= 1'b0;
      csr_flush <= 1'b1;
    end else begin
      running   <= 1'b1;
      csr_flush <= 1'b0;
    end
  end

  // One write and one read at a time: each channel stays closed until its
  // response has been taken.
  assign csr_awready = running & ~aw_held;
  assign csr_wready  = running & ~w_held;
  assign csr_arready = running & ~ar_held;

  always_ff @(posedge clk_csr or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (csr_awvalid & csr_awready) begin
        aw_held <= 1'b1;
      end else if (csr_bvalid & csr_bready) begin
        aw_held <= 1'b0;
      end

      if (csr_wvalid & csr_wready) begin
        w_held <= 1'b1;
      end else if (csr_bvalid & csr_bready) begin
        w_held <= 1'b0;
      end

      if (csr_arvalid & csr_arready) begin
        ar_held <= 1'b1;
      end else if (csr_rvalid & csr_rready) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_csr) begin
    if (csr_awvalid & csr_awready) begin
      write_word <= csr_awaddr[11:2];
    end
    if (csr_wvalid & csr_wready) begin
      write_data <= csr_wdata[CHUNK_W-1:0];
    end
    if (csr_arvalid & csr_arready) begin
      read_word <= csr_araddr[11:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic        write_local;
  logic        write_command;
  logic        write_counter;
  logic        write_read_only;
  logic        read_local;
  logic        read_core;
  logic [31:0] read_local_data;

  logic [CHUNK_W-1:0] arm_chunk;
  logic [6:0]         arm_n;
  logic [2:0]         arm_p;
  logic [2:0]         status_result;
  logic               status_ran;

  assign write_local     = (write_word == WORD_ARM_CHUNK) | (write_word == WORD_ARM_SIZE);
  assign write_command   = (write_word == WORD_COMMAND);
  assign write_counter   = (write_word >= WORD_COUNT_LO) & (write_word <= WORD_COUNT_HI);
  assign write_read_only = (write_word == WORD_ID)
                         | (write_word == WORD_CONFIG)
                         | (write_word == WORD_STATUS)
                         | ((write_word >= WORD_CTX_LO) & (write_word <= WORD_CTX_HI));

  assign read_core = ((read_word >= WORD_COUNT_LO) & (read_word <= WORD_COUNT_HI))
                   | ((read_word >= WORD_CTX_LO) & (read_word <= WORD_CTX_HI));

  always_comb begin
    read_local      = 1'b1;
    read_local_data = '0;
    case (read_word)
      WORD_ID:        read_local_data = ID_VALUE;
      WORD_CONFIG:    read_local_data = CONFIG_VALUE;
      WORD_ARM_CHUNK: read_local_data = 32'(arm_chunk);
      WORD_ARM_SIZE:  read_local_data = {21'd0, arm_p, 1'b0, arm_n};
      WORD_COMMAND:   read_local_data = '0;
      WORD_STATUS:    read_local_data = {23'd0, status_ran, 5'd0, status_result};
      default:        read_local      = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access engine
  // ---------------------------------------------------------------------------

  engine_state_t engine_state;
  logic          write_waiting;
  logic          write_start;
  logic          read_start;
  logic          command_for_read;
  logic          command_for_status;
  logic [1:0]    command_code;

  // A write whose address or data has arrived holds back any read, so the
  // write runs first when both are pending.
  assign write_waiting = (aw_held | w_held) & ~csr_bvalid;
  assign write_start   = (engine_state == ENGINE_IDLE) & aw_held & w_held & ~csr_bvalid;
  assign read_start    = (engine_state == ENGINE_IDLE) & ar_held & ~csr_rvalid & ~write_waiting;

  // Codes other than arm and abort go to the core as operation 0, which it
  // refuses as a bad operation.
  assign command_code = write_data[9:8];

  always_ff @(posedge clk_csr or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      engine_state       <= ENGINE_IDLE;
      cmd_req            <= 1'b0;
      cmd_op             <= 3'd0;
      cmd_ctx            <= '0;
      cmd_addr           <= '0;
      command_for_read   <= 1'b0;
      command_for_status <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (write_start & write_command) begin
            engine_state       <= ENGINE_ACK;
            cmd_req            <= 1'b1;
            cmd_op             <= (command_code == 2'd3) ? 3'd0 : {1'b0, command_code};
            cmd_ctx            <= write_data[CTX_W-1:0];
            command_for_read   <= 1'b0;
            command_for_status <= 1'b1;
          end else if (write_start & write_counter) begin
            engine_state       <= ENGINE_ACK;
            cmd_req            <= 1'b1;
            cmd_op             <= CMD_CLEAR;
            cmd_addr           <= write_word[6:0];
            command_for_read   <= 1'b0;
            command_for_status <= 1'b0;
          end else if (read_start & read_core) begin
            engine_state       <= ENGINE_ACK;
            cmd_req            <= 1'b1;
            cmd_op             <= CMD_READ;
            cmd_addr           <= read_word[6:0];
            command_for_read   <= 1'b1;
            command_for_status <= 1'b0;
          end
        end
        ENGINE_ACK: begin
          if (cmd_ack) begin
            engine_state <= ENGINE_RELEASE;
            cmd_req      <= 1'b0;
          end
        end
        // ENGINE_RELEASE
        default: begin
          if (!cmd_ack) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign cmd_chunk = arm_chunk;
  assign cmd_n     = arm_n;
  assign cmd_p     = arm_p;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic command_done;

  assign command_done = (engine_state == ENGINE_ACK) & cmd_ack;

  always_ff @(posedge clk_csr or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      arm_chunk <= '0;
      arm_n     <= '0;
      arm_p     <= '0;
    end else if (write_start & (write_word == WORD_ARM_CHUNK)) begin
      arm_chunk <= write_data[CHUNK_W-1:0];
    end else if (write_start & (write_word == WORD_ARM_SIZE)) begin
      arm_n <= write_data[6:0];
      arm_p <= write_data[10:8];
    end
  end

  always_ff @(posedge clk_csr or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      status_result <= '0;
      status_ran    <= 1'b0;
    end else if (command_done & command_for_status) begin
      status_result <= cmd_result;
      status_ran    <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_csr or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      csr_bvalid <= 1'b0;
      csr_bresp  <= RESP_OKAY;
    end else if (csr_bvalid & csr_bready) begin
      csr_bvalid <= 1'b0;
    end else if (command_done & ~command_for_read) begin
      csr_bvalid <= 1'b1;
      csr_bresp  <= RESP_OKAY;
    end else if (write_start & ~write_command & ~write_counter) begin
      csr_bvalid <= 1'b1;
      csr_bresp  <= (write_local | write_read_only) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge clk_csr or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      csr_rvalid <= 1'b0;
      csr_rresp  <= RESP_OKAY;
      csr_rdata  <= '0;
    end else if (csr_rvalid & csr_rready) begin
      csr_rvalid <= 1'b0;
    end else if (command_done & command_for_read) begin
      csr_rvalid <= 1'b1;
      csr_rresp  <= RESP_OKAY;
      csr_rdata  <= cmd_rdata;
    end else if (read_start & ~read_core) begin
      csr_rvalid <= 1'b1;
      csr_rresp  <= read_local ? RESP_OKAY : RESP_SLVERR;
      csr_rdata  <= read_local_data;
    end
  end

endmodule
