// ============================================================================
// cb_comp_cache.sv
// CMask and FMask caches, miss and command engine
// ============================================================================

module cb_comp_cache
  import cb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  target_cfg_t       cfg [CB_TARGETS],

  // FMask tag lookup
  input  logic [2:0]        lookup_target,
  input  logic [23:0]       lookup_tile,
  input  logic [3:0]        lookup_quad,
  output logic              lookup_hit,
  output logic [2:0]        lookup_line,
  output logic              lookup_zero,

  // Pipeline reads
  input  logic              fm_read,
  input  logic [6:0]        fm_read_addr,
  output logic [255:0]      fm_data,
  input  logic              cm_read,
  input  logic [5:0]        cm_read_addr,
  output logic [63:0]       cm_data,

  // CMask tag check
  input  logic [5:0]        check_line,
  input  logic [2:0]        check_target,
  input  logic [19:0]       check_word,
  output logic              check_hit,

  // Quad completion
  input  logic              update,
  input  logic [2:0]        update_fline,
  input  logic [3:0]        update_quad,
  input  logic [255:0]      update_fdata,
  input  logic              update_fchanged,
  input  logic [1:0]        update_planes,
  input  logic [5:0]        update_cline,
  input  logic [63:0]       update_cdata,
  input  logic              update_cchanged,

  // Engine request
  input  logic              request,
  input  logic [1:0]        request_kind,
  input  logic [2:0]        request_cmd,
  input  logic [2:0]        request_target,
  input  logic [23:0]       request_tile,
  input  logic [2:0]        request_code,
  output logic              request_done,

  // Memory port
  output logic              mem_req_valid,
  output mem_req_t          mem_req,
  input  logic              mem_req_credit,
  input  logic              mem_rd_valid,
  input  logic [255:0]      mem_rd_data,
  input  logic              mem_wr_done
);

  localparam logic [1:0] KIND_CMASK = 2'd0;
  localparam logic [1:0] KIND_FMASK = 2'd1;

  typedef enum logic [4:0] {
    S_IDLE,
    S_CM_CHECK,
    S_CM_WB_DATA,
    S_CM_WB_SEND,
    S_CM_FILL_REQ,
    S_CM_FILL_DATA,
    S_FM_VICTIM,
    S_FM_GATHER,
    S_FM_WB_SEND,
    S_FM_FILL,
    S_FM_FILL_REQ,
    S_FM_FILL_DATA,
    S_FM_FILL_WRITE,
    S_FLUSH_FM,
    S_FLUSH_FM_NEXT,
    S_FLUSH_CM,
    S_FLUSH_CM_NEXT,
    S_FC_START,
    S_SIZE,
    S_SIZE_DONE,
    S_FC_LINES,
    S_FC_SEND,
    S_EL_WORD,
    S_EL_READ,
    S_EL_TILE,
    S_EL_SEND,
    S_EL_STORE,
    S_EL_WB,
    S_WAIT_B,
    S_DONE
  } state_t;

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------
  logic        cm_valid  [64];
  logic        cm_dirty  [64];
  logic [2:0]  cm_target [64];
  logic [19:6] cm_word   [64];

  logic        fl_valid  [8];
  logic        fl_dirty  [8];
  logic [2:0]  fl_target [8];
  logic [23:0] fl_tile   [8];
  logic [1:0]  fl_planes [8];
  logic [15:0] fl_zero   [8];

  // FMask lookup
  // A line is found by its target and tile index, so that quads whose
  // coordinates name the same tile share one line.
  // The zero mask of a fast-cleared tile's pixel stands in for its read.
  always_comb begin
    lookup_hit  = 1'b0;
    lookup_line = 3'd0;
    lookup_zero = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (fl_valid[i] && (fl_target[i] == lookup_target) && (fl_tile[i] == lookup_tile)) begin
        lookup_hit  = 1'b1;
        lookup_line = 3'(i);
        lookup_zero = fl_zero[i][lookup_quad];
      end
    end
  end

  logic [5:0]  tag_index;
  logic        tag_valid;
  logic        tag_dirty;
  logic [2:0]  tag_target;
  logic [19:0] tag_word;

  // --------------------------------------------------------------------------
  // Engine registers
  // --------------------------------------------------------------------------
  state_t      state;
  // A flop of its own mirrors state != S_IDLE, so that the tag check and the
  // macro port multiplexers do not wait for the state decode.
  logic        busy;
  state_t      cm_return;
  state_t      fm_return;
  logic [1:0]  credits;
  logic [3:0]  writes_open;
  logic        send;
  logic        send_write;
  logic        send_last;

  logic [2:0]  cur_target;
  logic [19:0] cur_word;
  logic [5:0]  cur_cline;
  logic [2:0]  cur_fline;
  logic [23:0] cur_tile;
  logic [2:0]  cur_code;
  logic [2:0]  plane;
  logic [2:0]  plane_count;
  logic [1:0]  beat;
  logic [4:0]  step;
  logic [63:0] word_buffer;
  logic [255:0] plane_buffer;
  logic [2:0]  fl_next;

  logic        cmd_all;
  logic        cmd_drop;
  logic [2:0]  cmd_target;
  logic [5:0]  scan_index;
  logic [23:0] tile_total;
  logic [23:0] size_acc;
  logic [3:0]  size_step;
  logic [19:0] word_index;
  logic [19:0] word_total;
  logic [3:0]  tile_index;
  logic [3:0]  line_index;
  logic        word_changed;
  state_t      size_return;
  state_t      fill_return;
  logic [2:0]  cmd_code;
  logic [3:0]  gather_quad;
  logic        eliminate_hit;
  logic [5:0]  eliminate_line;

  logic [39:5]  t_cmask_base;
  logic [39:9]  t_fmask_base;
  logic [39:6]  t_color_base;
  logic [11:0]  t_pitch;
  logic [11:0]  t_height;
  logic [1:0]   t_format;
  logic [1:0]   t_frags_log2;
  logic [63:0]  t_clear_packed;

  assign t_cmask_base   = cfg[cur_target].cmask_base;
  assign t_fmask_base   = cfg[cur_target].fmask_base;
  assign t_color_base   = cfg[cur_target].color_base;
  assign t_pitch        = cfg[cur_target].pitch;
  assign t_height       = cfg[cur_target].height;
  assign t_format       = cfg[cur_target].format;
  assign t_frags_log2   = cfg[cur_target].frags_log2;
  assign t_clear_packed = cfg[cur_target].clear_packed;

  // Current memory addresses
  logic [19:0] size_words;
  logic [39:0] cm_victim_addr;
  logic [39:0] cm_fill_addr;
  logic [39:0] fm_plane_addr;
  logic [39:0] color_addr;
  logic [23:0] eliminate_tile;
  logic [4:0]  color_shift;
  logic [3:0]  color_lines;
  logic        wide_format;

  assign cm_victim_addr = {cfg[tag_target].cmask_base, 5'b0} + {17'b0, tag_word[19:2], 5'b0};
  assign cm_fill_addr   = {t_cmask_base, 5'b0} + {17'b0, cur_word[19:2], 5'b0};
  assign fm_plane_addr  = {t_fmask_base, 9'b0} + {7'b0, cur_tile, 9'b0} + {31'b0, plane[1:0], 7'b0};
  assign eliminate_tile = {word_index, tile_index};
  assign size_words     = 20'(({1'b0, size_acc} + 25'd15) >> 4);
  assign wide_format    = (t_format == FMT_RGBA16F);
  assign color_shift    = 5'd8 + 5'(t_frags_log2) + 5'(wide_format);
  assign color_lines    = wide_format ? 4'd8 : 4'd4;
  assign color_addr     = {t_color_base, 6'b0} + ({16'b0, eliminate_tile} << color_shift) + {30'b0, line_index, 6'b0};

  // FMask victim
  logic [2:0] fl_free_line;
  logic       fl_any_free;

  always_comb begin
    fl_any_free  = 1'b0;
    fl_free_line = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!fl_valid[i]) begin
        fl_any_free  = 1'b1;
        fl_free_line = 3'(i);
      end
    end
  end

  // Planes of a plane count code
  function automatic logic [2:0] planes_of(input logic [1:0] code);
    planes_of = (code == 2'd3) ? 3'd4 : {1'b0, code};
  endfunction

  // Target selection of FLUSH, INVALIDATE and TARGET_INVALIDATE
  function automatic logic selected(input logic all, input logic [2:0] line_target, input logic [2:0] command_target);
    selected = all || (line_target == command_target);
  endfunction

  // One read port on the CMask tags
  // The pipeline and the engine never look up in the same clock, so they
  // share the 64-way multiplexer.
  assign tag_valid  = cm_valid[tag_index];
  assign tag_dirty  = cm_dirty[tag_index];
  assign tag_target = cm_target[tag_index];
  // The line index holds the low word bits, so only the upper ones are kept.
  assign tag_word   = {cm_word[tag_index], tag_index ^ {tag_target, 3'b0}};
  // Tag checks answer only while the engine is idle, because the engine moves
  // tags under the quad that waits for it.
  assign check_hit  = !busy && tag_valid && (tag_target == check_target) && (tag_word == check_word);

  logic credit_ok;
  assign request_done   = (state == S_DONE);
  assign gather_quad    = step[3:0] - 4'd1;
  assign eliminate_line = word_index[5:0] ^ {cur_target, 3'b0};
  assign eliminate_hit  = tag_valid && (tag_target == cur_target) && (tag_word == word_index);

  always_comb begin
    case (state)
      S_EL_WORD: tag_index = eliminate_line;
      S_FLUSH_CM: tag_index = scan_index;
      S_FC_LINES: tag_index = scan_index;
      default: tag_index = cur_cline;
    endcase
    if (!busy) begin
      tag_index = check_line;
    end
  end
  // The message in the output flop is not yet taken off the count, so it is
  // counted here to keep the arbiter's two-entry queue from overflowing.
  assign credit_ok = (credits != 2'(send));

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic         engine_active;
  logic         e_fm_read;
  logic [6:0]   e_fm_read_addr;
  logic         e_fm_write;
  logic [6:0]   e_fm_write_addr;
  logic [255:0] e_fm_write_data;
  logic [255:0] e_fm_write_mask;
  logic         e_cm_read;
  logic [5:0]   e_cm_read_addr;
  logic         e_cm_write;
  logic [5:0]   e_cm_write_addr;
  logic [63:0]  e_cm_write_data;

  logic         fm_rd_en;
  logic [6:0]   fm_rd_addr;
  logic         fm_wr_en;
  logic [6:0]   fm_wr_addr;
  logic [255:0] fm_wr_data;
  logic [255:0] fm_wr_mask;
  logic         cm_rd_en;
  logic [5:0]   cm_rd_addr;
  logic         cm_wr_en;
  logic [5:0]   cm_wr_addr;
  logic [63:0]  cm_wr_data;

  assign engine_active = busy;

  assign fm_rd_en   = engine_active ? e_fm_read : fm_read;
  assign fm_rd_addr = engine_active ? e_fm_read_addr : fm_read_addr;
  assign fm_wr_en   = engine_active ? e_fm_write : update;
  assign fm_wr_addr = engine_active ? e_fm_write_addr : {update_fline, update_quad};
  assign fm_wr_data = engine_active ? e_fm_write_data : update_fdata;
  assign fm_wr_mask = engine_active ? e_fm_write_mask : {256{1'b1}};
  assign cm_rd_en   = engine_active ? e_cm_read : cm_read;
  assign cm_rd_addr = engine_active ? e_cm_read_addr : cm_read_addr;
  assign cm_wr_en   = engine_active ? e_cm_write : update;
  assign cm_wr_addr = engine_active ? e_cm_write_addr : update_cline;
  assign cm_wr_data = engine_active ? e_cm_write_data : update_cdata;

  for (genvar k = 0; k < 4; k++) begin : g_fmask
    cb_rf128x64 u_fmask (
      .clk     (clk),
      .rd_en   (fm_rd_en),
      .rd_addr (fm_rd_addr),
      .rd_data (fm_data[64*k +: 64]),
      .wr_en   (fm_wr_en),
      .wr_addr (fm_wr_addr),
      .wr_data (fm_wr_data[64*k +: 64]),
      .wr_mask (fm_wr_mask[64*k +: 64])
    );
  end

  cb_rf64x64 u_cmask (
    .clk     (clk),
    .rd_en   (cm_rd_en),
    .rd_addr (cm_rd_addr),
    .rd_data (cm_data),
    .wr_en   (cm_wr_en),
    .wr_addr (cm_wr_addr),
    .wr_data (cm_wr_data),
    .wr_mask ({64{1'b1}})
  );

  // Plane bits of one quad index
  // The buffer holds one beat of a plane, which is one position, so a plane
  // moves in four single-beat transfers.
  logic [15:0] fill_slice;
  logic [3:0]  plane_select;
  logic [39:0] fm_beat_addr;

  assign plane_select = 4'b0001 << plane[1:0];
  assign fill_slice   = plane_buffer[16*step[3:0] +: 16];
  assign fm_beat_addr = fm_plane_addr + {33'b0, beat, 5'b0};

  // --------------------------------------------------------------------------
  // Engine macro access
  // --------------------------------------------------------------------------
  always_comb begin
    e_fm_read       = 1'b0;
    e_fm_read_addr  = {cur_fline, step[3:0]};
    e_fm_write      = 1'b0;
    e_fm_write_addr = {cur_fline, step[3:0]};
    e_fm_write_data = '0;
    e_fm_write_mask = '0;
    e_cm_read       = 1'b0;
    e_cm_read_addr  = cur_cline;
    e_cm_write      = 1'b0;
    e_cm_write_addr = cur_cline;
    e_cm_write_data = word_buffer;

    case (state)
      S_CM_CHECK: begin
        e_cm_read = 1'b1;
      end
      S_FLUSH_CM: begin
        e_cm_read      = 1'b1;
        e_cm_read_addr = scan_index;
      end
      S_EL_WORD: begin
        e_cm_read      = 1'b1;
        e_cm_read_addr = eliminate_line;
      end
      S_CM_FILL_DATA: begin
        e_cm_write      = mem_rd_valid;
        e_cm_write_data = mem_rd_data[64*cur_word[1:0] +: 64];
      end
      S_EL_STORE: begin
        e_cm_write = 1'b1;
      end
      S_FC_LINES: begin
        e_cm_write      = tag_valid && (tag_target == cur_target) && (tag_word < word_total);
        e_cm_write_addr = scan_index;
        e_cm_write_data = '0;
      end
      S_FM_GATHER: begin
        e_fm_read = !step[4];
      end
      S_FM_FILL_WRITE: begin
        e_fm_write      = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (beat == 2'(b)) begin
            e_fm_write_mask[64*b +: 64] = (plane == 3'd0) ? {64{1'b1}} : {16{plane_select}};
          end
        end
        for (int k = 0; k < 4; k++) begin
          for (int s = 0; s < 16; s++) begin
            e_fm_write_data[64*k + 4*s +: 4] = {4{fill_slice[s]}} & plane_select;
          end
        end
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Credits and open write bursts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 2'(MEM_REQ_DEPTH);
      writes_open <= '0;
    end else begin
      credits     <= credits + 2'(mem_req_credit) - 2'(send);
      writes_open <= writes_open + 4'(send && send_write && send_last) - 4'(mem_wr_done);
    end
  end

  assign mem_req_valid = send;

  // --------------------------------------------------------------------------
  // Line tags
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < 64; l++) begin : g_cmask_line
    logic        tag_clk;
    logic [2:0]  target;
    logic [19:6] word;

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst_n && state == S_CM_FILL_DATA && mem_rd_valid && cur_cline == 6'(l)),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      target <= cur_target;
      word   <= cur_word[19:6];
    end

    assign cm_target[l] = target;
    assign cm_word[l]   = word;
  end

  for (genvar l = 0; l < 8; l++) begin : g_fmask_line
    logic        tag_clk;
    logic [2:0]  target;
    logic [23:0] tile;

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst_n && state == S_FM_FILL && cur_fline == 3'(l)),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      target <= cur_target;
      tile   <= cur_tile;
    end

    assign fl_target[l] = target;
    assign fl_tile[l]   = tile;
  end

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      busy         <= 1'b0;
      send         <= 1'b0;
      send_write   <= 1'b0;
      send_last    <= 1'b0;
      fl_next      <= 3'd0;
      for (int i = 0; i < 64; i++) begin
        cm_valid[i] <= 1'b0;
        cm_dirty[i] <= 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        fl_valid[i] <= 1'b0;
        fl_dirty[i] <= 1'b0;
        fl_zero[i]  <= '0;
        fl_planes[i] <= '0;
      end
    end else begin
      send         <= 1'b0;

      // Quad completion
      if (update) begin
        fl_zero[update_fline][update_quad] <= 1'b0;
        fl_planes[update_fline]            <= update_planes;
        if (update_fchanged) begin
          fl_dirty[update_fline] <= 1'b1;
        end
        if (update_cchanged) begin
          cm_dirty[update_cline] <= 1'b1;
        end
      end

      case (state)
        S_IDLE: begin
          cur_target <= request_target;
          cur_word   <= request_tile[23:4];
          cur_cline  <= request_tile[9:4] ^ {request_target, 3'b0};
          cur_tile   <= request_tile;
          cur_code   <= request_code[2:0];
          cmd_target <= request_target;
          cmd_all    <= (request_cmd == CMD_FLUSH) || (request_cmd == CMD_INVALIDATE);
          cmd_drop   <= (request_cmd != CMD_FLUSH);
          scan_index <= '0;
          step       <= '0;
          cm_return  <= S_CM_FILL_REQ;
          fill_return <= S_DONE;
          cmd_code   <= request_cmd;
          if (request) begin
            busy <= 1'b1;
            if (request_kind == KIND_CMASK) begin
              state <= S_CM_CHECK;
            end else if (request_kind == KIND_FMASK) begin
              state <= S_FM_VICTIM;
            end else begin
              case (request_cmd)
                CMD_FLUSH: state <= S_FLUSH_FM;
                CMD_INVALIDATE: state <= S_FLUSH_FM;
                CMD_TARGET_INVALIDATE: state <= S_FLUSH_FM;
                CMD_FAST_CLEAR: state <= S_FC_START;
                CMD_ELIMINATE: state <= S_FC_START;
                default: state <= S_DONE;
              endcase
            end
          end
        end

        // CMask miss
        S_CM_CHECK: begin
          if (tag_valid && tag_dirty) begin
            state <= S_CM_WB_DATA;
          end else begin
            state <= S_CM_FILL_REQ;
          end
          cm_return <= S_CM_FILL_REQ;
        end

        S_CM_WB_DATA: begin
          word_buffer <= cm_data;
          state       <= S_CM_WB_SEND;
        end

        S_CM_WB_SEND: begin
          if (credit_ok) begin
            send          <= 1'b1;
            send_write    <= 1'b1;
            send_last     <= 1'b1;
            mem_req.write <= 1'b1;
            mem_req.addr  <= cm_victim_addr;
            mem_req.len   <= 2'd0;
            mem_req.tag   <= 1'b0;
            mem_req.last  <= 1'b1;
            mem_req.data  <= {4{word_buffer}};
            mem_req.strb  <= 32'hFF << (8 * tag_word[1:0]);
            cm_dirty[cur_cline] <= 1'b0;
            state         <= cm_return;
          end
        end

        // Reads wait for every open write, so that no fill overtakes the
        // write-back of its own line.
        S_CM_FILL_REQ: begin
          if (credit_ok && (writes_open == 4'd0)) begin
            send          <= 1'b1;
            send_write    <= 1'b0;
            send_last     <= 1'b1;
            mem_req.write <= 1'b0;
            mem_req.addr  <= cm_fill_addr;
            mem_req.len   <= 2'd0;
            mem_req.tag   <= 1'b0;
            mem_req.last  <= 1'b1;
            mem_req.data  <= '0;
            mem_req.strb  <= '0;
            state         <= S_CM_FILL_DATA;
          end
        end

        S_CM_FILL_DATA: begin
          if (mem_rd_valid) begin
            cm_valid[cur_cline]  <= 1'b1;
            cm_dirty[cur_cline]  <= 1'b0;
            state                <= fill_return;
          end
        end

        // FMask miss
        S_FM_VICTIM: begin
          cur_fline <= fl_any_free ? fl_free_line : fl_next;
          fl_next   <= fl_next + 3'd1;
          fm_return <= S_FM_FILL;
          plane     <= '0;
          step      <= '0;
          beat      <= '0;
          if (fl_any_free) begin
            state <= S_FM_FILL;
          end else if (fl_dirty[fl_next] && (fl_planes[fl_next] != 2'd0)) begin
            plane_count <= planes_of(fl_planes[fl_next]);
            state       <= S_FM_GATHER;
          end else begin
            state <= S_FM_FILL;
          end
        end

        // Each word is taken one clock after its read
        S_FM_GATHER: begin
          if (step != 5'd0) begin
            for (int s = 0; s < 16; s++) begin
              plane_buffer[16*gather_quad + s] <= fl_zero[cur_fline][gather_quad] ? 1'b0 : fm_data[64*beat + 4*s + 32'(plane[1:0])];
            end
          end
          step <= step + 5'd1;
          if (step == 5'd16) begin
            state <= S_FM_WB_SEND;
          end
        end

        S_FM_WB_SEND: begin
          if (credit_ok) begin
            send          <= 1'b1;
            send_write    <= 1'b1;
            send_last     <= 1'b1;
            mem_req.write <= 1'b1;
            mem_req.addr  <= {cfg[fl_target[cur_fline]].fmask_base, 9'b0} + {7'b0, fl_tile[cur_fline], 9'b0} + {31'b0, plane[1:0], beat, 5'b0};
            mem_req.len   <= 2'd0;
            mem_req.tag   <= 1'b0;
            mem_req.last  <= 1'b1;
            mem_req.data  <= plane_buffer;
            mem_req.strb  <= {32{1'b1}};
            beat          <= beat + 2'd1;
            step          <= '0;
            if (beat == 2'd3) begin
              plane <= plane + 3'd1;
              if (plane + 3'd1 == plane_count) begin
                fl_dirty[cur_fline] <= 1'b0;
                state               <= fm_return;
              end else begin
                state <= S_FM_GATHER;
              end
            end else begin
              state <= S_FM_GATHER;
            end
          end
        end

        // A fast-cleared tile or one without planes is allocated without a fill.
        S_FM_FILL: begin
          fl_valid[cur_fline]  <= 1'b1;
          fl_dirty[cur_fline]  <= 1'b0;
          plane                <= '0;
          step                 <= '0;
          beat                 <= '0;
          plane_count          <= planes_of(cur_code[1:0]);
          if (!cur_code[2] || (cur_code[1:0] == 2'd0)) begin
            fl_planes[cur_fline] <= 2'd0;
            fl_zero[cur_fline]   <= {16{1'b1}};
            state                <= S_DONE;
          end else begin
            fl_planes[cur_fline] <= cur_code[1:0];
            fl_zero[cur_fline]   <= '0;
            state                <= S_FM_FILL_REQ;
          end
        end

        S_FM_FILL_REQ: begin
          step <= '0;
          if (credit_ok && (writes_open == 4'd0)) begin
            send          <= 1'b1;
            send_write    <= 1'b0;
            send_last     <= 1'b1;
            mem_req.write <= 1'b0;
            mem_req.addr  <= fm_beat_addr;
            mem_req.len   <= 2'd0;
            mem_req.tag   <= 1'b0;
            mem_req.last  <= 1'b1;
            mem_req.data  <= '0;
            mem_req.strb  <= '0;
            state         <= S_FM_FILL_DATA;
          end
        end

        S_FM_FILL_DATA: begin
          if (mem_rd_valid) begin
            plane_buffer <= mem_rd_data;
            state        <= S_FM_FILL_WRITE;
          end
        end

        S_FM_FILL_WRITE: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            beat <= beat + 2'd1;
            if (beat == 2'd3) begin
              plane <= plane + 3'd1;
            end
            if ((beat == 2'd3) && (plane + 3'd1 == plane_count)) begin
              state <= S_DONE;
            end else begin
              state <= S_FM_FILL_REQ;
            end
          end
        end

        // Write-back scan of FMask lines
        S_FLUSH_FM: begin
          cur_fline   <= scan_index[2:0];
          plane       <= '0;
          step        <= '0;
          beat        <= '0;
          plane_count <= planes_of(fl_planes[scan_index[2:0]]);
          fm_return   <= S_FLUSH_FM_NEXT;
          if (fl_valid[scan_index[2:0]] && fl_dirty[scan_index[2:0]] && selected(cmd_all, fl_target[scan_index[2:0]], cmd_target) && (fl_planes[scan_index[2:0]] != 2'd0)) begin
            state <= S_FM_GATHER;
          end else begin
            state <= S_FLUSH_FM_NEXT;
          end
        end

        S_FLUSH_FM_NEXT: begin
          if (selected(cmd_all, fl_target[cur_fline], cmd_target)) begin
            fl_dirty[cur_fline] <= 1'b0;
            if (cmd_drop) begin
              fl_valid[cur_fline] <= 1'b0;
            end
          end
          scan_index <= scan_index + 6'd1;
          if (scan_index == 6'd7) begin
            scan_index <= '0;
            state      <= S_FLUSH_CM;
          end else begin
            state <= S_FLUSH_FM;
          end
        end

        S_FLUSH_CM: begin
          cur_cline <= scan_index;
          cm_return <= S_FLUSH_CM_NEXT;
          if (tag_valid && tag_dirty && selected(cmd_all, tag_target, cmd_target)) begin
            state <= S_CM_WB_DATA;
          end else begin
            state <= S_FLUSH_CM_NEXT;
          end
        end

        S_FLUSH_CM_NEXT: begin
          if (cmd_drop && selected(cmd_all, tag_target, cmd_target)) begin
            cm_valid[cur_cline] <= 1'b0;
          end
          scan_index <= scan_index + 6'd1;
          if (scan_index == 6'd63) begin
            state <= S_WAIT_B;
          end else begin
            state <= S_FLUSH_CM;
          end
        end

        // Discard before fast clear
        S_FC_START: begin
          size_acc  <= '0;
          size_step <= '0;
          if (cmd_code == CMD_FAST_CLEAR) begin
            size_return <= S_FC_LINES;
          end else begin
            size_return <= S_EL_WORD;
          end
          word_index <= '0;
          state      <= S_SIZE;
        end

        // Surface size in tiles
        S_SIZE: begin
          if (t_height[size_step]) begin
            size_acc <= size_acc + ({12'b0, t_pitch} << size_step);
          end
          size_step <= size_step + 4'd1;
          if (size_step == 4'd11) begin
            state <= S_SIZE_DONE;
          end
        end

        S_SIZE_DONE: begin
          tile_total <= size_acc;
          word_total <= size_words;
          word_index <= '0;
          scan_index <= '0;
          state      <= size_return;

          // Cleared FMask lines of the target
          if (cmd_code == CMD_FAST_CLEAR) begin
            for (int i = 0; i < 8; i++) begin
              if (fl_target[i] == cur_target) begin
                fl_dirty[i]  <= 1'b0;
                fl_planes[i] <= 2'd0;
                fl_zero[i]   <= {16{1'b1}};
                if (fl_tile[i][23:4] >= size_words) begin
                  fl_valid[i] <= 1'b0;
                end
              end
            end
          end
        end

        // The lines of a fast-cleared target stay resident as cleared tiles,
        // so that drawing into them does not miss. Lines outside the cleared
        // region are dropped.
        S_FC_LINES: begin
          if (tag_valid && (tag_target == cur_target)) begin
            cm_dirty[scan_index] <= 1'b0;
            if (tag_word >= word_total) begin
              cm_valid[scan_index] <= 1'b0;
            end
          end
          scan_index <= scan_index + 6'd1;
          if (scan_index == 6'd63) begin
            state <= S_FC_SEND;
          end
        end

        // Fast clear of CMask words
        S_FC_SEND: begin
          if ({word_index, 2'b00} >= {2'b00, word_total}) begin
            state <= S_WAIT_B;
          end else if (credit_ok) begin
            send          <= 1'b1;
            send_write    <= 1'b1;
            send_last     <= 1'b1;
            mem_req.write <= 1'b1;
            mem_req.addr  <= {t_cmask_base, 5'b0} + {17'b0, word_index[17:0], 5'b0};
            mem_req.len   <= 2'd0;
            mem_req.tag   <= 1'b0;
            mem_req.last  <= 1'b1;
            mem_req.data  <= '0;
            for (int j = 0; j < 4; j++) begin
              mem_req.strb[8*j +: 8] <= ({word_index, 2'(j)} < {2'b00, word_total}) ? 8'hFF : 8'h00;
            end
            word_index <= word_index + 20'd1;
          end
        end

        // Eliminate word by word
        S_EL_WORD: begin
          cur_word  <= word_index;
          cur_cline <= word_index[5:0] ^ {cur_target, 3'b0};
          if (word_index >= word_total) begin
            state <= S_WAIT_B;
          end else if (eliminate_hit) begin
            state <= S_EL_READ;
          end else begin
            fill_return <= S_EL_WORD;
            state       <= S_CM_CHECK;
          end
        end

        S_EL_READ: begin
          word_buffer  <= cm_data;
          tile_index   <= '0;
          word_changed <= 1'b0;
          state        <= S_EL_TILE;
        end

        S_EL_TILE: begin
          line_index <= '0;
          beat       <= '0;
          if ((eliminate_tile < tile_total) && !word_buffer[4*tile_index + 2]) begin
            state <= S_EL_SEND;
          end else begin
            tile_index <= tile_index + 4'd1;
            if (tile_index == 4'd15) begin
              state <= S_EL_STORE;
            end
          end
        end

        // Clear colour lines
        S_EL_SEND: begin
          if (credit_ok) begin
            send          <= 1'b1;
            send_write    <= 1'b1;
            send_last     <= beat[0];
            mem_req.write <= 1'b1;
            mem_req.addr  <= color_addr;
            mem_req.len   <= 2'd1;
            mem_req.tag   <= 1'b0;
            mem_req.last  <= beat[0];
            mem_req.data  <= wide_format ? {4{t_clear_packed}} : {8{t_clear_packed[31:0]}};
            mem_req.strb  <= {32{1'b1}};
            beat          <= beat + 2'd1;
            if (beat[0]) begin
              line_index <= line_index + 4'd1;
              if (line_index + 4'd1 == color_lines) begin
                for (int t = 0; t < 16; t++) begin
                  if (tile_index == 4'(t)) begin
                    word_buffer[4*t +: 4] <= 4'b0100;
                  end
                end
                word_changed                   <= 1'b1;
                tile_index                     <= tile_index + 4'd1;
                state                          <= (tile_index == 4'd15) ? S_EL_STORE : S_EL_TILE;
              end
            end
          end
        end

        S_EL_STORE: begin
          if (word_changed || tag_dirty) begin
            state <= S_EL_WB;
          end else begin
            word_index <= word_index + 20'd1;
            state      <= S_EL_WORD;
          end
        end

        S_EL_WB: begin
          if (credit_ok) begin
            send          <= 1'b1;
            send_write    <= 1'b1;
            send_last     <= 1'b1;
            mem_req.write <= 1'b1;
            mem_req.addr  <= cm_fill_addr;
            mem_req.len   <= 2'd0;
            mem_req.tag   <= 1'b0;
            mem_req.last  <= 1'b1;
            mem_req.data  <= {4{word_buffer}};
            mem_req.strb  <= 32'hFF << (8 * cur_word[1:0]);
            cm_dirty[cur_cline] <= 1'b0;
            word_index    <= word_index + 20'd1;
            state         <= S_EL_WORD;
          end
        end

        S_WAIT_B: begin
          if (writes_open == 4'd0) begin
            state <= S_DONE;
          end
        end

        S_DONE: begin
          state <= S_IDLE;
          busy  <= 1'b0;
        end

        default: begin
          state <= S_IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

endmodule
