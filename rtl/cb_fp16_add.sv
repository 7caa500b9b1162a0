// ============================================================================
// cb_fp16_add.sv
// FP16 adder, two pipeline stages
// ============================================================================

module cb_fp16_add (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        bypass,
  input  logic [15:0] bypass_value,
  output logic [15:0] sum
);

  // --------------------------------------------------------------------------
  // Operand classes
  // --------------------------------------------------------------------------
  logic a_max_exp;
  logic b_max_exp;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_max_exp = (a[14:10] == 5'd31);
  assign b_max_exp = (b[14:10] == 5'd31);
  assign a_nan     = a_max_exp && (a[9:0] != 10'd0);
  assign b_nan     = b_max_exp && (b[9:0] != 10'd0);
  assign a_inf     = a_max_exp && (a[9:0] == 10'd0);
  assign b_inf     = b_max_exp && (b[9:0] == 10'd0);

  // Denormal inputs become zero of their own sign
  logic [14:0] a_mag;
  logic [14:0] b_mag;

  assign a_mag = (a[14:10] == 5'd0) ? 15'd0 : a[14:0];
  assign b_mag = (b[14:10] == 5'd0) ? 15'd0 : b[14:0];

  // --------------------------------------------------------------------------
  // Order and align
  // --------------------------------------------------------------------------
  logic        swap;
  logic [14:0] big_mag;
  logic [14:0] small_mag;
  logic        big_sign;
  logic        small_sign;
  logic [10:0] big_mant;
  logic [10:0] small_mant;
  logic [4:0]  distance;
  logic [35:0] shifted;

  always_comb begin
    swap       = (b_mag > a_mag);
    big_mag    = swap ? b_mag : a_mag;
    small_mag  = swap ? a_mag : b_mag;
    big_sign   = swap ? b[15] : a[15];
    small_sign = swap ? a[15] : b[15];
    big_mant   = (big_mag[14:10] == 5'd0) ? 11'd0 : {1'b1, big_mag[9:0]};
    small_mant = (small_mag[14:10] == 5'd0) ? 11'd0 : {1'b1, small_mag[9:0]};
    distance   = big_mag[14:10] - small_mag[14:10];
    if (distance > 5'd24) begin
      distance = 5'd24;
    end
    shifted = {small_mant, 25'd0} >> distance;
  end

  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        inf_sign;
    logic        sign;
    logic        subtract;
    logic [4:0]  exp;
    logic [13:0] big_ext;
    logic [13:0] small_ext;
  } aligned_t;

  aligned_t aligned;

  always_comb begin
    aligned.nan       = a_nan || b_nan || (a_inf && b_inf && (a[15] != b[15]));
    aligned.inf       = a_inf || b_inf;
    aligned.inf_sign  = a_inf ? a[15] : b[15];
    aligned.sign      = big_sign;
    aligned.subtract  = (big_sign != small_sign);
    aligned.exp       = big_mag[14:10];
    aligned.big_ext   = {big_mant, 3'b000};
    aligned.small_ext = {shifted[35:23], |shifted[22:0]};
  end

  // --------------------------------------------------------------------------
  // Add
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        nan;
    logic        inf;
    logic        inf_sign;
    logic        sign;
    logic        subtract;
    logic [4:0]  exp;
    logic [14:0] raw;
  } summed_t;

  summed_t summed_d;
  summed_t summed;

  always_comb begin
    summed_d.nan      = aligned.nan;
    summed_d.inf      = aligned.inf;
    summed_d.inf_sign = aligned.inf_sign;
    summed_d.sign     = aligned.sign;
    summed_d.subtract = aligned.subtract;
    summed_d.exp      = aligned.exp;
    summed_d.raw      = aligned.subtract ? 15'(aligned.big_ext) - 15'(aligned.small_ext)
                                         : 15'(aligned.big_ext) + 15'(aligned.small_ext);
  end

  // --------------------------------------------------------------------------
  // Normalize and round
  // --------------------------------------------------------------------------
  logic [3:0]        lead;
  logic [12:0]       norm;
  logic [9:0]        fraction;
  logic              guard;
  logic              sticky;
  logic signed [6:0] exp_norm;
  logic [10:0]       rounded;
  logic signed [6:0] exp_final;
  logic [15:0]       result;

  always_comb begin
    lead = 4'd13;
    for (int i = 0; i <= 13; i++) begin
      if (summed.raw[i]) begin
        lead = 4'(13 - i);
      end
    end
    norm = 13'(summed.raw[13:0] << lead);
    if (summed.raw[14]) begin
      fraction = summed.raw[13:4];
      guard    = summed.raw[3];
      sticky   = |summed.raw[2:0];
      exp_norm = $signed({2'b00, summed.exp}) + 7'sd1;
    end else begin
      fraction = norm[12:3];
      guard    = norm[2];
      sticky   = |norm[1:0];
      exp_norm = $signed({2'b00, summed.exp}) - $signed({3'b000, lead});
    end

    rounded   = {1'b0, fraction} + 11'(guard && (sticky || fraction[0]));
    exp_final = rounded[10] ? exp_norm + 7'sd1 : exp_norm;

    if (summed.nan) begin
      result = 16'h7E00;
    end else if (summed.inf) begin
      result = {summed.inf_sign, 15'h7C00};
    end else if (summed.raw == 15'd0) begin
      // Exact cancellation gives +0, two zeros of one sign keep it
      result = {summed.sign && !summed.subtract, 15'h0000};
    end else if (exp_final >= 7'sd31) begin
      result = {summed.sign, 15'h7C00};
    end else if (exp_final <= 7'sd0) begin
      result = {summed.sign, 15'h0000};
    end else begin
      result = {summed.sign, exp_final[4:0], rounded[9:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage flops
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    summed <= summed_d;
  end

  // The bypass value replaces the sum in the last stage
  always_ff @(posedge clk) begin
    sum <= bypass ? bypass_value : result;
  end

endmodule
