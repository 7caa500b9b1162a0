// ============================================================================
// cb_axi_slot.sv
// Output register of one AXI channel
// ============================================================================

module cb_axi_slot #(
  parameter int WIDTH  = 8,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [COPIES-1:0] load,
  input  logic [WIDTH-1:0]  load_data,
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  input  logic              out_ready
);

  // Equal copies of the load, each for one run of the data bits
  function automatic logic [WIDTH-1:0] copy_bits(input int copy);
    for (int b = 0; b < WIDTH; b++) begin
      copy_bits[b] = b * COPIES / WIDTH == copy;
    end
  endfunction

  logic [WIDTH-1:0] load_bits;

  always_comb begin
    load_bits = '0;
    for (int i = 0; i < COPIES; i++) begin
      load_bits = load_bits | (copy_bits(i) & {WIDTH{load[i]}});
    end
  end

  // The arbiter loads only a register that is empty whatever the ready
  // input does, so the data never waits on ready. The ready input reaches
  // only the valid flop, which is the one place where an input port
  // drives logic ahead of a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load[0] || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= (out_data & ~load_bits) | (load_data & load_bits);
  end

endmodule
