// ============================================================================
// cb_clear_pack.sv
// Clear colour channel pack to UNORM8 or sRGB
// ============================================================================

module cb_clear_pack (
  input  logic [15:0] channel,
  input  logic        srgb,
  output logic [7:0]  packed_value
);

  `include "cb_srgb_tables.svh"

  // Clamp to [0, 1]
  // FP16 denormals count as zero, as in every other FP16 operation.
  logic        is_nan;
  logic        is_zero;
  logic        at_least_one;
  logic [15:0] clamped;

  assign is_nan       = (channel[14:10] == 5'h1F) && (channel[9:0] != '0);
  assign is_zero      = (channel[14:10] == 5'h00);
  assign at_least_one = channel[14:0] >= 15'h3C00;

  always_comb begin
    if (is_nan || channel[15] || is_zero) begin
      clamped = 16'h0000;
    end else if (at_least_one) begin
      clamped = 16'h3C00;
    end else begin
      clamped = channel;
    end
  end

  // UNORM8 with round half to even
  // The product m * 255 is aligned so that bit 24 is the unit, which is
  // exact for every exponent that can round to a nonzero code.
  logic [10:0] significand;
  logic [18:0] scaled;
  logic [4:0]  exponent;
  logic [31:0] aligned;
  logic        round_up;
  logic [7:0]  unorm;

  assign exponent    = clamped[14:10];
  assign significand = {1'b1, clamped[9:0]};
  assign scaled      = {significand, 8'd0} - {8'd0, significand};
  assign aligned     = {scaled, 13'd0} >> (5'd14 - exponent);
  assign round_up    = aligned[23] && ((aligned[22:0] != '0) || aligned[24]);

  always_comb begin
    if (clamped == 16'h3C00) begin
      unorm = 8'd255;
    end else if (exponent < 5'd6) begin
      unorm = 8'd0;
    end else begin
      unorm = aligned[31:24] + {7'd0, round_up};
    end
  end

  assign packed_value = srgb ? srgb_encode(clamped) : unorm;

endmodule
