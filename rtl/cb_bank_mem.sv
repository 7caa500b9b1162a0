// ============================================================================
// cb_bank_mem.sv
// Bank fills, write-backs and memory requester
// ============================================================================

module cb_bank_mem
  import cb_pkg::*;
#(
  parameter int WAYS   = 4,
  parameter int WAY_W  = 2,
  parameter int LINE_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  target_cfg_t        cfg [CB_TARGETS],
  input  logic [1:0]         position,

  // Misses to fill, from the lookup
  input  logic [1:0]         miss_valid,
  input  logic [26:0]        miss_key [2],
  input  logic [3:0]         miss_set [2],
  input  logic [WAY_W-1:0]   miss_way [2],
  output logic [1:0]         fill_free,

  // Lines to write back, from the lookup or a command
  input  logic [1:0]         push_valid,
  input  logic [26:0]        push_key [2],
  input  logic [3:0]         push_set [2],
  input  logic [WAY_W-1:0]   push_way [2],
  input  logic [15:0]        push_written [2],
  output logic [2:0]         queue_space,
  output logic               queue_empty,

  // Macro ports
  input  logic               pipe_ready,
  input  logic               evict_grant,
  output logic               evict_turn,
  input  logic               pipe_write_en,
  input  logic [WAY_W-1:0]   pipe_write_way,
  input  logic [63:0]        read_data [WAYS],
  output logic               evict_read_en,
  output logic [WAY_W-1:0]   evict_read_way,
  output logic [6:0]         evict_read_addr,
  output logic               fill_write_en,
  output logic [WAY_W-1:0]   fill_write_way,
  output logic [6:0]         fill_write_addr,
  output logic [63:0]        fill_write_data,

  // Line state changes
  output logic               fill_done,
  output logic [LINE_W-1:0]  fill_done_line,
  output logic               evict_done,
  output logic [LINE_W-1:0]  evict_done_line,

  // Memory port, after the port flops
  output logic               mem_req_valid,
  output mem_req_t           mem_req,
  input  logic               mem_req_credit,
  input  logic               mem_rd_valid,
  input  logic [255:0]       mem_rd_data,
  input  logic               mem_rd_tag,
  input  logic               mem_rd_last,
  input  logic               mem_wr_done
);

  localparam int QUEUE = 4;

  // --------------------------------------------------------------------------
  // Line addresses
  // --------------------------------------------------------------------------
  function automatic logic [39:0] line_offset(input logic [26:0] key, input logic [3:0] set);
    logic        wide;
    logic [23:0] tile;
    logic [5:0]  line_in_tile;
    logic [3:0]  shift;
    wide         = (cfg[key[26:24]].format == FMT_RGBA16F);
    tile[23:4]   = key[23:4];
    tile[3:0]    = set ^ key[7:4] ^ {key[0], key[3:1]} ^ {key[26:24], 1'b0};
    shift        = 4'(cfg[key[26:24]].frags_log2) + 4'd2 + 4'(wide);
    line_in_tile = wide ? {key[3:1], position, key[0]} : {1'b0, key[3:1], position};
    line_offset  = ({16'd0, tile} << (shift + 4'd6)) + {28'd0, line_in_tile, 6'd0};
  endfunction

  // Base plus offset as two halves, the upper one formed for both carries.
  // Synthesis builds a plain 34-bit sum as one carry chain, longer than the
  // clock.
  function automatic logic [39:0] line_address(input logic [39:6] base, input logic [39:0] offset);
    logic [17:0] low;
    logic [16:0] high;
    logic [16:0] high_carry;
    low          = {1'b0, base[22:6]} + {1'b0, offset[22:6]};
    high         = base[39:23] + offset[39:23];
    high_carry   = base[39:23] + offset[39:23] + 17'd1;
    line_address = {low[17] ? high_carry : high, low[16:0], offset[5:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Write-back queue
  // --------------------------------------------------------------------------
  logic [26:0]       queue_key [QUEUE];
  logic [3:0]        queue_set [QUEUE];
  logic [WAY_W-1:0]  queue_way [QUEUE];
  logic [15:0]       queue_written [QUEUE];
  logic [QUEUE-1:0]  queue_out;
  logic [2:0]        push_ptr;
  logic [2:0]        engine_ptr;
  logic [2:0]        ack_ptr;
  logic [QUEUE-1:0]  queue_valid;
  logic [2:0]        queue_count;

  always_comb begin
    queue_count = push_ptr - ack_ptr;
    // Entry q holds an operation when its distance from the oldest entry
    // (ack_ptr) is below the count. Written over constant indices, so that
    // no bit of queue_valid depends on another through the index.
    for (int q = 0; q < QUEUE; q++) begin
      queue_valid[q] = ({1'b0, 2'(2'(q) - 2'(ack_ptr))} < queue_count);
    end
  end

  assign queue_space = 3'(QUEUE) - queue_count;
  assign queue_empty = (queue_count == 3'd0);

  // --------------------------------------------------------------------------
  // Eviction engine
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    EV_IDLE,
    EV_READ,
    EV_SEND_LOW,
    EV_SEND_HIGH
  } evict_state_t;

  evict_state_t     evict_state;
  logic [1:0]       current;
  logic [3:0]       read_count;
  logic             capture;
  logic [2:0]       capture_word;
  logic [63:0]      evict_buffer [8];
  logic [39:0]      evict_address;
  logic             send_write;
  logic             evict_wide;
  logic [63:0]      evict_clear;
  logic [63:0]      read_word;
  logic [63:0]      clean_word;

  assign current         = engine_ptr[1:0];
  assign evict_read_way  = queue_way[current];
  assign evict_read_addr = {queue_set[current], read_count[2:0]};
  assign evict_read_en   = (evict_state == EV_READ) && !read_count[3] && evict_grant;

  // The engine asks for the read port a clock ahead, and gets it when the
  // pipe had nothing it could issue
  logic read_wanted;

  always_comb begin
    case (evict_state)
      EV_IDLE: read_wanted = (engine_ptr != push_ptr);
      EV_READ: read_wanted = !read_count[3] && !(read_count[2:0] == 3'd7 && evict_read_en);
      default: read_wanted = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    evict_turn <= read_wanted && !pipe_ready;
    if (!rst_n) begin
      evict_turn <= 1'b0;
    end
  end

  // Unwritten pixels go to memory as the clear colour
  always_comb begin
    evict_wide  = (cfg[queue_key[current][26:24]].format == FMT_RGBA16F);
    evict_clear = cfg[queue_key[current][26:24]].clear_packed;
    read_word = read_data[queue_way[current]];
    if (evict_wide) begin
      clean_word = queue_written[current][2*capture_word] ? read_word : evict_clear;
    end else begin
      clean_word[31:0]  = queue_written[current][2*capture_word] ? read_word[31:0]
                                                                 : evict_clear[31:0];
      clean_word[63:32] = queue_written[current][2*capture_word+1] ? read_word[63:32]
                                                                   : evict_clear[31:0];
    end
  end

  // The line address is a shifter and two adders deep, so it is formed over
  // two clocks. The engine reads eight words before it sends, long after the
  // flops settle.
  logic [39:0] evict_offset;
  logic [39:6] evict_base;

  always_ff @(posedge clk) begin
    evict_offset  <= line_offset(queue_key[current], queue_set[current]);
    evict_base    <= cfg[queue_key[current][26:24]].color_base;
    evict_address <= line_address(evict_base, evict_offset);
  end
  assign evict_done      = capture && (capture_word == 3'd7);
  assign evict_done_line = LINE_W'(queue_set[current] * WAYS) + LINE_W'(queue_way[current]);

  // --------------------------------------------------------------------------
  // Fill requests
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_DATA,
    FILL_WRITE
  } fill_state_t;

  fill_state_t      fill_state [2];
  logic [26:0]      fill_key [2];
  logic [3:0]       fill_set [2];
  logic [WAY_W-1:0] fill_way [2];
  logic             fill_beat [2];
  logic [3:0]       fill_word [2];
  logic [255:0]     fill_buffer [2][2];
  logic [1:0]       request_ok;
  // The address stages are packed, so that each is a plain register
  logic [1:0][39:0] fill_offset;
  logic [1:0][39:6] fill_base;
  logic [1:0][39:0] fill_address;
  logic [1:0]       fill_waiting;
  logic [1:0]       fill_settled;
  logic [1:0]       write_ok;

  // A line whose write-back is still queued or unacknowledged is not read
  // yet, and a fill does not overwrite a victim that the engine has not read.
  // That second check comes from a flop, as its write-back is queued at the
  // miss, long before the fill data returns, so the flop only ends the wait
  // one clock late.
  logic [1:0] fill_blocked;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fill_free[m]  = (fill_state[m] == FILL_IDLE);
      request_ok[m] = (fill_state[m] == FILL_REQUEST) && fill_settled[m];
      write_ok[m]   = (fill_state[m] == FILL_WRITE) && !fill_blocked[m]
                   && !(pipe_write_en && pipe_write_way == fill_way[m]);
      for (int q = 0; q < QUEUE; q++) begin
        if (queue_valid[q] && queue_key[q] == fill_key[m] && queue_set[q] == fill_set[m]) begin
          request_ok[m] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      fill_blocked[m] <= 1'b0;
      for (int q = 0; q < QUEUE; q++) begin
        if (queue_valid[q] && !queue_out[q] && queue_set[q] == fill_set[m]
            && queue_way[q] == fill_way[m]) begin
          fill_blocked[m] <= 1'b1;
        end
      end
    end
  end

  logic             fill_pick;
  logic [2:0]       fill_pick_word;

  always_comb begin
    fill_pick       = write_ok[0] ? 1'b0 : 1'b1;
    fill_pick_word  = fill_word[fill_pick][2:0];
    fill_write_en   = |write_ok;
    fill_write_way  = fill_way[fill_pick];
    fill_write_addr = {fill_set[fill_pick], fill_pick_word};
    fill_write_data = fill_buffer[fill_pick][fill_pick_word[2]][64*fill_pick_word[1:0] +: 64];
    fill_done       = fill_write_en && (fill_pick_word == 3'd7);
    fill_done_line  = LINE_W'(fill_set[fill_pick] * WAYS) + LINE_W'(fill_way[fill_pick]);
  end

  // --------------------------------------------------------------------------
  // Requester
  // --------------------------------------------------------------------------
  logic [1:0] credits;
  logic       can_send;
  logic       send_read;
  logic       read_pick;
  mem_req_t   message;

  always_comb begin
    can_send   = (credits != 2'd0);
    send_write = can_send && (evict_state == EV_SEND_LOW || evict_state == EV_SEND_HIGH);
    read_pick  = request_ok[0] ? 1'b0 : 1'b1;
    send_read  = can_send && !send_write && (|request_ok);

    message = '0;
    if (send_write) begin
      message.write = 1'b1;
      message.addr  = evict_address;
      message.len   = 2'd1;
      message.last  = (evict_state == EV_SEND_HIGH);
      message.strb  = {32{1'b1}};
      if (evict_state == EV_SEND_HIGH) begin
        message.data = {evict_buffer[7], evict_buffer[6], evict_buffer[5], evict_buffer[4]};
      end else begin
        message.data = {evict_buffer[3], evict_buffer[2], evict_buffer[1], evict_buffer[0]};
      end
    end else begin
      message.addr = fill_address[read_pick];
      message.len  = 2'd1;
      message.tag  = read_pick;
      message.last = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // Write-back queue entries
  // The second push of a clock goes to the entry after the first.
  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    logic             first;
    logic             second;
    logic             entry_clk;
    logic [26:0]      key;
    logic [3:0]       set;
    logic [WAY_W-1:0] way;
    logic [15:0]      written;

    assign first  = push_valid[0] && push_ptr[1:0] == 2'(q);
    assign second = push_valid[1] && 2'(push_ptr + 3'd1) == 2'(q);

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (first || second),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key     <= second ? push_key[1] : push_key[0];
      set     <= second ? push_set[1] : push_set[0];
      way     <= second ? push_way[1] : push_way[0];
      written <= second ? push_written[1] : push_written[0];
    end

    assign queue_key[q]     = key;
    assign queue_set[q]     = set;
    assign queue_way[q]     = way;
    assign queue_written[q] = written;
  end

  // Eviction buffer
  for (genvar b = 0; b < 8; b++) begin : g_evict_word
    logic        word_clk;
    logic [63:0] data;

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && capture_word == 3'(b)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= clean_word;
    end

    assign evict_buffer[b] = data;
  end

  // Fill buffers and their lines
  for (genvar m = 0; m < 2; m++) begin : g_fill
    logic             line_clk;
    logic [26:0]      key;
    logic [3:0]       set;
    logic [WAY_W-1:0] way;

    cb_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (miss_valid[m]),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      key <= miss_key[m];
      set <= miss_set[m];
      way <= miss_way[m];
    end

    assign fill_key[m] = key;
    assign fill_set[m] = set;
    assign fill_way[m] = way;

    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic         beat_clk;
      logic [255:0] data;

      cb_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_state[m] == FILL_DATA && mem_rd_valid && mem_rd_tag == 1'(m)
                      && fill_beat[m] == 1'(b)),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data <= mem_rd_data;
      end

      assign fill_buffer[m][b] = data;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (push_valid[p]) begin
        queue_out[2'(push_ptr + 3'(p))] <= 1'b0;
      end
    end
    if (evict_done) begin
      queue_out[current] <= 1'b1;
    end

    // Eviction engine
    capture      <= evict_read_en;
    capture_word <= read_count[2:0];
    case (evict_state)
      EV_IDLE: begin
        read_count <= 4'd0;
        if (engine_ptr != push_ptr) begin
          evict_state <= EV_READ;
        end
      end
      EV_READ: begin
        if (evict_read_en) begin
          read_count <= read_count + 4'd1;
        end
        if (evict_done) begin
          evict_state <= EV_SEND_LOW;
        end
      end
      EV_SEND_LOW: begin
        if (send_write) begin
          evict_state <= EV_SEND_HIGH;
        end
      end
      default: begin
        if (send_write) begin
          evict_state <= EV_IDLE;
          engine_ptr  <= engine_ptr + 3'd1;
        end
      end
    endcase

    // Fill requests
    for (int m = 0; m < 2; m++) begin
      case (fill_state[m])
        FILL_IDLE: begin
          fill_beat[m] <= 1'b0;
          fill_word[m] <= 4'd0;
        end
        FILL_REQUEST: begin
          if (send_read && read_pick == 1'(m)) begin
            fill_state[m] <= FILL_DATA;
          end
        end
        FILL_DATA: begin
          if (mem_rd_valid && mem_rd_tag == 1'(m)) begin
            fill_beat[m]                 <= 1'b1;
            if (mem_rd_last) begin
              fill_state[m] <= FILL_WRITE;
            end
          end
        end
        default: begin
          if (fill_write_en && fill_pick == 1'(m)) begin
            fill_word[m] <= fill_word[m] + 4'd1;
            if (fill_pick_word == 3'd7) begin
              fill_state[m] <= FILL_IDLE;
            end
          end
        end
      endcase
    end
    // A fill's address is formed over two clocks like the eviction's, and
    // its request waits for both
    for (int m = 0; m < 2; m++) begin
      fill_offset[m]  <= line_offset(fill_key[m], fill_set[m]);
      fill_base[m]    <= cfg[fill_key[m][26:24]].color_base;
      fill_address[m] <= line_address(fill_base[m], fill_offset[m]);
      fill_waiting[m] <= !miss_valid[m];
      fill_settled[m] <= fill_waiting[m] && !miss_valid[m];
    end
    for (int m = 0; m < 2; m++) begin
      if (miss_valid[m]) begin
        fill_state[m] <= FILL_REQUEST;
      end
    end

    // Requester and write acknowledges
    credits       <= credits - 2'(send_write || send_read) + 2'(mem_req_credit);
    mem_req_valid <= send_write || send_read;
    mem_req       <= message;
    push_ptr      <= push_ptr + 3'(push_valid[0]) + 3'(push_valid[1]);
    if (mem_wr_done) begin
      ack_ptr <= ack_ptr + 3'd1;
    end

    if (!rst_n) begin
      evict_state   <= EV_IDLE;
      capture       <= 1'b0;
      push_ptr      <= 3'd0;
      engine_ptr    <= 3'd0;
      ack_ptr       <= 3'd0;
      credits       <= 2'(MEM_REQ_DEPTH);
      mem_req_valid <= 1'b0;
      for (int m = 0; m < 2; m++) begin
        fill_state[m] <= FILL_IDLE;
      end
    end
  end

endmodule
