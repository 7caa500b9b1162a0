// ============================================================================
// cb_fp16_add.sv
// FP16 adder, two pipeline stages
// ============================================================================

module cb_fp16_add (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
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
  // Stage 1: order, align and add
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
  logic [13:0] big_ext;
  logic [13:0] small_ext;
  logic        subtract;
  logic [14:0] raw_sum;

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
    shifted   = {small_mant, 25'd0} >> distance;
    big_ext   = {big_mant, 3'b000};
    small_ext = {shifted[35:23], |shifted[22:0]};
    subtract  = (big_sign != small_sign);
    raw_sum   = subtract ? 15'(big_ext) - 15'(small_ext) : 15'(big_ext) + 15'(small_ext);
  end

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_sign;
  logic        s1_subtract;
  logic [4:0]  s1_exp;
  logic [14:0] s1_sum;

  always_ff @(posedge clk) begin
    s1_nan      <= a_nan || b_nan || (a_inf && b_inf && (a[15] != b[15]));
    s1_inf      <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[15] : b[15];
    s1_sign     <= big_sign;
    s1_subtract <= subtract;
    s1_exp      <= big_mag[14:10];
    s1_sum      <= raw_sum;
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalize and round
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
      if (s1_sum[i]) begin
        lead = 4'(13 - i);
      end
    end

    norm = 13'(s1_sum[13:0] << lead);
    if (s1_sum[14]) begin
      fraction = s1_sum[13:4];
      guard    = s1_sum[3];
      sticky   = |s1_sum[2:0];
      exp_norm = $signed({2'b00, s1_exp}) + 7'sd1;
    end else begin
      fraction = norm[12:3];
      guard    = norm[2];
      sticky   = |norm[1:0];
      exp_norm = $signed({2'b00, s1_exp}) - $signed({3'b000, lead});
    end

    rounded   = {1'b0, fraction} + 11'(guard && (sticky || fraction[0]));
    exp_final = rounded[10] ? exp_norm + 7'sd1 : exp_norm;

    if (s1_nan) begin
      result = 16'h7E00;
    end else if (s1_inf) begin
      result = {s1_inf_sign, 15'h7C00};
    end else if (s1_sum == 15'd0) begin
      // Exact cancellation gives +0, two zeros of one sign keep it
      result = {s1_sign && !s1_subtract, 15'h0000};
    end else if (exp_final >= 7'sd31) begin
      result = {s1_sign, 15'h7C00};
    end else if (exp_final <= 7'sd0) begin
      result = {s1_sign, 15'h0000};
    end else begin
      result = {s1_sign, exp_final[4:0], rounded[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
