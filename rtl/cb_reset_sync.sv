// ============================================================================
// cb_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module cb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage     <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage     <= 1'b1;
      release_n <= stage;
    end
  end

  // Scan bypass
  // In scan mode the tester drives the reset pin directly, so that the
  // synchronizer flops do not hide it from the chains.
  assign rst_sync_n = scan_mode ? rst_n : release_n;

endmodule
