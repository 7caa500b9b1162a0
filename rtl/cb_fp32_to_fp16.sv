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
  logic        is_max_exponent;
  logic        is_zero;

  assign sign            = value[31];
  assign exponent        = value[30:23];
  assign fraction        = value[22:0];
  assign is_max_exponent = exponent == 8'hFF;
  assign is_nan          = is_max_exponent && (fraction != '0);
  assign is_zero         = exponent == 8'h00;

  // Round to 10 fraction bits
  // The carry out of the fraction runs into the exponent field, which is
  // the renormalization. Rebiasing by -112 only flips bit 4 of the low
  // exponent bits once the range is known.
  logic        round_up;
  logic [17:0] rounded;
  logic [7:0]  rounded_exponent;
  logic        overflow;
  logic        underflow;
  logic [14:0] magnitude;

  assign round_up         = fraction[12] && (fraction[11:0] != '0 || fraction[13]);
  assign rounded          = {exponent, fraction[22:13]} + 18'(round_up);
  assign rounded_exponent = rounded[17:10];
  assign overflow         = rounded_exponent > 8'd142;
  assign underflow        = rounded_exponent < 8'd113;
  assign magnitude        = {~rounded[14], rounded[13:0]};

  // Special values and the unit clamp
  // The clamp sends NaN, negatives and FP32 denormals to +0 and everything
  // from 1.0 up to 1.0, so only the rounding of (0, 1) is shared with the
  // unclamped path.
  logic one;
  logic nan_out;
  logic infinite;
  logic zero;

  assign one      = clamp && !sign && !is_zero && !is_nan && exponent >= 8'd127;
  assign nan_out  = !clamp && is_nan;
  assign infinite = !clamp && !is_nan && (is_max_exponent || overflow);
  assign zero     = is_zero || underflow || (clamp && (is_nan || sign));

  always_comb begin
    if (nan_out) begin
      result = 16'h7E00;
    end else if (one) begin
      result = 16'h3C00;
    end else if (infinite) begin
      result = {sign, 15'h7C00};
    end else if (zero) begin
      result = {sign && !clamp, 15'h0000};
    end else begin
      result = {sign && !clamp, magnitude};
    end
  end

endmodule
