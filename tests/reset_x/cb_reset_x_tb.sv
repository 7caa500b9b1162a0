// ============================================================================
// cb_reset_x_tb.sv
// Control outputs of the slice through reset from X
// ============================================================================

`timescale 1ns/1ps

module cb_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 48;
  localparam int CONTROLS     = 8;
  localparam int HANDSHAKES   = 7;

  // --------------------------------------------------------------------------
  // Ports of the slice
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;

  logic         ex_valid;
  logic         ex_ready;
  logic [511:0] ex_color;
  logic [63:0]  ex_coverage;
  logic [13:0]  ex_quad_x;
  logic [13:0]  ex_quad_y;
  logic [3:0]   ex_target;

  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         scan_en;
  logic         scan_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  cb_top dut (.*);

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------
  initial begin
    ex_valid    = 1'b0;
    ex_color    = '0;
    ex_coverage = '0;
    ex_quad_x   = '0;
    ex_quad_y   = '0;
    ex_target   = '0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bvalid  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // The handshakes come first, and axi_wlast, which no reset gates, last.
  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {axi_wlast, axi_rready, axi_bready, axi_arvalid,
                     axi_wvalid, axi_awvalid, reg_ack, ex_ready};

  initial begin
    names = '{"ex_ready", "reg_ack", "axi_awvalid", "axi_wvalid",
              "axi_arvalid", "axi_bready", "axi_rready", "axi_wlast"};
  end

  // Each output's first fault is printed, and every fault is counted.
  int                  faults = 0;
  logic [CONTROLS-1:0] reported = '0;

  task automatic fault(input int i, input string phase, input int cycle, input string text);
    faults++;
    if (!reported[i]) begin
      reported[i] = 1'b1;
      $display("RESET FAULT %s, cycle %0d: %s is %b%s", phase, cycle, names[i], controls[i], text);
    end
  endtask

  task automatic expect_low(input string phase, input int cycle);
    for (int i = 0; i < HANDSHAKES; i++) begin
      if (controls[i] !== 1'b0) begin
        fault(i, phase, cycle, ", not 0");
      end
    end
  endtask

  task automatic expect_known(input string phase, input int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        fault(i, phase, cycle, "");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    // Reset from an unknown start, the clock running
    rst_n = 1'b0;
    #0.1;
    expect_low("power-up", 0);
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      expect_low("power-up reset", cycle);
    end

    // Release, then every control output known in every cycle
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("after first release", cycle);
    end

    // Second reset in mid-cycle
    // The handshakes are gated by the synchronized reset, whose assertion is
    // asynchronous, so they must be low before the next clock edge.
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.001;
    expect_low("mid-cycle assertion", 0);
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      expect_low("second reset", cycle);
    end

    rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("after second release", cycle);
    end

    if (faults == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d faults", faults);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10000;
    $error("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
