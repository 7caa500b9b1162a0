// ============================================================================
// cb_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module cb_tb;

  // --------------------------------------------------------------------------
  // Record kinds and limits
  // --------------------------------------------------------------------------
  localparam logic [7:0] KIND_END            = 8'd0;
  localparam logic [7:0] KIND_QUAD           = 8'd1;
  localparam logic [7:0] KIND_REG_WRITE      = 8'd2;
  localparam logic [7:0] KIND_REG_READ       = 8'd3;
  localparam logic [7:0] KIND_REG_READ_RANGE = 8'd4;
  localparam logic [7:0] KIND_IDLE           = 8'd5;
  localparam logic [7:0] KIND_WAIT_IDLE      = 8'd6;
  localparam logic [7:0] KIND_RESET          = 8'd7;
  localparam logic [7:0] KIND_MEASURE_START  = 8'd8;
  localparam logic [7:0] KIND_MEASURE_END    = 8'd9;
  localparam logic [7:0] KIND_MEM_MODE       = 8'd10;

  // A REG_WRITE with flags[1] set offers the QUAD records that follow it on
  // the export port while the write is pending. The write must be acknowledged
  // within count cycles, and ex_ready must stay low until the acknowledge.
  localparam int FLAG_QUADS_BEHIND = 1;

  localparam logic [11:0] REG_STATUS      = 12'h008;

  localparam int STIM_DEPTH      = 65536;
  localparam int IMAGE_DEPTH     = 65536;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESET_CYCLES    = 8;
  localparam int DRAIN_CYCLES    = 2000;
  localparam int MAX_REPORTS     = 20;
  localparam int CAPTURE_CYCLES  = 3;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  real      period_ns = 0.943;
  logic     clk       = 1'b0;
  logic     rst_n     = 1'b0;
  longint   cycle     = 0;
  realtime  last_edge = 0.0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns given, clock at %0.3f ns", period_ns);
    end
    high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      cycle++;
      last_edge = $realtime;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Inputs move at a fixed point after the edge
  // The simulator may resume the bench before the design's flops on an
  // edge, so an input driven on the edge itself would race them.
  task automatic drive_point();
    if ($realtime == last_edge) begin
      #(0.2 * period_ns);
    end
  endtask

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         ex_valid    = 1'b0;
  logic         ex_ready;
  logic [511:0] ex_color    = '0;
  logic [63:0]  ex_coverage = '0;
  logic [13:0]  ex_quad_x   = '0;
  logic [13:0]  ex_quad_y   = '0;
  logic [3:0]   ex_target   = '0;

  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [11:0]  reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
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

  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [23:0]  scan_in     = '0;
  logic [23:0]  scan_out;

  cb_top dut (
    .clk,
    .rst_n,
    .ex_valid,
    .ex_ready,
    .ex_color,
    .ex_coverage,
    .ex_quad_x,
    .ex_quad_y,
    .ex_target,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .axi_awvalid,
    .axi_awready,
    .axi_awid,
    .axi_awaddr,
    .axi_awlen,
    .axi_awsize,
    .axi_awburst,
    .axi_awlock,
    .axi_awcache,
    .axi_awprot,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wlast,
    .axi_bvalid,
    .axi_bready,
    .axi_bid,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_arid,
    .axi_araddr,
    .axi_arlen,
    .axi_arsize,
    .axi_arburst,
    .axi_arlock,
    .axi_arcache,
    .axi_arprot,
    .axi_rvalid,
    .axi_rready,
    .axi_rid,
    .axi_rdata,
    .axi_rresp,
    .axi_rlast,
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out
  );

  // --------------------------------------------------------------------------
  // Memory and port checks
  // --------------------------------------------------------------------------
  cb_tb_axi_mem u_mem (
    .clk,
    .rst_n,
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  cb_tb_port_check u_check (
    .clk,
    .rst_n,
    .ex_valid,
    .ex_ready,
    .reg_req,
    .reg_ack,
    .reg_rdata,
    .axi_awvalid,
    .axi_wvalid,
    .axi_arvalid,
    .axi_bready,
    .axi_rready,
    .scan_out
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  logic [1023:0] stim  [STIM_DEPTH];
  logic [295:0]  image [IMAGE_DEPTH];

  string   test_name      = "";
  int      records        = 0;
  int      current        = 0;
  bit      running        = 1'b0;
  int      errors         = 0;
  longint  cycle_limit    = 0;
  longint  last_progress  = 0;
  int      memory_handshakes = 0;
  int      quads_accepted = 0;
  bit      quad_offered   = 1'b0;
  longint  last_ack_cycle = -1;
  bit      concluded      = 1'b0;
  string   abort_reason   = "";

  bit      measuring      = 1'b0;
  int      measure_quads  = 0;
  longint  measure_first  = 0;
  longint  measure_last   = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("FAIL at cycle %0d, record %0d: %s", cycle, current, message);
    end
  endfunction

  function automatic logic [7:0] kind_of(int index);
    if (index >= STIM_DEPTH) begin
      return KIND_END;
    end
    return stim[index][7:0];
  endfunction

  // Records that take no time are looked through
  function automatic logic [7:0] next_presented(int index);
    while (kind_of(index) inside {KIND_MEASURE_START, KIND_MEASURE_END, KIND_MEM_MODE}) begin
      index++;
    end
    return kind_of(index);
  endfunction

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [6:0] handshake_outputs();
    return {ex_ready, reg_ack, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready};
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // The verdict is printed by the final block, after every other message of
  // the last time step.
  task automatic conclude(string reason);
    if (!concluded) begin
      concluded    = 1'b1;
      abort_reason = reason;
      $finish(0);
    end
  endtask

  final begin
    int total;
    total = errors + u_mem.errors + u_check.errors;
    if (abort_reason != "") begin
      $display("FAIL at cycle %0d, record %0d: %s", cycle, current, abort_reason);
      total++;
    end
    if (!concluded) begin
      $display("FAIL simulation ended before the END record");
      total++;
    end
    $display("test %s: %0d records, %0d quads accepted, %0d errors", test_name, records,
             quads_accepted, total);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

  // Watchdog and cycle limit
  always @(posedge clk) begin
    if (u_mem.handshakes != memory_handshakes) begin
      memory_handshakes = u_mem.handshakes;
      last_progress     = cycle;
    end
    if (running && cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
      conclude($sformatf("watchdog: no progress for %0d cycles in record kind %0d (%s)",
                         WATCHDOG_CYCLES, kind_of(current), u_mem.outstanding()));
    end
    if (running && cycle > cycle_limit) begin
      conclude($sformatf("cycle limit %0d reached", cycle_limit));
    end
  end

  // --------------------------------------------------------------------------
  // Export port
  // --------------------------------------------------------------------------
  task automatic present_quad(int index);
    logic [1023:0] record;
    record = stim[index];

    drive_point();
    if (record[8]) begin
      ex_valid = 1'b0;
      repeat (int'(record[31:16])) @(posedge clk);
      drive_point();
    end

    ex_valid     = 1'b1;
    ex_target    = record[35:32];
    ex_quad_x    = record[49:36];
    ex_quad_y    = record[63:50];
    ex_coverage  = record[127:64];
    ex_color     = record[639:128];
    quad_offered = 1'b1;

    do begin
      @(posedge clk);
    end while (!ex_ready);

    quads_accepted++;
    last_progress = cycle;
    if (measuring) begin
      if (measure_quads == 0) begin
        measure_first = cycle;
      end
      measure_last = cycle;
      measure_quads++;
    end

    // Back to back with the next quad
    if (next_presented(index + 1) != KIND_QUAD) begin
      drive_point();
      ex_valid = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    if (last_ack_cycle == cycle) begin
      @(posedge clk);
    end

    drive_point();
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'd0;

    do begin
      @(posedge clk);
    end while (!reg_ack);

    read_data      = reg_rdata;
    last_ack_cycle = cycle;
    drive_point();
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic register_read_check(int index);
    logic [1023:0] record;
    logic [11:0]   address;
    logic [31:0]   expected;
    logic [31:0]   mask;
    logic [31:0]   value;
    record   = stim[index];
    address  = record[651:640];
    expected = record[683:652];
    mask     = record[715:684];

    register_access(1'b0, address, 32'd0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value,
                     expected, mask));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register write with quads offered behind it
  // --------------------------------------------------------------------------
  // The request lands on an input flop and ex_ready is decided a clock ahead,
  // so the slice may still take quads in the first CAPTURE_CYCLES clocks of a
  // request, ahead of the write. The quads are offered only after that.
  task automatic write_behind_quads(int index, output int next);
    logic [1023:0] record;
    int            limit;
    int            last_quad;
    longint        start;
    bit            reported;
    record    = stim[index];
    limit     = int'(record[31:16]);
    last_quad = index;
    while (kind_of(last_quad + 1) == KIND_QUAD) begin
      last_quad++;
    end
    next = last_quad + 1;
    if (limit == 0) begin
      fail("REG_WRITE with quads behind it has no cycle limit in count");
      limit = WATCHDOG_CYCLES;
    end

    if (last_ack_cycle == cycle) begin
      @(posedge clk);
    end
    drive_point();
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = record[651:640];
    reg_wdata = record[683:652];
    start     = cycle;
    reported  = 1'b0;

    fork
      // Acknowledge, with ex_ready low once the quads are offered
      begin
        do begin
          @(posedge clk);
          if (!reg_ack && ex_ready && cycle > start + CAPTURE_CYCLES && !reported) begin
            fail($sformatf("ex_ready high %0d cycles into a pending write to %h",
                           cycle - start, record[651:640]));
            reported = 1'b1;
          end
          if (!reg_ack && cycle - start >= longint'(limit)) begin
            conclude($sformatf("write to %h not acknowledged within %0d cycles",
                               record[651:640], limit));
            break;
          end
        end while (!reg_ack);
        last_ack_cycle = cycle;
        if (reg_ack) begin
          $display("write to %h acknowledged after %0d cycles", record[651:640],
                   cycle - start);
        end
        drive_point();
        reg_req   = 1'b0;
        reg_write = 1'b0;
      end

      // Quads behind the write
      begin
        repeat (CAPTURE_CYCLES) @(posedge clk);
        for (int quad = index + 1; quad <= last_quad; quad++) begin
          present_quad(quad);
        end
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Reset in mid-traffic
  // --------------------------------------------------------------------------
  // The last quad stays offered through the reset, so that a port which
  // accepts during reset is seen.
  task automatic apply_reset(int index, output int next);
    logic [1023:0] record;
    int            traffic;
    int            hold;
    bit            early_access;
    logic [6:0]    outputs;
    record       = stim[index];
    traffic      = int'(record[14:8]);
    early_access = record[15];
    hold         = (record[31:16] == 16'd0) ? 1 : int'(record[31:16]);

    drive_point();
    ex_valid = quad_offered;
    @(posedge clk);
    repeat (traffic) @(posedge clk);

    #(0.3 * period_ns);
    rst_n = 1'b0;

    #(0.5 * period_ns);
    outputs = handshake_outputs();
    if (outputs !== '0) begin
      fail($sformatf("handshake outputs %b still high in the cycle of reset assertion",
                     outputs));
    end

    repeat (hold) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    ex_valid = 1'b0;
    last_ack_cycle = -1;

    // Quad and register read in the first cycle after release
    next = index + 1;
    if (early_access) begin
      if (kind_of(index + 1) == KIND_QUAD && kind_of(index + 2) == KIND_REG_READ) begin
        fork
          present_quad(index + 1);
          register_read_check(index + 2);
        join
        next = index + 3;
      end else begin
        fail("RESET asks for an early access, but is not followed by QUAD and REG_READ");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  task automatic execute(int index, output int next);
    logic [1023:0] record;
    logic [7:0]    flags;
    int            count;
    logic [11:0]   address;
    logic [31:0]   data;
    logic [31:0]   value;
    int            rate;
    record  = stim[index];
    flags   = record[15:8];
    count   = int'(record[31:16]);
    address = record[651:640];
    data    = record[683:652];
    next    = index + 1;

    if (!(record[7:0] inside {KIND_QUAD, KIND_RESET, KIND_MEASURE_START, KIND_MEASURE_END,
                              KIND_MEM_MODE})) begin
      drive_point();
      ex_valid = 1'b0;
    end

    case (record[7:0])
      KIND_QUAD: begin
        present_quad(index);
      end

      KIND_REG_WRITE: begin
        if (flags[FLAG_QUADS_BEHIND]) begin
          write_behind_quads(index, next);
        end else begin
          register_access(1'b1, address, data, value);
        end
      end

      KIND_REG_READ: begin
        register_read_check(index);
      end

      // Upper limit in reg_data, lower limit in count
      KIND_REG_READ_RANGE: begin
        register_access(1'b0, address, 32'd0, value);
        if (count == 0) begin
          $display("register %h reads %0d, limit %0d", address, value, data);
        end else begin
          $display("register %h reads %0d, limits %0d to %0d", address, value, count, data);
        end
        if (value > data) begin
          fail($sformatf("register %h reads %0d, above the limit %0d", address, value, data));
        end
        if (value < count) begin
          fail($sformatf("register %h reads %0d, below the limit %0d", address, value, count));
        end
      end

      KIND_IDLE: begin
        repeat (count) @(posedge clk);
      end

      KIND_WAIT_IDLE: begin
        do begin
          register_access(1'b0, REG_STATUS, 32'd0, value);
        end while (value[0]);
      end

      KIND_RESET: begin
        apply_reset(index, next);
      end

      KIND_MEASURE_START: begin
        measuring     = 1'b1;
        measure_quads = 0;
      end

      KIND_MEASURE_END: begin
        measuring = 1'b0;
        if (measure_quads == 0) begin
          rate = 0;
        end else begin
          rate = int'(64'd1000 * 64'(measure_quads) / 64'(measure_last - measure_first + 1));
        end
        $display("%0d quads accepted in %0d cycles", measure_quads,
                 (measure_quads == 0) ? 0 : measure_last - measure_first + 1);
        $display("FIGURE quads_per_kcycle %0d", rate);
        if (count > 0 && rate < count) begin
          fail($sformatf("quads_per_kcycle %0d below %0d", rate, count));
        end
      end

      KIND_MEM_MODE: begin
        u_mem.set_mode(flags, count, record[755:716]);
      end

      default: begin
        fail($sformatf("unknown record kind %0d", record[7:0]));
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string folder;
    int    initial_beats;
    int    expected_beats;
    int    checked;
    int    mismatches;

    if (!$value$plusargs("test=%s", test_name)) begin
      conclude("no +test=NAME given");
    end
    folder = {"tests/cases/", test_name, "/"};
    if (!readable({folder, "stim.memh"}) || !readable({folder, "mem_init.memh"}) ||
        !readable({folder, "mem_expect.memh"})) begin
      conclude({"case files missing in ", folder});
    end
    wait (!concluded);

    // Stimulus and initial image
    $readmemh({folder, "stim.memh"}, stim);
    while (records < STIM_DEPTH && stim[records][7:0] != KIND_END) begin
      records++;
    end
    foreach (image[i]) begin
      image[i] = '1;
    end
    $readmemh({folder, "mem_init.memh"}, image);
    initial_beats = 0;
    while (initial_beats < IMAGE_DEPTH && !(&image[initial_beats])) begin
      u_mem.add_initial(image[initial_beats][295:256], image[initial_beats][255:0]);
      initial_beats++;
    end
    u_mem.reload();
    if (!$value$plusargs("max_cycles=%d", cycle_limit)) begin
      cycle_limit = 100000 + 100 * longint'(records);
    end
    $display("test %s: %0d records, %0d initial beats, clock %0.3f ns", test_name, records,
             initial_beats, period_ns);

    // Power-on reset
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    @(posedge clk);
    running       = 1'b1;
    last_progress = cycle;

    current = 0;
    while (kind_of(current) != KIND_END) begin
      int next;
      execute(current, next);
      last_progress = cycle;
      current = next;
    end

    // Memory image
    drive_point();
    ex_valid = 1'b0;
    repeat (DRAIN_CYCLES) begin
      if (u_mem.idle()) begin
        break;
      end
      @(posedge clk);
    end
    if (!u_mem.idle()) begin
      fail({"AXI transactions open at END: ", u_mem.outstanding()});
    end
    foreach (image[i]) begin
      image[i] = '1;
    end
    $readmemh({folder, "mem_expect.memh"}, image);
    expected_beats = 0;
    while (expected_beats < IMAGE_DEPTH && !(&image[expected_beats])) begin
      u_mem.add_expected(image[expected_beats][295:256], image[expected_beats][255:0]);
      expected_beats++;
    end
    mismatches = u_mem.compare(checked);
    $display("memory: %0d beats compared, %0d listed as changed, %0d mismatches", checked,
             expected_beats, mismatches);
    if (mismatches > 0) begin
      errors += mismatches;
    end
    conclude("");
  end

endmodule
