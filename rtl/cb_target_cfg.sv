// ============================================================================
// cb_target_cfg.sv
// Shadow copy of the per-target configuration
// ============================================================================

module cb_target_cfg
  import cb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    cfg_valid,
  input  logic [2:0]              cfg_target,
  input  logic [3:0]              cfg_offset,
  input  logic [31:0]             cfg_data,
  output target_cfg_t             cfg [CB_TARGETS]
);

  // --------------------------------------------------------------------------
  // Register words of the eight slots
  // --------------------------------------------------------------------------
  // Each word is loaded whole, and bits that no field reads are left to
  // synthesis to remove. The format and logic-operation words hold fewer
  // than eight bits, so they stay on the free-running clock.
  logic [31:0] word [CB_TARGETS][16];
  logic [15:0] word_load [CB_TARGETS];

  always_comb begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      for (int w = 0; w < 16; w++) begin
        word_load[t][w] = !rst_n || (cfg_valid && cfg_target == 3'(t) && cfg_offset == 4'(w));
      end
    end
  end

  for (genvar t = 0; t < CB_TARGETS; t++) begin : g_target
    for (genvar w = 0; w < 16; w++) begin : g_word
      logic [31:0] value;

      if (w == int'(TW_FORMAT) || w == int'(TW_LOGIC_OP)) begin : g_plain
        always_ff @(posedge clk) begin
          if (word_load[t][w]) begin
            value <= rst_n ? cfg_data : '0;
          end
        end
      end else begin : g_gated
        logic word_clk;

        cb_clock_gate u_gate (
          .clk         (clk),
          .enable      (word_load[t][w]),
          .test_enable (test_enable),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          value <= rst_n ? cfg_data : '0;
        end
      end

      assign word[t][w] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------
  always_comb begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      cfg[t].color_base       = {word[t][TW_COLOR_BASE_HI][7:0], word[t][TW_COLOR_BASE_LO][31:6]};
      cfg[t].fmask_base       = {word[t][TW_FMASK_BASE_HI][7:0], word[t][TW_FMASK_BASE_LO][31:9]};
      cfg[t].cmask_base       = {word[t][TW_CMASK_BASE_HI][7:0], word[t][TW_CMASK_BASE_LO][31:5]};
      cfg[t].pitch            = word[t][TW_SIZE][11:0];
      cfg[t].height           = word[t][TW_SIZE][27:16];
      cfg[t].format           = word[t][TW_FORMAT][1:0];
      cfg[t].samples_log2     = word[t][TW_FORMAT][6:4];
      cfg[t].frags_log2       = word[t][TW_FORMAT][9:8];
      cfg[t].blend_en         = word[t][TW_BLEND][0];
      cfg[t].src_color_factor = word[t][TW_BLEND][5:1];
      cfg[t].dst_color_factor = word[t][TW_BLEND][10:6];
      cfg[t].color_op         = word[t][TW_BLEND][13:11];
      cfg[t].src_alpha_factor = word[t][TW_BLEND][18:14];
      cfg[t].dst_alpha_factor = word[t][TW_BLEND][23:19];
      cfg[t].alpha_op         = word[t][TW_BLEND][26:24];
      cfg[t].write_mask       = word[t][TW_BLEND][31:28];
      cfg[t].logic_op_en      = word[t][TW_LOGIC_OP][0];
      cfg[t].logic_op         = word[t][TW_LOGIC_OP][7:4];
      cfg[t].clear_color      = {word[t][TW_CLEAR_HI], word[t][TW_CLEAR_LO]};
      cfg[t].blend_const      = {word[t][TW_CONST_HI], word[t][TW_CONST_LO]};
      cfg[t].clear_packed     = {word[t][TW_CLEAR_PACK_HI], word[t][TW_CLEAR_PACK_LO]};
    end
  end

endmodule
