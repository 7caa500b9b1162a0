// ============================================================================
// cb_bank_pipe.sv
// Bank data pipe: unpack, blend, pack, write
// ============================================================================

module cb_bank_pipe
  import cb_pkg::*;
#(
  parameter int WAYS   = 4,
  parameter int WAY_W  = 2,
  parameter int LINE_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  target_cfg_t        cfg [CB_TARGETS],
  input  logic [11:0]        now,

  // Issue
  input  logic               issue_valid,
  input  logic               issue_blend,
  input  logic               issue_last,
  input  logic               issue_fresh,
  input  logic [2:0]         issue_target,
  input  logic [7:0]         issue_stamp,
  input  logic [11:0]        issue_time,
  input  logic [WAY_W-1:0]   issue_src_way,
  input  logic               issue_src_half,
  input  logic               issue_written,
  input  logic [WAY_W-1:0]   issue_dst_way,
  input  logic [3:0]         issue_dst_set,
  input  logic [2:0]         issue_dst_word,
  input  logic               issue_dst_half,
  input  logic               issue_wide,
  input  logic               issue_hold_a,
  input  logic [LINE_W-1:0]  issue_line_a,
  input  logic               issue_hold_b,
  input  logic [LINE_W-1:0]  issue_line_b,
  input  logic [63:0]        issue_color,

  // Macro read data, one word a way
  input  logic [63:0]        read_data [WAYS],

  // Operations and pixel writes still in flight
  output logic               busy,
  output logic [7:0]         pending_valid,
  output logic [3:0]         pending_set [8],
  output logic [2:0]         pending_word [8],
  output logic [7:0]         pending_half,
  output logic [7:0]         pending_wide,

  // Macro write
  output logic               write_en,
  output logic [WAY_W-1:0]   write_way,
  output logic [6:0]         write_addr,
  output logic [63:0]        write_data,
  output logic [63:0]        write_mask,

  // Completion and line release
  output logic               finish_valid,
  output logic               finish_done,
  output logic [2:0]         finish_target,
  output logic [7:0]         finish_stamp,
  output logic [7:0]         finish_latency,
  output logic               release_a,
  output logic [LINE_W-1:0]  release_line_a,
  output logic               release_b,
  output logic [LINE_W-1:0]  release_line_b
);

  `include "cb_srgb_tables.svh"

  typedef struct packed {
    logic              valid;
    logic              blend;
    logic              last;
    logic [2:0]        target;
    logic [7:0]        stamp;
    logic [11:0]       time_in;
    logic [WAY_W-1:0]  dst_way;
    logic [3:0]        dst_set;
    logic [2:0]        dst_word;
    logic              dst_half;
    logic              wide;
    logic              hold_a;
    logic [LINE_W-1:0] line_a;
    logic              hold_b;
    logic [LINE_W-1:0] line_b;
  } stage_t;

  // Stage 0 is the read stage, 1 unpack, 2 to 6 the channel stages and the
  // pack, 7 the write
  stage_t stage [8];

  // --------------------------------------------------------------------------
  // Control shift
  // --------------------------------------------------------------------------
  stage_t entering;

  always_comb begin
    entering.valid    = issue_valid;
    entering.blend    = issue_blend;
    entering.last     = issue_last;
    entering.target   = issue_target;
    entering.stamp    = issue_stamp;
    entering.time_in  = issue_time;
    entering.dst_way  = issue_dst_way;
    entering.dst_set  = issue_dst_set;
    entering.dst_word = issue_dst_word;
    entering.dst_half = issue_dst_half;
    entering.wide     = issue_wide;
    entering.hold_a   = issue_hold_a;
    entering.line_a   = issue_line_a;
    entering.hold_b   = issue_hold_b;
    entering.line_b   = issue_line_b;
  end

  always_ff @(posedge clk) begin
    stage[0] <= entering;
    for (int i = 1; i < 8; i++) begin
      stage[i] <= stage[i-1];
    end
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        stage[i].valid <= 1'b0;
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < 8; i++) begin
      busy             = busy || stage[i].valid;
      pending_valid[i] = stage[i].valid && stage[i].blend;
      pending_set[i]   = stage[i].dst_set;
      pending_word[i]  = stage[i].dst_word;
      pending_half[i]  = stage[i].dst_half;
      pending_wide[i]  = stage[i].wide;
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------
  logic [WAY_W-1:0] read_way;
  logic             read_half;
  logic             read_written;
  logic             read_fresh;
  logic [63:0]      read_color;

  always_ff @(posedge clk) begin
    read_way     <= issue_src_way;
    read_half    <= issue_src_half;
    read_written <= issue_written;
    read_fresh   <= issue_fresh;
    read_color   <= issue_color;
  end

  // --------------------------------------------------------------------------
  // Unpack
  // --------------------------------------------------------------------------
  logic [1:0]  read_format;
  logic [63:0] read_clear;
  logic [63:0] word;
  logic [63:0] dest_bits;
  logic [15:0] dest_value [4];

  always_comb begin
    read_format = (cfg[stage[0].target].format == 2'd3) ? FMT_RGBA8 : cfg[stage[0].target].format;
    read_clear  = cfg[stage[0].target].clear_packed;
    word        = read_data[read_way];

    // Unwritten pixels of a claimed line hold the clear colour
    if (read_fresh) begin
      dest_bits = 64'd0;
    end else if (!read_written) begin
      dest_bits = stage[0].wide ? read_clear : {32'd0, read_clear[31:0]};
    end else if (stage[0].wide) begin
      dest_bits = word;
    end else begin
      dest_bits = {32'd0, read_half ? word[63:32] : word[31:0]};
    end

    for (int c = 0; c < 4; c++) begin
      if (read_format == FMT_RGBA16F) begin
        dest_value[c] = dest_bits[16*c +: 16];
      end else if (read_format == FMT_SRGB && c < 3) begin
        dest_value[c] = srgb_decode(dest_bits[8*c +: 8]);
      end else begin
        dest_value[c] = unorm8_decode(dest_bits[8*c +: 8]);
      end
    end
  end

  // Argument of a one-minus factor
  function automatic logic [15:0] argument(input logic [4:0] code, input logic [15:0] source,
                                           input logic [15:0] dest, input logic [15:0] source_alpha,
                                           input logic [15:0] dest_alpha, input logic [15:0] constant);
    case (code)
      BF_INV_SRC_ALPHA:                    argument = source_alpha;
      BF_INV_DEST_ALPHA, BF_SRC_ALPHA_SAT: argument = dest_alpha;
      BF_INV_DEST_COLOR:                   argument = dest;
      BF_INV_BLEND_FACTOR:                 argument = constant;
      default:                             argument = source;
    endcase
  endfunction

  logic [4:0]  src_code [2];
  logic [4:0]  dst_code [2];
  logic [63:0] constant;
  logic [15:0] src_argument [4];
  logic [15:0] dst_argument [4];

  always_comb begin
    src_code[0] = cfg[stage[0].target].src_color_factor;
    dst_code[0] = cfg[stage[0].target].dst_color_factor;
    src_code[1] = cfg[stage[0].target].src_alpha_factor;
    dst_code[1] = cfg[stage[0].target].dst_alpha_factor;
    constant    = cfg[stage[0].target].blend_const;
    for (int c = 0; c < 4; c++) begin
      src_argument[c] = argument(src_code[c / 3], read_color[16*c +: 16], dest_value[c],
                                 read_color[63:48], dest_value[3], constant[16*c +: 16]);
      dst_argument[c] = argument(dst_code[c / 3], read_color[16*c +: 16], dest_value[c],
                                 read_color[63:48], dest_value[3], constant[16*c +: 16]);
    end
  end

  logic [63:0] source_u;
  logic [15:0] dest_u [4];
  logic [15:0] src_argument_u [4];
  logic [15:0] dst_argument_u [4];
  logic [63:0] dest_bits_u;
  logic        blend_u;
  logic [4:0]  src_code_u [2];
  logic [4:0]  dst_code_u [2];
  logic [2:0]  operation_u [2];
  logic [63:0] constant_u;

  // Blend fields of the target are looked up here, so that the channels
  // start from flops
  always_ff @(posedge clk) begin
    source_u    <= read_color;
    dest_bits_u <= dest_bits;
    for (int c = 0; c < 4; c++) begin
      dest_u[c]         <= dest_value[c];
      src_argument_u[c] <= src_argument[c];
      dst_argument_u[c] <= dst_argument[c];
    end
    src_code_u[0]  <= src_code[0];
    dst_code_u[0]  <= dst_code[0];
    operation_u[0] <= cfg[stage[0].target].color_op;
    src_code_u[1]  <= src_code[1];
    dst_code_u[1]  <= dst_code[1];
    operation_u[1] <= cfg[stage[0].target].alpha_op;
    constant_u     <= constant;
    blend_u    <= cfg[stage[0].target].blend_en
               && !(cfg[stage[0].target].logic_op_en && read_format == FMT_RGBA8);
  end

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  logic [15:0] channel_result [4];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    cb_bank_channel #(
      .ALPHA (c == 3)
    ) u_channel (
      .clk          (clk),
      .blend_en     (blend_u),
      .src_code     (src_code_u[c / 3]),
      .dst_code     (dst_code_u[c / 3]),
      .operation    (operation_u[c / 3]),
      .source       (source_u[16*c +: 16]),
      .dest         (dest_u[c]),
      .source_alpha (source_u[63:48]),
      .dest_alpha   (dest_u[3]),
      .constant     (constant_u[16*c +: 16]),
      .src_argument (src_argument_u[c]),
      .dst_argument (dst_argument_u[c]),
      .result       (channel_result[c])
    );
  end

  logic [63:0] dest_bits_q [5];

  always_ff @(posedge clk) begin
    dest_bits_q[0] <= dest_bits_u;
    for (int i = 1; i < 5; i++) begin
      dest_bits_q[i] <= dest_bits_q[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Pack
  // --------------------------------------------------------------------------
  function automatic logic [7:0] unorm8_pack(input logic [15:0] h);
    logic [18:0] scaled;
    logic [32:0] shifted;
    logic [7:0]  whole;
    logic        round_up;
    if (h[15] || h[14:10] == 5'd0 || (h[14:10] == 5'd31 && h[9:0] != 10'd0)) begin
      unorm8_pack = 8'd0;
    end else if (h[14:0] >= 15'h3C00) begin
      unorm8_pack = 8'd255;
    end else begin
      scaled      = 19'({1'b1, h[9:0]}) * 19'd255;
      shifted     = 33'({scaled, 25'd0} >> (6'd25 - {1'b0, h[14:10]}));
      whole       = shifted[32:25];
      round_up    = shifted[24] && ((|shifted[23:0]) || whole[0]);
      unorm8_pack = whole + 8'(round_up);
    end
  endfunction

  function automatic logic [7:0] logic_op(input logic [3:0] code, input logic [7:0] s,
                                          input logic [7:0] d);
    case (code)
      4'd0:    logic_op = 8'h00;
      4'd1:    logic_op = 8'hFF;
      4'd2:    logic_op = s;
      4'd3:    logic_op = ~s;
      4'd4:    logic_op = d;
      4'd5:    logic_op = ~d;
      4'd6:    logic_op = s & d;
      4'd7:    logic_op = ~(s & d);
      4'd8:    logic_op = s | d;
      4'd9:    logic_op = ~(s | d);
      4'd10:   logic_op = s ^ d;
      4'd11:   logic_op = ~(s ^ d);
      4'd12:   logic_op = s & ~d;
      4'd13:   logic_op = ~s & d;
      4'd14:   logic_op = s | ~d;
      default: logic_op = ~s | d;
    endcase
  endfunction

  // The blended value is packed and merged a stage before the write, so that
  // the macro write data and mask come straight from flops.
  logic [1:0]  pack_format;
  logic        pack_logic;
  logic [3:0]  pack_logic_op;
  logic [3:0]  pack_channels;
  logic [63:0] old_bits;
  logic [7:0]  packed_byte [4];
  logic [63:0] new_bits;
  logic [63:0] data_q;
  logic [63:0] mask_q;
  logic [1:0]  next_format;
  logic [11:0] age;

  // Target fields of the pack, looked up a stage ahead
  assign next_format = (cfg[stage[5].target].format == 2'd3) ? FMT_RGBA8 : cfg[stage[5].target].format;

  always_ff @(posedge clk) begin
    pack_format   <= next_format;
    pack_logic    <= cfg[stage[5].target].logic_op_en && next_format == FMT_RGBA8;
    pack_logic_op <= cfg[stage[5].target].logic_op;
    pack_channels <= cfg[stage[5].target].write_mask;
  end

  always_comb begin
    old_bits = dest_bits_q[4];

    for (int c = 0; c < 4; c++) begin
      if (pack_format == FMT_SRGB && c < 3) begin
        packed_byte[c] = srgb_encode(channel_result[c]);
      end else begin
        packed_byte[c] = unorm8_pack(channel_result[c]);
      end
      if (pack_logic) begin
        packed_byte[c] = logic_op(pack_logic_op, packed_byte[c], old_bits[8*c +: 8]);
      end
    end

    new_bits = old_bits;
    for (int c = 0; c < 4; c++) begin
      if (pack_channels[c]) begin
        if (pack_format == FMT_RGBA16F) begin
          new_bits[16*c +: 16] = channel_result[c];
        end else begin
          new_bits[8*c +: 8] = packed_byte[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6].wide) begin
      data_q <= new_bits;
      mask_q <= {64{1'b1}};
    end else begin
      data_q <= {new_bits[31:0], new_bits[31:0]};
      mask_q <= stage[6].dst_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------
  always_comb begin
    write_en   = stage[7].valid && stage[7].blend;
    write_way  = stage[7].dst_way;
    write_addr = {stage[7].dst_set, stage[7].dst_word};
    write_data = data_q;
    write_mask = mask_q;

    age            = now - stage[7].time_in;
    finish_valid   = stage[7].valid;
    finish_done    = stage[7].valid && stage[7].last;
    finish_target  = stage[7].target;
    finish_stamp   = stage[7].stamp;
    finish_latency = (age > 12'd255) ? 8'd255 : age[7:0];
    release_a      = stage[7].valid && stage[7].hold_a;
    release_line_a = stage[7].line_a;
    release_b      = stage[7].valid && stage[7].hold_b;
    release_line_b = stage[7].line_b;
  end

endmodule
