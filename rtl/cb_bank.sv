// ============================================================================
// cb_bank.sv
// Colour bank: cache, blend pipe and memory requester
// ============================================================================

module cb_bank
  import cb_pkg::*;
#(
  parameter int LINES = CB_LINES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        position,

  // Configuration broadcast
  input  logic              cfg_valid,
  input  logic [2:0]        cfg_target,
  input  logic [3:0]        cfg_offset,
  input  logic [31:0]       cfg_data,

  // Source colours from the export stage
  input  logic              src_valid,
  input  logic [63:0]       src_color,
  output logic              src_credit,

  // Fragment operations from the compression partition
  input  logic              op_valid,
  input  logic [$bits(bank_op_t)-1:0] op,
  output logic              op_credit,

  // Completion and latency
  output logic              done_valid,
  output logic              done_token,
  output logic [2:0]        done_target,
  output logic [7:0]        done_stamp,
  input  logic              perf_clear,
  output logic [7:0]        bank_lat_max,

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

  localparam int WAYS   = LINES / 16;
  localparam int WAY_W  = (WAYS > 1) ? $clog2(WAYS) : 1;
  localparam int LINE_W = $clog2(LINES);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The reset input lands on a flop of its own like every other port, so its
  // fanout tree starts at the beginning of the clock. The bank leaves reset
  // one clock after the top, before the top can send it anything.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Input port flops
  // --------------------------------------------------------------------------
  logic [1:0]   position_q;
  logic         cfg_valid_q;
  logic [2:0]   cfg_target_q;
  logic [3:0]   cfg_offset_q;
  logic [31:0]  cfg_data_q;
  logic         src_valid_q;
  logic [63:0]  src_color_q;
  logic         op_valid_q;
  bank_op_t     op_q;
  logic [26:0]  op_key_q;
  logic [11:0]  op_time_q;
  logic         perf_clear_q;
  logic         mem_req_credit_q;
  logic         mem_rd_valid_q;
  logic [255:0] mem_rd_data_q;
  logic         mem_rd_tag_q;
  logic         mem_rd_last_q;
  logic         mem_rd_error_q;
  logic         mem_wr_done_q;
  logic         mem_wr_error_q;
  logic [11:0]  now;
  bank_op_t     op_fields;

  assign op_fields = bank_op_t'(op);

  // The tile and target also land on flops of their own, which drive only
  // the tag compare of every line
  always_ff @(posedge clk) begin
    op_key_q <= {op_fields.target, op_fields.tile};
  end

  always_ff @(posedge clk) begin
    position_q       <= position;
    cfg_valid_q      <= cfg_valid;
    cfg_target_q     <= cfg_target;
    cfg_offset_q     <= cfg_offset;
    cfg_data_q       <= cfg_data;
    src_valid_q      <= src_valid;
    src_color_q      <= src_color;
    op_valid_q       <= op_valid;
    op_q             <= op_fields;
    op_time_q        <= now;
    perf_clear_q     <= perf_clear;
    mem_req_credit_q <= mem_req_credit;
    mem_rd_valid_q   <= mem_rd_valid;
    mem_rd_data_q    <= mem_rd_data;
    mem_rd_tag_q     <= mem_rd_tag;
    mem_rd_last_q    <= mem_rd_last;
    mem_rd_error_q   <= mem_rd_error;
    mem_wr_done_q    <= mem_wr_done;
    mem_wr_error_q   <= mem_wr_error;
    now              <= now + 12'd1;
    if (!reset_n) begin
      cfg_valid_q      <= 1'b0;
      src_valid_q      <= 1'b0;
      op_valid_q       <= 1'b0;
      perf_clear_q     <= 1'b0;
      mem_req_credit_q <= 1'b0;
      mem_rd_valid_q   <= 1'b0;
      mem_wr_done_q    <= 1'b0;
      now              <= 12'd0;
    end
  end

  // Error responses are recorded by the top, so the bank only drops them
  logic unused_inputs;

  assign unused_inputs = ^{mem_rd_error_q, mem_wr_error_q, scan_mode, scan_in};
  assign scan_out      = 4'b0000;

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
  // Source queue
  // --------------------------------------------------------------------------
  localparam int SRC_W = $clog2(SRC_DEPTH);

  logic [63:0]    source_entry [SRC_DEPTH];
  logic [SRC_W:0] source_head;
  logic [SRC_W:0] source_tail;
  logic           source_ready;
  logic           source_pop;

  assign source_ready = (source_head != source_tail);

  for (genvar e = 0; e < SRC_DEPTH; e++) begin : g_source
    logic        entry_clk;
    logic [63:0] color;

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (src_valid_q && source_tail[SRC_W-1:0] == SRC_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      color <= src_color_q;
    end

    assign source_entry[e] = color;
  end

  always_ff @(posedge clk) begin
    source_tail <= source_tail + (SRC_W+1)'(src_valid_q);
    source_head <= source_head + (SRC_W+1)'(source_pop);
    if (!reset_n) begin
      source_head <= '0;
      source_tail <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic               op_release;
  logic               pipe_busy;
  logic [7:0]         pending_valid;
  logic [3:0]         pending_set [8];
  logic [2:0]         pending_word [8];
  logic [7:0]         pending_half;
  logic [7:0]         pending_wide;
  logic               release_a;
  logic [LINE_W-1:0]  release_line_a;
  logic               release_b;
  logic [LINE_W-1:0]  release_line_b;
  logic               issue_valid;
  logic               issue_blend;
  logic               issue_last;
  logic               issue_fresh;
  logic [2:0]         issue_target;
  logic [7:0]         issue_stamp;
  logic [11:0]        issue_time;
  logic [WAY_W-1:0]   issue_src_way;
  logic               evict_turn;
  logic               evict_grant;
  logic               pipe_ready;
  logic [WAYS-1:0]    read_en;
  logic [6:0]         read_addr;
  logic               issue_src_half;
  logic               issue_written;
  logic [WAY_W-1:0]   issue_dst_way;
  logic [3:0]         issue_dst_set;
  logic [2:0]         issue_dst_word;
  logic               issue_dst_half;
  logic               issue_wide;
  logic               issue_hold_a;
  logic [LINE_W-1:0]  issue_line_a;
  logic               issue_hold_b;
  logic [LINE_W-1:0]  issue_line_b;
  logic [1:0]         fill_free;
  logic [1:0]         miss_valid;
  logic [26:0]        miss_key [2];
  logic [3:0]         miss_set [2];
  logic [WAY_W-1:0]   miss_way [2];
  logic [2:0]         queue_space;
  logic               queue_empty;
  logic [1:0]         push_valid;
  logic [26:0]        push_key [2];
  logic [3:0]         push_set [2];
  logic [WAY_W-1:0]   push_way [2];
  logic [15:0]        push_written [2];
  logic               fill_done;
  logic [LINE_W-1:0]  fill_done_line;
  logic               evict_done;
  logic [LINE_W-1:0]  evict_done_line;
  logic               token_done;
  logic [2:0]         token_target;
  logic [7:0]         token_stamp;

  cb_bank_ctrl #(
    .LINES  (LINES),
    .WAYS   (WAYS),
    .WAY_W  (WAY_W),
    .LINE_W (LINE_W)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .cfg             (cfg),
    .op_valid        (op_valid_q),
    .op              (op_q),
    .op_time         (op_time_q),
    .op_key          (op_key_q),
    .op_release      (op_release),
    .source_ready    (source_ready),
    .source_pop      (source_pop),
    .pipe_busy       (pipe_busy),
    .pending_valid   (pending_valid),
    .pending_set     (pending_set),
    .pending_word    (pending_word),
    .pending_half    (pending_half),
    .pending_wide    (pending_wide),
    .release_a       (release_a),
    .release_line_a  (release_line_a),
    .release_b       (release_b),
    .release_line_b  (release_line_b),
    .issue_valid     (issue_valid),
    .issue_blend     (issue_blend),
    .issue_last      (issue_last),
    .issue_fresh     (issue_fresh),
    .issue_target    (issue_target),
    .issue_stamp     (issue_stamp),
    .issue_time      (issue_time),
    .issue_src_way   (issue_src_way),
    .issue_src_half  (issue_src_half),
    .issue_written   (issue_written),
    .issue_dst_way   (issue_dst_way),
    .issue_dst_set   (issue_dst_set),
    .issue_dst_word  (issue_dst_word),
    .issue_dst_half  (issue_dst_half),
    .issue_wide      (issue_wide),
    .issue_hold_a    (issue_hold_a),
    .issue_line_a    (issue_line_a),
    .issue_hold_b    (issue_hold_b),
    .issue_line_b    (issue_line_b),
    .evict_turn      (evict_turn),
    .evict_grant     (evict_grant),
    .pipe_ready      (pipe_ready),
    .read_en         (read_en),
    .read_addr       (read_addr),
    .fill_free       (fill_free),
    .miss_valid      (miss_valid),
    .miss_key        (miss_key),
    .miss_set        (miss_set),
    .miss_way        (miss_way),
    .queue_space     (queue_space),
    .queue_empty     (queue_empty),
    .push_valid      (push_valid),
    .push_key        (push_key),
    .push_set        (push_set),
    .push_way        (push_way),
    .push_written    (push_written),
    .fill_done       (fill_done),
    .fill_done_line  (fill_done_line),
    .evict_done      (evict_done),
    .evict_done_line (evict_done_line),
    .token_done      (token_done),
    .token_target    (token_target),
    .token_stamp     (token_stamp)
  );

  // --------------------------------------------------------------------------
  // Data pipe
  // --------------------------------------------------------------------------
  logic [63:0]       read_data [WAYS];
  logic              write_en;
  logic [WAY_W-1:0]  write_way;
  logic [6:0]        write_addr;
  logic [63:0]       write_data;
  logic [63:0]       write_mask;
  logic              finish_valid;
  logic              finish_done;
  logic [2:0]        finish_target;
  logic [7:0]        finish_stamp;
  logic [7:0]        finish_latency;

  cb_bank_pipe #(
    .WAYS   (WAYS),
    .WAY_W  (WAY_W),
    .LINE_W (LINE_W)
  ) u_pipe (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg            (cfg),
    .now            (now),
    .issue_valid    (issue_valid),
    .issue_blend    (issue_blend),
    .issue_last     (issue_last),
    .issue_fresh    (issue_fresh),
    .issue_target   (issue_target),
    .issue_stamp    (issue_stamp),
    .issue_time     (issue_time),
    .issue_src_way  (issue_src_way),
    .issue_src_half (issue_src_half),
    .issue_written  (issue_written),
    .issue_dst_way  (issue_dst_way),
    .issue_dst_set  (issue_dst_set),
    .issue_dst_word (issue_dst_word),
    .issue_dst_half (issue_dst_half),
    .issue_wide     (issue_wide),
    .issue_hold_a   (issue_hold_a),
    .issue_line_a   (issue_line_a),
    .issue_hold_b   (issue_hold_b),
    .issue_line_b   (issue_line_b),
    .issue_color    (source_entry[source_head[SRC_W-1:0]]),
    .read_data      (read_data),
    .busy           (pipe_busy),
    .pending_valid  (pending_valid),
    .pending_set    (pending_set),
    .pending_word   (pending_word),
    .pending_half   (pending_half),
    .pending_wide   (pending_wide),
    .write_en       (write_en),
    .write_way      (write_way),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_mask     (write_mask),
    .finish_valid   (finish_valid),
    .finish_done    (finish_done),
    .finish_target  (finish_target),
    .finish_stamp   (finish_stamp),
    .finish_latency (finish_latency),
    .release_a      (release_a),
    .release_line_a (release_line_a),
    .release_b      (release_b),
    .release_line_b (release_line_b)
  );

  // --------------------------------------------------------------------------
  // Fills, write-backs and memory requests
  // --------------------------------------------------------------------------
  logic              evict_read_en;
  logic [WAY_W-1:0]  evict_read_way;
  logic [6:0]        evict_read_addr;
  logic              fill_write_en;
  logic [WAY_W-1:0]  fill_write_way;
  logic [6:0]        fill_write_addr;
  logic [63:0]       fill_write_data;
  mem_req_t          mem_message;

  cb_bank_mem #(
    .WAYS   (WAYS),
    .WAY_W  (WAY_W),
    .LINE_W (LINE_W)
  ) u_mem (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .cfg             (cfg),
    .position        (position_q),
    .miss_valid      (miss_valid),
    .miss_key        (miss_key),
    .miss_set        (miss_set),
    .miss_way        (miss_way),
    .fill_free       (fill_free),
    .push_valid      (push_valid),
    .push_key        (push_key),
    .push_set        (push_set),
    .push_way        (push_way),
    .push_written    (push_written),
    .queue_space     (queue_space),
    .queue_empty     (queue_empty),
    .pipe_ready      (pipe_ready),
    .evict_grant     (evict_grant),
    .evict_turn      (evict_turn),
    .pipe_write_en   (write_en),
    .pipe_write_way  (write_way),
    .read_data       (read_data),
    .evict_read_en   (evict_read_en),
    .evict_read_way  (evict_read_way),
    .evict_read_addr (evict_read_addr),
    .fill_write_en   (fill_write_en),
    .fill_write_way  (fill_write_way),
    .fill_write_addr (fill_write_addr),
    .fill_write_data (fill_write_data),
    .fill_done       (fill_done),
    .fill_done_line  (fill_done_line),
    .evict_done      (evict_done),
    .evict_done_line (evict_done_line),
    .mem_req_valid   (mem_req_valid),
    .mem_req         (mem_message),
    .mem_req_credit  (mem_req_credit_q),
    .mem_rd_valid    (mem_rd_valid_q),
    .mem_rd_data     (mem_rd_data_q),
    .mem_rd_tag      (mem_rd_tag_q),
    .mem_rd_last     (mem_rd_last_q),
    .mem_wr_done     (mem_wr_done_q)
  );

  assign mem_req = mem_message;

  // --------------------------------------------------------------------------
  // Data macros, one way each
  // --------------------------------------------------------------------------
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic        rd_en;
    logic [6:0]  rd_addr;
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;
    logic        evict_here;
    logic        pipe_here;

    always_comb begin
      evict_here = evict_read_en && evict_read_way == WAY_W'(w);
      pipe_here  = write_en && write_way == WAY_W'(w);
      rd_en      = read_en[w] || evict_here;
      rd_addr    = evict_here ? evict_read_addr : read_addr;
      wr_en      = pipe_here || (fill_write_en && fill_write_way == WAY_W'(w));
      wr_addr    = pipe_here ? write_addr : fill_write_addr;
      wr_data    = pipe_here ? write_data : fill_write_data;
      wr_mask    = pipe_here ? write_mask : {64{1'b1}};
    end

    cb_rf128x64 u_data (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (read_data[w]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Output flops
  // --------------------------------------------------------------------------
  // The latency maximum is kept twice, so that the port flop drives only
  // its pin and the compare reads a copy.
  logic [7:0] latency_max;

  always_ff @(posedge clk) begin
    src_credit  <= source_pop;
    op_credit   <= op_release;
    done_valid  <= finish_done || token_done;
    done_token  <= token_done;
    done_target <= token_done ? token_target : finish_target;
    done_stamp  <= token_done ? token_stamp : finish_stamp;
    if (perf_clear_q) begin
      bank_lat_max <= 8'd0;
      latency_max  <= 8'd0;
    end else if (finish_valid && finish_latency > latency_max) begin
      bank_lat_max <= finish_latency;
      latency_max  <= finish_latency;
    end
    if (!reset_n) begin
      src_credit   <= 1'b0;
      op_credit    <= 1'b0;
      done_valid   <= 1'b0;
      done_token   <= 1'b0;
      done_target  <= 3'd0;
      done_stamp   <= 8'd0;
      bank_lat_max <= 8'd0;
      latency_max  <= 8'd0;
    end
  end

endmodule
