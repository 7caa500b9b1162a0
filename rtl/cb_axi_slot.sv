// ============================================================================
// cb_axi_slot.sv
// Output register of one AXI channel
// ============================================================================

module cb_axi_slot #(
  parameter int WIDTH  = 8,
  parameter int COPIES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // Equal copies of the full flag, each for one run of the data bits
  function automatic logic [WIDTH-1:0] copy_bits(input int copy);
    for (int b = 0; b < WIDTH; b++) begin
      copy_bits[b] = b * COPIES / WIDTH == copy;
    end
  endfunction

  // The arbiter loads only a register that is empty whatever the ready
  // input does. The ready input reaches only the valid and full flops,
  // which is the one place where an input port drives logic ahead of a
  // flop.
  logic [COPIES-1:0] full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= {COPIES{load}} | (full & {COPIES{!out_ready}});
    end
  end

  // An empty register follows its input in every clock, so its outputs
  // are known from the clocks of reset on, and holds only while full.
  logic [WIDTH-1:0] hold_bits;

  always_comb begin
    hold_bits = '0;
    for (int i = 0; i < COPIES; i++) begin
      hold_bits = hold_bits | (copy_bits(i) & {WIDTH{full[i]}});
    end
  end

  always_ff @(posedge clk) begin
    out_data <= (out_data & hold_bits) | (load_data & ~hold_bits);
  end

endmodule
