// ============================================================================
// cb_fp32_to_fp16.sv
// FP32 to FP16 conversion of one colour channel
// ============================================================================

module cb_fp32_to_fp16 (
  input  logic [31:0] value,
  input  logic        clamp,
  output logic [15:0] result
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_nan;
  logic        is_inf;
  logic        is_zero;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign is_nan   = (exponent == 8'hFF) && (fraction != '0);
  assign is_inf   = (exponent == 8'hFF) && (fraction == '0);
  assign is_zero  = (exponent == 8'h00);

  // Round the significand to 11 bits
  logic [10:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [11:0] rounded;
  logic [8:0]  biased;

  assign kept     = {1'b1, fraction[22:13]};
  assign guard    = fraction[12];
  assign sticky   = |fraction[11:0];
  assign round_up = guard && (sticky || kept[0]);
  assign rounded  = {1'b0, kept} + {11'd0, round_up};

  // FP16 biased exponent plus 112, after the rounding carry
  assign biased = {1'b0, exponent} + {8'd0, rounded[11]};

  logic        overflow;
  logic        underflow;
  logic [15:0] rounded_half;

  assign overflow     = biased > 9'd142;
  assign underflow    = biased < 9'd113;
  assign rounded_half = {sign, 5'(biased - 9'd112), rounded[11] ? rounded[10:1] : rounded[9:0]};

  // Special values and the unit clamp
  // The clamp sends NaN, negatives and FP32 denormals to +0 and everything
  // from 1.0 up to 1.0, so only the rounding of (0, 1) is shared with the
  // unclamped path.
  always_comb begin
    if (clamp) begin
      if (is_nan || sign || is_zero) begin
        result = 16'h0000;
      end else if (exponent >= 8'd127) begin
        result = 16'h3C00;
      end else if (underflow) begin
        result = 16'h0000;
      end else begin
        result = rounded_half;
      end
    end else begin
      if (is_nan) begin
        result = 16'h7E00;
      end else if (is_inf || overflow) begin
        result = {sign, 15'h7C00};
      end else if (is_zero || underflow) begin
        result = {sign, 15'h0000};
      end else begin
        result = rounded_half;
      end
    end
  end

endmodule
