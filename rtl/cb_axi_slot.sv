// ============================================================================
// cb_axi_slot.sv
// Two-entry output register of one AXI channel
// ============================================================================

module cb_axi_slot #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic             full,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // Port register and its spare
  // The arbiter loads only while the spare is empty, so its decision never
  // waits on the ready input. The ready input drives the load enables of
  // these two registers and nothing else, which is the one place where an
  // input port reaches logic ahead of a flop.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             advance;

  assign full    = spare_valid;
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid   <= spare_valid || load;
      spare_valid <= 1'b0;
    end else if (load) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= spare_valid ? spare_data : load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && load) begin
      spare_data <= load_data;
    end
  end

endmodule
