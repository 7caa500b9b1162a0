// ============================================================================
// cb_regs.sv
// Register block, command sequencer and status
// ============================================================================

module cb_regs
  import cb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Register port
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:2]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    ack,
  output logic [31:0]             reg_rdata,

  // Export stage
  output logic [7:0]              cycle,
  output logic [2*CB_TARGETS-1:0] formats,
  output logic                    hold_next,
  output logic                    token_request,
  output logic [2:0]              token_cmd,
  output logic [2:0]              token_target,
  input  logic                    token_taken,
  input  logic                    accept_good,
  input  logic                    accept_bad,
  input  logic [2:0]              accept_target,
  input  logic                    export_empty,

  // Memory port
  input  logic                    arb_busy,
  input  logic                    err_valid,
  input  logic [39:0]             err_addr,

  // Bank completion and latency
  input  logic [3:0]              done_valid,
  input  logic [3:0]              done_token,
  input  logic [11:0]             done_target,
  input  logic [31:0]             done_stamp,
  input  logic [31:0]             bank_lat_max,
  output logic                    perf_clear,

  // Configuration broadcast
  output logic                    cfg_valid,
  output logic [2:0]              cfg_target,
  output logic [3:0]              cfg_offset,
  output logic [31:0]             cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h5CB0_0001;

  // Implemented bits of the per-target words
  // Words 14 and 15 of a block are the packed clear colour, which is only
  // broadcast, so they hold no bits here and read as zero.
  localparam logic [31:0] WORD_MASK [16] = '{
    32'hFFFF_FFC0, 32'h0000_00FF, 32'hFFFF_FE00, 32'h0000_00FF,
    32'hFFFF_FFE0, 32'h0000_00FF, 32'h0FFF_0FFF, 32'h0000_0373,
    32'hF7FF_FFFF, 32'h0000_00F1, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000
  };

  // Global word indices
  localparam logic [5:0] G_ID               = 6'h00;
  localparam logic [5:0] G_COMMAND          = 6'h01;
  localparam logic [5:0] G_STATUS           = 6'h02;
  localparam logic [5:0] G_STATUS_CLEAR     = 6'h03;
  localparam logic [5:0] G_ERR_ADDR_LO      = 6'h04;
  localparam logic [5:0] G_ERR_ADDR_HI      = 6'h05;
  localparam logic [5:0] G_BAD_TARGET_COUNT = 6'h06;
  localparam logic [5:0] G_QUAD_COUNT       = 6'h08;
  localparam logic [5:0] G_LAT_EXPORT_MAX   = 6'h09;
  localparam logic [5:0] G_LAT_BANK_MAX     = 6'h0A;
  localparam logic [5:0] G_PERF_CLEAR       = 6'h0B;

  // Acknowledge delays, counted after the last flop that they cover
  localparam logic [2:0] SETTLE_BROADCAST  = 3'd1;
  localparam logic [2:0] SETTLE_PERF_CLEAR = 3'd4;

  // --------------------------------------------------------------------------
  // Port flops
  // --------------------------------------------------------------------------
  logic        req_in;
  logic        write_in;
  logic [11:2] addr_in;
  logic [31:0] wdata_in;
  logic        armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_in <= reg_write;
    addr_in  <= reg_addr[11:2];
    wdata_in <= reg_wdata;
  end

  // Address decode
  logic       is_global;
  logic       is_target;
  logic [5:0] global_word;
  logic [2:0] target_index;
  logic [3:0] target_word;

  assign is_global    = addr_in[11:8] == 4'h0;
  assign is_target    = addr_in[11:10] == 2'b00
                        && (addr_in[9:8] == 2'b01 || addr_in[9:8] == 2'b10);
  assign global_word  = addr_in[7:2];
  assign target_index = {addr_in[9], addr_in[7:6]};
  assign target_word  = addr_in[5:2];

  // --------------------------------------------------------------------------
  // Completion inputs
  // --------------------------------------------------------------------------
  logic [3:0]  done_valid_in;
  logic [3:0]  done_token_in;
  logic [2:0]  done_target_in [4];
  logic [7:0]  done_stamp_in [4];
  logic [7:0]  bank_lat_in   [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_in <= '0;
    end else begin
      done_valid_in <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_token_in <= done_token;
    for (int k = 0; k < 4; k++) begin
      done_target_in[k] <= done_target[3*k +: 3];
      done_stamp_in[k]  <= done_stamp[8*k +: 8];
      bank_lat_in[k]    <= bank_lat_max[8*k +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    S_IDLE,
    S_DRAIN,
    S_TOKEN,
    S_WAIT,
    S_UPDATE,
    S_PACK,
    S_SEND_LO,
    S_SEND_HI,
    S_SETTLE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        is_command;
  logic [2:0]  op_cmd;
  logic [2:0]  op_target;
  logic [3:0]  op_word;
  logic [31:0] op_data;
  logic        op_rebind;
  logic [1:0]  channel;
  logic [2:0]  settle;
  logic [3:0]  token_seen;
  logic        drained;

  logic        take;
  logic        take_read;
  logic        take_write;

  assign take       = state == S_IDLE && req_in && armed;
  assign take_read  = take && !write_in;
  assign take_write = take && write_in;

  logic        command_write;
  logic        command_valid;
  logic        status_clear_write;
  logic        perf_clear_write;
  logic        target_write;

  assign command_write      = take_write && is_global && global_word == G_COMMAND;
  assign command_valid      = wdata_in[2:0] >= CMD_FLUSH && wdata_in[2:0] <= CMD_ELIMINATE;
  assign status_clear_write = take_write && is_global && global_word == G_STATUS_CLEAR;
  assign perf_clear_write   = take_write && is_global && global_word == G_PERF_CLEAR;
  assign target_write       = take_write && is_target && target_word <= TW_CONST_HI;

  // Read multiplexer
  // The packing step borrows it to fetch the clear colour words.
  logic [31:0] read_word;
  logic [2:0]  read_target;
  logic [3:0]  read_index;
  logic [31:0] global_value;
  logic [31:0] target_file [CB_TARGETS][16];
  logic [31:0] target_value;

  assign read_target = state == S_PACK ? op_target : target_index;
  assign read_index  = state == S_PACK ? TW_CLEAR_LO + {3'd0, channel[1]} : target_word;

  assign target_value = target_file[read_target][read_index];

  assign read_word = (state == S_PACK || is_target) ? target_value
                   : is_global ? global_value
                   : 32'd0;

  // Rebinding changes the addressing or the stored pixels of a target, so
  // its cached lines go back to memory under the old value first.
  logic word_rebinds;
  logic word_repacks;

  assign word_rebinds = target_word <= TW_FORMAT
                        || target_word == TW_CLEAR_LO
                        || target_word == TW_CLEAR_HI;
  assign word_repacks = op_word == TW_FORMAT
                        || op_word == TW_CLEAR_LO
                        || op_word == TW_CLEAR_HI;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if ((command_write && command_valid) || target_write) begin
          state_next = S_DRAIN;
        end else if (perf_clear_write) begin
          state_next = S_SETTLE;
        end
      end
      S_DRAIN: begin
        if (export_empty && (is_command || drained)) begin
          state_next = (is_command || op_rebind) ? S_TOKEN : S_UPDATE;
        end
      end
      S_TOKEN: begin
        if (token_taken) begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (token_seen == 4'b1111) begin
          state_next = is_command ? S_IDLE : S_UPDATE;
        end
      end
      S_UPDATE: begin
        state_next = word_repacks ? S_PACK : S_SETTLE;
      end
      S_PACK: begin
        if (channel == 2'd3) begin
          state_next = S_SEND_LO;
        end
      end
      S_SEND_LO: begin
        state_next = S_SEND_HI;
      end
      S_SEND_HI: begin
        state_next = S_SETTLE;
      end
      S_SETTLE: begin
        if (settle == '0) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  assign hold_next = state_next != S_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (take_write) begin
      is_command <= is_global;
      op_cmd     <= is_global ? wdata_in[2:0] : CMD_TARGET_INVALIDATE;
      op_target  <= is_global ? wdata_in[6:4] : target_index;
      op_word    <= target_word;
      op_data    <= wdata_in & WORD_MASK[target_word];
      op_rebind  <= word_rebinds && (wdata_in & WORD_MASK[target_word]) != read_word;
    end
  end

  assign token_request = state == S_TOKEN;
  assign token_cmd     = op_cmd;
  assign token_target  = op_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      ack        <= 1'b0;
      channel    <= '0;
      settle     <= '0;
      token_seen <= '0;
    end else begin
      if (!req_in) begin
        armed <= 1'b1;
      end else if (take) begin
        armed <= 1'b0;
      end

      ack <= (take && state_next == S_IDLE)
             || (state != S_IDLE && state_next == S_IDLE);

      if (state == S_PACK) begin
        channel <= channel + 2'd1;
      end

      if (state_next == S_SETTLE && state != S_SETTLE) begin
        settle <= perf_clear_write ? SETTLE_PERF_CLEAR : SETTLE_BROADCAST;
      end else if (settle != '0) begin
        settle <= settle - 3'd1;
      end

      for (int k = 0; k < 4; k++) begin
        if (token_taken) begin
          token_seen[k] <= 1'b0;
        end else if (done_valid_in[k] && done_token_in[k]) begin
          token_seen[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      reg_rdata <= read_word;
    end
  end

  // --------------------------------------------------------------------------
  // Target registers and broadcast
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      for (int w = 0; w < 16; w++) begin
        if (!rst_n) begin
          target_file[t][w] <= '0;
        end else if (state == S_UPDATE && op_target == 3'(t) && op_word == 4'(w)) begin
          target_file[t][w] <= op_data & WORD_MASK[w];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      formats[2*t +: 2] = target_file[t][TW_FORMAT][1:0];
    end
  end

  // Clear colour pack, one channel a clock
  logic [1:0]  pack_format;
  logic [7:0]  packed_channel;
  logic [31:0] packed_clear;

  assign pack_format = formats[2*op_target +: 2];

  cb_clear_pack u_clear_pack (
    .channel      (read_word[16*channel[0] +: 16]),
    .srgb         (pack_format == FMT_SRGB && channel != 2'd3),
    .packed_value (packed_channel)
  );

  always_ff @(posedge clk) begin
    if (state == S_PACK) begin
      packed_clear[8*channel +: 8] <= packed_channel;
    end
  end

  // For RGBA16F the packed words are the clear words themselves.
  logic        half_float;
  logic [31:0] clear_lo;
  logic [31:0] clear_hi;

  assign half_float = pack_format == FMT_RGBA16F;
  assign clear_lo   = target_file[op_target][TW_CLEAR_LO];
  assign clear_hi   = target_file[op_target][TW_CLEAR_HI];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= state == S_UPDATE || state == S_SEND_LO || state == S_SEND_HI;
    end
  end

  always_ff @(posedge clk) begin
    cfg_target <= op_target;
    case (state)
      S_SEND_LO: begin
        cfg_offset <= TW_CLEAR_PACK_LO;
        cfg_data   <= half_float ? clear_lo : packed_clear;
      end
      S_SEND_HI: begin
        cfg_offset <= TW_CLEAR_PACK_HI;
        cfg_data   <= half_float ? clear_hi : 32'd0;
      end
      default: begin
        cfg_offset <= op_word;
        cfg_data   <= op_data;
      end
    endcase
  end

  // Pixels in flight per target
  // A quad counts four from E0 until every bank has reported its last write.
  // The drain before a register write still waits for all targets. The
  // export port is held from the capture of the write, so this only adds the
  // drain time of quads that were already accepted.
  logic [8:0] in_flight [CB_TARGETS];
  logic [2:0] pixels_done [CB_TARGETS];

  always_comb begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      pixels_done[t] = '0;
      for (int k = 0; k < 4; k++) begin
        pixels_done[t] = pixels_done[t]
                         + {2'd0, done_valid_in[k] && !done_token_in[k] && done_target_in[k] == 3'(t)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      if (!rst_n) begin
        in_flight[t] <= '0;
      end else begin
        in_flight[t] <= in_flight[t]
                        + {6'd0, accept_good && accept_target == 3'(t), 2'd0}
                        - {6'd0, pixels_done[t]};
      end
    end
  end

  always_comb begin
    drained = 1'b1;
    for (int t = 0; t < CB_TARGETS; t++) begin
      drained = drained && in_flight[t] == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------
  logic        busy;
  logic        bad_target;
  logic        axi_error;
  logic [39:0] error_address;
  logic [31:0] bad_target_count;
  logic [31:0] quad_count;
  logic [7:0]  lat_export_max;
  logic [7:0]  lat_bank_max;
  logic        clear_bad_target;
  logic        clear_axi_error;

  assign busy             = !export_empty || !drained || arb_busy || state != S_IDLE;
  assign clear_bad_target = status_clear_write && wdata_in[1];
  assign clear_axi_error  = status_clear_write && wdata_in[2];

  // A new event in the clock of a clear wins, so that it is not lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_target       <= 1'b0;
      axi_error        <= 1'b0;
      error_address    <= '0;
      bad_target_count <= '0;
      quad_count       <= '0;
      cycle            <= '0;
      perf_clear       <= 1'b0;
    end else begin
      if (accept_bad) begin
        bad_target <= 1'b1;
      end else if (clear_bad_target) begin
        bad_target <= 1'b0;
      end

      if (err_valid) begin
        axi_error <= 1'b1;
      end else if (clear_axi_error) begin
        axi_error <= 1'b0;
      end

      if (err_valid && (!axi_error || clear_axi_error)) begin
        error_address <= err_addr;
      end

      if (accept_bad && bad_target_count != '1) begin
        bad_target_count <= bad_target_count + 32'd1;
      end

      if (perf_clear_write) begin
        quad_count <= '0;
      end else if (accept_good) begin
        quad_count <= quad_count + 32'd1;
      end

      cycle      <= cycle + 8'd1;
      perf_clear <= perf_clear_write;
    end
  end

  // Latency figures
  // A bank reports the edge of its write, and the input flop adds one
  // clock, which the subtraction takes back.
  logic [7:0] latency [4];
  logic [7:0] latency_pair [2];
  logic [7:0] latency_top;
  logic [7:0] bank_pair [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (done_valid_in[k] && !done_token_in[k]) begin
        latency[k] <= cycle - done_stamp_in[k] - 8'd1;
      end else begin
        latency[k] <= '0;
      end
    end
  end

  always_comb begin
    latency_pair[0] = latency[0] > latency[1] ? latency[0] : latency[1];
    latency_pair[1] = latency[2] > latency[3] ? latency[2] : latency[3];
    latency_top     = latency_pair[0] > latency_pair[1] ? latency_pair[0] : latency_pair[1];
    bank_pair[0]    = bank_lat_in[0] > bank_lat_in[1] ? bank_lat_in[0] : bank_lat_in[1];
    bank_pair[1]    = bank_lat_in[2] > bank_lat_in[3] ? bank_lat_in[2] : bank_lat_in[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear_write) begin
      lat_export_max <= '0;
    end else if (latency_top > lat_export_max) begin
      lat_export_max <= latency_top;
    end
  end

  always_ff @(posedge clk) begin
    lat_bank_max <= bank_pair[0] > bank_pair[1] ? bank_pair[0] : bank_pair[1];
  end

  // Global read values
  always_comb begin
    case (global_word)
      G_ID:               global_value = ID_VALUE;
      G_STATUS:           global_value = {29'd0, axi_error, bad_target, busy};
      G_ERR_ADDR_LO:      global_value = error_address[31:0];
      G_ERR_ADDR_HI:      global_value = {24'd0, error_address[39:32]};
      G_BAD_TARGET_COUNT: global_value = bad_target_count;
      G_QUAD_COUNT:       global_value = quad_count;
      G_LAT_EXPORT_MAX:   global_value = {24'd0, lat_export_max};
      G_LAT_BANK_MAX:     global_value = {24'd0, lat_bank_max};
      default:            global_value = 32'd0;
    endcase
  end

endmodule
