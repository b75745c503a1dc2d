// -----------------------------------------------------------------------------
// rct_fadd.sv : pipelined BF16 plus FP32 add lane
// -----------------------------------------------------------------------------

module rct_fadd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_elem,
  input  logic [31:0] in_sum,
  output logic [31:0] out_sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // ---------------------------------------------------------------------------
  // Stage valids and clock gates
  // ---------------------------------------------------------------------------

  logic operand_valid;
  logic align_valid;
  logic add_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      align_valid   <= 1'b0;
      add_valid     <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      align_valid   <= operand_valid;
      add_valid     <= align_valid;
    end
  end

  logic operand_clk;
  logic align_clk;
  logic add_clk;
  logic result_clk;

  rct_icg u_operand_icg (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  rct_icg u_align_icg (
    .clk     (clk),
    .en      (operand_valid),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  rct_icg u_add_icg (
    .clk     (clk),
    .en      (align_valid),
    .test_en (scan_en),
    .gclk    (add_clk)
  );

  rct_icg u_result_icg (
    .clk     (clk),
    .en      (add_valid),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic [15:0] elem_q;
  logic [31:0] sum_q;

  always_ff @(posedge operand_clk) begin
    elem_q <= in_elem;
    sum_q  <= in_sum;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: order the operands and align the smaller one
  // ---------------------------------------------------------------------------

  // Unpack
  logic       elem_sign;
  logic [7:0] elem_exp;
  logic [6:0] elem_frac;
  logic       sum_sign;
  logic [7:0] sum_exp;
  logic [22:0] sum_frac;

  assign elem_sign = elem_q[15];
  assign elem_exp  = elem_q[14:7];
  assign elem_frac = elem_q[6:0];
  assign sum_sign  = sum_q[31];
  assign sum_exp   = sum_q[30:23];
  assign sum_frac  = sum_q[22:0];

  // Subnormals take exponent 1 and no hidden bit
  logic        elem_normal;
  logic        sum_normal;
  logic [7:0]  elem_exp_eff;
  logic [7:0]  sum_exp_eff;
  logic [7:0]  elem_mant;
  logic [23:0] sum_mant;

  assign elem_normal  = |elem_exp;
  assign sum_normal   = |sum_exp;
  assign elem_exp_eff = {elem_exp[7:1], elem_exp[0] | ~elem_normal};
  assign sum_exp_eff  = {sum_exp[7:1], sum_exp[0] | ~sum_normal};
  assign elem_mant    = {elem_normal, elem_frac};
  assign sum_mant     = {sum_normal, sum_frac};

  // Infinities and NaNs
  logic elem_inf;
  logic elem_nan;
  logic sum_inf;
  logic sum_nan;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign elem_inf     = (&elem_exp) & ~|elem_frac;
  assign elem_nan     = (&elem_exp) & |elem_frac;
  assign sum_inf      = (&sum_exp) & ~|sum_frac;
  assign sum_nan      = (&sum_exp) & |sum_frac;
  assign special_nan  = elem_nan | sum_nan | (elem_inf & sum_inf & (elem_sign ^ sum_sign));
  assign special_inf  = elem_inf | sum_inf;
  assign special_sign = elem_inf ? elem_sign : sum_sign;

  // Magnitude order
  logic [8:0] elem_lead;
  logic [7:0] sum_lead;
  logic       exp_equal;
  logic       elem_mant_ge;
  logic       elem_big;

  assign elem_lead    = {1'b0, elem_exp_eff} - {1'b0, sum_exp_eff};
  assign sum_lead     = sum_exp_eff - elem_exp_eff;
  assign exp_equal    = elem_exp_eff == sum_exp_eff;
  assign elem_mant_ge = (elem_mant > sum_mant[23:16]) | ((elem_mant == sum_mant[23:16]) & ~|sum_mant[15:0]);
  assign elem_big     = exp_equal ? elem_mant_ge : ~elem_lead[8];

  // Both operands are shifted by the other's exponent lead, in parallel, so
  // that the order decision only steers the result and not the shifters.
  // A lead of 27 or more leaves nothing but the sticky bit.
  logic [26:0] sum_ext;
  logic        sum_gone;
  logic [26:0] sum_lost_mask;
  logic        sum_sticky;
  logic [26:0] sum_shifted;
  logic [26:0] sum_aligned;

  assign sum_ext       = {sum_mant, 3'b000};
  assign sum_gone      = |elem_lead[7:5];
  assign sum_lost_mask = sum_gone ? '1 : ~({27{1'b1}} << elem_lead[4:0]);
  assign sum_sticky    = |(sum_ext & sum_lost_mask);
  assign sum_shifted   = sum_gone ? '0 : sum_ext >> elem_lead[4:0];
  assign sum_aligned   = {sum_shifted[26:1], sum_shifted[0] | sum_sticky};

  logic [26:0] elem_ext;
  logic        elem_gone;
  logic [26:0] elem_lost_mask;
  logic        elem_sticky;
  logic [26:0] elem_shifted;
  logic [26:0] elem_aligned;

  assign elem_ext       = {elem_mant, 19'd0};
  assign elem_gone      = |sum_lead[7:5];
  assign elem_lost_mask = elem_gone ? '1 : ~({27{1'b1}} << sum_lead[4:0]);
  assign elem_sticky    = |(elem_ext & elem_lost_mask);
  assign elem_shifted   = elem_gone ? '0 : elem_ext >> sum_lead[4:0];
  assign elem_aligned   = {elem_shifted[26:1], elem_shifted[0] | elem_sticky};

  // Select the larger operand; the smaller one is inverted for a subtraction
  logic        subtract;
  logic [23:0] big_mant;
  logic [7:0]  big_exp;
  logic        big_sign;
  logic [26:0] small_aligned;

  assign subtract      = elem_sign ^ sum_sign;
  assign big_mant      = elem_big ? {elem_mant, 16'd0} : sum_mant;
  assign big_exp       = elem_big ? elem_exp_eff : sum_exp_eff;
  assign big_sign      = elem_big ? elem_sign : sum_sign;
  assign small_aligned = elem_big ? sum_aligned : elem_aligned;

  logic [23:0] align_big_mant;
  logic [27:0] align_small;
  logic [7:0]  align_big_exp;
  logic        align_big_sign;
  logic        align_subtract;
  logic        align_nan;
  logic        align_inf;
  logic        align_inf_sign;

  always_ff @(posedge align_clk) begin
    align_big_mant <= big_mant;
    align_small    <= {subtract, small_aligned ^ {27{subtract}}};
    align_big_exp  <= big_exp;
    align_big_sign <= big_sign;
    align_subtract <= subtract;
    align_nan      <= special_nan;
    align_inf      <= special_inf;
    align_inf_sign <= special_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add and count leading zeros
  // ---------------------------------------------------------------------------

  // The extra low bit turns the subtraction's carry-in into a plain add.
  logic [28:0] add_wide;
  logic [27:0] add_sum;

  assign add_wide = {1'b0, align_big_mant, 3'b000, 1'b1} + {align_small, align_subtract};
  assign add_sum  = add_wide[28:1];

  // A marker bit at position 27 - exponent limits the left shift, so that a
  // result below the normal range comes out as a subnormal.
  logic [27:0] lead_marker;
  logic [31:0] lead_input;
  logic [4:0]  lead_zeros;

  assign lead_marker = (align_big_exp < 8'd28) ? (28'h8000000 >> align_big_exp[4:0]) : '0;
  assign lead_input  = {add_sum | lead_marker, 4'b1111};

  // Leading-zero tree
  logic [15:0]      lz_valid1;
  logic [15:0]      lz_count1;
  logic [7:0]       lz_valid2;
  logic [7:0][1:0]  lz_count2;
  logic [3:0]       lz_valid3;
  logic [3:0][2:0]  lz_count3;
  logic [1:0][3:0]  lz_count4;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lz_valid1[i] = lead_input[2*i+1] | lead_input[2*i];
      lz_count1[i] = ~lead_input[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      lz_valid2[i] = lz_valid1[2*i+1] | lz_valid1[2*i];
      lz_count2[i] = lz_valid1[2*i+1] ? {1'b0, lz_count1[2*i+1]} : {1'b1, lz_count1[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      lz_valid3[i] = lz_valid2[2*i+1] | lz_valid2[2*i];
      lz_count3[i] = lz_valid2[2*i+1] ? {1'b0, lz_count2[2*i+1]} : {1'b1, lz_count2[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      lz_count4[i] = lz_valid3[2*i+1] ? {1'b0, lz_count3[2*i+1]} : {1'b1, lz_count3[2*i]};
    end
  end

  // The padding ones make the lower half valid whenever the upper one is not
  assign lead_zeros = (lz_valid3[3] | lz_valid3[2]) ? {1'b0, lz_count4[1]} : {1'b1, lz_count4[0]};

  // An exact zero from a subtraction is +0.0
  logic add_zero;
  logic result_sign;

  assign add_zero    = ~|add_sum;
  assign result_sign = align_big_sign & ~(align_subtract & add_zero);

  logic [27:0] add_sum_q;
  logic [4:0]  add_lead;
  logic [7:0]  add_big_exp;
  logic        add_sign;
  logic        add_nan;
  logic        add_inf;
  logic        add_inf_sign;

  always_ff @(posedge add_clk) begin
    add_sum_q    <= add_sum;
    add_lead     <= lead_zeros;
    add_big_exp  <= align_big_exp;
    add_sign     <= result_sign;
    add_nan      <= align_nan;
    add_inf      <= align_inf;
    add_inf_sign <= align_inf_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalise and round
  // ---------------------------------------------------------------------------

  // Only shifts of 0 to 2 can leave guard or sticky bits, so those go through
  // a short mux into the rounder. Larger shifts follow a cancellation of
  // operands at most one exponent apart, which is exact and skips rounding.
  logic        near_shift0;
  logic        near_shift1;
  logic [27:0] near;
  logic [7:0]  near_exp;
  logic [7:0]  near_field;
  logic        near_up;
  logic [30:0] near_rounded;

  assign near_shift0 = add_lead == 5'd0;
  assign near_shift1 = add_lead == 5'd1;
  assign near        = near_shift0 ? add_sum_q : near_shift1 ? {add_sum_q[26:0], 1'b0} : {add_sum_q[25:0], 2'b00};
  assign near_exp    = near_shift0 ? add_big_exp + 8'd1 : near_shift1 ? add_big_exp : add_big_exp - 8'd1;
  assign near_field  = near[27] ? near_exp : 8'd0;
  assign near_up     = near[3] & (near[4] | |near[2:0]);
  assign near_rounded = {near_field, near[26:4]} + {30'd0, near_up};

  logic [27:0] far;
  logic [7:0]  far_exp;
  logic [7:0]  far_field;
  logic [30:0] far_exact;

  assign far       = add_sum_q << add_lead;
  assign far_exp   = add_big_exp + 8'd1 - {3'b000, add_lead};
  assign far_field = far[27] ? far_exp : 8'd0;
  assign far_exact = {far_field, far[26:4]};

  // Overflow before rounding; rounding up into the top exponent gives
  // infinity by itself.
  logic        overflow;
  logic [30:0] magnitude;
  logic [31:0] result;

  assign overflow  = near_shift0 & (add_big_exp == 8'd254);
  assign magnitude = (add_lead > 5'd2) ? far_exact : near_rounded;

  always_comb begin
    if (add_nan) begin
      result = CANONICAL_NAN;
    end else if (add_inf) begin
      result = {add_inf_sign, 8'hFF, 23'd0};
    end else if (overflow) begin
      result = {add_sign, 8'hFF, 23'd0};
    end else begin
      result = {add_sign, magnitude};
    end
  end

  always_ff @(posedge result_clk) begin
    out_sum <= result;
  end

endmodule
