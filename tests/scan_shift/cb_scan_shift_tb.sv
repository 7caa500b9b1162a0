// ============================================================================
// cb_scan_shift_tb.sv
// Shift a pattern through every scan chain of one level
// ============================================================================

`timescale 1ns/1ps

module cb_scan_shift_tb;

  // Level, chain count, lengths and inversion from the stitch reports
  `include "scan_chains.svh"

  localparam int DEPTH = LONGEST + 256;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open, because the scan flops take SI alone
  // while scan_en is high.
  `SCAN_LEVEL dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0] sent [DEPTH];
  logic [31:0]       state;

  initial begin
    state = 32'h1d87_2b41;
    for (int i = 0; i < DEPTH; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[i] = CHAINS'(state);
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Every flop starts unknown, and so does the first bit shifted in, so the
  // first known bit at scan_out gives the chain's length. Its polarity gives
  // the inversion, and every later bit must follow the pattern.
  int          arrival  [CHAINS];
  logic        inverted [CHAINS];
  int          checked  [CHAINS];
  int          wrong    [CHAINS];
  int          faults;

  initial begin
    rst_n     = 1'b0;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = 'x;
    faults    = 0;
    for (int c = 0; c < CHAINS; c++) begin
      arrival[c] = -1;
      checked[c] = 0;
      wrong[c]   = 0;
    end

    for (int i = 0; i < DEPTH; i++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (arrival[c] < 0 && !$isunknown(scan_out[c])) begin
          arrival[c]  = i;
          inverted[c] = scan_out[c] ^ sent[0][c];
        end
        if (arrival[c] >= 0) begin
          checked[c]++;
          if (scan_out[c] !== (sent[i - arrival[c]][c] ^ inverted[c])) begin
            wrong[c]++;
          end
        end
      end
      scan_in = sent[i];
    end

    // Each chain against its report
    for (int c = 0; c < CHAINS; c++) begin
      if (arrival[c] < 0) begin
        faults++;
        $display("SCAN CHAIN %0d: FAULT, scan_out stays unknown after %0d shifts (length %0d expected)",
                 c, DEPTH, LENGTH[c]);
      end else if (arrival[c] != LENGTH[c] || inverted[c] != INVERTED[c] || wrong[c] != 0) begin
        faults++;
        $display("SCAN CHAIN %0d: FAULT, length %0d inverted %0d, %0d of %0d bits wrong (length %0d inverted %0d expected)",
                 c, arrival[c], inverted[c], wrong[c], checked[c], LENGTH[c], INVERTED[c]);
      end else begin
        $display("SCAN CHAIN %0d: length %0d inverted %0d, %0d bits checked",
                 c, arrival[c], inverted[c], checked[c]);
      end
    end

    if (faults == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $error("SCAN CHECK FAIL: %0d of %0d chains", faults, CHAINS);
    end
    $finish;
  end

endmodule
