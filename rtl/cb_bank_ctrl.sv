// ============================================================================
// cb_bank_ctrl.sv
// Bank tags, operation queue, issue and commands
// ============================================================================

module cb_bank_ctrl
  import cb_pkg::*;
#(
  parameter int LINES  = 64,
  parameter int WAYS   = 4,
  parameter int WAY_W  = 2,
  parameter int LINE_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  target_cfg_t        cfg [CB_TARGETS],

  // Operations after the port flops
  input  logic               op_valid,
  input  bank_op_t           op,
  input  logic [11:0]        op_time,
  output logic               op_release,

  // Source colours
  input  logic               source_ready,
  output logic               source_pop,

  // Data pipe
  input  logic               pipe_busy,
  input  logic [7:0]         pending_valid,
  input  logic [3:0]         pending_set [8],
  input  logic [2:0]         pending_word [8],
  input  logic [7:0]         pending_half,
  input  logic [7:0]         pending_wide,
  input  logic               release_a,
  input  logic [LINE_W-1:0]  release_line_a,
  input  logic               release_b,
  input  logic [LINE_W-1:0]  release_line_b,

  output logic               issue_valid,
  output logic               issue_blend,
  output logic               issue_last,
  output logic               issue_fresh,
  output logic [2:0]         issue_target,
  output logic [7:0]         issue_stamp,
  output logic [11:0]        issue_time,
  output logic               issue_read,
  output logic [WAY_W-1:0]   issue_src_way,
  output logic [6:0]         issue_src_addr,
  output logic               issue_src_half,
  output logic               issue_written,
  output logic [WAY_W-1:0]   issue_dst_way,
  output logic [3:0]         issue_dst_set,
  output logic [2:0]         issue_dst_word,
  output logic               issue_dst_half,
  output logic               issue_wide,
  output logic               issue_hold_a,
  output logic [LINE_W-1:0]  issue_line_a,
  output logic               issue_hold_b,
  output logic [LINE_W-1:0]  issue_line_b,

  // Fills and write-backs
  input  logic [1:0]         fill_free,
  output logic [1:0]         miss_valid,
  output logic [26:0]        miss_key [2],
  output logic [3:0]         miss_set [2],
  output logic [WAY_W-1:0]   miss_way [2],
  input  logic [2:0]         queue_space,
  input  logic               queue_empty,
  output logic [1:0]         push_valid,
  output logic [26:0]        push_key [2],
  output logic [3:0]         push_set [2],
  output logic [WAY_W-1:0]   push_way [2],
  output logic [15:0]        push_written [2],
  input  logic               fill_done,
  input  logic [LINE_W-1:0]  fill_done_line,
  input  logic               evict_done,
  input  logic [LINE_W-1:0]  evict_done_line,

  // Commands
  output logic               token_done,
  output logic [2:0]         token_target,
  output logic [7:0]         token_stamp
);

  localparam int PTR_W = $clog2(OP_DEPTH) + 1;

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------
  logic              line_valid [LINES];
  logic [26:0]       line_tag [LINES];
  logic              line_dirty [LINES];
  logic [15:0]       line_written [LINES];
  logic [4:0]        line_count [LINES];
  logic              line_fill [LINES];
  logic              line_evict [LINES];

  function automatic logic [LINE_W-1:0] line_of(input logic [3:0] set, input logic [WAY_W-1:0] way);
    line_of = LINE_W'(set * WAYS) + LINE_W'(way);
  endfunction

  function automatic logic line_ready(input logic [LINE_W-1:0] line);
    line_ready = !line_fill[line] && !line_evict[line];
  endfunction

  function automatic logic [WAY_W-1:0] pick(input logic [WAYS-1:0] mask, input logic [WAY_W-1:0] start);
    int  index;
    logic found;
    pick  = '0;
    found = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      index = int'(start) + i;
      if (index >= WAYS) begin
        index = index - WAYS;
      end
      if (!found && mask[index]) begin
        pick  = WAY_W'(index);
        found = 1'b1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Operation queue
  // --------------------------------------------------------------------------
  typedef struct packed {
    bank_op_t          op;
    logic [11:0]       time_in;
    logic              claimed;
    logic              wide;
    logic [2:0]        word;
    logic              half;
    logic              need_src;
    logic              need_dst;
    logic              src_b;
    logic              dst_b;
    logic              hold_a;
    logic [3:0]        set_a;
    logic [WAY_W-1:0]  way_a;
    logic              hold_b;
    logic [3:0]        set_b;
    logic [WAY_W-1:0]  way_b;
  } entry_t;

  entry_t            entry [OP_DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  lookup_ptr;
  logic [PTR_W-1:0]  read_ptr;

  // --------------------------------------------------------------------------
  // Lookup candidate
  // --------------------------------------------------------------------------
  logic        from_port;
  logic        candidate_valid;
  entry_t      candidate;
  logic [1:0]  candidate_format;
  logic        is_blend;
  logic        is_token;
  logic        claim_active;
  logic        two_pass;
  logic [2:0]  src_frag;
  logic [2:0]  dst_frag;
  logic        line_half;

  // Slots A and B: the lines that this pass looks up
  logic        use_slot [2];
  logic [2:0]  frag_slot [2];
  logic        half_slot [2];
  logic        claim_slot [2];
  logic        held_slot [2];
  logic [3:0]  set_slot [2];
  logic [26:0] key_slot [2];

  always_comb begin
    from_port       = (lookup_ptr == write_ptr);
    candidate_valid = from_port ? op_valid : 1'b1;
    candidate       = entry[lookup_ptr[PTR_W-2:0]];
    if (from_port) begin
      candidate         = '0;
      candidate.op      = op;
      candidate.time_in = op_time;
    end
    candidate_format = cfg[candidate.op.target].format;

    candidate.wide     = (candidate_format == FMT_RGBA16F);
    candidate.word     = candidate.wide ? candidate.op.quad[2:0] : candidate.op.quad[3:1];
    candidate.half     = candidate.wide ? 1'b0 : candidate.op.quad[0];
    line_half          = candidate.wide && candidate.op.quad[3];
    is_blend           = (candidate.op.kind == OP_BLEND);
    is_token           = (candidate.op.kind == OP_TOKEN);
    candidate.need_src = is_blend && !candidate.op.fresh;
    candidate.need_dst = is_blend;
    src_frag           = candidate.op.src_frag;
    dst_frag           = candidate.op.dst_frag;
    claim_active       = candidate.op.claim && !candidate.claimed && !is_token;

    // A claim needs the fragment-0 lines, and only a split of a claimed
    // RGBA16F pixel (or of three distinct RGBA8 lines) needs a second pass.
    if (candidate.wide) begin
      two_pass = claim_active && ((candidate.need_src && src_frag != 3'd0)
                              || (candidate.need_dst && dst_frag != 3'd0));
    end else begin
      two_pass = claim_active && candidate.need_src && src_frag != 3'd0
              && candidate.need_dst && dst_frag != 3'd0 && src_frag != dst_frag;
    end

    use_slot[0]      = 1'b0;
    use_slot[1]      = 1'b0;
    frag_slot[0]     = 3'd0;
    frag_slot[1]     = 3'd0;
    half_slot[0]     = 1'b0;
    half_slot[1]     = 1'b0;
    claim_slot[0]    = 1'b0;
    claim_slot[1]    = 1'b0;
    candidate.src_b  = 1'b0;
    candidate.dst_b  = 1'b0;

    if (claim_active) begin
      use_slot[0]   = 1'b1;
      claim_slot[0] = 1'b1;
      if (candidate.wide) begin
        use_slot[1]     = 1'b1;
        claim_slot[1]   = 1'b1;
        half_slot[1]    = 1'b1;
        candidate.src_b = line_half;
        candidate.dst_b = line_half;
      end else if (!two_pass) begin
        if (candidate.need_src && src_frag != 3'd0) begin
          use_slot[1]  = 1'b1;
          frag_slot[1] = src_frag;
        end else if (candidate.need_dst && dst_frag != 3'd0) begin
          use_slot[1]  = 1'b1;
          frag_slot[1] = dst_frag;
        end
        candidate.src_b = (src_frag != 3'd0);
        candidate.dst_b = (dst_frag != 3'd0);
      end
    end else begin
      use_slot[0]     = candidate.need_src;
      frag_slot[0]    = src_frag;
      half_slot[0]    = line_half;
      use_slot[1]     = candidate.need_dst && !(candidate.need_src && src_frag == dst_frag);
      frag_slot[1]    = dst_frag;
      half_slot[1]    = line_half;
      candidate.src_b = 1'b0;
      candidate.dst_b = !(candidate.need_src && src_frag == dst_frag);
    end

    held_slot[0] = !two_pass && ((candidate.need_src && !candidate.src_b)
                             || (candidate.need_dst && !candidate.dst_b));
    held_slot[1] = !two_pass && ((candidate.need_src && candidate.src_b)
                             || (candidate.need_dst && candidate.dst_b));
    held_slot[0] = held_slot[0] && use_slot[0];
    held_slot[1] = held_slot[1] && use_slot[1];

    for (int s = 0; s < 2; s++) begin
      set_slot[s] = candidate.op.tile[3:0] ^ candidate.op.tile[7:4]
                  ^ {half_slot[s], frag_slot[s]} ^ {candidate.op.target, 1'b0};
      key_slot[s] = {candidate.op.target, candidate.op.tile[23:4], frag_slot[s], half_slot[s]};
    end
  end

  // --------------------------------------------------------------------------
  // Tag compare and victims
  // --------------------------------------------------------------------------
  logic [WAYS-1:0]  hit_ways [2];
  logic             hit [2];
  logic [WAY_W-1:0] hit_way [2];
  logic [WAYS-1:0]  free_ways [2];
  logic [WAYS-1:0]  empty_ways [2];
  logic [WAY_W-1:0] victim [2];
  logic             victim_found [2];
  logic             alloc [2];
  logic             alloc_fill [2];
  logic             victim_dirty [2];
  logic [WAY_W-1:0] slot_way [2];
  logic [LINE_W-1:0] slot_line [2];
  logic             slot_ready [2];
  logic             same_set;
  logic [WAY_W-1:0] round_robin;

  // Victim, readiness and line of one slot
  function automatic void victim_slot(input logic s);
    for (int w = 0; w < WAYS; w++) begin
      empty_ways[s][w] = free_ways[s][w] && !line_valid[line_of(set_slot[s], WAY_W'(w))];
    end
    victim[s]       = pick(|empty_ways[s] ? empty_ways[s] : free_ways[s], round_robin);
    victim_found[s] = |free_ways[s];
    alloc[s]        = use_slot[s] && !hit[s];
    alloc_fill[s]   = alloc[s] && !claim_slot[s];
    slot_way[s]     = hit[s] ? hit_way[s] : victim[s];
    slot_line[s]    = line_of(set_slot[s], slot_way[s]);
    victim_dirty[s] = alloc[s] && line_valid[slot_line[s]] && line_dirty[slot_line[s]];
    slot_ready[s]   = hit[s] ? line_ready(slot_line[s]) : (claim_slot[s] && !victim_dirty[s]);
  endfunction

  always_comb begin
    same_set = use_slot[0] && use_slot[1] && (set_slot[0] == set_slot[1]);

    for (int s = 0; s < 2; s++) begin
      hit_ways[s] = '0;
      hit_way[s]  = '0;
      for (int w = 0; w < WAYS; w++) begin
        hit_ways[s][w] = line_valid[line_of(set_slot[s], WAY_W'(w))]
                      && (line_tag[line_of(set_slot[s], WAY_W'(w))] == key_slot[s]);
        if (hit_ways[s][w]) begin
          hit_way[s] = WAY_W'(w);
        end
        free_ways[s][w] = (line_count[line_of(set_slot[s], WAY_W'(w))] == 5'd0)
                       && line_ready(line_of(set_slot[s], WAY_W'(w)));
      end
      hit[s] = |hit_ways[s];
    end

    // A line that the other slot hits, or has just taken, is no victim
    if (same_set) begin
      free_ways[0] = free_ways[0] & ~hit_ways[1];
      free_ways[1] = free_ways[1] & ~hit_ways[0];
    end

    victim_slot(1'b0);
    if (same_set && alloc[0]) begin
      free_ways[1][victim[0]] = 1'b0;
    end
    victim_slot(1'b1);
  end

  // --------------------------------------------------------------------------
  // Lookup commit
  // --------------------------------------------------------------------------
  logic       stall;
  logic       commit;
  logic       advance;
  logic [1:0] fills_needed;
  logic [1:0] fills_free;
  logic [2:0] pushes_needed;

  always_comb begin
    fills_needed  = 2'(alloc_fill[0]) + 2'(alloc_fill[1]);
    fills_free    = 2'(fill_free[0]) + 2'(fill_free[1]);
    pushes_needed = 3'(victim_dirty[0]) + 3'(victim_dirty[1]);
    stall = (alloc[0] && !victim_found[0]) || (alloc[1] && !victim_found[1])
         || (fills_needed > fills_free) || (pushes_needed > queue_space);
    commit  = candidate_valid && !is_token && !stall;
    advance = commit && !two_pass;
  end

  // Fill requests, first slot to the first free buffer
  always_comb begin
    miss_valid = 2'b00;
    for (int m = 0; m < 2; m++) begin
      miss_key[m] = key_slot[0];
      miss_set[m] = set_slot[0];
      miss_way[m] = slot_way[0];
    end
    if (commit) begin
      if (alloc_fill[0]) begin
        if (fill_free[0]) begin
          miss_valid[0] = 1'b1;
        end else begin
          miss_valid[1] = 1'b1;
        end
      end
      if (alloc_fill[1]) begin
        if (fill_free[0] && !alloc_fill[0]) begin
          miss_valid[0] = 1'b1;
          miss_key[0]   = key_slot[1];
          miss_set[0]   = set_slot[1];
          miss_way[0]   = slot_way[1];
        end else begin
          miss_valid[1] = 1'b1;
          miss_key[1]   = key_slot[1];
          miss_set[1]   = set_slot[1];
          miss_way[1]   = slot_way[1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    TK_IDLE,
    TK_SCAN,
    TK_DRAIN
  } token_state_t;

  token_state_t      token_state;
  logic [LINE_W-1:0] scan_line;
  logic              scan_match;
  logic              scan_write_back;
  logic              scan_invalidate;
  logic              scan_step;
  logic              token_start;
  logic              token_finish;

  always_comb begin
    scan_match = 1'b0;
    case (candidate.op.cmd)
      CMD_FLUSH, CMD_INVALIDATE: scan_match = 1'b1;
      CMD_FAST_CLEAR, CMD_TARGET_INVALIDATE:
        scan_match = (line_tag[scan_line][26:24] == candidate.op.target);
      default: scan_match = 1'b0;
    endcase
    scan_match      = scan_match && line_valid[scan_line];
    scan_write_back = scan_match && line_dirty[scan_line] && (candidate.op.cmd != CMD_FAST_CLEAR);
    scan_invalidate = scan_match && (candidate.op.cmd != CMD_FLUSH);
    scan_step       = (token_state == TK_SCAN) && (!scan_write_back || queue_space != 3'd0);

    token_start  = (token_state == TK_IDLE) && candidate_valid && is_token
                && (read_ptr == lookup_ptr) && !pipe_busy && (fill_free == 2'b11);
    token_finish = (token_state == TK_DRAIN) && queue_empty;
    token_done   = token_finish;
    token_target = candidate.op.target;
    token_stamp  = candidate.op.stamp;
  end

  // Write-backs, packed into the low port first
  always_comb begin
    push_valid = 2'b00;
    for (int p = 0; p < 2; p++) begin
      push_key[p]     = line_tag[slot_line[p]];
      push_set[p]     = set_slot[p];
      push_way[p]     = slot_way[p];
      push_written[p] = line_written[slot_line[p]];
    end
    if (token_state == TK_SCAN) begin
      push_valid[0]   = scan_step && scan_write_back;
      push_key[0]     = line_tag[scan_line];
      push_set[0]     = 4'(scan_line / LINE_W'(WAYS));
      push_way[0]     = WAY_W'(scan_line % LINE_W'(WAYS));
      push_written[0] = line_written[scan_line];
    end else if (commit) begin
      if (victim_dirty[0]) begin
        push_valid[0] = 1'b1;
        if (victim_dirty[1]) begin
          push_valid[1] = 1'b1;
        end
      end else if (victim_dirty[1]) begin
        push_valid[0]   = 1'b1;
        push_key[0]     = push_key[1];
        push_set[0]     = push_set[1];
        push_way[0]     = push_way[1];
        push_written[0] = push_written[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic        from_lookup;
  entry_t      head;
  logic        head_valid;
  logic        head_blend;
  logic        src_ready;
  logic        dst_ready;
  logic [3:0]  src_set;
  logic [WAY_W-1:0] src_way;
  logic [3:0]  dst_set;
  logic [WAY_W-1:0] dst_way;
  logic        src_new;
  logic        hazard;
  logic        collision;
  logic        issue;
  logic [3:0]  written_bit;
  logic        unused_head;

  always_comb begin
    from_lookup = (read_ptr == lookup_ptr);
    head        = entry[read_ptr[PTR_W-2:0]];
    head_valid  = !from_lookup;
    if (from_lookup) begin
      head        = candidate;
      head.hold_a = held_slot[0];
      head.set_a  = set_slot[0];
      head.way_a  = slot_way[0];
      head.hold_b = held_slot[1];
      head.set_b  = set_slot[1];
      head.way_b  = slot_way[1];
      head_valid  = advance;
    end

    src_set = head.src_b ? head.set_b : head.set_a;
    src_way = head.src_b ? head.way_b : head.way_a;
    dst_set = head.dst_b ? head.set_b : head.set_a;
    dst_way = head.dst_b ? head.way_b : head.way_a;
    src_new = from_lookup && alloc[head.src_b];

    if (from_lookup) begin
      src_ready = slot_ready[head.src_b];
      dst_ready = slot_ready[head.dst_b];
    end else begin
      src_ready = line_ready(line_of(src_set, src_way));
      dst_ready = line_ready(line_of(dst_set, dst_way));
    end

    // Pixels in flight are compared by set, word and half, so that a line of
    // another way in the same set can stall an operation but never corrupt it.
    hazard = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (pending_valid[i] && pending_set[i] == src_set && pending_word[i] == head.word
          && (pending_wide[i] || head.wide || pending_half[i] == head.half)) begin
        hazard = 1'b1;
      end
    end

    // A macro read of the word written in the same clock waits one clock
    collision = pending_valid[7] && pending_set[7] == src_set && pending_word[7] == head.word;

    head_blend = (head.op.kind == OP_BLEND);
    issue = head_valid && (head.op.kind != OP_TOKEN) && source_ready
         && (!head.need_src || (src_ready && !hazard && !collision))
         && (!head.need_dst || dst_ready);

    written_bit = head.wide ? {head.word, 1'b0} : {head.word, head.half};

    issue_valid    = issue;
    issue_blend    = head_blend;
    issue_last     = head.op.last;
    issue_fresh    = !head.need_src;
    issue_target   = head.op.target;
    issue_stamp    = head.op.stamp;
    issue_time     = head.time_in;
    issue_read     = issue && head.need_src;
    issue_src_way  = src_way;
    issue_src_addr = {src_set, head.word};
    issue_src_half = head.half;
    issue_written  = !src_new && line_written[line_of(src_set, src_way)][written_bit];
    issue_dst_way  = dst_way;
    issue_dst_set  = dst_set;
    issue_dst_word = head.word;
    issue_dst_half = head.half;
    issue_wide     = head.wide;
    issue_hold_a   = head.hold_a;
    issue_line_a   = line_of(head.set_a, head.way_a);
    issue_hold_b   = head.hold_b;
    issue_line_b   = line_of(head.set_b, head.way_b);

    source_pop = issue && head.op.last;
    unused_head = head.claimed;
    op_release = issue || token_finish;
  end

  // --------------------------------------------------------------------------
  // Queue and pointer state
  // --------------------------------------------------------------------------
  entry_t looked_up;

  always_comb begin
    looked_up         = candidate;
    looked_up.claimed = candidate.claimed || two_pass;
    looked_up.hold_a  = held_slot[0];
    looked_up.set_a   = set_slot[0];
    looked_up.way_a   = slot_way[0];
    looked_up.hold_b  = held_slot[1];
    looked_up.set_b   = set_slot[1];
    looked_up.way_b   = slot_way[1];
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      entry[write_ptr[PTR_W-2:0]]         <= '0;
      entry[write_ptr[PTR_W-2:0]].op      <= op;
      entry[write_ptr[PTR_W-2:0]].time_in <= op_time;
    end
    if (commit) begin
      entry[lookup_ptr[PTR_W-2:0]] <= looked_up;
    end

    write_ptr  <= write_ptr + PTR_W'(op_valid);
    lookup_ptr <= lookup_ptr + PTR_W'(advance || token_finish);
    read_ptr   <= read_ptr + PTR_W'(issue || token_finish);

    case (token_state)
      TK_IDLE: begin
        scan_line <= '0;
        if (token_start) begin
          token_state <= TK_SCAN;
        end
      end
      TK_SCAN: begin
        if (scan_step) begin
          scan_line <= scan_line + LINE_W'(1);
          if (scan_line == LINE_W'(LINES - 1)) begin
            token_state <= TK_DRAIN;
          end
        end
      end
      default: begin
        if (token_finish) begin
          token_state <= TK_IDLE;
        end
      end
    endcase

    if (commit && (alloc[0] || alloc[1])) begin
      round_robin <= (round_robin == WAY_W'(WAYS - 1)) ? '0 : round_robin + WAY_W'(1);
    end

    if (!rst_n) begin
      write_ptr   <= '0;
      lookup_ptr  <= '0;
      read_ptr    <= '0;
      token_state <= TK_IDLE;
      round_robin <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Line state update
  // --------------------------------------------------------------------------
  logic [LINE_W-1:0] dst_line;

  assign dst_line = line_of(dst_set, dst_way);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      automatic logic [4:0] count = line_count[l];

      for (int s = 0; s < 2; s++) begin
        if (commit && use_slot[s] && slot_line[s] == LINE_W'(l)) begin
          count = count + 5'(held_slot[s]);
          if (alloc[s]) begin
            line_valid[l]   <= 1'b1;
            line_tag[l]     <= key_slot[s];
            line_dirty[l]   <= claim_slot[s];
            line_written[l] <= claim_slot[s] ? 16'h0000 : 16'hFFFF;
            line_fill[l]    <= !claim_slot[s];
            line_evict[l]   <= victim_dirty[s];
          end
        end
      end

      if (issue && head_blend && dst_line == LINE_W'(l)) begin
        line_dirty[l] <= 1'b1;
        if (head.wide) begin
          line_written[l][2*head.word]   <= 1'b1;
          line_written[l][2*head.word+1] <= 1'b1;
        end else begin
          line_written[l][written_bit] <= 1'b1;
        end
      end

      if (release_a && release_line_a == LINE_W'(l)) begin
        count = count - 5'd1;
      end
      if (release_b && release_line_b == LINE_W'(l)) begin
        count = count - 5'd1;
      end
      line_count[l] <= count;

      if (fill_done && fill_done_line == LINE_W'(l)) begin
        line_fill[l] <= 1'b0;
      end
      if (evict_done && evict_done_line == LINE_W'(l)) begin
        line_evict[l] <= 1'b0;
      end

      if (scan_step && scan_line == LINE_W'(l)) begin
        if (scan_write_back) begin
          line_dirty[l] <= 1'b0;
        end
        if (scan_invalidate) begin
          line_valid[l] <= 1'b0;
        end
      end

      if (!rst_n) begin
        line_valid[l] <= 1'b0;
        line_dirty[l] <= 1'b0;
        line_count[l] <= 5'd0;
        line_fill[l]  <= 1'b0;
        line_evict[l] <= 1'b0;
      end
    end
  end

endmodule
