// ============================================================================
// cb_comp_queue.sv
// Quad descriptor queue with replay from the oldest entry
// ============================================================================

module cb_comp_queue
  import cb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       in_valid,
  input  quad_desc_t in_desc,

  output logic       head_valid,
  output quad_desc_t head_desc,
  input  logic       advance,

  input  logic       commit,
  input  logic       rewind
);

  localparam int PTR_W = $clog2(QD_DEPTH) + 1;

  quad_desc_t        entry [QD_DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  commit_ptr;
  logic [PTR_W-1:0]  commit_next;
  logic              empty;

  // Head selection
  // The port flop is read directly while the stored entries are all taken,
  // so a quad reaches the tag stage in the cycle after its capture.
  assign empty       = (read_ptr == write_ptr);
  assign head_valid  = !empty || in_valid;
  assign head_desc   = empty ? in_desc : entry[read_ptr[PTR_W-2:0]];
  assign commit_next = commit_ptr + PTR_W'(commit);

  // Entry store
  for (genvar e = 0; e < QD_DEPTH; e++) begin : g_entry
    logic       entry_clk;
    quad_desc_t stored;

    cb_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_ptr[PTR_W-2:0] == (PTR_W-1)'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_desc;
    end

    assign entry[e] = stored;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      commit_ptr <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (rewind) begin
        read_ptr <= commit_next;
      end else if (advance) begin
        read_ptr <= read_ptr + 1'b1;
      end
      commit_ptr <= commit_next;
    end
  end

endmodule
