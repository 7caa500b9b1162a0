// ============================================================================
// cb_axi_arb.sv
// AXI4 arbiter of the five memory requesters
// ============================================================================

module cb_axi_arb
  import cb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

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

  // --------------------------------------------------------------------------
  // Request queues
  // --------------------------------------------------------------------------
  logic [MSG_W-1:0] entry [REQUESTERS][MEM_REQ_DEPTH];
  logic       write_ptr  [REQUESTERS];
  logic       read_ptr   [REQUESTERS];
  logic [1:0] fill       [REQUESTERS];
  logic [4:0] head_valid;
  logic [4:0] grant;

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQUESTERS; k++) begin
      if (req_valid[k]) begin
        entry[k][write_ptr[k]] <= req[k*MSG_W +: MSG_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQUESTERS; k++) begin
      if (!rst_n) begin
        write_ptr[k] <= 1'b0;
        read_ptr[k]  <= 1'b0;
        fill[k]      <= 2'd0;
      end else begin
        if (req_valid[k]) begin
          write_ptr[k] <= !write_ptr[k];
        end
        if (grant[k]) begin
          read_ptr[k] <= !read_ptr[k];
        end
        fill[k] <= fill[k] + {1'b0, req_valid[k]} - {1'b0, grant[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= '0;
    end else begin
      req_credit <= grant;
    end
  end

  // Queue heads
  logic [MSG_W-1:0] head       [REQUESTERS];
  mem_req_t         head_msg   [REQUESTERS];

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      head[k]       = entry[k][read_ptr[k]];
      head_msg[k]   = mem_req_t'(head[k]);
      head_valid[k] = fill[k] != 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------
  logic       aw_full;
  logic       w_full;
  logic       ar_full;
  logic       burst_open;
  logic [2:0] burst_owner;
  logic [1:0] writes_out [REQUESTERS];
  logic [2:0] pointer;
  logic [4:0] eligible;

  // A write burst owns the W channel until its last beat, so another
  // requester may start a write only when no burst is open. Reads go on.
  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      if (head_msg[k].write) begin
        if (burst_open && burst_owner == 3'(k)) begin
          eligible[k] = head_valid[k] && !w_full;
        end else begin
          eligible[k] = head_valid[k] && !w_full && !aw_full && !burst_open
                        && writes_out[k] != 2'(WRITES_OUT);
        end
      end else begin
        eligible[k] = head_valid[k] && !ar_full;
      end
    end
  end

  // The sum is a bit wider than the pointer. A three-bit sum wraps at 8 and
  // then skips a requester.
  always_comb begin
    logic       found;
    logic [3:0] index;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      index = {1'b0, pointer} + 4'(i);
      if (index >= 4'(REQUESTERS)) begin
        index = index - 4'(REQUESTERS);
      end
      if (!found && eligible[index[2:0]]) begin
        grant[index[2:0]] = 1'b1;
        found             = 1'b1;
      end
    end
  end

  // Granted message, selected one-hot
  logic [2:0]       granted;
  logic [MSG_W-1:0] selected;
  mem_req_t         chosen;

  always_comb begin
    granted  = '0;
    selected = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      if (grant[k]) begin
        granted = 3'(k);
      end
      selected = selected | (head[k] & {MSG_W{grant[k]}});
    end
  end

  assign chosen = mem_req_t'(selected);

  logic any_grant;
  logic first_beat;
  logic issue_ar;
  logic issue_aw;
  logic issue_w;

  assign any_grant  = |grant;
  assign first_beat = !(burst_open && burst_owner == granted);
  assign issue_ar   = any_grant && !chosen.write;
  assign issue_w    = any_grant && chosen.write;
  assign issue_aw   = issue_w && first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer     <= '0;
      burst_open  <= 1'b0;
      burst_owner <= '0;
    end else begin
      if (any_grant) begin
        pointer <= (granted == 3'(REQUESTERS - 1)) ? 3'd0 : granted + 3'd1;
      end
      if (issue_w) begin
        burst_open  <= !chosen.last;
        burst_owner <= granted;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output channels
  // --------------------------------------------------------------------------
  logic [3:0]  aw_id_next;
  logic [3:0]  ar_id_next;
  logic [34:0] aw_line;
  logic [34:0] ar_line;

  assign aw_id_next = {granted, 1'b0};
  assign ar_id_next = {granted, chosen.tag};

  cb_axi_slot #(.WIDTH(4 + 35 + 2)) u_aw_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (issue_aw),
    .load_data ({aw_id_next, chosen.addr[39:5], chosen.len}),
    .full      (aw_full),
    .out_valid (aw_valid),
    .out_data  ({aw_id, aw_line, aw_len[1:0]}),
    .out_ready (aw_ready)
  );

  cb_axi_slot #(.WIDTH(256 + 32 + 1)) u_w_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (issue_w),
    .load_data ({chosen.data, chosen.strb, chosen.last}),
    .full      (w_full),
    .out_valid (w_valid),
    .out_data  ({w_data, w_strb, w_last}),
    .out_ready (w_ready)
  );

  cb_axi_slot #(.WIDTH(4 + 35 + 2)) u_ar_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (issue_ar),
    .load_data ({ar_id_next, chosen.addr[39:5], chosen.len}),
    .full      (ar_full),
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
  // WRITES_OUT bursts open at once.
  logic [34:0] read_line   [REQUESTERS][2];
  logic [9:0]  read_open;
  logic [34:0] write_line  [REQUESTERS][WRITES_OUT];
  logic        write_head  [REQUESTERS];
  logic        write_tail  [REQUESTERS];
  logic        r_done;
  logic        b_done;

  assign r_done = r_valid_in && r_last_in;
  assign b_done = b_match;

  always_ff @(posedge clk) begin
    if (issue_ar) begin
      read_line[granted][chosen.tag] <= chosen.addr[39:5];
    end
    if (issue_aw) begin
      write_line[granted][write_tail[granted]] <= chosen.addr[39:5];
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
          if (issue_ar && granted == 3'(k) && chosen.tag == 1'(tag)) begin
            read_open[2*k + tag] <= 1'b1;
          end else if (r_done && r_id_in == {3'(k), 1'(tag)}) begin
            read_open[2*k + tag] <= 1'b0;
          end
        end
        if (issue_aw && granted == 3'(k)) begin
          write_tail[k] <= !write_tail[k];
        end
        if (b_done && b_requester == 3'(k)) begin
          write_head[k] <= !write_head[k];
        end
        writes_out[k] <= writes_out[k]
                         + {1'b0, issue_aw && granted == 3'(k)}
                         - {1'b0, b_done && b_requester == 3'(k)};
      end
    end
  end

  // Error report
  // A read error and a write error in the same clock report the read, and
  // both still set the sticky bit.
  logic        r_error;
  logic        b_error;
  logic [34:0] r_error_line;
  logic [34:0] b_error_line;

  assign r_error = r_valid_in && r_resp_in != 2'b00;
  assign b_error = b_match && b_resp_in != 2'b00;

  always_comb begin
    r_error_line = '0;
    b_error_line = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      if (r_requester == 3'(k)) begin
        r_error_line = read_line[k][r_id_in[0]];
      end
      if (b_requester == 3'(k)) begin
        b_error_line = write_line[k][write_head[k]];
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
    err_addr <= {r_error ? r_error_line : b_error_line, 5'd0};
  end

  // Activity
  always_comb begin
    busy = aw_valid || w_valid || ar_valid || burst_open || (read_open != '0);
    for (int k = 0; k < REQUESTERS; k++) begin
      busy = busy || head_valid[k] || writes_out[k] != '0;
    end
  end

endmodule
