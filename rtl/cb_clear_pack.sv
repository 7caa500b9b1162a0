// ============================================================================
// cb_clear_pack.sv
// Clear colour channel pack to UNORM8 or sRGB
// ============================================================================

module cb_clear_pack (
  input  logic        clk,
  input  logic [15:0] channel,
  input  logic        srgb,
  output logic [7:0]  packed_value
);

  `include "cb_srgb_tables.svh"

  // --------------------------------------------------------------------------
  // Clamp to [0, 1]
  // --------------------------------------------------------------------------
  // FP16 denormals count as zero, as in every other FP16 operation.
  logic        is_nan;
  logic        is_zero;
  logic        at_least_one;
  logic [15:0] clamped;
  logic [15:0] clamped_q;
  logic        srgb_q;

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

  always_ff @(posedge clk) begin
    clamped_q <= clamped;
    srgb_q    <= srgb;
  end

  // --------------------------------------------------------------------------
  // Encode and align
  // --------------------------------------------------------------------------
  // The sRGB table takes a clock of its own. The product m * 255 is aligned
  // so that bit 24 is the unit, which is exact for every exponent that can
  // round to a nonzero code.
  logic [10:0] significand;
  logic [18:0] scaled;
  logic [4:0]  exponent;
  logic [31:0] aligned;
  logic [7:0]  encoded_q;
  logic        select_srgb_q;
  logic [8:0]  aligned_q;
  logic        sticky_q;
  logic        saturated_q;
  logic        tiny_q;

  assign exponent    = clamped_q[14:10];
  assign significand = {1'b1, clamped_q[9:0]};
  assign scaled      = {significand, 8'd0} - {8'd0, significand};
  assign aligned     = {scaled, 13'd0} >> (5'd14 - exponent);

  always_ff @(posedge clk) begin
    encoded_q     <= srgb_encode(clamped_q);
    select_srgb_q <= srgb_q;
    aligned_q     <= aligned[31:23];
    sticky_q      <= aligned[22:0] != '0;
    saturated_q   <= clamped_q == 16'h3C00;
    tiny_q        <= exponent < 5'd6;
  end

  // --------------------------------------------------------------------------
  // UNORM8 rounding, half to even, and the result
  // --------------------------------------------------------------------------
  logic       round_up;
  logic [7:0] unorm;

  assign round_up = aligned_q[0] && (sticky_q || aligned_q[1]);

  always_comb begin
    if (saturated_q) begin
      unorm = 8'd255;
    end else if (tiny_q) begin
      unorm = 8'd0;
    end else begin
      unorm = aligned_q[8:1] + {7'd0, round_up};
    end
  end

  always_ff @(posedge clk) begin
    packed_value <= select_srgb_q ? encoded_q : unorm;
  end

endmodule
