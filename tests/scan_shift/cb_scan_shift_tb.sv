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

  // The shift clock runs at 10 ns. CAPTURE_HALF_NS sets the half period for
  // the change of scan_en after the shift (5 ns unless a bad input asks for
  // the functional clock there).
  realtime half_ns = 5.0;

  initial begin
    clk = 1'b0;
    forever #(half_ns) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // scan_en against the shift clock
  // --------------------------------------------------------------------------
  // The flow's constraints give paths from scan_en ten functional cycles
  // (9.43 ns), on the ground that scan_en changes only while clk runs at
  // the 10 ns shift period (Sassolungo-CB specification, section 5). Each
  // change of scan_en is held to that: the rising edges of clk before and
  // after it must lie at least 9.43 ns apart.
  localparam realtime EN_WINDOW_NS = 9.43;
  realtime last_rise = -1.0;
  logic    en_changed = 1'b0;
  int      en_checked = 0;
  int      en_faults  = 0;

  always @(scan_en) begin
    if (last_rise >= 0.0) en_changed = 1'b1;
  end

  always @(posedge clk) begin
    if (en_changed) begin
      en_checked++;
      if ($realtime - last_rise < EN_WINDOW_NS) begin
        en_faults++;
        $display("SCAN_EN FAULT: scan_en changed between rising edges %0.3f ns apart, under the %0.2f ns of the flow's multicycle",
                 $realtime - last_rise, EN_WINDOW_NS);
      end
      en_changed = 1'b0;
    end
    last_rise = $realtime;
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

    // Capture for one cycle and back to shift, with the clock that the
    // header gives; the chains' contents are not read after this.
    @(negedge clk);
    half_ns = CAPTURE_HALF_NS;
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    half_ns = 5.0;
    @(negedge clk);
    $display("SCAN_EN: %0d changes checked, %0d under the multicycle's window", en_checked, en_faults);
    if (en_checked != 2 || en_faults != 0) begin
      faults++;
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
