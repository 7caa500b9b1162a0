// ============================================================================
// cb_tb_axi_mem.sv
// AXI4 slave memory with protocol checks
// ============================================================================

`timescale 1ns/1ps

module cb_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready = 1'b0,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready  = 1'b0,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid  = 1'b0,
  input  logic         bready,
  output logic [3:0]   bid     = '0,
  output logic [1:0]   bresp   = '0,

  input  logic         arvalid,
  output logic         arready = 1'b0,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid  = 1'b0,
  input  logic         rready,
  output logic [3:0]   rid     = '0,
  output logic [255:0] rdata   = '0,
  output logic [1:0]   rresp   = '0,
  output logic         rlast   = 1'b0
);

  // --------------------------------------------------------------------------
  // Types and state
  // --------------------------------------------------------------------------
  typedef logic [34:0] beat_t;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int         MAX_BEATS   = 4;
  localparam int         REQUESTERS  = 5;
  localparam int         B_DELAY     = 2;
  localparam int         REORDER_B_DELAY = 16;
  localparam int         MAX_REPORTS = 20;

  typedef struct packed {
    logic [3:0]  id;
    logic [39:0] addr;
    logic [2:0]  beats;
  } burst_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } write_beat_t;

  typedef struct packed {
    logic [31:0]                  sequence_number;
    logic [3:0]                   id;
    logic [39:0]                  addr;
    logic [2:0]                   beats;
    logic [1:0]                   resp;
    logic [63:0]                  due;
    logic                         committed;
    logic [MAX_BEATS-1:0][255:0]  data;
    logic [MAX_BEATS-1:0][31:0]   strb;
  } write_t;

  typedef struct packed {
    logic [31:0]                  sequence_number;
    logic [3:0]                   id;
    logic [39:0]                  addr;
    logic [2:0]                   beats;
    logic [2:0]                   sent;
    logic [63:0]                  due;
    logic                         snapshot;
    logic [MAX_BEATS-1:0][255:0]  data;
  } read_t;

  logic [255:0] memory     [beat_t];
  logic [255:0] init_image [beat_t];
  logic [255:0] expected   [beat_t];
  bit           written    [beat_t];
  int           pending_writes [beat_t];

  burst_t       aw_queue [$];
  write_beat_t  w_queue  [$];
  write_t       b_list   [$];
  read_t        r_list   [$];

  // Mode, set by MEM_MODE records
  bit           reorder      = 1'b0;
  bit           backpressure = 1'b0;
  bit           interleave   = 1'b0;
  bit           error_enable = 1'b0;
  beat_t        error_beat   = '0;
  int           read_latency = 4;

  int           errors       = 0;
  int           handshakes   = 0;
  longint       now          = 0;
  int unsigned  next_sequence = 0;
  bit           in_reset     = 1'b0;

  bit           aw_stalled   = 1'b0;
  bit           w_stalled    = 1'b0;
  bit           ar_stalled   = 1'b0;
  logic [64:0]  aw_held      = '0;
  logic [64:0]  ar_held      = '0;
  logic [288:0] w_held       = '0;

  logic [31:0]  b_current    = '0;
  logic [31:0]  r_current    = '0;
  logic [3:0]   r_last_id    = '0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("FAIL axi at cycle %0d: %s", now, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Image access, called by the testbench top
  // --------------------------------------------------------------------------
  function automatic logic [255:0] read_beat(beat_t address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return '0;
  endfunction

  function automatic void write_beat(beat_t address, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] merged;
    merged = read_beat(address);
    for (int i = 0; i < 32; i++) begin
      if (strobe[i]) begin
        merged[8*i +: 8] = data[8*i +: 8];
      end
    end
    memory[address]  = merged;
    written[address] = 1'b1;
  endfunction

  function automatic void add_initial(logic [39:0] address, logic [255:0] data);
    if (address[4:0] != 5'd0) begin
      fail($sformatf("initial image address %h is not 32-byte aligned", address));
    end
    init_image[address[39:5]] = data;
  endfunction

  function automatic void add_expected(logic [39:0] address, logic [255:0] data);
    expected[address[39:5]] = data;
  endfunction

  function automatic void reload();
    memory = init_image;
    written.delete();
  endfunction

  function automatic void default_mode();
    reorder      = 1'b0;
    backpressure = 1'b0;
    interleave   = 1'b0;
    error_enable = 1'b0;
    error_beat   = '0;
    read_latency = 4;
  endfunction

  function automatic void set_mode(logic [7:0] flags, int latency, logic [39:0] address);
    reorder      = flags[0];
    backpressure = flags[1];
    interleave   = flags[2];
    error_enable = flags[3];
    error_beat   = address[39:5];
    read_latency = (latency < 2) ? 2 : latency;
    $display("memory mode: reorder %0d backpressure %0d interleave %0d error %0d at %h latency %0d",
             reorder, backpressure, interleave, error_enable, address, read_latency);
  endfunction

  function automatic bit idle();
    return (aw_queue.size() == 0) && (w_queue.size() == 0) && (b_list.size() == 0) &&
           (r_list.size() == 0) && !bvalid && !rvalid;
  endfunction

  function automatic string outstanding();
    return $sformatf("%0d AW without data, %0d W beats without AW, %0d B and %0d reads pending",
                     aw_queue.size(), w_queue.size(), b_list.size(), r_list.size());
  endfunction

  // Compares over every beat listed or written
  function automatic int compare(output int checked);
    bit           visited [beat_t];
    int           mismatches;
    logic [255:0] want;
    logic [255:0] got;

    mismatches = 0;
    checked    = 0;
    foreach (expected[address]) begin
      visited[address] = 1'b1;
    end
    foreach (written[address]) begin
      visited[address] = 1'b1;
    end

    foreach (visited[address]) begin
      if (expected.exists(address)) begin
        want = expected[address];
      end else if (init_image.exists(address)) begin
        want = init_image[address];
      end else begin
        want = '0;
      end
      got = read_beat(address);
      checked++;
      if (got !== want) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS) begin
          $display("FAIL memory at %h%s\n  expected %h\n  got      %h", {address, 5'b0},
                   written.exists(address) ? "" : " (never written)", want, got);
        end
      end
    end
    return mismatches;
  endfunction

  // --------------------------------------------------------------------------
  // Request checks
  // --------------------------------------------------------------------------
  function automatic void check_request(string channel, logic [3:0] id, logic [39:0] address,
                                        logic [7:0] length, logic [2:0] size, logic [1:0] burst,
                                        logic lock, logic [3:0] cache, logic [2:0] prot);
    if ($isunknown({id, address, length, size, burst, lock, cache, prot})) begin
      fail($sformatf("%s payload unknown", channel));
    end
    if (int'(id[3:1]) >= REQUESTERS) begin
      fail($sformatf("%s ID %h names no requester", channel, id));
    end
    if (length > 8'd3) begin
      fail($sformatf("%s length %0d beats, at most 4", channel, length + 1));
    end
    if (size != 3'b101 || burst != 2'b01) begin
      fail($sformatf("%s size %0d burst %0d, expected 32-byte INCR", channel, size, burst));
    end
    if (lock != 1'b0 || cache != 4'b0011 || prot != 3'b000) begin
      fail($sformatf("%s lock %0d cache %h prot %h", channel, lock, cache, prot));
    end
    if (address[4:0] != 5'd0) begin
      fail($sformatf("%s address %h not 32-byte aligned", channel, address));
    end
    if ({1'b0, address[11:0]} + ({5'b0, length} + 13'd1) * 13'd32 > 13'd4096) begin
      fail($sformatf("%s burst at %h crosses a 4 KB boundary", channel, address));
    end
  endfunction

  function automatic bit hits_error(logic [39:0] address, int beats);
    if (!error_enable) begin
      return 1'b0;
    end
    for (int beat = 0; beat < beats; beat++) begin
      if (address[39:5] + 35'(beat) == error_beat) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Transaction bookkeeping
  // --------------------------------------------------------------------------
  function automatic void abandon();
    aw_queue.delete();
    w_queue.delete();
    b_list.delete();
    r_list.delete();
    pending_writes.delete();
    aw_stalled = 1'b0;
    w_stalled  = 1'b0;
    ar_stalled = 1'b0;
    default_mode();
    reload();
  endfunction

  function automatic void commit(write_t write);
    for (int beat = 0; beat < write.beats; beat++) begin
      write_beat(write.addr[39:5] + 35'(beat), write.data[beat], write.strb[beat]);
    end
  endfunction

  // Only whole-beat writes are tracked, because four CMask words share a
  // beat and one may be read while another is written.
  function automatic void note_pending(write_t write);
    beat_t address;
    for (int beat = 0; beat < write.beats; beat++) begin
      address = write.addr[39:5] + 35'(beat);
      if (&write.strb[beat]) begin
        if (pending_writes.exists(address)) begin
          pending_writes[address]++;
        end else begin
          pending_writes[address] = 1;
        end
      end
    end
  endfunction

  function automatic void retire_pending(write_t write);
    beat_t address;
    for (int beat = 0; beat < write.beats; beat++) begin
      address = write.addr[39:5] + 35'(beat);
      if (&write.strb[beat] && pending_writes.exists(address)) begin
        pending_writes[address]--;
        if (pending_writes[address] == 0) begin
          pending_writes.delete(address);
        end
      end
    end
  endfunction

  // Pairs each AW with its W beats, in order
  function automatic void match_writes();
    write_t      write;
    write_beat_t beat_data;
    while (aw_queue.size() > 0 && w_queue.size() >= aw_queue[0].beats) begin
      write = '0;
      write.sequence_number = next_sequence++;
      write.id    = aw_queue[0].id;
      write.addr  = aw_queue[0].addr;
      write.beats = aw_queue[0].beats;
      for (int beat = 0; beat < write.beats; beat++) begin
        beat_data = w_queue.pop_front();
        write.data[beat] = beat_data.data;
        write.strb[beat] = beat_data.strb;
        if (beat_data.last != (beat == int'(write.beats) - 1)) begin
          fail($sformatf("wlast %0d on beat %0d of a %0d-beat write to %h", beat_data.last,
                         beat, write.beats, write.addr));
        end
      end
      void'(aw_queue.pop_front());
      note_pending(write);
      write.resp = hits_error(write.addr, int'(write.beats)) ? RESP_SLVERR : RESP_OKAY;

      // Reads may overtake a write until its B in reorder mode
      if (reorder) begin
        write.committed = 1'b0;
        write.due       = now + 64'(read_latency + REORDER_B_DELAY);
      end else begin
        commit(write);
        write.committed = 1'b1;
        write.due       = now + 64'(B_DELAY - 1);
      end
      b_list.push_back(write);
    end
  endfunction

  function automatic bit oldest_of_id_write(int index);
    for (int i = 0; i < index; i++) begin
      if (b_list[i].id == b_list[index].id) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit oldest_of_id_read(int index);
    for (int i = 0; i < index; i++) begin
      if (r_list[i].id == r_list[index].id) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_write(logic [31:0] sequence_number);
    foreach (b_list[i]) begin
      if (b_list[i].sequence_number == sequence_number) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int find_read(logic [31:0] sequence_number);
    foreach (r_list[i]) begin
      if (r_list[i].sequence_number == sequence_number) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Picks the read whose beat goes out next, -1 for none
  function automatic int select_read();
    int current;
    int choice;
    current = find_read(r_current);
    if (!interleave && current >= 0 && r_list[current].sent != 0) begin
      return current;
    end
    choice = -1;
    foreach (r_list[i]) begin
      if (r_list[i].due <= now && oldest_of_id_read(i)) begin
        if (choice < 0) begin
          choice = i;
        end else if (interleave && r_list[choice].id == r_last_id && r_list[i].id != r_last_id) begin
          choice = i;
        end
      end
    end
    return choice;
  endfunction

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    now <= now + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    int     index;
    read_t  read;
    burst_t burst;
    beat_t  address;
    logic [255:0] beat_data;

    if (!rst_n) begin
      if (!in_reset) begin
        abandon();
      end
      in_reset = 1'b1;
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      bid     <= '0;
      bresp   <= '0;
      rvalid  <= 1'b0;
      rid     <= '0;
      rdata   <= '0;
      rresp   <= '0;
      rlast   <= 1'b0;
    end else begin
      in_reset = 1'b0;

      // Valid held and payload stable while stalled
      if (aw_stalled && (!awvalid || aw_held !== {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot})) begin
        fail("AW valid dropped or payload changed before awready");
      end
      if (w_stalled && (!wvalid || w_held !== {wdata, wstrb, wlast})) begin
        fail("W valid dropped or payload changed before wready");
      end
      if (ar_stalled && (!arvalid || ar_held !== {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot})) begin
        fail("AR valid dropped or payload changed before arready");
      end
      aw_stalled = awvalid && !awready;
      w_stalled  = wvalid && !wready;
      ar_stalled = arvalid && !arready;
      aw_held    = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot};
      w_held     = {wdata, wstrb, wlast};
      ar_held    = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot};

      // Responses never withheld
      if (bvalid && !bready) begin
        fail("bready low while bvalid is high");
      end
      if (rvalid && !rready) begin
        fail("rready low while rvalid is high");
      end

      // AW
      if (awvalid && awready) begin
        handshakes++;
        check_request("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot);
        burst.id    = awid;
        burst.addr  = awaddr;
        burst.beats = (awlen > 8'd3) ? 3'd4 : 3'(awlen + 8'd1);
        aw_queue.push_back(burst);
      end

      // W
      if (wvalid && wready) begin
        handshakes++;
        if ($isunknown({wdata, wstrb, wlast})) begin
          fail("W payload unknown");
        end
        w_queue.push_back('{data: wdata, strb: wstrb, last: wlast});
      end

      // AR
      if (arvalid && arready) begin
        handshakes++;
        check_request("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot);
        read = '0;
        read.sequence_number = next_sequence++;
        read.id    = arid;
        read.addr  = araddr;
        read.beats = (arlen > 8'd3) ? 3'd4 : 3'(arlen + 8'd1);
        read.due   = now + 64'(read_latency - 1);
        read.snapshot = reorder;
        for (int beat = 0; beat < read.beats; beat++) begin
          address = araddr[39:5] + 35'(beat);
          read.data[beat] = read_beat(address);
          if (pending_writes.exists(address)) begin
            fail($sformatf("AR ID %h reads %h while a write to it awaits its B response",
                           arid, {address, 5'b0}));
          end
        end
        r_list.push_back(read);
      end

      match_writes();

      // B
      if (bvalid && bready) begin
        handshakes++;
        index = find_write(b_current);
        if (index >= 0) begin
          if (!b_list[index].committed) begin
            commit(b_list[index]);
          end
          retire_pending(b_list[index]);
          b_list.delete(index);
        end
      end
      if (!bvalid || bready) begin
        index = -1;
        foreach (b_list[i]) begin
          if (index < 0 && b_list[i].due <= now && oldest_of_id_write(i)) begin
            index = i;
          end
        end
        if (index >= 0) begin
          b_current = b_list[index].sequence_number;
          bvalid <= 1'b1;
          bid    <= b_list[index].id;
          bresp  <= b_list[index].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // R
      if (rvalid && rready) begin
        handshakes++;
        index = find_read(r_current);
        if (index >= 0) begin
          r_list[index].sent++;
          if (r_list[index].sent == r_list[index].beats) begin
            r_list.delete(index);
          end
        end
      end
      if (!rvalid || rready) begin
        index = select_read();
        if (index >= 0) begin
          read      = r_list[index];
          address   = read.addr[39:5] + 35'(read.sent);
          beat_data = read.snapshot ? read.data[read.sent] : read_beat(address);
          r_current = read.sequence_number;
          r_last_id = read.id;
          rvalid <= 1'b1;
          rid    <= read.id;
          rdata  <= beat_data;
          rresp  <= (error_enable && address == error_beat) ? RESP_SLVERR : RESP_OKAY;
          rlast  <= (read.sent == read.beats - 1);
        end else begin
          rvalid <= 1'b0;
        end
      end

      // Ready for the next cycle
      if (backpressure) begin
        awready <= 1'($urandom % 2);
        wready  <= 1'($urandom % 2);
        arready <= 1'($urandom % 2);
      end else begin
        awready <= 1'b1;
        wready  <= 1'b1;
        arready <= 1'b1;
      end
    end
  end

endmodule
