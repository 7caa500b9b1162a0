// ============================================================================
// cb_fp16_mul.sv
// FP16 multiplier, two pipeline stages
// ============================================================================

module cb_fp16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product
);

  // --------------------------------------------------------------------------
  // Operand classes
  // --------------------------------------------------------------------------
  logic a_zero;
  logic b_zero;
  logic a_max_exp;
  logic b_max_exp;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero    = (a[14:10] == 5'd0);
  assign b_zero    = (b[14:10] == 5'd0);
  assign a_max_exp = (a[14:10] == 5'd31);
  assign b_max_exp = (b[14:10] == 5'd31);
  assign a_nan     = a_max_exp && (a[9:0] != 10'd0);
  assign b_nan     = b_max_exp && (b[9:0] != 10'd0);
  assign a_inf     = a_max_exp && (a[9:0] == 10'd0);
  assign b_inf     = b_max_exp && (b[9:0] == 10'd0);

  // --------------------------------------------------------------------------
  // Stage 1: two partial products
  // --------------------------------------------------------------------------
  logic [10:0] a_mant;
  logic [10:0] b_mant;

  assign a_mant = {1'b1, a[9:0]};
  assign b_mant = {1'b1, b[9:0]};

  logic              s1_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_zero;
  logic signed [7:0] s1_exp;
  logic [16:0]       s1_low;
  logic [15:0]       s1_high;

  always_ff @(posedge clk) begin
    s1_sign <= a[15] ^ b[15];
    s1_nan  <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    s1_inf  <= a_inf || b_inf;
    s1_zero <= a_zero || b_zero;
    s1_exp  <= $signed({3'b000, a[14:10]}) + $signed({3'b000, b[14:10]}) - 8'sd15;
    s1_low  <= a_mant * b_mant[5:0];
    s1_high <= a_mant * b_mant[10:6];
  end

  // --------------------------------------------------------------------------
  // Stage 2: sum, normalize and round
  // --------------------------------------------------------------------------
  logic [21:0]       full;
  logic [9:0]        fraction;
  logic              guard;
  logic              sticky;
  logic signed [7:0] exp_norm;
  logic [10:0]       rounded;
  logic signed [7:0] exp_final;
  logic [15:0]       result;

  always_comb begin
    full = 22'(s1_low) + (22'(s1_high) << 6);

    if (full[21]) begin
      fraction = full[20:11];
      guard    = full[10];
      sticky   = |full[9:0];
      exp_norm = s1_exp + 8'sd1;
    end else begin
      fraction = full[19:10];
      guard    = full[9];
      sticky   = |full[8:0];
      exp_norm = s1_exp;
    end

    rounded   = {1'b0, fraction} + 11'(guard && (sticky || fraction[0]));
    exp_final = rounded[10] ? exp_norm + 8'sd1 : exp_norm;

    if (s1_nan) begin
      result = 16'h7E00;
    end else if (s1_inf) begin
      result = {s1_sign, 15'h7C00};
    end else if (s1_zero) begin
      result = {s1_sign, 15'h0000};
    end else if (exp_final >= 8'sd31) begin
      result = {s1_sign, 15'h7C00};
    end else if (exp_final <= 8'sd0) begin
      result = {s1_sign, 15'h0000};
    end else begin
      result = {s1_sign, exp_final[4:0], rounded[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
