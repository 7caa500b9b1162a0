// ============================================================================
// cb_top.sv
// Colour render-backend slice, top level
// ============================================================================

module cb_top
  import cb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Shader export
  input  logic         ex_valid,
  output logic         ex_ready,
  input  logic [511:0] ex_color,
  input  logic [63:0]  ex_coverage,
  input  logic [13:0]  ex_quad_x,
  input  logic [13:0]  ex_quad_y,
  input  logic [3:0]   ex_target,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // L2 port, write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,

  // L2 port, write data and response
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // L2 port, read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // L2 port, read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  localparam int MSG_W  = $bits(mem_req_t);
  localparam int OP_W   = $bits(bank_op_t);
  localparam int DESC_W = $bits(quad_desc_t);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Each port group has its own synchronizer. The logic behind the ports
  // leaves reset a clock after the last of the three, so no handshake output
  // is still gated when its logic starts to drive it.
  logic       rst_export_n;
  logic       rst_register_n;
  logic       rst_memory_n;
  logic       rst_export_unit_n;
  logic       rst_register_unit_n;
  logic       rst_arbiter_unit_n;
  logic       rst_comp_n;
  logic [3:0] rst_bank_n;

  cb_reset_sync u_reset_sync_export (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_export_n)
  );

  cb_reset_sync u_reset_sync_register (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_register_n)
  );

  cb_reset_sync u_reset_sync_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_memory_n)
  );

  // One registered copy per partition and per unit of the top
  logic rst_all_n;

  assign rst_all_n = rst_export_n && rst_register_n && rst_memory_n;

  always_ff @(posedge clk) begin
    rst_export_unit_n   <= rst_all_n;
    rst_register_unit_n <= rst_all_n;
    rst_arbiter_unit_n  <= rst_all_n;
    rst_comp_n          <= rst_all_n;
    rst_bank_n          <= {4{rst_all_n}};
  end

  // --------------------------------------------------------------------------
  // Export stage
  // --------------------------------------------------------------------------
  logic                     ready;
  logic [7:0]               cycle;
  logic [2*CB_TARGETS-1:0]  formats;
  logic [12*CB_TARGETS-1:0] pitches;
  logic                     hold;
  logic                     token_start;
  logic [2:0]               token_cmd;
  logic [2:0]               token_target;
  logic                     token_taken;
  logic                     accept_good;
  logic                     accept_bad;
  logic                     export_empty;

  logic                     qd_valid;
  logic [DESC_W-1:0]        qd;
  logic                     qd_credit;
  logic [3:0]               src_valid;
  logic [255:0]             src_color;
  logic [3:0]               src_credit;

  cb_export u_export (
    .clk           (clk),
    .rst_n         (rst_export_unit_n),
    .test_enable   (scan_en),
    .ex_valid      (ex_valid),
    .ready         (ready),
    .ex_color      (ex_color),
    .ex_coverage   (ex_coverage),
    .ex_quad_x     (ex_quad_x),
    .ex_quad_y     (ex_quad_y),
    .ex_target     (ex_target),
    .cycle         (cycle),
    .formats       (formats),
    .pitches       (pitches),
    .hold          (hold),
    .token_start   (token_start),
    .token_cmd     (token_cmd),
    .token_target  (token_target),
    .token_taken   (token_taken),
    .accept_good   (accept_good),
    .accept_bad    (accept_bad),
    .empty         (export_empty),
    .qd_valid      (qd_valid),
    .qd            (qd),
    .qd_credit     (qd_credit),
    .src_valid     (src_valid),
    .src_color     (src_color),
    .src_credit    (src_credit)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------
  logic        ack;
  logic        arb_busy;
  logic        err_valid;
  logic [39:0] err_addr;
  logic [3:0]  done_valid;
  logic [3:0]  done_token;
  logic [11:0] done_target;
  logic [31:0] done_stamp;
  logic [31:0] bank_lat_max;
  logic        perf_clear;
  logic        cfg_valid;
  logic [2:0]  cfg_target;
  logic [3:0]  cfg_offset;
  logic [31:0] cfg_data;

  // The drain counts the pixels of every target, so the target of a
  // completion is not needed here.
  logic unused_done_target;

  assign unused_done_target = ^done_target;

  cb_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_register_unit_n),
    .test_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr[11:2]),
    .reg_wdata     (reg_wdata),
    .ack           (ack),
    .reg_rdata     (reg_rdata),
    .cycle         (cycle),
    .formats       (formats),
    .pitches       (pitches),
    .hold          (hold),
    .token_start   (token_start),
    .token_cmd     (token_cmd),
    .token_target  (token_target),
    .token_taken   (token_taken),
    .accept_good   (accept_good),
    .accept_bad    (accept_bad),
    .export_empty  (export_empty),
    .arb_busy      (arb_busy),
    .err_valid     (err_valid),
    .err_addr      (err_addr),
    .done_valid    (done_valid),
    .done_token    (done_token),
    .done_stamp    (done_stamp),
    .bank_lat_max  (bank_lat_max),
    .perf_clear    (perf_clear),
    .cfg_valid     (cfg_valid),
    .cfg_target    (cfg_target),
    .cfg_offset    (cfg_offset),
    .cfg_data      (cfg_data)
  );

  // --------------------------------------------------------------------------
  // AXI arbiter
  // --------------------------------------------------------------------------
  logic [4:0]         mem_req_valid;
  logic [5*MSG_W-1:0] mem_req;
  logic [4:0]         mem_req_credit;
  logic [4:0]         mem_rd_valid;
  logic [255:0]       mem_rd_data;
  logic               mem_rd_tag;
  logic               mem_rd_last;
  logic               mem_rd_error;
  logic [4:0]         mem_wr_done;
  logic               mem_wr_error;

  logic               aw_valid;
  logic               w_valid;
  logic               ar_valid;
  logic               b_ready;
  logic               r_ready;

  cb_axi_arb u_axi_arb (
    .clk         (clk),
    .rst_n       (rst_arbiter_unit_n),
    .test_enable (scan_en),
    .req_valid  (mem_req_valid),
    .req        (mem_req),
    .req_credit (mem_req_credit),
    .rd_valid   (mem_rd_valid),
    .rd_data    (mem_rd_data),
    .rd_tag     (mem_rd_tag),
    .rd_last    (mem_rd_last),
    .rd_error   (mem_rd_error),
    .wr_done    (mem_wr_done),
    .wr_error   (mem_wr_error),
    .err_valid  (err_valid),
    .err_addr   (err_addr),
    .busy       (arb_busy),
    .aw_valid   (aw_valid),
    .aw_ready   (axi_awready),
    .aw_id      (axi_awid),
    .aw_addr    (axi_awaddr),
    .aw_len     (axi_awlen),
    .w_valid    (w_valid),
    .w_ready    (axi_wready),
    .w_data     (axi_wdata),
    .w_strb     (axi_wstrb),
    .w_last     (axi_wlast),
    .b_valid    (axi_bvalid),
    .b_ready    (b_ready),
    .b_id       (axi_bid),
    .b_resp     (axi_bresp),
    .ar_valid   (ar_valid),
    .ar_ready   (axi_arready),
    .ar_id      (axi_arid),
    .ar_addr    (axi_araddr),
    .ar_len     (axi_arlen),
    .r_valid    (axi_rvalid),
    .r_ready    (r_ready),
    .r_id       (axi_rid),
    .r_data     (axi_rdata),
    .r_resp     (axi_rresp),
    .r_last     (axi_rlast)
  );

  assign axi_awsize  = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'b000;
  assign axi_arsize  = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // --------------------------------------------------------------------------
  // Handshake outputs
  // --------------------------------------------------------------------------
  // Each is gated by the synchronized reset of its port group, whose
  // assertion is asynchronous, so that it falls in the cycle in which rst_n
  // asserts and no transfer completes into logic that is being reset. The
  // constraints bound the path from rst_n.
  assign ex_ready    = ready    && rst_export_n;
  assign reg_ack     = ack      && rst_register_n;
  assign axi_awvalid = aw_valid && rst_memory_n;
  assign axi_wvalid  = w_valid  && rst_memory_n;
  assign axi_arvalid = ar_valid && rst_memory_n;
  assign axi_bready  = b_ready  && rst_memory_n;
  assign axi_rready  = r_ready  && rst_memory_n;

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [3:0]        op_valid;
  logic [4*OP_W-1:0] op;
  logic [3:0]        op_credit;

  cb_comp u_comp (
    .clk            (clk),
    .rst_n          (rst_comp_n),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_offset     (cfg_offset),
    .cfg_data       (cfg_data),
    .qd_valid       (qd_valid),
    .qd             (qd),
    .qd_credit      (qd_credit),
    .op_valid       (op_valid),
    .op             (op),
    .op_credit      (op_credit),
    .mem_req_valid  (mem_req_valid[0]),
    .mem_req        (mem_req[0 +: MSG_W]),
    .mem_req_credit (mem_req_credit[0]),
    .mem_rd_valid   (mem_rd_valid[0]),
    .mem_rd_data    (mem_rd_data),
    .mem_rd_tag     (mem_rd_tag),
    .mem_rd_last    (mem_rd_last),
    .mem_rd_error   (mem_rd_error),
    .mem_wr_done    (mem_wr_done[0]),
    .mem_wr_error   (mem_wr_error),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cb_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_bank_n[0]),
    .position       (2'd0),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_offset     (cfg_offset),
    .cfg_data       (cfg_data),
    .src_valid      (src_valid[0]),
    .src_color      (src_color[64*0 +: 64]),
    .src_credit     (src_credit[0]),
    .op_valid       (op_valid[0]),
    .op             (op[OP_W*0 +: OP_W]),
    .op_credit      (op_credit[0]),
    .done_valid     (done_valid[0]),
    .done_token     (done_token[0]),
    .done_target    (done_target[3*0 +: 3]),
    .done_stamp     (done_stamp[8*0 +: 8]),
    .perf_clear     (perf_clear),
    .bank_lat_max   (bank_lat_max[8*0 +: 8]),
    .mem_req_valid  (mem_req_valid[1]),
    .mem_req        (mem_req[MSG_W*1 +: MSG_W]),
    .mem_req_credit (mem_req_credit[1]),
    .mem_rd_valid   (mem_rd_valid[1]),
    .mem_rd_data    (mem_rd_data),
    .mem_rd_tag     (mem_rd_tag),
    .mem_rd_last    (mem_rd_last),
    .mem_rd_error   (mem_rd_error),
    .mem_wr_done    (mem_wr_done[1]),
    .mem_wr_error   (mem_wr_error),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cb_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_bank_n[1]),
    .position       (2'd1),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_offset     (cfg_offset),
    .cfg_data       (cfg_data),
    .src_valid      (src_valid[1]),
    .src_color      (src_color[64*1 +: 64]),
    .src_credit     (src_credit[1]),
    .op_valid       (op_valid[1]),
    .op             (op[OP_W*1 +: OP_W]),
    .op_credit      (op_credit[1]),
    .done_valid     (done_valid[1]),
    .done_token     (done_token[1]),
    .done_target    (done_target[3*1 +: 3]),
    .done_stamp     (done_stamp[8*1 +: 8]),
    .perf_clear     (perf_clear),
    .bank_lat_max   (bank_lat_max[8*1 +: 8]),
    .mem_req_valid  (mem_req_valid[2]),
    .mem_req        (mem_req[MSG_W*2 +: MSG_W]),
    .mem_req_credit (mem_req_credit[2]),
    .mem_rd_valid   (mem_rd_valid[2]),
    .mem_rd_data    (mem_rd_data),
    .mem_rd_tag     (mem_rd_tag),
    .mem_rd_last    (mem_rd_last),
    .mem_rd_error   (mem_rd_error),
    .mem_wr_done    (mem_wr_done[2]),
    .mem_wr_error   (mem_wr_error),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  cb_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_bank_n[2]),
    .position       (2'd2),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_offset     (cfg_offset),
    .cfg_data       (cfg_data),
    .src_valid      (src_valid[2]),
    .src_color      (src_color[64*2 +: 64]),
    .src_credit     (src_credit[2]),
    .op_valid       (op_valid[2]),
    .op             (op[OP_W*2 +: OP_W]),
    .op_credit      (op_credit[2]),
    .done_valid     (done_valid[2]),
    .done_token     (done_token[2]),
    .done_target    (done_target[3*2 +: 3]),
    .done_stamp     (done_stamp[8*2 +: 8]),
    .perf_clear     (perf_clear),
    .bank_lat_max   (bank_lat_max[8*2 +: 8]),
    .mem_req_valid  (mem_req_valid[3]),
    .mem_req        (mem_req[MSG_W*3 +: MSG_W]),
    .mem_req_credit (mem_req_credit[3]),
    .mem_rd_valid   (mem_rd_valid[3]),
    .mem_rd_data    (mem_rd_data),
    .mem_rd_tag     (mem_rd_tag),
    .mem_rd_last    (mem_rd_last),
    .mem_rd_error   (mem_rd_error),
    .mem_wr_done    (mem_wr_done[3]),
    .mem_wr_error   (mem_wr_error),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  cb_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_bank_n[3]),
    .position       (2'd3),
    .cfg_valid      (cfg_valid),
    .cfg_target     (cfg_target),
    .cfg_offset     (cfg_offset),
    .cfg_data       (cfg_data),
    .src_valid      (src_valid[3]),
    .src_color      (src_color[64*3 +: 64]),
    .src_credit     (src_credit[3]),
    .op_valid       (op_valid[3]),
    .op             (op[OP_W*3 +: OP_W]),
    .op_credit      (op_credit[3]),
    .done_valid     (done_valid[3]),
    .done_token     (done_token[3]),
    .done_target    (done_target[3*3 +: 3]),
    .done_stamp     (done_stamp[8*3 +: 8]),
    .perf_clear     (perf_clear),
    .bank_lat_max   (bank_lat_max[8*3 +: 8]),
    .mem_req_valid  (mem_req_valid[4]),
    .mem_req        (mem_req[MSG_W*4 +: MSG_W]),
    .mem_req_credit (mem_req_credit[4]),
    .mem_rd_valid   (mem_rd_valid[4]),
    .mem_rd_data    (mem_rd_data),
    .mem_rd_tag     (mem_rd_tag),
    .mem_rd_last    (mem_rd_last),
    .mem_rd_error   (mem_rd_error),
    .mem_wr_done    (mem_wr_done[4]),
    .mem_wr_error   (mem_wr_error),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[3:0] = 4'b0000;

endmodule
