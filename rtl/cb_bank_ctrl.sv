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
  input  logic               test_enable,
  input  target_cfg_t        cfg [CB_TARGETS],

  // Operations after the port flops
  input  logic               op_valid,
  input  bank_op_t           op,
  input  logic [11:0]        op_time,
  input  logic [26:0]        op_key,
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
  output logic [WAY_W-1:0]   issue_src_way,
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

  // Macro read port, shared with the eviction engine
  input  logic               evict_turn,
  output logic               evict_grant,
  output logic               pipe_ready,
  output logic [WAYS-1:0]    read_en,
  output logic [6:0]         read_addr,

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
  logic [1:0]        line_hold [LINES];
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
  // An entry carries the slots of its next lookup pass: the lines that the
  // pass looks up in slots A and B, planned when the entry is written.
  typedef struct packed {
    logic [1:0]       use_slot;
    logic [1:0]       claim_slot;
    logic [1:0]       held_slot;
    logic [1:0][2:0]  frag_slot;
    logic [1:0]       half_slot;
    logic [1:0][3:0]  set_slot;
    logic             src_b;
    logic             dst_b;
    logic             two_pass;
  } plan_t;

  typedef struct packed {
    bank_op_t              op;
    logic [11:0]           time_in;
    logic                  claimed;
    logic                  wide;
    logic [2:0]            word;
    logic                  half;
    logic                  need_src;
    logic                  need_dst;
    plan_t                 plan;
    logic [1:0][WAY_W-1:0] way;
  } entry_t;

  function automatic entry_t prepare(input bank_op_t fragment_op, input logic [11:0] time_in,
                                     input logic wide, input logic claimed);
    entry_t     e;
    logic       line_half;
    logic       claim_active;
    logic [2:0] src_frag;
    logic [2:0] dst_frag;

    e            = '0;
    e.op         = fragment_op;
    e.time_in    = time_in;
    e.claimed    = claimed;
    e.wide       = wide;
    e.word       = wide ? fragment_op.quad[2:0] : fragment_op.quad[3:1];
    e.half       = wide ? 1'b0 : fragment_op.quad[0];
    e.need_src   = (fragment_op.kind == OP_BLEND) && !fragment_op.fresh;
    e.need_dst   = (fragment_op.kind == OP_BLEND);
    line_half    = wide && fragment_op.quad[3];
    src_frag     = fragment_op.src_frag;
    dst_frag     = fragment_op.dst_frag;
    claim_active = fragment_op.claim && !claimed && (fragment_op.kind != OP_TOKEN);

    // A claim needs the fragment-0 lines, and only a split of a claimed
    // RGBA16F pixel (or of three distinct RGBA8 lines) needs a second pass.
    if (wide) begin
      e.plan.two_pass = claim_active && ((e.need_src && src_frag != 3'd0)
                                      || (e.need_dst && dst_frag != 3'd0));
    end else begin
      e.plan.two_pass = claim_active && e.need_src && src_frag != 3'd0
                     && e.need_dst && dst_frag != 3'd0 && src_frag != dst_frag;
    end

    if (claim_active) begin
      e.plan.use_slot[0]   = 1'b1;
      e.plan.claim_slot[0] = 1'b1;
      if (wide) begin
        e.plan.use_slot[1]   = 1'b1;
        e.plan.claim_slot[1] = 1'b1;
        e.plan.half_slot[1]  = 1'b1;
        e.plan.src_b         = line_half;
        e.plan.dst_b         = line_half;
      end else if (!e.plan.two_pass) begin
        if (e.need_src && src_frag != 3'd0) begin
          e.plan.use_slot[1]  = 1'b1;
          e.plan.frag_slot[1] = src_frag;
        end else if (e.need_dst && dst_frag != 3'd0) begin
          e.plan.use_slot[1]  = 1'b1;
          e.plan.frag_slot[1] = dst_frag;
        end
        e.plan.src_b = (src_frag != 3'd0);
        e.plan.dst_b = (dst_frag != 3'd0);
      end
    end else begin
      e.plan.use_slot[0]  = e.need_src;
      e.plan.frag_slot[0] = src_frag;
      e.plan.half_slot[0] = line_half;
      e.plan.use_slot[1]  = e.need_dst && !(e.need_src && src_frag == dst_frag);
      e.plan.frag_slot[1] = dst_frag;
      e.plan.half_slot[1] = line_half;
      e.plan.dst_b        = !(e.need_src && src_frag == dst_frag);
    end

    for (int s = 0; s < 2; s++) begin
      e.plan.held_slot[s] = e.plan.use_slot[s] && !e.plan.two_pass
                         && ((e.need_src && e.plan.src_b == 1'(s))
                          || (e.need_dst && e.plan.dst_b == 1'(s)));
      e.plan.set_slot[s]  = fragment_op.tile[3:0] ^ fragment_op.tile[7:4]
                         ^ {e.plan.half_slot[s], e.plan.frag_slot[s]} ^ {fragment_op.target, 1'b0};
    end
    prepare = e;
  endfunction

  entry_t            entry [OP_DEPTH];
  entry_t            lookup_entry;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  lookup_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic              lookup_at_write;
  logic              read_at_lookup;
  logic              address_at_write;
  logic              address_at_lookup;

  // --------------------------------------------------------------------------
  // Lookup candidate
  // --------------------------------------------------------------------------
  entry_t      arrival;
  logic        from_port;
  logic        candidate_valid;
  entry_t      candidate;
  plan_t       plan;
  logic        is_token;
  logic        two_pass;
  logic [26:0] key_slot [2];

  assign arrival = prepare(op, op_time, cfg[op.target].format == FMT_RGBA16F, 1'b0);

  always_comb begin
    from_port       = lookup_at_write;
    candidate_valid = from_port ? op_valid : 1'b1;
    candidate       = from_port ? arrival : lookup_entry;
    plan            = candidate.plan;
    is_token        = (candidate.op.kind == OP_TOKEN);
    two_pass        = plan.two_pass;
    for (int s = 0; s < 2; s++) begin
      key_slot[s] = {candidate.op.target, candidate.op.tile[23:4], plan.frag_slot[s],
                     plan.half_slot[s]};
    end
  end

  // --------------------------------------------------------------------------
  // Tag compare and victims
  // --------------------------------------------------------------------------
  // Every line is compared with the candidate's tile before the plan is
  // known. A line holds a line of the tile when its tag has the tile's upper
  // index and its set agrees with the tile's hash, so the planned set only
  // selects among the results.
  logic [3:0]        candidate_bit;
  logic [LINES-1:0]  line_match;
  logic [LINES-1:0]  line_match_ready;
  logic [LINES-1:0]  line_bit_written;
  logic [WAY_W-1:0]  set_victim [16];
  logic              set_found [16];
  logic              set_victim_dirty [16];
  logic              set_claim_ready [16];
  logic [WAY_W-1:0]  round_robin;

  // Both the operation at the port and the queued one are compared, each
  // straight from its flops, and a copy of the pointer flag picks the result.
  function automatic logic [LINES-1:0] tile_lines(input logic [2:0] target, input logic [23:0] tile);
    logic [22:0] tile_key;
    logic [3:0]  tile_hash;
    tile_key  = {target, tile[23:4]};
    tile_hash = tile[3:0] ^ tile[7:4] ^ {target, 1'b0};
    for (int l = 0; l < LINES; l++) begin
      tile_lines[l] = line_valid[l] && line_tag[l][26:4] == tile_key
                   && ({line_tag[l][0], line_tag[l][3:1]} ^ 4'(l / WAYS)) == tile_hash;
    end
  endfunction

  logic             match_at_write;
  logic [26:0]      lookup_key;
  logic [LINES-1:0] port_match;
  logic [LINES-1:0] queue_match;

  always_comb begin
    port_match    = tile_lines(op_key[26:24], op_key[23:0]);
    queue_match   = tile_lines(lookup_key[26:24], lookup_key[23:0]);
    line_match    = match_at_write ? port_match : queue_match;
    candidate_bit = candidate.wide ? {candidate.word, 1'b0} : {candidate.word, candidate.half};
    for (int l = 0; l < LINES; l++) begin
      line_match_ready[l] = line_match[l] && line_ready(LINE_W'(l));
      line_bit_written[l] = line_written[l][candidate_bit];
    end
  end

  // Victims are picked in every set a clock ahead, from the line state in
  // flops. Only a commit turns a free line into a busy one, so a victim is
  // refused for one clock when the last commit took its line.
  logic [WAY_W-1:0]  next_victim [16];
  logic              next_found [16];
  logic              next_victim_dirty [16];
  logic [WAYS-1:0]   victim_pick_hot [16];
  logic [WAYS-1:0]   line_taken [16];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      automatic logic [WAYS-1:0] free  = '0;
      automatic logic [WAYS-1:0] empty = '0;
      for (int w = 0; w < WAYS; w++) begin
        free[w]  = line_count[line_of(4'(t), WAY_W'(w))] == 5'd0
                && line_hold[line_of(4'(t), WAY_W'(w))] == 2'd0
                && line_ready(line_of(4'(t), WAY_W'(w)));
        empty[w] = free[w] && !line_valid[line_of(4'(t), WAY_W'(w))];
      end
      next_victim[t]       = pick(|empty ? empty : free, round_robin);
      next_found[t]        = |free;
      next_victim_dirty[t] = line_valid[line_of(4'(t), next_victim[t])]
                          && line_dirty[line_of(4'(t), next_victim[t])];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      set_victim[t]       <= next_victim[t];
      set_victim_dirty[t] <= next_victim_dirty[t];
      for (int w = 0; w < WAYS; w++) begin
        victim_pick_hot[t][w] <= next_found[t] && (next_victim[t] == WAY_W'(w));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      set_found[t]       = |(victim_pick_hot[t] & ~line_taken[t]);
      set_claim_ready[t] = !set_victim_dirty[t];
    end
  end

  logic [15:0]      set_hot [2];
  logic [WAYS-1:0]  way_ready [2];
  logic [26:0]      way_tag [2][WAYS];
  logic [15:0]      way_written [2][WAYS];
  logic [WAYS-1:0]  hit_ways [2];
  logic [WAYS-1:0]  hit_ready_ways [2];
  logic [WAYS-1:0]  written_ways [2];
  logic             hit [2];
  logic             hit_ready [2];
  logic [WAY_W-1:0] hit_way [2];
  logic [WAY_W-1:0] victim [2];
  logic [WAYS-1:0]  victim_hot [2];
  logic             victim_found [2];
  logic             victim_was_dirty [2];
  logic [26:0]      victim_tag [2];
  logic [15:0]      victim_written [2];
  logic             alloc [2];
  logic             alloc_fill [2];
  logic             victim_dirty [2];
  logic [WAY_W-1:0] slot_way [2];
  logic [WAYS-1:0]  slot_hot [2];
  logic             slot_ready [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 16; t++) begin
        set_hot[s][t] = (plan.set_slot[s] == 4'(t));
      end

      // Ways of the set
      hit_way[s] = '0;
      for (int w = 0; w < WAYS; w++) begin
        way_ready[s][w]      = line_ready(line_of(plan.set_slot[s], WAY_W'(w)));
        way_tag[s][w]        = line_tag[line_of(plan.set_slot[s], WAY_W'(w))];
        way_written[s][w]    = line_written[line_of(plan.set_slot[s], WAY_W'(w))];
        hit_ways[s][w]       = line_match[line_of(plan.set_slot[s], WAY_W'(w))];
        hit_ready_ways[s][w] = line_match_ready[line_of(plan.set_slot[s], WAY_W'(w))];
        written_ways[s][w]   = line_bit_written[line_of(plan.set_slot[s], WAY_W'(w))];
        if (hit_ways[s][w]) begin
          hit_way[s] = WAY_W'(w);
        end
      end
      hit[s]       = |hit_ways[s];
      hit_ready[s] = |hit_ready_ways[s];

      // Victim
      victim[s]           = set_victim[plan.set_slot[s]];
      victim_found[s]     = set_found[plan.set_slot[s]];
      victim_was_dirty[s] = set_victim_dirty[plan.set_slot[s]];
      victim_tag[s]       = '0;
      victim_written[s]   = '0;
      for (int w = 0; w < WAYS; w++) begin
        victim_hot[s][w]  = (victim[s] == WAY_W'(w));
        victim_tag[s]     = victim_tag[s] | (way_tag[s][w] & {27{victim_hot[s][w]}});
        victim_written[s] = victim_written[s] | (way_written[s][w] & {16{victim_hot[s][w]}});
      end

      // Slot
      alloc[s]        = plan.use_slot[s] && !hit[s];
      alloc_fill[s]   = alloc[s] && !plan.claim_slot[s];
      victim_dirty[s] = alloc[s] && victim_was_dirty[s];
      slot_way[s]     = hit[s] ? hit_way[s] : victim[s];
      slot_hot[s]     = hit[s] ? hit_ways[s] : victim_hot[s];
      slot_ready[s]   = hit[s] ? hit_ready[s]
                               : (plan.claim_slot[s] && set_claim_ready[plan.set_slot[s]]);
    end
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

  logic [3:0] stall_if;

  // The stall is formed for each pattern of hits, and the hits select one
  always_comb begin
    fills_free = 2'(fill_free[0]) + 2'(fill_free[1]);
    for (int h = 0; h < 4; h++) begin
      automatic logic miss_a = plan.use_slot[0] && !h[0];
      automatic logic miss_b = plan.use_slot[1] && !h[1];
      fills_needed  = 2'(miss_a && !plan.claim_slot[0]) + 2'(miss_b && !plan.claim_slot[1]);
      pushes_needed = 3'(miss_a && victim_was_dirty[0]) + 3'(miss_b && victim_was_dirty[1]);
      stall_if[h]   = (miss_a && !victim_found[0]) || (miss_b && !victim_found[1])
                   || (fills_needed > fills_free) || (pushes_needed > queue_space);
    end
    stall   = stall_if[{hit[1], hit[0]}];
    commit  = candidate_valid && !is_token && !stall;
    advance = commit && !two_pass;
  end

  // Fill requests, first slot to the first free buffer
  always_comb begin
    miss_valid = 2'b00;
    for (int m = 0; m < 2; m++) begin
      miss_key[m] = key_slot[0];
      miss_set[m] = plan.set_slot[0];
      miss_way[m] = victim[0];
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
          miss_set[0]   = plan.set_slot[1];
          miss_way[0]   = victim[1];
        end else begin
          miss_valid[1] = 1'b1;
          miss_key[1]   = key_slot[1];
          miss_set[1]   = plan.set_slot[1];
          miss_way[1]   = victim[1];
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
  logic [LINE_W-1:0] scan_next;
  logic              scan_valid;
  logic              scan_dirty;
  logic [26:0]       scan_tag;
  logic [15:0]       scan_written;

  always_comb begin
    scan_match = 1'b0;
    case (candidate.op.cmd)
      CMD_FLUSH, CMD_INVALIDATE: scan_match = 1'b1;
      CMD_FAST_CLEAR, CMD_TARGET_INVALIDATE:
        scan_match = (scan_tag[26:24] == candidate.op.target);
      default: scan_match = 1'b0;
    endcase
    scan_match      = scan_match && scan_valid;
    scan_write_back = scan_match && scan_dirty && (candidate.op.cmd != CMD_FAST_CLEAR);
    scan_invalidate = scan_match && (candidate.op.cmd != CMD_FLUSH);
    scan_step       = (token_state == TK_SCAN) && (!scan_write_back || queue_space != 3'd0);

    if (token_state == TK_IDLE) begin
      scan_next = '0;
    end else begin
      scan_next = scan_line + LINE_W'(scan_step);
    end

    token_start  = (token_state == TK_IDLE) && candidate_valid && is_token
                && (read_ptr == lookup_ptr) && !pipe_busy && (fill_free == 2'b11);
    token_finish = (token_state == TK_DRAIN) && queue_empty;
    token_done   = token_finish;
    token_target = candidate.op.target;
    token_stamp  = candidate.op.stamp;
  end

  // The scanned line's state is read a clock ahead. Only the scan itself
  // changes tags, validity and dirt while a command runs: the queue is
  // drained, no fill is out and the pipe is empty before it starts.
  always_ff @(posedge clk) begin
    scan_valid   <= line_valid[scan_next];
    scan_dirty   <= line_dirty[scan_next];
    scan_tag     <= line_tag[scan_next];
    scan_written <= line_written[scan_next];
  end

  // Write-backs, packed into the low port first
  always_comb begin
    push_valid = 2'b00;
    for (int p = 0; p < 2; p++) begin
      push_key[p]     = victim_tag[p];
      push_set[p]     = plan.set_slot[p];
      push_way[p]     = victim[p];
      push_written[p] = victim_written[p];
    end
    if (token_state == TK_SCAN) begin
      push_valid[0]   = scan_step && scan_write_back;
      push_key[0]     = scan_tag;
      push_set[0]     = 4'(scan_line / LINE_W'(WAYS));
      push_way[0]     = WAY_W'(scan_line % LINE_W'(WAYS));
      push_written[0] = scan_written;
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
  // The macro read address and enables come from the planned set and the tag
  // compare alone, never from the issue decision: a read whose operation does
  // not issue is dropped. The eviction engine gets the read port in a clock
  // after one in which the pipe had nothing it could issue, so it cannot be
  // starved while the pipe waits on it. An operation that arrives at an empty
  // queue keeps the port, so that a hit keeps its 9 clocks.
  entry_t           queued;
  logic             from_lookup;
  entry_t           head;
  logic             head_valid;
  logic             head_blend;
  logic             fresh_head;
  logic             pipe_port;
  logic             read_wanted;
  logic [3:0]       read_set;
  logic [2:0]       read_word;
  logic [WAYS-1:0]  read_hot;
  logic             src_ready;
  logic             dst_ready;
  logic [3:0]       src_set;
  logic [WAY_W-1:0] src_way;
  logic [3:0]       dst_set;
  logic [WAY_W-1:0] dst_way;
  logic             hazard;
  logic             collision;
  logic             ready;
  logic             issue;
  logic [3:0]       written_bit;
  logic             unused_head;

  // Read port
  always_comb begin
    queued      = entry[read_ptr[PTR_W-2:0]];
    from_lookup = read_at_lookup;
    fresh_head  = lookup_at_write && read_at_lookup;
    pipe_port   = !evict_turn || fresh_head;
    evict_grant = !pipe_port;

    if (from_lookup) begin
      read_wanted = candidate_valid && !is_token && candidate.need_src;
      read_set    = plan.set_slot[plan.src_b];
      read_word   = candidate.word;
      read_hot    = hit_ways[plan.src_b] & way_ready[plan.src_b];
    end else begin
      read_wanted = queued.need_src;
      read_set    = queued.plan.set_slot[queued.plan.src_b];
      read_word   = queued.word;
      for (int w = 0; w < WAYS; w++) begin
        read_hot[w] = (queued.way[queued.plan.src_b] == WAY_W'(w))
                   && line_ready(line_of(read_set, WAY_W'(w)));
      end
    end

    // A macro read of the word written in the same clock waits one clock
    collision = pending_valid[7] && pending_set[7] == read_set && pending_word[7] == read_word;

    read_en = read_hot & {WAYS{pipe_port && read_wanted && !collision}};

    // The macro address takes copies of the pointer flags, so that it does
    // not wait on their fanout through the lookup.
    if (!address_at_lookup) begin
      read_addr = {read_set, read_word};
    end else if (address_at_write) begin
      read_addr = {arrival.plan.set_slot[arrival.plan.src_b], arrival.word};
    end else begin
      read_addr = {lookup_entry.plan.set_slot[lookup_entry.plan.src_b], lookup_entry.word};
    end
  end

  // Issue decision
  always_comb begin
    head       = queued;
    head_valid = !from_lookup;
    if (from_lookup) begin
      head        = candidate;
      head.way[0] = slot_way[0];
      head.way[1] = slot_way[1];
      head_valid  = advance;
    end

    src_set = read_set;
    src_way = head.way[head.plan.src_b];
    dst_set = head.plan.set_slot[head.plan.dst_b];
    dst_way = head.way[head.plan.dst_b];

    if (from_lookup) begin
      src_ready = slot_ready[plan.src_b];
      dst_ready = slot_ready[plan.dst_b];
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

    head_blend = (head.op.kind == OP_BLEND);
    ready = head_valid && (head.op.kind != OP_TOKEN) && source_ready
         && (!head.need_src || (src_ready && !hazard && !collision))
         && (!head.need_dst || dst_ready);
    issue = ready && (!head.need_src || pipe_port);
    pipe_ready = ready;

    written_bit = head.wide ? {head.word, 1'b0} : {head.word, head.half};

    issue_valid    = issue;
    issue_blend    = head_blend;
    issue_last     = head.op.last;
    issue_fresh    = !head.need_src;
    issue_target   = head.op.target;
    issue_stamp    = head.op.stamp;
    issue_time     = head.time_in;
    issue_src_way  = src_way;
    issue_src_half = head.half;
    if (from_lookup) begin
      issue_written = |(hit_ways[plan.src_b] & written_ways[plan.src_b]);
    end else begin
      issue_written = line_written[line_of(src_set, src_way)][written_bit];
    end
    issue_dst_way  = dst_way;
    issue_dst_set  = dst_set;
    issue_dst_word = head.word;
    issue_dst_half = head.half;
    issue_wide     = head.wide;
    issue_hold_a   = head.plan.held_slot[0];
    issue_line_a   = line_of(head.plan.set_slot[0], head.way[0]);
    issue_hold_b   = head.plan.held_slot[1];
    issue_line_b   = line_of(head.plan.set_slot[1], head.way[1]);

    source_pop  = issue && head.op.last;
    unused_head = head.claimed;
    op_release  = issue || token_finish;
  end

  // --------------------------------------------------------------------------
  // Queue and pointer state
  // --------------------------------------------------------------------------
  // The pointer flags are formed from gaps known early, and the late steps
  // only select among them.
  entry_t           looked_up;
  entry_t           stay_entry;
  entry_t           step_entry;
  logic [PTR_W-2:0] lookup_index;
  logic [PTR_W-2:0] following_index;
  logic             step_lookup;
  logic             step_read;
  logic [PTR_W-1:0] write_gap;
  logic [PTR_W-1:0] read_gap;
  logic             lookup_at_write_next;
  logic             read_at_lookup_next;

  always_comb begin
    looked_up     = two_pass ? prepare(candidate.op, candidate.time_in, candidate.wide, 1'b1)
                             : candidate;
    looked_up.way = {slot_way[1], slot_way[0]};

    step_lookup = advance || token_finish;
    step_read   = issue || token_finish;
    write_gap   = write_ptr - lookup_ptr;
    read_gap    = lookup_ptr - read_ptr;

    case ({step_lookup, op_valid})
      2'b00, 2'b11: lookup_at_write_next = (write_gap == '0);
      2'b10:        lookup_at_write_next = (write_gap == PTR_W'(1));
      default:      lookup_at_write_next = 1'b0;
    endcase
    case ({step_read, step_lookup})
      2'b00, 2'b11: read_at_lookup_next = (read_gap == '0);
      2'b10:        read_at_lookup_next = (read_gap == PTR_W'(1));
      default:      read_at_lookup_next = 1'b0;
    endcase

    // Entry at the lookup pointer a clock ahead, with this clock's writes
    lookup_index    = lookup_ptr[PTR_W-2:0];
    following_index = lookup_index + 1'b1;
    stay_entry      = entry[lookup_index];
    if (op_valid && write_ptr[PTR_W-2:0] == lookup_index) begin
      stay_entry = arrival;
    end
    if (commit) begin
      stay_entry = looked_up;
    end
    step_entry = entry[following_index];
    if (op_valid && write_ptr[PTR_W-2:0] == following_index) begin
      step_entry = arrival;
    end
  end

  // Queue entries
  // An arrival and a commit can meet in one entry, and the commit wins.
  for (genvar e = 0; e < OP_DEPTH; e++) begin : g_entry
    logic   arrive_here;
    logic   commit_here;
    logic   entry_clk;
    entry_t stored;

    assign arrive_here = op_valid && write_ptr[PTR_W-2:0] == (PTR_W-1)'(e);
    assign commit_here = commit && lookup_ptr[PTR_W-2:0] == (PTR_W-1)'(e);

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_here || commit_here),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= commit_here ? looked_up : arrival;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    lookup_entry      <= step_lookup ? step_entry : stay_entry;
    lookup_key        <= step_lookup ? {step_entry.op.target, step_entry.op.tile}
                                     : {stay_entry.op.target, stay_entry.op.tile};
    write_ptr         <= write_ptr + PTR_W'(op_valid);
    lookup_ptr        <= lookup_ptr + PTR_W'(step_lookup);
    read_ptr          <= read_ptr + PTR_W'(step_read);
    lookup_at_write   <= lookup_at_write_next;
    read_at_lookup    <= read_at_lookup_next;
    address_at_write  <= lookup_at_write_next;
    address_at_lookup <= read_at_lookup_next;
    match_at_write    <= lookup_at_write_next;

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
      write_ptr         <= '0;
      lookup_ptr        <= '0;
      read_ptr          <= '0;
      lookup_at_write   <= 1'b1;
      read_at_lookup    <= 1'b1;
      address_at_write  <= 1'b1;
      address_at_lookup <= 1'b1;
      match_at_write    <= 1'b1;
      token_state       <= TK_IDLE;
      round_robin       <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Line state update
  // --------------------------------------------------------------------------
  // An issued pixel marks its line written and dirty a clock late, from a
  // flop. Nothing reads the mark sooner: a later read of that pixel waits on
  // the pipe hazard, and the line is held, so it is neither a victim nor
  // scanned.
  logic             mark_valid;
  logic [3:0]       mark_set;
  logic [WAY_W-1:0] mark_way;
  logic [15:0]      mark_bits;
  logic [15:0]      mark_set_hot;
  logic [WAYS-1:0]  mark_way_hot;
  logic [WAYS-1:0]  release_a_hot;
  logic [WAYS-1:0]  release_b_hot;
  logic [15:0]      release_a_set;
  logic [15:0]      release_b_set;
  logic [WAYS-1:0]  fill_hot;
  logic [WAYS-1:0]  evict_hot;
  logic [15:0]      fill_set_hot;
  logic [15:0]      evict_set_hot;

  always_ff @(posedge clk) begin
    mark_valid <= issue && head_blend;
    mark_set   <= dst_set;
    mark_way   <= dst_way;
    for (int b = 0; b < 16; b++) begin
      mark_bits[b] <= head.wide ? (b / 2 == int'(head.word)) : (b == int'(written_bit));
    end
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      mark_set_hot[t]  = (mark_set == 4'(t));
      release_a_set[t] = (release_line_a / LINE_W'(WAYS) == LINE_W'(t));
      release_b_set[t] = (release_line_b / LINE_W'(WAYS) == LINE_W'(t));
      fill_set_hot[t]  = (fill_done_line / LINE_W'(WAYS) == LINE_W'(t));
      evict_set_hot[t] = (evict_done_line / LINE_W'(WAYS) == LINE_W'(t));
    end
    for (int w = 0; w < WAYS; w++) begin
      mark_way_hot[w]  = mark_valid && (mark_way == WAY_W'(w));
      release_a_hot[w] = release_a && (release_line_a % LINE_W'(WAYS) == LINE_W'(w));
      release_b_hot[w] = release_b && (release_line_b % LINE_W'(WAYS) == LINE_W'(w));
      fill_hot[w]      = fill_done && (fill_done_line % LINE_W'(WAYS) == LINE_W'(w));
      evict_hot[w]     = evict_done && (evict_done_line % LINE_W'(WAYS) == LINE_W'(w));
    end
  end

  // Lines taken by this commit
  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      for (int w = 0; w < WAYS; w++) begin
        line_taken[t][w] <= 1'b0;
        for (int s = 0; s < 2; s++) begin
          if (commit && set_hot[s][t] && ((alloc[s] && victim_hot[s][w])
                                          || (plan.held_slot[s] && slot_hot[s][w]))) begin
            line_taken[t][w] <= 1'b1;
          end
        end
      end
      if (!rst_n) begin
        line_taken[t] <= '0;
      end
    end
  end

  // Tags and written masks
  // The two slots of a lookup never fall in one set, so at most one of them
  // allocates a given line.
  logic [LINES-1:0] tag_load;
  logic [26:0]      tag_next [LINES];
  logic [LINES-1:0] written_load;
  logic [15:0]      written_next [LINES];

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      automatic logic [3:0]       set = 4'(l / WAYS);
      automatic logic [WAY_W-1:0] way = WAY_W'(l % WAYS);

      tag_load[l]     = 1'b0;
      tag_next[l]     = key_slot[0];
      written_next[l] = line_written[l];
      written_load[l] = mark_way_hot[way] && mark_set_hot[set];
      if (written_load[l]) begin
        written_next[l] = line_written[l] | mark_bits;
      end
      for (int s = 0; s < 2; s++) begin
        if (commit && set_hot[s][set] && alloc[s] && victim_hot[s][way]) begin
          tag_load[l]     = 1'b1;
          tag_next[l]     = key_slot[s];
          written_load[l] = 1'b1;
          written_next[l] = plan.claim_slot[s] ? 16'h0000 : 16'hFFFF;
        end
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic        tag_clk;
    logic        written_clk;
    logic [26:0] tag;
    logic [15:0] written;

    cb_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load[l]),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    cb_clock_gate u_written_gate (
      .clk         (clk),
      .enable      (written_load[l]),
      .test_enable (test_enable),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= tag_next[l];
    end

    always_ff @(posedge written_clk) begin
      written <= written_next[l];
    end

    assign line_tag[l]     = tag;
    assign line_written[l] = written;
  end

  // Validity, dirt, holds and busy lines
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      automatic logic [3:0]       set     = 4'(l / WAYS);
      automatic logic [WAY_W-1:0] way     = WAY_W'(l % WAYS);
      automatic logic [4:0]       count   = line_count[l];
      automatic logic [1:0]       held    = 2'd0;

      // The holds of a lookup reach the count a clock late, from flops,
      // and a line with a hold on its way in is no victim meanwhile
      count = count + 5'(line_hold[l]);
      if (release_a_hot[way] && release_a_set[set]) begin
        count = count - 5'd1;
      end
      if (release_b_hot[way] && release_b_set[set]) begin
        count = count - 5'd1;
      end

      if (mark_way_hot[way] && mark_set_hot[set]) begin
        line_dirty[l] <= 1'b1;
      end

      for (int s = 0; s < 2; s++) begin
        if (commit && set_hot[s][set]) begin
          if (plan.held_slot[s] && slot_hot[s][way]) begin
            held = held + 2'd1;
          end
          if (alloc[s] && victim_hot[s][way]) begin
            line_valid[l] <= 1'b1;
            line_dirty[l] <= plan.claim_slot[s];
            line_fill[l]  <= !plan.claim_slot[s];
            line_evict[l] <= victim_dirty[s];
          end
        end
      end
      line_count[l] <= count;
      line_hold[l]  <= held;

      if (fill_hot[way] && fill_set_hot[set]) begin
        line_fill[l] <= 1'b0;
      end
      if (evict_hot[way] && evict_set_hot[set]) begin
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
        line_hold[l]  <= 2'd0;
        line_fill[l]  <= 1'b0;
        line_evict[l] <= 1'b0;
      end
    end
  end

endmodule
