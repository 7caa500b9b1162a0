// ============================================================================
// cb_bank_channel.sv
// Blend of one colour channel, five pipeline stages
// ============================================================================

module cb_bank_channel
  import cb_pkg::*;
#(
  parameter bit ALPHA = 1'b0
) (
  input  logic        clk,
  input  logic        blend_en,
  input  logic [4:0]  src_code,
  input  logic [4:0]  dst_code,
  input  logic [2:0]  operation,
  input  logic [15:0] source,
  input  logic [15:0] dest,
  input  logic [15:0] source_alpha,
  input  logic [15:0] dest_alpha,
  input  logic [15:0] constant,
  input  logic [15:0] src_argument,
  input  logic [15:0] dst_argument,
  output logic [15:0] result
);

  localparam logic [15:0] FP_ONE      = 16'h3C00;
  localparam logic [15:0] FP_NEG_ZERO = 16'h8000;
  localparam logic [15:0] FP_NAN      = 16'h7E00;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic is_nan(input logic [14:0] h);
    is_nan = (h[14:10] == 5'd31) && (h[9:0] != 10'd0);
  endfunction

  // Order of sign and magnitude, with -0 below +0
  function automatic logic not_above(input logic [15:0] x, input logic [15:0] y);
    logic [15:0] x_key;
    logic [15:0] y_key;
    x_key = x[15] ? {1'b0, ~x[14:0]} : {1'b1, x[14:0]};
    y_key = y[15] ? {1'b0, ~y[14:0]} : {1'b1, y[14:0]};
    not_above = (x_key <= y_key);
  endfunction

  function automatic logic [15:0] flush(input logic [15:0] h);
    flush = (h[14:10] == 5'd0) ? {h[15], 15'd0} : h;
  endfunction

  // One minus x. The constant operand needs no magnitude compare, and only an
  // x within a factor of two of one can cancel, which is exact, so the far
  // path normalizes by one place at most and the near path never rounds.
  function automatic logic [15:0] one_minus(input logic [15:0] x);
    logic [4:0]  e;
    logic [9:0]  m;
    logic        subtract;
    logic        above;
    logic [4:0]  larger_exp;
    logic [10:0] larger;
    logic [10:0] smaller;
    logic [3:0]  distance;
    logic [35:0] shifted;
    logic [13:0] larger_ext;
    logic [13:0] smaller_ext;
    logic [14:0] raw;
    logic [9:0]  fraction;
    logic        guard;
    logic        sticky;
    logic [5:0]  exp_norm;
    logic [10:0] rounded;
    logic [5:0]  exp_final;
    logic [15:0] far;
    logic [11:0] difference;
    logic [3:0]  lead;
    logic [9:0]  normalized;
    logic [15:0] near;

    e        = x[14:10];
    m        = x[9:0];
    subtract = !x[15];
    above    = (e >= 5'd15);

    // Far path
    larger_exp  = above ? e : 5'd15;
    larger      = above ? {1'b1, m} : 11'h400;
    smaller     = above ? 11'h400 : {1'b1, m};
    distance    = above ? 4'(e - 5'd15) : 4'(5'd15 - e);
    shifted     = {smaller, 25'd0} >> distance;
    larger_ext  = {larger, 3'b000};
    smaller_ext = {shifted[35:23], |shifted[22:0]};
    raw         = subtract ? 15'(larger_ext) - 15'(smaller_ext)
                           : 15'(larger_ext) + 15'(smaller_ext);
    if (raw[14]) begin
      fraction = raw[13:4];
      guard    = raw[3];
      sticky   = |raw[2:0];
      exp_norm = {1'b0, larger_exp} + 6'd1;
    end else if (raw[13]) begin
      fraction = raw[12:3];
      guard    = raw[2];
      sticky   = |raw[1:0];
      exp_norm = {1'b0, larger_exp};
    end else begin
      fraction = raw[11:2];
      guard    = raw[1];
      sticky   = raw[0];
      exp_norm = {1'b0, larger_exp} - 6'd1;
    end
    rounded   = {1'b0, fraction} + 11'(guard && (sticky || fraction[0]));
    exp_final = rounded[10] ? exp_norm + 6'd1 : exp_norm;
    if (exp_final >= 6'd31) begin
      far = {subtract, 15'h7C00};
    end else begin
      far = {subtract && above, exp_final[4:0], rounded[9:0]};
    end

    // Near path, x from 0.5 up to 2
    difference = (e == 5'd15) ? {1'b0, m, 1'b0} : 12'd2048 - {1'b0, 1'b1, m};
    lead       = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (difference[i]) begin
        lead = 4'(i);
      end
    end
    normalized = 10'(difference << (4'd10 - lead));
    if (difference == 12'd0) begin
      near = 16'h0000;
    end else begin
      near = {e == 5'd15, 5'(lead + 4'd4), normalized};
    end

    if (e == 5'd31) begin
      one_minus = (m != 10'd0) ? FP_NAN : {subtract, 15'h7C00};
    end else if (e == 5'd0) begin
      one_minus = FP_ONE;
    end else if (subtract && (e == 5'd15 || e == 5'd14)) begin
      one_minus = near;
    end else begin
      one_minus = far;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Factor selection
  // --------------------------------------------------------------------------
  // Factors that need no one-minus are chosen here, a stage ahead. Each
  // kind of factor is stored as zero where it is not the one chosen.
  function automatic logic [15:0] plain_factor(input logic [4:0] code);
    case (code)
      BF_ONE:           plain_factor = FP_ONE;
      BF_SRC_COLOR:     plain_factor = source;
      BF_SRC_ALPHA:     plain_factor = source_alpha;
      BF_DEST_ALPHA:    plain_factor = dest_alpha;
      BF_DEST_COLOR:    plain_factor = dest;
      BF_BLEND_FACTOR:  plain_factor = constant;
      BF_SRC_ALPHA_SAT: plain_factor = ALPHA ? FP_ONE : 16'h0000;
      default:          plain_factor = 16'h0000;
    endcase
  endfunction

  function automatic logic is_inverse(input logic [4:0] code);
    is_inverse = (code == BF_INV_SRC_COLOR) || (code == BF_INV_SRC_ALPHA)
              || (code == BF_INV_DEST_ALPHA) || (code == BF_INV_DEST_COLOR)
              || (code == BF_INV_BLEND_FACTOR);
  endfunction

  // Unblended pixels pass the source through as source * 1 + (-0), and MIN
  // and MAX take both colours with a factor of one
  logic factored;

  assign factored = blend_en && operation != BOP_MIN && operation != BOP_MAX;

  function automatic logic pick_inverse(input logic [4:0] code);
    pick_inverse = factored && is_inverse(code);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: one minus the factor argument, and the saturated alpha
  // --------------------------------------------------------------------------
  function automatic logic [15:0] saturate(input logic [15:0] alpha, input logic [15:0] inverse);
    if (is_nan(alpha[14:0]) || is_nan(inverse[14:0])) begin
      saturate = FP_NAN;
    end else if (not_above(flush(alpha), inverse)) begin
      saturate = flush(alpha);
    end else begin
      saturate = inverse;
    end
  endfunction

  logic [15:0] src_inverse_d;
  logic [15:0] dst_inverse_d;
  logic [15:0] src_inverse;
  logic [15:0] dst_inverse;
  logic [15:0] src_saturate;
  logic [15:0] dst_saturate;

  assign src_inverse_d = one_minus(src_argument);
  assign dst_inverse_d = one_minus(dst_argument);

  always_ff @(posedge clk) begin
    src_inverse  <= src_inverse_d & {16{pick_inverse(src_code)}};
    dst_inverse  <= dst_inverse_d & {16{pick_inverse(dst_code)}};
    src_saturate <= saturate(source_alpha, src_inverse_d);
    dst_saturate <= saturate(source_alpha, dst_inverse_d);
  end

  logic [15:0] source_q;
  logic [15:0] dst_operand;
  logic [15:0] src_plain;
  logic [15:0] dst_plain;
  logic        src_pick;
  logic        dst_pick;
  logic [2:0]  operation_q [3];
  logic        blend_en_q [3];

  always_ff @(posedge clk) begin
    source_q    <= source;
    dst_operand <= blend_en ? dest : FP_NEG_ZERO;
    src_plain   <= factored ? plain_factor(src_code) : FP_ONE;
    dst_plain   <= factored ? plain_factor(dst_code) : FP_ONE;
    src_pick    <= factored && !ALPHA && src_code == BF_SRC_ALPHA_SAT;
    dst_pick    <= factored && !ALPHA && dst_code == BF_SRC_ALPHA_SAT;
    operation_q[0] <= operation;
    blend_en_q[0]  <= blend_en;
    for (int i = 1; i < 3; i++) begin
      operation_q[i] <= operation_q[i-1];
      blend_en_q[i]  <= blend_en_q[i-1];
    end
  end

  logic [15:0] src_factor;
  logic [15:0] dst_factor;

  always_comb begin
    src_factor = src_plain | src_inverse | (src_saturate & {16{src_pick}});
    dst_factor = dst_plain | dst_inverse | (dst_saturate & {16{dst_pick}});
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: products
  // --------------------------------------------------------------------------
  logic [15:0] src_term;
  logic [15:0] dst_term;

  // The factor, which settles last, goes in as the multiplicand, so that
  // the recoded digits come from flops
  cb_fp16_mul u_src_term (
    .clk     (clk),
    .a       (src_factor),
    .b       (source_q),
    .product (src_term)
  );

  cb_fp16_mul u_dst_term (
    .clk     (clk),
    .a       (dst_factor),
    .b       (dst_operand),
    .product (dst_term)
  );

  // --------------------------------------------------------------------------
  // Stages 4 and 5: combine
  // --------------------------------------------------------------------------
  logic [15:0] add_left;
  logic [15:0] add_right;
  logic        min_max;
  logic [15:0] min_max_value;

  always_comb begin
    add_left  = src_term;
    add_right = dst_term;
    if (blend_en_q[2] && operation_q[2] == BOP_SUBTRACT) begin
      add_right = dst_term ^ 16'h8000;
    end else if (blend_en_q[2] && operation_q[2] == BOP_REV_SUBTRACT) begin
      add_left = src_term ^ 16'h8000;
    end
  end

  cb_fp16_add u_combine (
    .clk          (clk),
    .a            (add_left),
    .b            (add_right),
    .bypass       (min_max),
    .bypass_value (min_max_value),
    .sum          (result)
  );

  always_ff @(posedge clk) begin
    min_max <= blend_en_q[2] && (operation_q[2] == BOP_MIN || operation_q[2] == BOP_MAX);
    if (is_nan(src_term[14:0]) || is_nan(dst_term[14:0])) begin
      min_max_value <= FP_NAN;
    end else if ((operation_q[2] == BOP_MIN) == not_above(src_term, dst_term)) begin
      min_max_value <= src_term;
    end else begin
      min_max_value <= dst_term;
    end
  end

endmodule
