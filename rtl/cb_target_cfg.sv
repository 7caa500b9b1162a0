// ============================================================================
// cb_target_cfg.sv
// Shadow copy of the per-target configuration
// ============================================================================

module cb_target_cfg
  import cb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_valid,
  input  logic [2:0]              cfg_target,
  input  logic [3:0]              cfg_offset,
  input  logic [31:0]             cfg_data,
  output target_cfg_t             cfg [CB_TARGETS]
);

  // Register file of the eight slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < CB_TARGETS; t++) begin
        cfg[t] <= '0;
      end
    end else if (cfg_valid) begin
      case (cfg_offset)
        TW_COLOR_BASE_LO: cfg[cfg_target].color_base[31:6]   <= cfg_data[31:6];
        TW_COLOR_BASE_HI: cfg[cfg_target].color_base[39:32]  <= cfg_data[7:0];
        TW_FMASK_BASE_LO: cfg[cfg_target].fmask_base[31:9]   <= cfg_data[31:9];
        TW_FMASK_BASE_HI: cfg[cfg_target].fmask_base[39:32]  <= cfg_data[7:0];
        TW_CMASK_BASE_LO: cfg[cfg_target].cmask_base[31:5]   <= cfg_data[31:5];
        TW_CMASK_BASE_HI: cfg[cfg_target].cmask_base[39:32]  <= cfg_data[7:0];
        TW_SIZE: begin
          cfg[cfg_target].pitch  <= cfg_data[11:0];
          cfg[cfg_target].height <= cfg_data[27:16];
        end
        TW_FORMAT: begin
          cfg[cfg_target].format       <= cfg_data[1:0];
          cfg[cfg_target].samples_log2 <= cfg_data[6:4];
          cfg[cfg_target].frags_log2   <= cfg_data[9:8];
        end
        TW_BLEND: begin
          cfg[cfg_target].blend_en         <= cfg_data[0];
          cfg[cfg_target].src_color_factor <= cfg_data[5:1];
          cfg[cfg_target].dst_color_factor <= cfg_data[10:6];
          cfg[cfg_target].color_op         <= cfg_data[13:11];
          cfg[cfg_target].src_alpha_factor <= cfg_data[18:14];
          cfg[cfg_target].dst_alpha_factor <= cfg_data[23:19];
          cfg[cfg_target].alpha_op         <= cfg_data[26:24];
          cfg[cfg_target].write_mask       <= cfg_data[31:28];
        end
        TW_LOGIC_OP: begin
          cfg[cfg_target].logic_op_en <= cfg_data[0];
          cfg[cfg_target].logic_op    <= cfg_data[7:4];
        end
        TW_CLEAR_LO:      cfg[cfg_target].clear_color[31:0]  <= cfg_data;
        TW_CLEAR_HI:      cfg[cfg_target].clear_color[63:32] <= cfg_data;
        TW_CONST_LO:      cfg[cfg_target].blend_const[31:0]  <= cfg_data;
        TW_CONST_HI:      cfg[cfg_target].blend_const[63:32] <= cfg_data;
        TW_CLEAR_PACK_LO: cfg[cfg_target].clear_packed[31:0]  <= cfg_data;
        TW_CLEAR_PACK_HI: cfg[cfg_target].clear_packed[63:32] <= cfg_data;
        default: ;
      endcase
    end
  end

endmodule
