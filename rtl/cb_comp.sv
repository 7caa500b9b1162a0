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
  // Reset
  // --------------------------------------------------------------------------
  // The reset input lands on a flop of its own like every other port, so its
  // fanout tree starts at the beginning of the clock. The partition leaves
  // reset one clock after the top, before the top can send it anything.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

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
    if (!reset_n) begin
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
  assign unused_inputs = ^{mem_rd_tag, mem_rd_last, mem_rd_error, mem_wr_error, scan_mode, scan_in};
  assign scan_out      = '0;

  // --------------------------------------------------------------------------
  // Target configuration
  // --------------------------------------------------------------------------
  target_cfg_t cfg [CB_TARGETS];

  cb_target_cfg u_cfg (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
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
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .in_valid   (qd_valid_q),
    .in_desc    (qd_q),
    .head_valid (head_valid),
    .head_desc  (head),
    .advance    (t_advance),
    .commit     (commit),
    .rewind     (flush)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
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
  logic         lookup_zero;
  logic [255:0] fm_data;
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
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .cfg             (cfg),
    .lookup_target   (head.target),
    .lookup_tile     (head.tile),
    .lookup_quad     (head.quad),
    .lookup_hit      (lookup_hit),
    .lookup_line     (lookup_line),
    .lookup_zero     (lookup_zero),
    .fm_read         (t_advance),
    .fm_read_addr    ({lookup_line, head.quad}),
    .fm_data         (fm_data),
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
  logic [15:0]  m_sample_mask;
  logic [7:0]   m_slot_mask;
  logic         m_opaque_ok;
  logic         m_fresh_ok;
  logic         m_ffwd;
  logic         m_zero;
  logic [15:0]  head_sample_mask;
  logic [7:0]   head_slot_mask;
  logic         head_opaque_ok;
  logic         head_fresh_ok;
  logic         head_ffwd;

  // Target settings of the head quad
  // Logic ops exist on RGBA8 UNORM targets only, and there they override
  // blending, so a COPY logic op lets a full opaque cover collapse.
  always_comb begin
    logic [1:0] format;
    logic       logic_active;
    logic       blend_active;
    format       = cfg[head.target].format;
    logic_active = cfg[head.target].logic_op_en && (format != FMT_SRGB) && (format != FMT_RGBA16F);
    blend_active = cfg[head.target].blend_en && !logic_active;
    case (cfg[head.target].samples_log2)
      3'd0: head_sample_mask = 16'h0001;
      3'd1: head_sample_mask = 16'h0003;
      3'd2: head_sample_mask = 16'h000F;
      3'd3: head_sample_mask = 16'h00FF;
      default: head_sample_mask = 16'hFFFF;
    endcase
    case (cfg[head.target].frags_log2)
      2'd0: head_slot_mask = 8'h01;
      2'd1: head_slot_mask = 8'h03;
      2'd2: head_slot_mask = 8'h0F;
      default: head_slot_mask = 8'hFF;
    endcase
    head_opaque_ok = !blend_active && (!logic_active || (cfg[head.target].logic_op == 4'd2))
                     && (cfg[head.target].write_mask == 4'hF);
    head_fresh_ok  = !blend_active && !logic_active;
  end

  // FMask forwarding
  // A quad may read its pixel in the clock in which an older quad writes it,
  // where the macro returns unknown data, so the update register replaces
  // the read. The flag tracks whether that register holds this pixel.
  assign head_ffwd = a_done ? ((a_fline == lookup_line) && (a_desc.quad == head.quad))
                            : (u_valid && (u_fline == lookup_line) && (u_quad == head.quad));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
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
      m_desc        <= head;
      m_fhit        <= lookup_hit;
      m_fline       <= lookup_line;
      m_zero        <= lookup_zero;
      m_ffwd        <= head_ffwd;
      m_sample_mask <= head_sample_mask;
      m_slot_mask   <= head_slot_mask;
      m_opaque_ok   <= head_opaque_ok;
      m_fresh_ok    <= head_fresh_ok;
    end else if (a_done) begin
      m_ffwd        <= (a_fline == m_fline) && (a_desc.quad == m_desc.quad);
    end
  end

  logic [23:0]  m_tile;
  logic [63:0]  m_pointers [4];
  logic [15:0]  m_covered [4];
  logic [7:0]   m_touched [4];
  logic [7:0]   m_all_covered [4];
  logic [7:0]   m_used [4];
  logic [3:0]   m_unknown;
  logic [3:0]   m_nonzero;
  logic [3:0]   m_full;
  logic [3:0]   m_collapse;
  logic [7:0]   m_split [4];
  logic [7:0]   m_avail [4];
  logic [8:0]   m_list [4];

  assign m_tile  = m_desc.tile;
  assign m_cline = m_tile[9:4] ^ {m_desc.target, 3'b0};

  for (genvar p = 0; p < 4; p++) begin : g_scan
    assign m_pointers[p] = m_ffwd ? u_fdata[64*p +: 64] : (m_zero ? 64'h0 : fm_data[64*p +: 64]);
    assign m_covered[p]  = m_desc.coverage[16*p +: 16] & m_sample_mask;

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

    // Operation plan of the pixel
    assign m_collapse[p] = m_full[p] && m_opaque_ok;
    assign m_split[p]    = m_collapse[p] ? 8'h00 : (m_touched[p] & ~m_all_covered[p]);
    assign m_avail[p]     = m_slot_mask & ~m_used[p];
    assign m_list[p]     = m_collapse[p] ? 9'h001 : {m_unknown[p] && m_fresh_ok, m_touched[p]};
  end

  // --------------------------------------------------------------------------
  // Allocation stage
  // --------------------------------------------------------------------------
  logic [63:0]  a_pointers [4];
  logic [15:0]  a_covered [4];
  logic [8:0]   a_remaining [4];
  logic [7:0]   a_avail [4];
  logic [7:0]   a_split [4];
  logic [3:0]   a_sent;
  logic [3:0]   a_collapse;
  logic [3:0]   a_nonzero;
  logic         a_changed;
  logic [1:0]   a_need;

  logic [63:0]  cword;
  logic         cleared;
  logic         a_normal;
  logic         step_ok;
  logic [1:0]   need_max;
  logic [1:0]   count_old;
  logic [1:0]   count_new;
  logic [3:0]   code_new;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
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

  logic [63:0]  step_pointers [4];
  logic [8:0]   step_remaining [4];
  logic [7:0]   step_avail [4];
  logic [3:0]   step_changed;
  logic [1:0]   step_need [4];
  logic [3:0]   op_pending;
  logic [3:0]   op_pop;
  logic [3:0]   op_fresh;
  logic [3:0]   op_last;
  logic [2:0]   op_src [4];
  logic [2:0]   op_dst [4];
  logic [3:0]   credit_ok;

  always_ff @(posedge clk) begin
    if (m_advance) begin
      a_desc      <= m_desc;
      a_fhit      <= m_fhit;
      a_fline     <= m_fline;
      a_tile      <= m_tile;
      a_cline     <= m_cline;
      a_cfwd      <= a_done ? (a_cline == m_cline) : (u_valid && (u_cline == m_cline));
      a_pointers  <= m_pointers;
      a_covered   <= m_covered;
      a_remaining <= m_list;
      a_avail     <= m_avail;
      a_split     <= m_split;
      a_sent      <= 4'h0;
      a_collapse  <= m_collapse;
      a_nonzero   <= m_nonzero;
      a_changed   <= 1'b0;
      a_need      <= 2'd0;
    end else if (step_ok) begin
      for (int p = 0; p < 4; p++) begin
        if (op_pending[p]) begin
          a_pointers[p]  <= step_pointers[p];
          a_remaining[p] <= step_remaining[p];
          a_avail[p]     <= step_avail[p];
          a_sent[p]      <= 1'b1;
        end
      end
      a_changed <= fchanged;
      a_need    <= need_max;
    end
  end

  // The CMask word is read in the clock in which the previous quad writes it,
  // so a match takes the whole word from the update register.
  assign cword    = a_cfwd ? u_cword : cm_data;
  assign code_old = cword[4*a_tile[3:0] +: 4];
  assign cleared  = !code_old[2];

  for (genvar p = 0; p < 4; p++) begin : g_alloc
    cb_frag_alloc u_alloc (
      .pointers       (a_pointers[p]),
      .covered        (a_covered[p]),
      .remaining      (a_remaining[p]),
      .free           (a_avail[p]),
      .split          (a_split[p]),
      .sent           (a_sent[p]),
      .collapse       (a_collapse[p]),
      .nonzero        (a_nonzero[p]),
      .op_pending     (op_pending[p]),
      .op_pop         (op_pop[p]),
      .op_fresh       (op_fresh[p]),
      .op_last        (op_last[p]),
      .op_src         (op_src[p]),
      .op_dst         (op_dst[p]),
      .remaining_next (step_remaining[p]),
      .free_next      (step_avail[p]),
      .new_pointers   (step_pointers[p]),
      .changed        (step_changed[p]),
      .need           (step_need[p])
    );

    assign new_fdata[64*p +: 64] = op_pending[p] ? step_pointers[p] : a_pointers[p];
  end

  // Plane count and CMask word update
  always_comb begin
    need_max = a_need;
    for (int p = 0; p < 4; p++) begin
      if (op_pending[p] && (step_need[p] > need_max)) begin
        need_max = step_need[p];
      end
    end
  end

  assign count_old  = cleared ? 2'd0 : code_old[1:0];
  assign count_new  = (need_max > count_old) ? need_max : count_old;
  assign code_new   = {2'b01, count_new};
  assign new_planes = count_new;
  assign cchanged   = (code_new != code_old);
  assign fchanged   = a_changed || ((op_pending & step_changed) != 4'h0);

  // The tile's field is written through a decode of constant slices, which
  // every tool reads alike, rather than through a part-select at a variable
  // offset.
  always_comb begin
    new_cword = cword;
    for (int t = 0; t < 16; t++) begin
      if (a_tile[3:0] == 4'(t)) begin
        new_cword[4*t +: 4] = code_new;
      end
    end
  end

  // Step issue: op i of every pixel in one clock
  assign a_normal = a_valid && !a_desc.token && a_fhit && check_hit;
  assign step_ok  = a_normal && ((op_pending & ~credit_ok) == 4'h0);
  assign a_done   = step_ok && ((op_pending & ~op_last) == 4'h0);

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
    if (!reset_n) begin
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
    if (!reset_n) begin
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
