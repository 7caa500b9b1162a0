// ============================================================================
// cb_regs.sv
// Register block, command sequencer and status
// ============================================================================

module cb_regs
  import cb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // Register port
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [11:2]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     ack,
  output logic [31:0]              reg_rdata,

  // Export stage
  output logic [7:0]               cycle,
  output logic [2*CB_TARGETS-1:0]  formats,
  output logic [12*CB_TARGETS-1:0] pitches,
  output logic                     hold,
  output logic                     token_start,
  output logic [2:0]               token_cmd,
  output logic [2:0]               token_target,
  input  logic                     token_taken,
  input  logic                     accept_good,
  input  logic                     accept_bad,
  input  logic                     export_empty,

  // Memory port
  input  logic                     arb_busy,
  input  logic                     err_valid,
  input  logic [39:0]              err_addr,

  // Bank completion and latency
  input  logic [3:0]               done_valid,
  input  logic [3:0]               done_token,
  input  logic [31:0]              done_stamp,
  input  logic [31:0]              bank_lat_max,
  output logic                     perf_clear,

  // Configuration broadcast
  output logic                     cfg_valid,
  output logic [2:0]               cfg_target,
  output logic [3:0]               cfg_offset,
  output logic [31:0]              cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h5CB0_0001;

  // Implemented bits of the per-target words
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
  localparam logic [2:0] SETTLE_PERF_CLEAR = 3'd5;

  // The pack reads the clear words through the read pipeline, which
  // answers four clocks after the address is set, and a channel then
  // takes five clocks to reach the packed word. The addresses at counts 8
  // and 9 bring the raw words that an RGBA16F target gets instead.
  localparam logic [3:0] PACK_LAST = 4'd11;

  // --------------------------------------------------------------------------
  // Port flops
  // --------------------------------------------------------------------------
  logic        req_in;
  logic        write_in;
  logic [11:2] addr_in;
  logic [31:0] wdata_in;
  logic [3:0]  read_age;
  logic        armed;

  // The read value of an address is ready four clocks after it lands here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in   <= 1'b0;
      read_age <= '0;
    end else begin
      req_in   <= reg_req;
      read_age <= {read_age[2:0] & {3{req_in}}, req_in};
    end
  end

  always_ff @(posedge clk) begin
    write_in <= reg_write;
    addr_in  <= reg_addr[11:2];
    wdata_in <= reg_wdata;
  end

  // Address fields
  logic       is_global;
  logic       is_target;
  logic [5:0] global_word;
  logic [2:0] target_index;
  logic [3:0] target_word;

  assign is_global    = addr_in[11:8] == 4'h0;
  assign is_target    = addr_in[11:10] == 2'b00
                        && (addr_in[9:8] == 2'b01 || addr_in[9:8] == 2'b10)
                        && target_word <= TW_CONST_HI;
  assign global_word  = addr_in[7:2];
  assign target_index = {addr_in[9], addr_in[7:6]};
  assign target_word  = addr_in[5:2];

  // --------------------------------------------------------------------------
  // Input flops from the other units
  // --------------------------------------------------------------------------
  // The export stage and the arbiter sit far from here, so everything
  // that they send is registered first. The accept and empty flags are
  // late by the same clock, so a quad is always seen in one of them.
  logic [3:0]  done_valid_in;
  logic [3:0]  done_token_in;
  logic [7:0]  done_stamp_in [4];
  logic [7:0]  bank_lat_in   [4];
  logic        accept_good_in;
  logic        accept_bad_in;
  logic        export_empty_in;
  logic        token_taken_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_in   <= '0;
      accept_good_in  <= 1'b0;
      accept_bad_in   <= 1'b0;
      export_empty_in <= 1'b1;
      token_taken_in  <= 1'b0;
    end else begin
      done_valid_in   <= done_valid;
      accept_good_in  <= accept_good;
      accept_bad_in   <= accept_bad;
      export_empty_in <= export_empty;
      token_taken_in  <= token_taken;
    end
  end

  always_ff @(posedge clk) begin
    done_token_in <= done_token;
    for (int k = 0; k < 4; k++) begin
      done_stamp_in[k] <= done_stamp[8*k +: 8];
      bank_lat_in[k]   <= bank_lat_max[8*k +: 8];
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
  logic [3:0]  pack_count;
  logic [2:0]  settle;
  logic [3:0]  token_seen;
  logic        drained;

  // --------------------------------------------------------------------------
  // Read pipeline, address decode
  // --------------------------------------------------------------------------
  // The decode follows the port address, except while a pack reads the
  // clear words of its target.
  logic                  hit_id;
  logic                  hit_command;
  logic                  hit_status;
  logic                  hit_status_clear;
  logic                  hit_err_lo;
  logic                  hit_err_hi;
  logic                  hit_bad_count;
  logic                  hit_quad_count;
  logic                  hit_lat_export;
  logic                  hit_lat_bank;
  logic                  hit_perf_clear;
  logic                  hit_target;
  logic [CB_TARGETS-1:0] target_hit;
  logic [13:0]           word_hit [CB_TARGETS];
  logic [3:0]            pack_word;

  // Clear words by pack count: high for counts 2, 3 and 9, low otherwise.
  assign pack_word = (pack_count == 4'd2 || pack_count == 4'd3 || pack_count == 4'd9)
                     ? TW_CLEAR_HI : TW_CLEAR_LO;

  always_ff @(posedge clk) begin
    hit_id           <= is_global && global_word == G_ID;
    hit_command      <= is_global && global_word == G_COMMAND;
    hit_status       <= is_global && global_word == G_STATUS;
    hit_status_clear <= is_global && global_word == G_STATUS_CLEAR;
    hit_err_lo       <= is_global && global_word == G_ERR_ADDR_LO;
    hit_err_hi       <= is_global && global_word == G_ERR_ADDR_HI;
    hit_bad_count    <= is_global && global_word == G_BAD_TARGET_COUNT;
    hit_quad_count   <= is_global && global_word == G_QUAD_COUNT;
    hit_lat_export   <= is_global && global_word == G_LAT_EXPORT_MAX;
    hit_lat_bank     <= is_global && global_word == G_LAT_BANK_MAX;
    hit_perf_clear   <= is_global && global_word == G_PERF_CLEAR;
    hit_target       <= is_target;
    for (int t = 0; t < CB_TARGETS; t++) begin
      target_hit[t] <= state == S_PACK ? op_target == 3'(t)
                                       : is_target && target_index == 3'(t);
    end
  end

  // Each target has its own copy of the word decode, placed by its
  // registers.
  always_ff @(posedge clk) begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      for (int w = 0; w < 14; w++) begin
        word_hit[t][w] <= state == S_PACK ? pack_word == 4'(w) : target_word == 4'(w);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Target registers
  // --------------------------------------------------------------------------
  // The architected copy has the layout of the partitions' shadow copies,
  // and is written in the clock of the broadcast. Its packed clear colour
  // fields are never written or read.
  target_cfg_t target_regs [CB_TARGETS];
  logic        update;

  cb_target_cfg u_target_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .cfg_valid  (update),
    .cfg_target (op_target),
    .cfg_offset (op_word),
    .cfg_data   (op_data),
    .cfg        (target_regs)
  );

  always_comb begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      formats[2*t +: 2] = target_regs[t].format;
      pitches[12*t +: 12] = target_regs[t].pitch;
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline, word of each target
  // --------------------------------------------------------------------------
  // Each target reduces to one word next to its own registers, and each
  // group of four targets to one word between them. Only the two group
  // words travel to the port.
  logic [31:0]           target_word_value [CB_TARGETS];
  logic [CB_TARGETS-1:0] target_hit_q;
  logic [31:0]           group_word        [2];
  logic [31:0]           group_value       [2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < CB_TARGETS; t++) begin
      target_word_value[t] <= register_word(target_regs[t], word_hit[t]);
    end
    target_hit_q <= target_hit;
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_word[g] = '0;
      for (int t = 4*g; t < 4*g + 4; t++) begin
        group_word[g] = group_word[g] | (target_word_value[t] & {32{target_hit_q[t]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    group_value <= group_word;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] register_word(input target_cfg_t c, input logic [13:0] hit);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] words [14];
    words[0]  = {c.color_base[31:6], 6'd0};
    words[1]  = {24'd0, c.color_base[39:32]};
    words[2]  = {c.fmask_base[31:9], 9'd0};
    words[3]  = {24'd0, c.fmask_base[39:32]};
    words[4]  = {c.cmask_base[31:5], 5'd0};
    words[5]  = {24'd0, c.cmask_base[39:32]};
    words[6]  = {4'd0, c.height, 4'd0, c.pitch};
    words[7]  = {22'd0, c.frags_log2, 1'b0, c.samples_log2, 2'd0, c.format};
    words[8]  = {c.write_mask, 1'b0, c.alpha_op, c.dst_alpha_factor, c.src_alpha_factor,
                 c.color_op, c.dst_color_factor, c.src_color_factor, c.blend_en};
    words[9]  = {24'd0, c.logic_op, 3'd0, c.logic_op_en};
    words[10] = c.clear_color[31:0];
    words[11] = c.clear_color[63:32];
    words[12] = c.blend_const[31:0];
    words[13] = c.blend_const[63:32];
    register_word = '0;
    for (int w = 0; w < 14; w++) begin
      register_word = register_word | (words[w] & {32{hit[w]}});
    end
  endfunction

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

  // Global word, one-hot AND-OR
  // It is ready a clock ahead of the group words. The master holds the
  // address until the acknowledge, and a pack addresses no global word, so
  // the early value is that of the same address.
  logic [31:0] global_value;

  always_ff @(posedge clk) begin
    global_value <= (ID_VALUE                             & {32{hit_id}})
                  | ({29'd0, axi_error, bad_target, busy} & {32{hit_status}})
                  | (error_address[31:0]                  & {32{hit_err_lo}})
                  | ({24'd0, error_address[39:32]}        & {32{hit_err_hi}})
                  | (bad_target_count                     & {32{hit_bad_count}})
                  | (quad_count                           & {32{hit_quad_count}})
                  | ({24'd0, lat_export_max}              & {32{hit_lat_export}})
                  | ({24'd0, lat_bank_max}                & {32{hit_lat_bank}});
  end

  // Read value, registered where the words meet
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    read_value <= global_value | group_value[0] | group_value[1];
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic take;
  logic take_write;

  assign take       = state == S_IDLE && req_in && read_age[3] && armed;
  assign take_write = take && write_in;

  logic command_write;
  logic command_valid;
  logic target_write;
  logic perf_clear_write;

  assign command_write    = take_write && hit_command;
  assign command_valid    = wdata_in[2:0] >= CMD_FLUSH && wdata_in[2:0] <= CMD_ELIMINATE;
  assign target_write     = take_write && hit_target;
  assign perf_clear_write = take_write && hit_perf_clear;

  // Rebinding changes the addressing or the stored pixels of a target, so
  // its cached lines go back to memory under the old value first.
  // The old value is the one that the take loads into reg_rdata, so a
  // write's acknowledge carries the value that it replaces.
  logic        word_rebinds;
  logic        word_repacks;
  logic        op_rebind;

  assign word_rebinds = op_word <= TW_FORMAT
                        || op_word == TW_CLEAR_LO
                        || op_word == TW_CLEAR_HI;
  assign word_repacks = op_word == TW_FORMAT
                        || op_word == TW_CLEAR_LO
                        || op_word == TW_CLEAR_HI;
  assign op_rebind    = word_rebinds && op_data != reg_rdata;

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
        if (export_empty_in && (is_command || drained)) begin
          state_next = (is_command || op_rebind) ? S_TOKEN : S_UPDATE;
        end
      end
      S_TOKEN: begin
        if (token_taken_in) begin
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
        if (pack_count == PACK_LAST) begin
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

  // Export hold
  // Any register write holds the export from its arrival at the port, so
  // that ready is already low in the clock of the take and every quad
  // accepted before it is seen by the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      hold        <= 1'b0;
      update      <= 1'b0;
      token_start <= 1'b0;
    end else begin
      state       <= state_next;
      hold        <= state_next != S_IDLE || (req_in && write_in);
      update      <= state_next == S_UPDATE;
      token_start <= state_next == S_TOKEN && state != S_TOKEN;
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (take_write) begin
      is_command <= hit_command;
      op_cmd     <= hit_command ? wdata_in[2:0] : CMD_TARGET_INVALIDATE;
      op_target  <= hit_command ? wdata_in[6:4] : target_index;
      op_word    <= target_word;
      op_data    <= wdata_in & WORD_MASK[target_word];
    end
  end

  assign token_cmd    = op_cmd;
  assign token_target = op_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      ack        <= 1'b0;
      pack_count <= '0;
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
        pack_count <= pack_count == PACK_LAST ? 4'd0 : pack_count + 4'd1;
      end

      if (state_next == S_SETTLE && state != S_SETTLE) begin
        settle <= perf_clear_write ? SETTLE_PERF_CLEAR : SETTLE_BROADCAST;
      end else if (settle != '0) begin
        settle <= settle - 3'd1;
      end

      for (int k = 0; k < 4; k++) begin
        if (token_taken_in) begin
          token_seen[k] <= 1'b0;
        end else if (done_valid_in[k] && done_token_in[k]) begin
          token_seen[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      reg_rdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Clear colour pack and broadcast
  // --------------------------------------------------------------------------
  // Channels R, G, B and A leave the read pipeline at counts 4 to 7, one a
  // clock, and are shifted into the packed word at counts 8 to 11. For
  // RGBA16F the broadcast takes the raw clear words, which the read
  // pipeline holds in the two send states.
  logic [1:0]  op_format;
  logic [15:0] pack_channel;
  logic        pack_srgb;
  logic [7:0]  packed_channel;
  logic [31:0] packed_clear;
  logic        half_float;

  always_ff @(posedge clk) begin
    op_format    <= formats[2*op_target +: 2];
    pack_channel <= read_value[16*pack_count[0] +: 16];
    pack_srgb    <= op_format == FMT_SRGB && pack_count != 4'd7;
  end

  cb_clear_pack u_clear_pack (
    .clk          (clk),
    .channel      (pack_channel),
    .srgb         (pack_srgb),
    .packed_value (packed_channel)
  );

  always_ff @(posedge clk) begin
    if (state == S_PACK) begin
      packed_clear <= {packed_channel, packed_clear[31:8]};
    end
  end

  assign half_float = op_format == FMT_RGBA16F;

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
        cfg_data   <= half_float ? read_value : packed_clear;
      end
      S_SEND_HI: begin
        cfg_offset <= TW_CLEAR_PACK_HI;
        cfg_data   <= half_float ? read_value : 32'd0;
      end
      default: begin
        cfg_offset <= op_word;
        cfg_data   <= op_data;
      end
    endcase
  end

  // Pixels in flight
  // A quad counts four from E0 until every bank has reported its last write.
  // The drain before a register write waits for every target.
  logic [8:0] in_flight;
  logic [2:0] pixels_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixels_done <= '0;
    end else begin
      pixels_done <= 3'(done_valid_in[0] && !done_token_in[0])
                   + 3'(done_valid_in[1] && !done_token_in[1])
                   + 3'(done_valid_in[2] && !done_token_in[2])
                   + 3'(done_valid_in[3] && !done_token_in[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {6'd0, accept_good_in, 2'd0} - {6'd0, pixels_done};
    end
  end

  assign drained = in_flight == '0;

  // --------------------------------------------------------------------------
  // Status updates
  // --------------------------------------------------------------------------
  // A status clear takes effect in the clock after its take, long before
  // the master can read the status again.
  logic clear_bad_target;
  logic clear_axi_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_bad_target <= 1'b0;
      clear_axi_error  <= 1'b0;
    end else begin
      clear_bad_target <= take_write && hit_status_clear && wdata_in[1];
      clear_axi_error  <= take_write && hit_status_clear && wdata_in[2];
    end
  end

  assign busy = !export_empty_in || !drained || arb_busy || state != S_IDLE;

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
      if (accept_bad_in) begin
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

      if (accept_bad_in && bad_target_count != '1) begin
        bad_target_count <= bad_target_count + 32'd1;
      end

      if (perf_clear) begin
        quad_count <= '0;
      end else if (accept_good_in) begin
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
  end

  always_ff @(posedge clk) begin
    latency_top <= latency_pair[0] > latency_pair[1] ? latency_pair[0] : latency_pair[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      lat_export_max <= '0;
    end else if (latency_top > lat_export_max) begin
      lat_export_max <= latency_top;
    end
  end

  // The banks keep their own maxima, so the pairs may lag a clock.
  always_ff @(posedge clk) begin
    bank_pair[0] <= bank_lat_in[0] > bank_lat_in[1] ? bank_lat_in[0] : bank_lat_in[1];
    bank_pair[1] <= bank_lat_in[2] > bank_lat_in[3] ? bank_lat_in[2] : bank_lat_in[3];
    lat_bank_max <= bank_pair[0] > bank_pair[1] ? bank_pair[0] : bank_pair[1];
  end

endmodule
