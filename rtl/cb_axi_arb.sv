// ============================================================================
// cb_axi_arb.sv
// AXI4 arbiter of the five memory requesters
// ============================================================================

module cb_axi_arb
  import cb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Requesters: 0 compression partition, 1 to 4 banks
  input  logic [4:0]                    req_valid,
  input  logic [5*$bits(mem_req_t)-1:0] req,
  output logic [4:0]                    req_credit,
  output logic [4:0]                    rd_valid,
  output logic [255:0]                  rd_data,
  output logic                          rd_tag,
  output logic                          rd_last,
  output logic                          rd_error,
  output logic [4:0]                    wr_done,
  output logic                          wr_error,

  // Error report and activity
  output logic                          err_valid,
  output logic [39:0]                   err_addr,
  output logic                          busy,

  // AXI4 master, before the reset gating of the handshakes
  output logic                          aw_valid,
  input  logic                          aw_ready,
  output logic [3:0]                    aw_id,
  output logic [39:0]                   aw_addr,
  output logic [7:0]                    aw_len,
  output logic                          w_valid,
  input  logic                          w_ready,
  output logic [255:0]                  w_data,
  output logic [31:0]                   w_strb,
  output logic                          w_last,
  input  logic                          b_valid,
  output logic                          b_ready,
  input  logic [3:0]                    b_id,
  input  logic [1:0]                    b_resp,
  output logic                          ar_valid,
  input  logic                          ar_ready,
  output logic [3:0]                    ar_id,
  output logic [39:0]                   ar_addr,
  output logic [7:0]                    ar_len,
  input  logic                          r_valid,
  output logic                          r_ready,
  input  logic [3:0]                    r_id,
  input  logic [255:0]                  r_data,
  input  logic [1:0]                    r_resp,
  input  logic                          r_last
);

  localparam int REQUESTERS = 5;
  localparam int MSG_W      = $bits(mem_req_t);
  localparam int WRITES_OUT = 2;

  // An entry lies along its partition's pins, so its enable and select
  // come from one flop per slice, each placed by its own bits.
  localparam int SLICES  = 9;
  localparam int SLICE_W = MSG_W / SLICES;

  function automatic logic [MSG_W-1:0] spread(input logic [SLICES-1:0] flags);
    for (int i = 0; i < SLICES; i++) begin
      spread[i*SLICE_W +: SLICE_W] = {SLICE_W{flags[i]}};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Request entries
  // --------------------------------------------------------------------------
  // One message a requester, which is the MEM_REQ_DEPTH credit that each
  // partition starts with. The credit goes back in the clock in which the
  // entry is read, so the next message cannot overtake it.
  // An empty entry loads in every clock, so the valid input reaches only
  // the flops that track it.
  logic [MSG_W-1:0]       entry_bits [REQUESTERS];
  mem_req_t               entry      [REQUESTERS];
  logic [REQUESTERS-1:0]  held;
  logic [REQUESTERS-1:0]  held_next;
  logic [SLICES-1:0]      open       [REQUESTERS];
  logic [REQUESTERS-1:0]  grant;
  logic [REQUESTERS-1:0]  grant_q;

  assign held_next = (held & ~grant) | req_valid;

  for (genvar k = 0; k < REQUESTERS; k++) begin : g_entry
    for (genvar i = 0; i < SLICES; i++) begin : g_slice
      logic               slice_clk;
      logic [SLICE_W-1:0] bits;

      cb_clock_gate u_gate (
        .clk         (clk),
        .enable      (open[k][i]),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        bits <= req[k*MSG_W + i*SLICE_W +: SLICE_W];
      end

      assign entry_bits[k][i*SLICE_W +: SLICE_W] = bits;
    end
  end

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      entry[k] = mem_req_t'(entry_bits[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= '0;
      req_credit <= '0;
      for (int k = 0; k < REQUESTERS; k++) begin
        open[k] <= '1;
      end
    end else begin
      held       <= held_next;
      req_credit <= grant_q;
      for (int k = 0; k < REQUESTERS; k++) begin
        open[k] <= {SLICES{!held_next[k]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------
  // A grant loads its channel registers two clocks later, so a channel has
  // room only when its register is empty and no grant is on the way to it.
  logic                  aw_room;
  logic                  w_room;
  logic                  ar_room;
  logic                  issue_aw_q;
  logic                  issue_w_q;
  logic                  issue_ar_q;
  logic                  burst_open;
  logic [REQUESTERS-1:0] burst_owner;
  logic [1:0]            writes_out [REQUESTERS];
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] continues;

  assign aw_room = !aw_valid && !issue_aw_q;
  assign w_room  = !w_valid  && !issue_w_q;
  assign ar_room = !ar_valid && !issue_ar_q;

  // A write burst owns the W channel until its last beat, so another
  // requester may start a write only when no burst is open. Reads go on.
  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      continues[k] = burst_open && burst_owner[k];
      if (!entry[k].write) begin
        eligible[k] = held[k] && ar_room;
      end else if (continues[k]) begin
        eligible[k] = held[k] && w_room;
      end else begin
        eligible[k] = held[k] && w_room && aw_room && !burst_open
                      && writes_out[k] != 2'(WRITES_OUT);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------
  // The requesters above the last grant come first, then the rest from 0.
  logic [REQUESTERS-1:0] above;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick;

  assign masked = eligible & above;
  assign pick   = masked != '0 ? masked : eligible;
  assign grant  = pick & ~(pick - 1'b1);

  // Granted message fields for the bookkeeping
  logic       any_grant;
  logic       grant_write;
  logic       grant_last;
  logic       grant_first;
  logic [2:0] granted;

  always_comb begin
    grant_write = 1'b0;
    grant_last  = 1'b0;
    grant_first = 1'b0;
    granted     = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      if (grant[k]) begin
        grant_write = entry[k].write;
        grant_last  = entry[k].last;
        grant_first = !continues[k];
        granted     = 3'(k);
      end
    end
  end

  assign any_grant = grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above       <= '0;
      burst_open  <= 1'b0;
      burst_owner <= '0;
      grant_q     <= '0;
      issue_aw_q  <= 1'b0;
      issue_w_q   <= 1'b0;
      issue_ar_q  <= 1'b0;
    end else begin
      if (any_grant) begin
        above <= ~((grant << 1) - 1'b1);
      end
      if (any_grant && grant_write) begin
        burst_open  <= !grant_last;
        burst_owner <= grant;
      end
      grant_q    <= grant;
      issue_aw_q <= any_grant && grant_write && grant_first;
      issue_w_q  <= any_grant && grant_write;
      issue_ar_q <= any_grant && !grant_write;
    end
  end

  logic [2:0] granted_q;

  always_ff @(posedge clk) begin
    granted_q <= granted;
  end

  // --------------------------------------------------------------------------
  // Output channels
  // --------------------------------------------------------------------------
  // The registered grant selects the message, one-hot AND-OR, through
  // select flops of its own by each slice of each entry.
  logic [SLICES-1:0] select [REQUESTERS];
  mem_req_t          chosen;

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQUESTERS; k++) begin
      if (!rst_n) begin
        select[k] <= '0;
      end else begin
        select[k] <= {SLICES{grant[k]}};
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      chosen = chosen | (entry_bits[k] & spread(select[k]));
    end
  end

  logic [34:0] aw_line;
  logic [34:0] ar_line;

  cb_axi_slot #(.WIDTH(4 + 35 + 2)) u_aw_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (issue_aw_q),
    .load_data ({granted_q, 1'b0, chosen.addr[39:5], chosen.len}),
    .out_valid (aw_valid),
    .out_data  ({aw_id, aw_line, aw_len[1:0]}),
    .out_ready (aw_ready)
  );

  // The W register is wide, so its hold enable has a copy per slice.
  cb_axi_slot #(.WIDTH(256 + 32 + 1), .COPIES(3)) u_w_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (issue_w_q),
    .load_data ({chosen.data, chosen.strb, chosen.last}),
    .out_valid (w_valid),
    .out_data  ({w_data, w_strb, w_last}),
    .out_ready (w_ready)
  );

  cb_axi_slot #(.WIDTH(4 + 35 + 2)) u_ar_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (issue_ar_q),
    .load_data ({granted_q, chosen.tag, chosen.addr[39:5], chosen.len}),
    .out_valid (ar_valid),
    .out_data  ({ar_id, ar_line, ar_len[1:0]}),
    .out_ready (ar_ready)
  );

  assign aw_addr      = {aw_line, 5'd0};
  assign ar_addr      = {ar_line, 5'd0};
  assign aw_len[7:2]  = '0;
  assign ar_len[7:2]  = '0;

  // Response ready, high from the first clock out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      r_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Response input flops
  // --------------------------------------------------------------------------
  logic         r_valid_in;
  logic [3:0]   r_id_in;
  logic [255:0] r_data_in;
  logic [1:0]   r_resp_in;
  logic         r_last_in;
  logic         b_valid_in;
  logic [3:0]   b_id_in;
  logic [1:0]   b_resp_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_in <= 1'b0;
      b_valid_in <= 1'b0;
    end else begin
      r_valid_in <= r_valid && r_ready;
      b_valid_in <= b_valid && b_ready;
    end
  end

  always_ff @(posedge clk) begin
    r_id_in   <= r_id;
    r_data_in <= r_data;
    r_resp_in <= r_resp;
    r_last_in <= r_last;
    b_id_in   <= b_id;
    b_resp_in <= b_resp;
  end

  // --------------------------------------------------------------------------
  // Steering to the requesters
  // --------------------------------------------------------------------------
  // Write IDs carry tag 0, so a B response with tag 1 matches no requester.
  logic [2:0] r_requester;
  logic [2:0] b_requester;
  logic       b_match;

  assign r_requester = r_id_in[3:1];
  assign b_requester = b_id_in[3:1];
  assign b_match     = b_valid_in && !b_id_in[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
      wr_done  <= '0;
    end else begin
      for (int k = 0; k < REQUESTERS; k++) begin
        rd_valid[k] <= r_valid_in && r_requester == 3'(k);
        wr_done[k]  <= b_match && b_requester == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data  <= r_data_in;
    rd_tag   <= r_id_in[0];
    rd_last  <= r_last_in;
    rd_error <= r_resp_in != 2'b00;
    wr_error <= b_resp_in != 2'b00;
  end

  // --------------------------------------------------------------------------
  // Outstanding addresses
  // --------------------------------------------------------------------------
  // Reads are kept by ID. Writes of one requester share an ID and complete
  // in order, so each requester keeps a short queue and may have at most
  // WRITES_OUT bursts open at once. Both are written as the channel
  // register loads, ahead of any response.
  logic [34:0] read_line   [REQUESTERS][2];
  logic [9:0]  read_open;
  logic [34:0] write_line  [REQUESTERS][WRITES_OUT];
  logic        write_head  [REQUESTERS];
  logic        write_tail  [REQUESTERS];
  logic        r_done;
  logic        b_done;

  assign r_done = r_valid_in && r_last_in;
  assign b_done = b_match;

  for (genvar k = 0; k < REQUESTERS; k++) begin : g_lines
    for (genvar i = 0; i < 2; i++) begin : g_read
      logic        line_clk;
      logic [34:0] line;

      cb_clock_gate u_gate (
        .clk         (clk),
        .enable      (issue_ar_q && grant_q[k] && chosen.tag == 1'(i)),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk) begin
        line <= chosen.addr[39:5];
      end

      assign read_line[k][i] = line;
    end

    for (genvar i = 0; i < WRITES_OUT; i++) begin : g_write
      logic        line_clk;
      logic [34:0] line;

      cb_clock_gate u_gate (
        .clk         (clk),
        .enable      (issue_aw_q && grant_q[k] && write_tail[k] == 1'(i)),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk) begin
        line <= chosen.addr[39:5];
      end

      assign write_line[k][i] = line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open <= '0;
      for (int k = 0; k < REQUESTERS; k++) begin
        write_head[k] <= 1'b0;
        write_tail[k] <= 1'b0;
        writes_out[k] <= '0;
      end
    end else begin
      for (int k = 0; k < REQUESTERS; k++) begin
        for (int tag = 0; tag < 2; tag++) begin
          if (issue_ar_q && grant_q[k] && chosen.tag == 1'(tag)) begin
            read_open[2*k + tag] <= 1'b1;
          end else if (r_done && r_id_in == {3'(k), 1'(tag)}) begin
            read_open[2*k + tag] <= 1'b0;
          end
        end
        if (issue_aw_q && grant_q[k]) begin
          write_tail[k] <= !write_tail[k];
        end
        if (b_done && b_requester == 3'(k)) begin
          write_head[k] <= !write_head[k];
        end
        writes_out[k] <= writes_out[k]
                         + {1'b0, grant[k] && grant_write && grant_first}
                         - {1'b0, b_done && b_requester == 3'(k)};
      end
    end
  end

  // Error report
  // A read error and a write error in the same clock report the read, and
  // both still set the sticky bit.
  logic        r_error;
  logic        b_error;
  logic [34:0] error_line;

  assign r_error = r_valid_in && r_resp_in != 2'b00;
  assign b_error = b_match && b_resp_in != 2'b00;

  always_comb begin
    error_line = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      if (r_error && r_requester == 3'(k)) begin
        error_line = read_line[k][r_id_in[0]];
      end else if (!r_error && b_requester == 3'(k)) begin
        error_line = write_line[k][write_head[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= r_error || b_error;
    end
  end

  always_ff @(posedge clk) begin
    err_addr <= {error_line, 5'd0};
  end

  // Activity
  logic active;

  always_comb begin
    active = aw_valid || w_valid || ar_valid || burst_open || (read_open != '0)
             || (held != '0) || (grant_q != '0) || (req_credit != '0);
    for (int k = 0; k < REQUESTERS; k++) begin
      active = active || writes_out[k] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= active;
    end
  end

endmodule
