// ============================================================================
// cb_comp.sv
// Compression partition: CMask, FMask, allocation, sequencing
// ============================================================================

module cb_comp
  import cb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Configuration broadcast
  input  logic              cfg_valid,
  input  logic [2:0]        cfg_target,
  input  logic [3:0]        cfg_offset,
  input  logic [31:0]       cfg_data,

  // Quad descriptors and tokens from the export stage
  input  logic              qd_valid,
  input  logic [$bits(quad_desc_t)-1:0] qd,
  output logic              qd_credit,

  // Fragment operations, one link a bank
  output logic [3:0]        op_valid,
  output logic [4*$bits(bank_op_t)-1:0] op,
  input  logic [3:0]        op_credit,

  // Memory port
  output logic              mem_req_valid,
  output logic [$bits(mem_req_t)-1:0] mem_req,
  input  logic              mem_req_credit,
  input  logic              mem_rd_valid,
  input  logic [255:0]      mem_rd_data,
  input  logic              mem_rd_tag,
  input  logic              mem_rd_last,
  input  logic              mem_rd_error,
  input  logic              mem_wr_done,
  input  logic              mem_wr_error,

  // Scan
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  localparam int OP_W = $bits(bank_op_t);

  // --------------------------------------------------------------------------
  // Port flops
  // --------------------------------------------------------------------------
  logic              cfg_valid_q;
  logic [2:0]        cfg_target_q;
  logic [3:0]        cfg_offset_q;
  logic [31:0]       cfg_data_q;
  logic              qd_valid_q;
  quad_desc_t        qd_q;
  logic [3:0]        op_credit_q;
  logic              mem_req_credit_q;
  logic              mem_rd_valid_q;
  logic [255:0]      mem_rd_data_q;
  logic              mem_wr_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q      <= 1'b0;
      qd_valid_q       <= 1'b0;
      op_credit_q      <= '0;
      mem_req_credit_q <= 1'b0;
      mem_rd_valid_q   <= 1'b0;
      mem_wr_done_q    <= 1'b0;
    end else begin
      cfg_valid_q      <= cfg_valid;
      qd_valid_q       <= qd_valid;
      op_credit_q      <= op_credit;
      mem_req_credit_q <= mem_req_credit;
      mem_rd_valid_q   <= mem_rd_valid;
      mem_wr_done_q    <= mem_wr_done;
    end
  end

  always_ff @(posedge clk) begin
    cfg_target_q  <= cfg_target;
    cfg_offset_q  <= cfg_offset;
    cfg_data_q    <= cfg_data;
    qd_q          <= qd;
    mem_rd_data_q <= mem_rd_data;
  end

  // The memory tag, read last, error responses and scan inputs are unused
  // here. The top records errors, and the chains are stitched after synthesis.
  logic unused_inputs;
  assign unused_inputs = ^{mem_rd_tag, mem_rd_last, mem_rd_error, mem_wr_error, scan_en, scan_mode, scan_in};
  assign scan_out      = '0;

  // --------------------------------------------------------------------------
  // Target configuration
  // --------------------------------------------------------------------------
  target_cfg_t cfg [CB_TARGETS];

  cb_target_cfg u_cfg (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_valid  (cfg_valid_q),
    .cfg_target (cfg_target_q),
    .cfg_offset (cfg_offset_q),
    .cfg_data   (cfg_data_q),
    .cfg        (cfg)
  );

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------
  logic        head_valid;
  quad_desc_t  head;
  logic        t_advance;
  logic        m_advance;
  logic        a_done;
  logic        a_free;
  logic        same_pixel;
  logic        commit;
  logic        flush;
  logic        token_send;
  logic        miss_done;

  logic        m_valid;
  quad_desc_t  m_desc;
  logic        m_fhit;
  logic [2:0]  m_fline;

  logic        a_valid;
  quad_desc_t  a_desc;
  logic        a_fhit;
  logic [2:0]  a_fline;
  logic [23:0] a_tile;
  logic [5:0]  a_cline;
  logic        a_cfwd;
  logic        token_ready;

  logic        u_valid;
  logic [2:0]  u_fline;
  logic [3:0]  u_quad;
  logic [255:0] u_fdata;
  logic [5:0]  u_cline;
  logic [63:0] u_cword;

  // A quad that follows its own pixel by one clock waits one clock, so that
  // the update register holds that pixel when the quad leaves the read stage.
  assign a_free     = !a_valid || a_done;
  assign same_pixel = a_valid && a_fhit && m_fhit && (a_fline == m_fline) && (a_desc.quad == m_desc.quad);
  assign m_advance  = m_valid && a_free && !same_pixel && !flush;
  assign t_advance  = head_valid && (!m_valid || m_advance) && !flush;
  assign commit     = a_done || token_send;
  assign flush      = miss_done || token_send;

  cb_comp_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (qd_valid_q),
    .in_desc    (qd_q),
    .head_valid (head_valid),
    .head_desc  (head),
    .advance    (t_advance),
    .commit     (commit),
    .rewind     (flush)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qd_credit <= 1'b0;
    end else begin
      qd_credit <= commit;
    end
  end

  // --------------------------------------------------------------------------
  // Tag stage
  // --------------------------------------------------------------------------
  logic         lookup_hit;
  logic [2:0]   lookup_line;
  logic [255:0] fm_data;
  logic [127:0] fm_zero;
  logic [63:0]  cm_data;
  logic [5:0]   m_cline;
  logic         check_hit;

  logic         request;
  logic [1:0]   request_kind;
  logic         request_done;
  logic [3:0]   code_old;

  logic [255:0] new_fdata;
  logic         fchanged;
  logic [1:0]   new_planes;
  logic [63:0]  new_cword;
  logic         cchanged;

  logic              mem_req_valid_int;
  mem_req_t          mem_req_int;

  cb_comp_cache u_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .lookup_target   (head.target),
    .lookup_tile_x   (head.tile_x),
    .lookup_tile_y   (head.tile_y),
    .lookup_hit      (lookup_hit),
    .lookup_line     (lookup_line),
    .fm_read         (t_advance),
    .fm_read_addr    ({lookup_line, head.quad}),
    .fm_data         (fm_data),
    .fm_zero         (fm_zero),
    .cm_read         (m_advance),
    .cm_read_addr    (m_cline),
    .cm_data         (cm_data),
    .check_line      (a_cline),
    .check_target    (a_desc.target),
    .check_word      (a_tile[23:4]),
    .check_hit       (check_hit),
    .update          (a_done),
    .update_fline    (a_fline),
    .update_quad     (a_desc.quad),
    .update_fdata    (new_fdata),
    .update_fchanged (fchanged),
    .update_planes   (new_planes),
    .update_cline    (a_cline),
    .update_cdata    (new_cword),
    .update_cchanged (cchanged),
    .request         (request),
    .request_kind    (request_kind),
    .request_cmd     (a_desc.cmd),
    .request_target  (a_desc.target),
    .request_tile_x  (a_desc.tile_x),
    .request_tile_y  (a_desc.tile_y),
    .request_tile    (a_tile),
    .request_code    (code_old[2:0]),
    .request_done    (request_done),
    .mem_req_valid   (mem_req_valid_int),
    .mem_req         (mem_req_int),
    .mem_req_credit  (mem_req_credit_q),
    .mem_rd_valid    (mem_rd_valid_q),
    .mem_rd_data     (mem_rd_data_q),
    .mem_wr_done     (mem_wr_done_q)
  );

  // The engine drives its request register straight to the port.
  assign mem_req_valid = mem_req_valid_int;
  assign mem_req       = mem_req_int;

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (flush) begin
      m_valid <= 1'b0;
    end else if (t_advance) begin
      m_valid <= 1'b1;
    end else if (m_advance) begin
      m_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (t_advance) begin
      m_desc  <= head;
      m_fhit  <= lookup_hit;
      m_fline <= lookup_line;
    end
  end

  logic [11:0]  m_pitch;
  logic [2:0]   m_samples_log2;
  logic [1:0]   m_frags_log2;
  logic [15:0]  m_sample_mask;
  logic [7:0]   m_slot_mask;
  logic [23:0]  m_tile;
  logic         m_ffwd;
  logic         m_zero;
  logic [63:0]  m_pointers [4];
  logic [7:0]   m_touched [4];
  logic [7:0]   m_all_covered [4];
  logic [7:0]   m_used [4];
  logic [3:0]   m_unknown;
  logic [3:0]   m_nonzero;
  logic [3:0]   m_full;

  assign m_pitch        = cfg[m_desc.target].pitch;
  assign m_samples_log2 = cfg[m_desc.target].samples_log2;
  assign m_frags_log2   = cfg[m_desc.target].frags_log2;
  assign m_tile         = 24'(m_desc.tile_y * m_pitch) + 24'(m_desc.tile_x);
  assign m_cline = m_tile[9:4] ^ {m_desc.target, 3'b0};

  always_comb begin
    case (m_samples_log2)
      3'd0: m_sample_mask = 16'h0001;
      3'd1: m_sample_mask = 16'h0003;
      3'd2: m_sample_mask = 16'h000F;
      3'd3: m_sample_mask = 16'h00FF;
      default: m_sample_mask = 16'hFFFF;
    endcase
    case (m_frags_log2)
      2'd0: m_slot_mask = 8'h01;
      2'd1: m_slot_mask = 8'h03;
      2'd2: m_slot_mask = 8'h0F;
      default: m_slot_mask = 8'hFF;
    endcase
  end

  // FMask forwarding
  // The last completed quad may have written this pixel in the clock of its
  // read, where the macro returns unknown data, so its words replace the read.
  assign m_ffwd = u_valid && (u_fline == m_fline) && (u_quad == m_desc.quad);
  assign m_zero = fm_zero[{m_fline, m_desc.quad}];

  for (genvar p = 0; p < 4; p++) begin : g_scan
    assign m_pointers[p] = m_ffwd ? u_fdata[64*p +: 64] : (m_zero ? 64'h0 : fm_data[64*p +: 64]);

    cb_frag_scan u_scan (
      .pointers        (m_pointers[p]),
      .coverage        (m_desc.coverage[16*p +: 16]),
      .sample_mask     (m_sample_mask),
      .slot_mask       (m_slot_mask),
      .touched         (m_touched[p]),
      .all_covered     (m_all_covered[p]),
      .used            (m_used[p]),
      .unknown_covered (m_unknown[p]),
      .any_nonzero     (m_nonzero[p]),
      .full_cover      (m_full[p])
    );
  end

  // --------------------------------------------------------------------------
  // Allocation stage
  // --------------------------------------------------------------------------
  logic [15:0]  a_sample_mask;
  logic [7:0]   a_slot_mask;
  logic [63:0]  a_pointers [4];
  logic [7:0]   a_touched [4];
  logic [7:0]   a_all_covered [4];
  logic [7:0]   a_used [4];
  logic [3:0]   a_unknown;
  logic [3:0]   a_nonzero;
  logic [3:0]   a_full;
  logic [8:0]   issued [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid     <= 1'b0;
      token_ready <= 1'b0;
    end else if (flush) begin
      a_valid     <= 1'b0;
      token_ready <= 1'b0;
    end else begin
      if (m_advance) begin
        a_valid <= 1'b1;
      end else if (a_done) begin
        a_valid <= 1'b0;
      end
      if (request_done && a_desc.token) begin
        token_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m_advance) begin
      a_desc        <= m_desc;
      a_fhit        <= m_fhit;
      a_fline       <= m_fline;
      a_tile        <= m_tile;
      a_cline       <= m_cline;
      a_cfwd        <= a_done ? (a_cline == m_cline) : (u_valid && (u_cline == m_cline));
      a_sample_mask <= m_sample_mask;
      a_slot_mask   <= m_slot_mask;
      a_pointers    <= m_pointers;
      a_touched     <= m_touched;
      a_all_covered <= m_all_covered;
      a_used        <= m_used;
      a_unknown     <= m_unknown;
      a_nonzero     <= m_nonzero;
      a_full        <= m_full;
    end
  end

  logic         a_blend_en;
  logic         a_logic_op_en;
  logic [3:0]   a_logic_op;
  logic [1:0]   a_format;
  logic [3:0]   a_write_mask;
  logic [63:0]  cword;
  logic         cleared;
  logic         logic_active;
  logic         opaque_ok;
  logic         fresh_ok;
  logic         a_normal;
  logic         step_ok;
  logic [1:0]   need_max;
  logic [1:0]   count_old;
  logic [1:0]   count_new;
  logic [3:0]   code_new;

  logic [63:0]  new_pointers [4];
  logic [3:0]   pixel_changed;
  logic [1:0]   need [4];
  logic [3:0]   op_pending;
  logic [3:0]   op_pop;
  logic [3:0]   op_fresh;
  logic [3:0]   op_last;
  logic [2:0]   op_src [4];
  logic [2:0]   op_dst [4];
  logic [8:0]   op_bit [4];
  logic [3:0]   credit_ok;

  assign a_blend_en    = cfg[a_desc.target].blend_en;
  assign a_logic_op_en = cfg[a_desc.target].logic_op_en;
  assign a_logic_op    = cfg[a_desc.target].logic_op;
  assign a_format      = cfg[a_desc.target].format;
  assign a_write_mask  = cfg[a_desc.target].write_mask;
  // The CMask word is read in the clock in which the previous quad writes it,
  // so a match takes the whole word from the update register.
  assign cword        = a_cfwd ? u_cword : cm_data;
  assign code_old     = cword[4*a_tile[3:0] +: 4];
  assign cleared      = !code_old[2];
  assign logic_active = a_logic_op_en && (a_format != FMT_SRGB) && (a_format != FMT_RGBA16F);
  assign opaque_ok    = !a_blend_en && (!logic_active || (a_logic_op == 4'd2)) && (a_write_mask == 4'hF);
  assign fresh_ok     = !a_blend_en && !logic_active;

  for (genvar p = 0; p < 4; p++) begin : g_alloc
    cb_frag_alloc u_alloc (
      .pointers        (a_pointers[p]),
      .coverage        (a_desc.coverage[16*p +: 16]),
      .sample_mask     (a_sample_mask),
      .slot_mask       (a_slot_mask),
      .touched         (a_touched[p]),
      .all_covered     (a_all_covered[p]),
      .used            (a_used[p]),
      .unknown_covered (a_unknown[p]),
      .any_nonzero     (a_nonzero[p]),
      .full_cover      (a_full[p]),
      .opaque_ok       (opaque_ok),
      .fresh_ok        (fresh_ok),
      .issued          (issued[p]),
      .new_pointers    (new_pointers[p]),
      .changed         (pixel_changed[p]),
      .need            (need[p]),
      .op_pending      (op_pending[p]),
      .op_pop          (op_pop[p]),
      .op_fresh        (op_fresh[p]),
      .op_last         (op_last[p]),
      .op_src          (op_src[p]),
      .op_dst          (op_dst[p]),
      .op_bit          (op_bit[p])
    );

    assign new_fdata[64*p +: 64] = new_pointers[p];
  end

  // Plane count and CMask word update
  always_comb begin
    need_max = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (need[p] > need_max) begin
        need_max = need[p];
      end
    end
  end

  assign count_old  = cleared ? 2'd0 : code_old[1:0];
  assign count_new  = (need_max > count_old) ? need_max : count_old;
  assign code_new   = {2'b01, count_new};
  assign new_planes = count_new;
  assign cchanged   = (code_new != code_old);
  assign fchanged   = (pixel_changed != 4'h0);

  always_comb begin
    new_cword = cword;
    new_cword[4*a_tile[3:0] +: 4] = code_new;
  end

  // Step issue: op i of every pixel in one clock
  assign a_normal = a_valid && !a_desc.token && a_fhit && check_hit;
  assign step_ok  = a_normal && ((op_pending & ~credit_ok) == 4'h0);
  assign a_done   = step_ok && ((op_pending & ~op_last) == 4'h0);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (m_advance) begin
        issued[p] <= '0;
      end else if (step_ok) begin
        issued[p] <= issued[p] | op_bit[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Misses and commands
  // --------------------------------------------------------------------------
  // A miss discards the younger quads and replays from the queue once the
  // engine is done, because the fill may have moved their tags.
  assign request      = a_valid && !a_normal && !token_ready;
  assign request_kind = a_desc.token ? 2'd2 : (!check_hit ? 2'd0 : 2'd1);
  assign miss_done    = request_done && !a_desc.token;
  assign token_send   = a_valid && token_ready && (credit_ok == 4'hF);

  // --------------------------------------------------------------------------
  // Update register for forwarding
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else if (flush) begin
      u_valid <= 1'b0;
    end else if (a_done) begin
      u_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (a_done) begin
      u_fline <= a_fline;
      u_quad  <= a_desc.quad;
      u_fdata <= new_fdata;
      u_cline <= a_cline;
      u_cword <= new_cword;
    end
  end

  // --------------------------------------------------------------------------
  // Operation outputs and bank credits
  // --------------------------------------------------------------------------
  logic [3:0] op_sent;
  logic [3:0] op_credits [4];
  bank_op_t   op_next [4];

  assign op_sent = token_send ? 4'hF : (step_ok ? op_pending : 4'h0);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_ok[p]        = (op_credits[p] != 4'd0);
      op_next[p]          = '0;
      op_next[p].target   = a_desc.target;
      op_next[p].cmd      = a_desc.cmd;
      op_next[p].stamp    = a_desc.stamp;
      if (a_desc.token) begin
        op_next[p].kind   = OP_TOKEN;
        op_next[p].last   = 1'b1;
      end else begin
        op_next[p].kind     = op_pop[p] ? OP_POP : OP_BLEND;
        op_next[p].last     = op_last[p];
        op_next[p].fresh    = op_fresh[p] && !op_pop[p];
        op_next[p].claim    = cleared;
        op_next[p].tile     = a_tile;
        op_next[p].quad     = a_desc.quad;
        op_next[p].src_frag = op_pop[p] ? 3'd0 : op_src[p];
        op_next[p].dst_frag = op_pop[p] ? 3'd0 : op_dst[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      for (int p = 0; p < 4; p++) begin
        op_credits[p] <= 4'(OP_DEPTH);
      end
    end else begin
      op_valid <= op_sent;
      for (int p = 0; p < 4; p++) begin
        op_credits[p] <= op_credits[p] + 4'(op_credit_q[p]) - 4'(op_sent[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (op_sent[p]) begin
        op[OP_W*p +: OP_W] <= op_next[p];
      end
    end
  end

endmodule
