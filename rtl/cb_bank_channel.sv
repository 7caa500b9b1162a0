// ============================================================================
// cb_bank_channel.sv
// Blend of one colour channel, six pipeline stages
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
  output logic [15:0] result
);

  localparam logic [15:0] FP_ONE      = 16'h3C00;
  localparam logic [15:0] FP_NEG_ZERO = 16'h8000;
  localparam logic [15:0] FP_NAN      = 16'h7E00;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [15:0] argument(input logic [4:0] code);
    case (code)
      BF_INV_SRC_ALPHA:                    argument = source_alpha;
      BF_INV_DEST_ALPHA, BF_SRC_ALPHA_SAT: argument = dest_alpha;
      BF_INV_DEST_COLOR:                   argument = dest;
      BF_INV_BLEND_FACTOR:                 argument = constant;
      default:                             argument = source;
    endcase
  endfunction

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

  // --------------------------------------------------------------------------
  // Stage 1: one minus the factor argument
  // --------------------------------------------------------------------------
  logic [15:0] src_inverse;
  logic [15:0] dst_inverse;

  cb_fp16_add #(
    .STAGES (1)
  ) u_src_inverse (
    .clk          (clk),
    .a            (FP_ONE),
    .b            (argument(src_code) ^ 16'h8000),
    .bypass       (1'b0),
    .bypass_value (16'h0000),
    .sum          (src_inverse)
  );

  cb_fp16_add #(
    .STAGES (1)
  ) u_dst_inverse (
    .clk          (clk),
    .a            (FP_ONE),
    .b            (argument(dst_code) ^ 16'h8000),
    .bypass       (1'b0),
    .bypass_value (16'h0000),
    .sum          (dst_inverse)
  );

  logic [15:0] source_q;
  logic [15:0] dest_q;
  logic [15:0] source_alpha_q;
  logic [15:0] dest_alpha_q;
  logic [15:0] constant_q;
  logic [4:0]  src_code_q;
  logic [4:0]  dst_code_q;
  logic [2:0]  operation_q [3];
  logic        blend_en_q [3];

  always_ff @(posedge clk) begin
    source_q       <= source;
    dest_q         <= dest;
    source_alpha_q <= source_alpha;
    dest_alpha_q   <= dest_alpha;
    constant_q     <= constant;
    src_code_q     <= src_code;
    dst_code_q     <= dst_code;
    operation_q[0] <= operation;
    blend_en_q[0]  <= blend_en;
    for (int i = 1; i < 3; i++) begin
      operation_q[i] <= operation_q[i-1];
      blend_en_q[i]  <= blend_en_q[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Factor selection
  // --------------------------------------------------------------------------
  function automatic logic [15:0] factor(input logic [4:0] code, input logic [15:0] inverse);
    logic [15:0] saturate;
    if (is_nan(source_alpha_q[14:0]) || is_nan(inverse[14:0])) begin
      saturate = FP_NAN;
    end else if (not_above(flush(source_alpha_q), inverse)) begin
      saturate = flush(source_alpha_q);
    end else begin
      saturate = inverse;
    end
    case (code)
      BF_ONE:              factor = FP_ONE;
      BF_SRC_COLOR:        factor = source_q;
      BF_SRC_ALPHA:        factor = source_alpha_q;
      BF_DEST_ALPHA:       factor = dest_alpha_q;
      BF_DEST_COLOR:       factor = dest_q;
      BF_BLEND_FACTOR:     factor = constant_q;
      BF_SRC_ALPHA_SAT:    factor = ALPHA ? FP_ONE : saturate;
      BF_INV_SRC_COLOR,
      BF_INV_SRC_ALPHA,
      BF_INV_DEST_ALPHA,
      BF_INV_DEST_COLOR,
      BF_INV_BLEND_FACTOR: factor = inverse;
      default:             factor = 16'h0000;
    endcase
  endfunction

  logic        select_min_max;
  logic [15:0] src_factor;
  logic [15:0] dst_factor;
  logic [15:0] dst_operand;

  always_comb begin
    select_min_max = blend_en_q[0] && (operation_q[0] == BOP_MIN || operation_q[0] == BOP_MAX);
    src_factor     = factor(src_code_q, src_inverse);
    dst_factor     = factor(dst_code_q, dst_inverse);
    dst_operand    = dest_q;

    // Unblended pixels pass the source through as source * 1 + (-0)
    if (!blend_en_q[0]) begin
      src_factor  = FP_ONE;
      dst_factor  = FP_ONE;
      dst_operand = FP_NEG_ZERO;
    end else if (select_min_max) begin
      src_factor = FP_ONE;
      dst_factor = FP_ONE;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: products
  // --------------------------------------------------------------------------
  logic [15:0] src_term;
  logic [15:0] dst_term;

  cb_fp16_mul u_src_term (
    .clk     (clk),
    .a       (source_q),
    .b       (src_factor),
    .product (src_term)
  );

  cb_fp16_mul u_dst_term (
    .clk     (clk),
    .a       (dst_operand),
    .b       (dst_factor),
    .product (dst_term)
  );

  // --------------------------------------------------------------------------
  // Stages 4 to 6: combine
  // --------------------------------------------------------------------------
  logic [15:0] add_left;
  logic [15:0] add_right;
  logic        min_max_q [2];
  logic [15:0] min_max_value_q [2];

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
    .bypass       (min_max_q[1]),
    .bypass_value (min_max_value_q[1]),
    .sum          (result)
  );

  always_ff @(posedge clk) begin
    min_max_q[0] <= blend_en_q[2] && (operation_q[2] == BOP_MIN || operation_q[2] == BOP_MAX);
    if (is_nan(src_term[14:0]) || is_nan(dst_term[14:0])) begin
      min_max_value_q[0] <= FP_NAN;
    end else if ((operation_q[2] == BOP_MIN) == not_above(src_term, dst_term)) begin
      min_max_value_q[0] <= src_term;
    end else begin
      min_max_value_q[0] <= dst_term;
    end
    min_max_q[1]       <= min_max_q[0];
    min_max_value_q[1] <= min_max_value_q[0];
  end

endmodule
