// ============================================================================
// cb_frag_scan.sv
// Per-fragment sample masks of one pixel
// ============================================================================

module cb_frag_scan (
  input  logic [63:0] pointers,
  input  logic [15:0] coverage,
  input  logic [15:0] sample_mask,
  input  logic [7:0]  slot_mask,

  output logic [7:0]  touched,
  output logic [7:0]  all_covered,
  output logic [7:0]  used,
  output logic        unknown_covered,
  output logic        any_nonzero,
  output logic        full_cover
);

  logic [15:0] covered;
  logic [15:0] uncovered;
  logic [15:0] unknown;
  logic [15:0] nonzero;
  logic [15:0] member [8];

  assign covered   = coverage & sample_mask;
  assign uncovered = ~coverage & sample_mask;

  // Sample membership
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      for (int s = 0; s < 16; s++) begin
        member[f][s] = (pointers[4*s +: 4] == 4'(f));
      end
    end
    for (int s = 0; s < 16; s++) begin
      unknown[s] = (pointers[4*s +: 4] == 4'hF);
      nonzero[s] = (pointers[4*s +: 4] != 4'h0);
    end
  end

  // Fragment summaries
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      touched[f]     = slot_mask[f] && ((member[f] & covered) != 16'h0);
      all_covered[f] = ((member[f] & uncovered) == 16'h0);
      used[f]        = ((member[f] & sample_mask) != 16'h0);
    end
  end

  assign unknown_covered = ((unknown & covered) != 16'h0);
  assign any_nonzero     = ((nonzero & sample_mask) != 16'h0);
  assign full_cover      = (uncovered == 16'h0);

endmodule
