// ============================================================================
// cb_export.sv
// Export port, format conversion, skid buffer and issue
// ============================================================================

module cb_export
  import cb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Shader export port
  input  logic                          ex_valid,
  output logic                          ready,
  input  logic [511:0]                  ex_color,
  input  logic [63:0]                   ex_coverage,
  input  logic [13:0]                   ex_quad_x,
  input  logic [13:0]                   ex_quad_y,
  input  logic [3:0]                    ex_target,

  // Register block
  input  logic [7:0]                    cycle,
  input  logic [2*CB_TARGETS-1:0]       formats,
  input  logic [12*CB_TARGETS-1:0]      pitches,
  input  logic                          hold,
  input  logic                          token_start,
  input  logic [2:0]                    token_cmd,
  input  logic [2:0]                    token_target,
  output logic                          token_taken,
  output logic                          accept_good,
  output logic                          accept_bad,
  output logic                          empty,

  // Quad stream to the compression partition
  output logic                          qd_valid,
  output logic [$bits(quad_desc_t)-1:0] qd,
  input  logic                          qd_credit,

  // Source colours to the banks
  output logic [3:0]                    src_valid,
  output logic [255:0]                  src_color,
  input  logic [3:0]                    src_credit
);

  // --------------------------------------------------------------------------
  // E0 port flops
  // --------------------------------------------------------------------------
  logic         e0_valid;
  logic [511:0] e0_color;
  logic [63:0]  e0_coverage;
  logic [13:0]  e0_quad_x;
  logic [13:0]  e0_quad_y;
  logic [3:0]   e0_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= ex_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    e0_color    <= ex_color;
    e0_coverage <= ex_coverage;
    e0_quad_x   <= ex_quad_x;
    e0_quad_y   <= ex_quad_y;
    e0_target   <= ex_target;
  end

  assign accept_good   = e0_valid && !e0_target[3];
  assign accept_bad    = e0_valid && e0_target[3];

  // --------------------------------------------------------------------------
  // Conversion
  // --------------------------------------------------------------------------
  // The colour flops follow their pins along the whole edge, so each pixel
  // has its own copy of the target index and of the clamp flag of every
  // target. The flags change only while the port is held and drained.
  logic [2:0]            pixel_target [4];
  logic [CB_TARGETS-1:0] clamp_flags  [4];
  logic [255:0]          e0_half;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pixel_target[p] <= ex_target[2:0];
      for (int t = 0; t < CB_TARGETS; t++) begin
        clamp_flags[p][t] <= formats[2*t +: 2] != FMT_RGBA16F;
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_channel
    cb_fp32_to_fp16 u_convert (
      .value  (e0_color[32*c +: 32]),
      .clamp  (clamp_flags[c/4][pixel_target[c/4]]),
      .result (e0_half[16*c +: 16])
    );
  end

  // Quad entry as it waits for issue
  typedef struct packed {
    logic [2:0]   target;
    logic [23:0]  tile;
    logic [3:0]   quad;
    logic [63:0]  coverage;
    logic [7:0]   stamp;
    logic [255:0] color;
  } entry_t;

  // Tile index T = (tile_y x pitch + tile_x) mod 2^24, which names the
  // quad's tile in the caches and in memory, also for a quad beyond the
  // target's width. A target register write waits for this stage to empty,
  // so the pitch cannot change under a quad.
  entry_t e0_entry;

  assign e0_entry.target   = e0_target[2:0];
  assign e0_entry.tile     = 24'(e0_quad_y[13:2] * pitches[12*e0_target[2:0] +: 12]) + 24'(e0_quad_x[13:2]);
  assign e0_entry.quad     = {e0_quad_y[1:0], e0_quad_x[1:0]};
  assign e0_entry.coverage = e0_coverage;
  assign e0_entry.stamp    = cycle;
  assign e0_entry.color    = e0_half;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  entry_t     skid [2];
  logic       skid_write;
  logic       skid_read;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       push;
  logic       pop;

  logic       have_skid;
  logic       candidate_valid;
  entry_t     candidate;
  logic [3:0] qd_credits;
  logic [4:0] src_credits [4];
  logic       credits_ok;
  logic       issue_quad;
  logic       issue_token;

  assign have_skid       = skid_count != 2'd0;
  assign candidate_valid = have_skid || accept_good;
  assign candidate       = have_skid ? skid[skid_read] : e0_entry;

  assign credits_ok = qd_credits != '0
                      && src_credits[0] != '0
                      && src_credits[1] != '0
                      && src_credits[2] != '0
                      && src_credits[3] != '0;

  // A command token waits here until no quad is left before it.
  logic token_pending;

  assign issue_quad  = candidate_valid && credits_ok;
  assign issue_token = token_pending && !candidate_valid && qd_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
      token_taken   <= 1'b0;
    end else begin
      token_pending <= token_start || (token_pending && !issue_token);
      token_taken   <= issue_token;
    end
  end

  // The E0 quad bypasses the buffer when it is empty and the quad issues.
  assign push            = accept_good && !(issue_quad && !have_skid);
  assign pop             = issue_quad && have_skid;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic   entry_clk;
    entry_t stored;

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && skid_write == 1'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= e0_entry;
    end

    assign skid[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (push) begin
        skid_write <= !skid_write;
      end
      if (pop) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count_next;
    end
  end

  // Registered ready
  // Ready is decided a clock ahead, so it assumes a quad arrives in every
  // clock that it is high. The buffer then still has room for the quad in
  // E0 and the one accepted in the same clock as ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !hold && (skid_count_next + {1'b0, ready}) <= 2'd1;
    end
  end

  assign empty = !e0_valid && !have_skid;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic       qd_credit_in;
  logic [3:0] src_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qd_credit_in  <= 1'b0;
      src_credit_in <= '0;
    end else begin
      qd_credit_in  <= qd_credit;
      src_credit_in <= src_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qd_credits <= 4'(QD_DEPTH);
      for (int k = 0; k < 4; k++) begin
        src_credits[k] <= 5'(SRC_DEPTH);
      end
    end else begin
      qd_credits <= qd_credits - {3'd0, issue_quad || issue_token} + {3'd0, qd_credit_in};
      for (int k = 0; k < 4; k++) begin
        src_credits[k] <= src_credits[k] - {4'd0, issue_quad} + {4'd0, src_credit_in[k]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue flops
  // --------------------------------------------------------------------------
  quad_desc_t descriptor;

  always_comb begin
    descriptor = '0;
    if (issue_token) begin
      descriptor.token  = 1'b1;
      descriptor.cmd    = token_cmd;
      descriptor.target = token_target;
      descriptor.stamp  = cycle;
    end else begin
      descriptor.target   = candidate.target;
      descriptor.tile     = candidate.tile;
      descriptor.quad     = candidate.quad;
      descriptor.coverage = candidate.coverage;
      descriptor.stamp    = candidate.stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qd_valid  <= 1'b0;
      src_valid <= '0;
    end else begin
      qd_valid  <= issue_quad || issue_token;
      src_valid <= {4{issue_quad}};
    end
  end

  always_ff @(posedge clk) begin
    qd        <= descriptor;
    src_color <= candidate.color;
  end

endmodule
