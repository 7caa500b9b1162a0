// ============================================================================
// cb_tb_port_check.sv
// Handshake, reset and four-state checks at the ports
// ============================================================================

`timescale 1ns/1ps

module cb_tb_port_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ex_valid,
  input  logic        ex_ready,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  input  logic        axi_awvalid,
  input  logic        axi_wvalid,
  input  logic        axi_arvalid,
  input  logic        axi_bready,
  input  logic        axi_rready,

  input  logic [23:0] scan_out
);

  localparam int MAX_REPORTS = 20;

  localparam string HANDSHAKE_NAMES [7] = '{"ex_ready", "reg_ack", "axi_awvalid", "axi_wvalid",
                                            "axi_arvalid", "axi_bready", "axi_rready"};

  logic [6:0] handshake;
  logic [6:0] handshake_before = '0;
  realtime    last_edge        = 0.0;
  bit         armed            = 1'b0;
  bit         ack_before       = 1'b0;
  int         errors           = 0;

  assign handshake = {ex_ready, reg_ack, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready};

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("FAIL port at %0t ps: %s", $realtime, message);
    end
  endfunction

  function automatic string high_names(logic [6:0] value);
    string names;
    names = "";
    for (int i = 0; i < 7; i++) begin
      if (value[6 - i] !== 1'b0) begin
        names = {names, " ", HANDSHAKE_NAMES[i]};
      end
    end
    return names;
  endfunction

  // Checks start once a clock edge has seen the reset, so that no value
  // from before the reset is judged.
  always @(posedge clk) begin
    last_edge = $realtime;
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Handshake outputs move on edges, or fall with rst_n
  always @(handshake) begin
    if (armed && $realtime != last_edge) begin
      if (rst_n || (handshake & ~handshake_before) != '0) begin
        fail($sformatf("handshake output changed between clock edges (%b to %b)",
                       handshake_before, handshake));
      end
    end
    handshake_before = handshake;
  end

  // Nothing accepted or offered while rst_n is low
  always @(posedge clk or negedge clk) begin
    if (armed && !rst_n && handshake !== '0) begin
      fail($sformatf("outputs high during reset:%s", high_names(handshake)));
    end
    if (clk && !rst_n && ex_valid && ex_ready) begin
      fail("quad accepted while rst_n is low");
    end
  end

  // Register acknowledge is a lone pulse, answering a request
  always @(posedge clk) begin
    if (armed) begin
      if (reg_ack && ack_before) begin
        fail("reg_ack high for more than one cycle");
      end
      if (reg_ack && !reg_req) begin
        fail("reg_ack without a request");
      end
      if (reg_ack && $isunknown(reg_rdata)) begin
        fail("reg_rdata unknown with reg_ack");
      end
      ack_before <= reg_ack;
    end
  end

  // Control outputs known
  // Only a four-state simulator can see an unknown here. In a two-state one
  // the check never fires.
  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown(handshake)) begin
        fail($sformatf("handshake outputs unknown: %b", handshake));
      end
      if (rst_n && $isunknown(scan_out)) begin
        fail("scan_out unknown");
      end
    end
  end

endmodule
