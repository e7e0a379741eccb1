// Router to CAN transmit FIFO testbench

`timescale 1ns / 1ps

module tb_router_bus;
  import gw_pkg::*;
  import gw_can_pkg::*;

  localparam int CHANNELS = 16;

  typedef enum int {
    CHECK_CAN_FRAME, CHECK_FLEXRAY_FRAME, CHECK_OVERSIZE, CHECK_ROOM_DROP, CHECK_ORDER, CHECK_UPLINK,
    CHECK_FLUSH, CHECK_COUNT
  } check_e;
  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "can_to_can", "flexray_to_can", "flexray_oversize", "room_drop", "order_and_masks", "uplink_beside_bus",
    "flush_beside_router"};

  int     errors   [CHECK_COUNT];
  int     compares [CHECK_COUNT];
  int     bad_mode;
  check_e running = CHECK_CAN_FRAME;

  task automatic expect_equal(input check_e check, input logic [63:0] seen, input logic [63:0] wanted,
                              input string what);
    compares[check]++;
    if (seen !== wanted) begin
      errors[check]++;
      if (errors[check] <= 5) $display("ERROR %s: %s is 0x%0h, expected 0x%0h", CHECK_NAMES[check], what, seen, wanted);
    end
  endtask

  task automatic report();
    int failed;
    failed = 0;
    for (int k = 0; k < CHECK_COUNT; k++) begin
      if (compares[k] == 0) errors[k]++;
      $display("CHECK %s %s, %0d comparisons, %0d errors", CHECK_NAMES[k], errors[k] == 0 ? "PASS" : "FAIL",
               compares[k], errors[k]);
      if (errors[k] != 0) failed++;
    end
    $display("%s tb_router_bus, %0d of %0d checks failed", failed == 0 ? "PASS" : "FAIL", failed, CHECK_COUNT);
  endtask

  // Clocks and resets
  logic core_clk  = 1'b0;
  logic proto_clk = 1'b0;
  logic core_rst_n  = 1'b0;
  logic proto_rst_n = 1'b0;
  logic [63:0] time_base;

  always #10 core_clk = !core_clk;
  always #6.2493 proto_clk = !proto_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) time_base <= '0;
    else             time_base <= time_base + 1'b1;
  end

  // Router, packers and the CAN unit
  logic        entry_valid   [FR_CHANNELS];
  logic        entry_ready   [FR_CHANNELS];
  logic [63:0] entry_data    [FR_CHANNELS];
  logic        entry_last    [FR_CHANNELS];
  logic        entry_release [FR_CHANNELS];
  logic        can_valid     [CHANNELS];
  logic        can_ready     [CHANNELS];
  logic [63:0] can_data      [CHANNELS];
  logic        can_last      [CHANNELS];

  logic                bus_valid;
  logic                bus_ready;
  logic [CHANNELS-1:0] bus_mask;
  logic [63:0]         bus_data;
  logic                bus_last;
  logic [CHANNELS-1:0] bus_room;
  logic [CHANNELS-1:0] bus_dropped;

  logic        router_req = 1'b0, router_write = 1'b0;
  logic [15:0] router_addr = '0;
  logic [31:0] router_wdata = '0;
  logic        router_ack, router_error;
  logic [31:0] router_rdata;
  logic        packer_ack, packer_error;
  logic [31:0] packer_rdata;
  logic        can_req = 1'b0, can_write = 1'b0;
  logic [15:0] can_addr = '0;
  logic [31:0] can_wdata = '0;
  logic        can_ack, can_error;
  logic [31:0] can_rdata;

  logic        frame_valid    [UPLINKS];
  logic        frame_ready    [UPLINKS];
  logic        frame_priority [UPLINKS];
  logic [10:0] frame_length   [UPLINKS];
  logic [15:0] frame_barrier  [UPLINKS];
  logic        word_valid     [UPLINKS];
  logic        word_ready     [UPLINKS];
  logic [31:0] word_data      [UPLINKS];
  logic        word_last      [UPLINKS];
  logic                                   arrival_valid    [UPLINKS];
  logic                                   arrival_priority [UPLINKS];
  logic [SOURCE_W-1:0]                    arrival_source   [UPLINKS];
  logic [gw_router_pkg::ENTRY_SIZE_W-1:0] arrival_size     [UPLINKS];
  logic                                   close_valid      [UPLINKS][4];
  logic [15:0]                            close_sequence   [UPLINKS][4];
  gw_router_pkg::close_reason_e           close_reason     [UPLINKS][4];

  gw_router_top #(.CAN_PORTS(CHANNELS)) router (
    .core_clk, .core_rst_n,
    .entry_valid, .entry_ready, .entry_data, .entry_last, .entry_release,
    .can_valid, .can_ready, .can_data, .can_last,
    .bus_valid, .bus_ready, .bus_mask, .bus_data, .bus_last, .bus_room, .bus_dropped,
    .router_reg_req(router_req), .router_reg_write(router_write), .router_reg_addr(router_addr),
    .router_reg_wdata(router_wdata), .router_reg_ack(router_ack), .router_reg_rdata(router_rdata),
    .router_reg_error(router_error),
    .packer_reg_req(1'b0), .packer_reg_write(1'b0), .packer_reg_addr(16'd0), .packer_reg_wdata(32'd0),
    .packer_reg_ack(packer_ack), .packer_reg_rdata(packer_rdata), .packer_reg_error(packer_error),
    .frame_valid, .frame_ready, .frame_priority, .frame_length, .frame_barrier,
    .word_valid, .word_ready, .word_data, .word_last,
    .arrival_valid, .arrival_priority, .arrival_source, .arrival_size,
    .close_valid, .close_sequence, .close_reason
  );

  logic                rx_valid [CHANNELS];
  logic                rx_ready [CHANNELS];
  logic [63:0]         rx_data  [CHANNELS];
  logic                rx_last  [CHANNELS];
  logic                uplink_ready;
  logic [CHANNELS-1:0] uplink_room;
  logic [CHANNELS-1:0] can_txd, can_stb;

  gw_can #(.CHANNELS(CHANNELS), .FRAME_PROCESSORS(1'b0)) can (
    .core_clk, .core_rst_n, .proto_clk, .proto_rst_n, .time_base,
    .can_rxd('1), .can_txd, .can_stb,
    .reg_req(can_req), .reg_write(can_write), .reg_addr(can_addr), .reg_wdata(can_wdata),
    .reg_ack(can_ack), .reg_rdata(can_rdata), .reg_error(can_error),
    .rx_valid, .rx_ready, .rx_data, .rx_last,
    .bus_valid, .bus_ready, .bus_mask, .bus_data, .bus_last, .bus_room, .bus_dropped,
    .uplink_valid(1'b0), .uplink_ready, .uplink_channel(5'd0), .uplink_data(64'd0), .uplink_last(1'b0),
    .uplink_room, .uplink_dropped('0)
  );

  // Drain the packers and take every received CAN frame
  typedef logic [63:0] words_t [$];
  words_t received [CHANNELS][$];
  words_t partial  [CHANNELS];
  int     uplink_frames [UPLINKS];
  int     started_drops = 0;

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rx_valid[c] && rx_ready[c]) begin
        partial[c].push_back(rx_data[c]);
        if (rx_last[c]) begin
          received[c].push_back(partial[c]);
          partial[c] = {};
        end
      end
      rx_ready[c] <= $urandom_range(3) != 0;
    end
    for (int u = 0; u < UPLINKS; u++) if (frame_valid[u] && frame_ready[u]) uplink_frames[u]++;
  end

  initial begin
    for (int u = 0; u < UPLINKS; u++) begin
      frame_ready[u]   = 1'b1;
      word_ready[u]    = 1'b1;
      uplink_frames[u] = 0;
    end
    for (int p = 0; p < FR_CHANNELS; p++) begin
      entry_valid[p] = 1'b0;
      entry_data[p]  = '0;
      entry_last[p]  = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      can_valid[c] = 1'b0;
      can_data[c]  = '0;
      can_last[c]  = 1'b0;
      rx_ready[c]  = 1'b0;
    end
  end

  // Register accesses of the router and of the CAN unit
  task automatic router_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    @(negedge core_clk);
    router_req = 1'b1; router_write = write; router_addr = address; router_wdata = wdata;
    do @(negedge core_clk); while (!router_ack);
    rdata = router_rdata;
    router_req = 1'b0;
    if (router_error) $display("ERROR router access 0x%0h refused", address);
  endtask

  task automatic can_access(input logic write, input int channel, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge core_clk);
    can_req = 1'b1; can_write = write; can_addr = {8'(channel), offset}; can_wdata = wdata;
    do @(negedge core_clk); while (!can_ack);
    rdata = can_rdata;
    can_req = 1'b0;
  endtask

  // Put a route into the overflow store: valid in bit 71, key in 70:33, result in 31:0
  task automatic add_route(input int slot, input logic [37:0] key, input route_result_t result);
    logic [71:0] entry;
    logic [31:0] unused;
    entry = {1'b1, key, 1'b0, 32'(result)};
    router_access(1'b1, 16'h0000, entry[31:0], unused);
    router_access(1'b1, 16'h0004, entry[63:32], unused);
    router_access(1'b1, 16'h0008, {24'd0, entry[71:64]}, unused);
    router_access(1'b1, 16'h000C, {2'b10, 20'd0, 10'(slot)}, unused);
  endtask

  function automatic logic [37:0] can_key(input int port, input logic ide, input logic [28:0] id);
    return {5'(8 + port), ide, 3'b000, ide ? id : {18'd0, id[10:0]}};
  endfunction

  function automatic logic [37:0] flexray_key(input int channel, input logic [10:0] frame_id);
    return {5'(channel), 1'b0, 5'd0, frame_id, 16'd0};
  endfunction

  function automatic route_result_t to_can(input logic [CHANNELS-1:0] channels, input uplink_class_e uplink0);
    route_result_t result;
    result          = '0;
    result.bus_mask = 25'(channels) << 8;
    result.uplink0  = uplink0;
    return result;
  endfunction

  // Offer one entry on a CAN port of the router, one word a cycle while it is taken
  task automatic offer_can(input int port, input words_t words);
    foreach (words[i]) begin
      @(negedge core_clk);
      can_valid[port] = 1'b1;
      can_data[port]  = words[i];
      can_last[port]  = i == words.size() - 1;
      do @(posedge core_clk); while (!can_ready[port]);
    end
    @(negedge core_clk);
    can_valid[port] = 1'b0;
  endtask

  task automatic offer_flexray(input int channel, input words_t words);
    foreach (words[i]) begin
      @(negedge core_clk);
      entry_valid[channel] = 1'b1;
      entry_data[channel]  = words[i];
      entry_last[channel]  = i == words.size() - 1;
      do @(posedge core_clk); while (!entry_ready[channel]);
    end
    @(negedge core_clk);
    entry_valid[channel] = 1'b0;
    do @(posedge core_clk); while (!entry_release[channel]);
  endtask

  // Received word 0 of a CAN entry after the trip through the router and the loopback: ESI and the reserved bits
  // are cleared, the rest is kept
  function automatic logic [63:0] looped_header(input logic [63:0] header);
    return {19'd0, header[44:34], 1'b0, header[32:0]};
  endfunction

  function automatic words_t random_words(input int bytes, input logic zero_tail);
    words_t words;
    for (int w = 0; w < (bytes + 7) / 8; w++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      if (zero_tail) for (int b = 0; b < 8; b++) if (8 * w + b >= bytes) word[8 * b +: 8] = 8'h00;
      words.push_back(word);
    end
    return words;
  endfunction

  // Wait for a frame on a channel and compare it, the time stamp aside
  task automatic expect_frame(input check_e check, input int channel, input words_t wanted, input string what);
    int waited;
    waited = 0;
    while (received[channel].size() == 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    compares[check]++;
    if (received[channel].size() == 0) begin
      errors[check]++;
      $display("ERROR %s: %s, no frame on channel %0d", CHECK_NAMES[check], what, channel);
    end else begin
      words_t got;
      got = received[channel].pop_front();
      if (bad_mode == 1 && check == CHECK_CAN_FRAME) wanted[0] ^= 64'h1;
      expect_equal(check, 64'(got.size()), 64'(wanted.size()), {what, " words"});
      for (int w = 0; w < got.size() && w < wanted.size(); w++) begin
        if (w != 1) expect_equal(check, got[w], wanted[w], $sformatf("%s word %0d", what, w));
      end
    end
  endtask

  task automatic expect_silence(input check_e check, input logic [CHANNELS-1:0] channels, input string what);
    repeat (3000) @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) expect_equal(check, 64'(received[c].size()), 64'd0, $sformatf("%s on channel %0d", what, c));
    end
  endtask

  initial begin
    logic [31:0] value;
    words_t      payload;
    words_t      entry;
    words_t      wanted;
    words_t      kept;
    logic [63:0] header;

    if (!$value$plusargs("bad=%d", bad_mode)) bad_mode = 0;
    #95 core_rst_n = 1'b1;
    #30 proto_rst_n = 1'b1;

    // Wait for the table to clear, then loop back every channel
    do router_access(1'b0, 16'h000C, 32'd0, value); while (!value[29]);
    for (int c = 0; c < CHANNELS; c++) begin
      can_access(1'b1, c, 8'h04, 32'h4, value);
      can_access(1'b1, c, 8'h00, 32'h1, value);
    end

    // CAN entry with every flag to three channels of both groups
    $display("tb_router_bus: CAN to CAN");
    running = CHECK_CAN_FRAME;
    add_route(0, can_key(2, 1'b0, 29'h123), to_can(16'h1021, UPLINK_NONE));
    add_route(1, can_key(4, 1'b1, 29'h1ABCDEF), to_can(16'h8000, UPLINK_NONE));
    header  = '0;
    header[28:0]  = 29'h123;
    header[31]    = 1'b1;
    header[32]    = 1'b1;
    header[33]    = 1'b1;
    header[40:34] = 7'd12;
    header[44:41] = 4'd9;
    payload = random_words(12, 1'b1);
    entry   = payload;
    entry.push_front(64'h1234);
    entry.push_front(header);
    offer_can(2, entry);
    wanted = payload;
    wanted.push_front(64'd0);
    wanted.push_front(looped_header(header));
    expect_frame(CHECK_CAN_FRAME, 0, wanted, "standard ID to channel 0");
    expect_frame(CHECK_CAN_FRAME, 5, wanted, "standard ID to channel 5");
    expect_frame(CHECK_CAN_FRAME, 12, wanted, "standard ID to channel 12");

    // Extended ID, remote frame with its DLC, no payload
    header        = '0;
    header[28:0]  = 29'h1ABCDEF;
    header[29]    = 1'b1;
    header[30]    = 1'b1;
    header[44:41] = 4'd8;
    entry = {header, 64'h99};
    offer_can(4, entry);
    expect_frame(CHECK_CAN_FRAME, 15, {looped_header(header), 64'd0}, "extended remote frame to channel 15");

    // FlexRay entries of 20 and 8 bytes become CAN frames with an 11-bit ID
    $display("tb_router_bus: FlexRay to CAN");
    running = CHECK_FLEXRAY_FRAME;
    add_route(2, flexray_key(3, 11'h055), to_can(16'h0108, UPLINK_NONE));
    add_route(3, flexray_key(3, 11'h066), to_can(16'h0008, UPLINK_NONE));
    for (int n = 0; n < 2; n++) begin
      int bytes;
      bytes   = n == 0 ? 20 : 8;
      header  = '0;
      header[10:0]  = n == 0 ? 11'h055 : 11'h066;
      header[17:11] = 7'(bytes / 2);
      payload = random_words(bytes, 1'b0);
      entry   = payload;
      entry.push_front(64'h777);
      entry.push_front(header);
      offer_flexray(3, entry);
      wanted = {};
      foreach (payload[w]) begin
        logic [63:0] word;
        word = payload[w];
        for (int b = 0; b < 8; b++) if (8 * w + b >= bytes) word[8 * b +: 8] = 8'h00;
        wanted.push_back(word);
      end
      header        = '0;
      header[10:0]  = n == 0 ? 11'h055 : 11'h066;
      header[31]    = bytes > 8;
      header[32]    = bytes > 8;
      header[40:34] = 7'(bytes);
      wanted.push_front(64'd0);
      wanted.push_front(header);
      expect_frame(CHECK_FLEXRAY_FRAME, 3, wanted, $sformatf("FlexRay %0d bytes to channel 3", bytes));
      if (n == 0) expect_frame(CHECK_FLEXRAY_FRAME, 8, wanted, "FlexRay 20 bytes to channel 8");
    end

    // A FlexRay entry of 70 bytes is dropped for CAN and counted as unavailable, not as a room drop
    $display("tb_router_bus: FlexRay oversize");
    running = CHECK_OVERSIZE;
    add_route(4, flexray_key(5, 11'h077), to_can(16'h0200, UPLINK_NONE));
    header        = '0;
    header[10:0]  = 11'h077;
    header[17:11] = 7'd35;
    entry = random_words(70, 1'b0);
    entry.push_front(64'h1);
    entry.push_front(header);
    offer_flexray(5, entry);
    expect_silence(CHECK_OVERSIZE, 16'h0200, "oversize frame");
    router_access(1'b0, 16'h0040 + 16'(4 * ((8 + 9) / 2)), 32'd0, value);
    expect_equal(CHECK_OVERSIZE, value[31:16], 16'd1, "UNAVAILABLE of channel 9");
    can_access(1'b0, 9, 8'h34, 32'd0, value);
    expect_equal(CHECK_OVERSIZE, value, 32'd0, "BUS_DROPPED of channel 9");

    // A halted channel with a share of one longest frame takes one frame and drops the next
    $display("tb_router_bus: room drop");
    running = CHECK_ROOM_DROP;
    can_access(1'b1, 7, 8'h00, 32'h0, value);
    do can_access(1'b0, 7, 8'h18, 32'd0, value); while (!value[31]);
    can_access(1'b1, 7, 8'h14, {16'd72, 16'd1728}, value);
    add_route(5, can_key(6, 1'b0, 29'h321), to_can(16'h0082, UPLINK_NONE));
    for (int n = 0; n < 2; n++) begin
      header        = '0;
      header[10:0]  = 11'h321;
      header[40:34] = 7'd64;
      payload = random_words(64, 1'b1);
      entry   = payload;
      entry.push_front(64'h5);
      entry.push_front(header);
      offer_can(6, entry);
      wanted = payload;
      wanted.push_front(64'd0);
      wanted.push_front(looped_header(header));
      expect_frame(CHECK_ROOM_DROP, 1, wanted, $sformatf("frame %0d to channel 1", n));
      if (n == 0) kept = wanted;
      repeat (20) @(posedge core_clk);
    end
    router_access(1'b0, 16'h005C, 32'd0, value);
    expect_equal(CHECK_ROOM_DROP, value[31:16], 16'd1, "UNAVAILABLE of channel 7");
    can_access(1'b0, 7, 8'h34, 32'd0, value);
    expect_equal(CHECK_ROOM_DROP, value, 32'd1, "BUS_DROPPED of channel 7");
    can_access(1'b1, 7, 8'h00, 32'h1, value);
    expect_frame(CHECK_ROOM_DROP, 7, kept, "the first frame once channel 7 runs");
    expect_silence(CHECK_ROOM_DROP, 16'h0080, "second frame");

    // Many frames from two sources to overlapping masks arrive in order
    $display("tb_router_bus: order and masks");
    running = CHECK_ORDER;
    add_route(6, can_key(10, 1'b0, 29'h400), to_can(16'h0F0F, UPLINK_NONE));
    add_route(7, flexray_key(6, 11'h044), to_can(16'h3C3C, UPLINK_PRIORITY));
    begin
      words_t expected [CHANNELS][$];
      fork
        for (int n = 0; n < 30; n++) begin
          automatic int          can_bytes  = 8 * $urandom_range(8);
          automatic logic [63:0] can_header = '0;
          automatic words_t      can_payload, can_entry, can_wanted;
          can_header[10:0]  = 11'h400;
          can_header[40:34] = 7'(can_bytes);
          can_header[31]    = can_bytes > 8;
          can_payload = random_words(can_bytes, 1'b1);
          can_entry   = can_payload;
          can_entry.push_front(64'(n));
          can_entry.push_front(can_header);
          can_wanted = can_payload;
          can_wanted.push_front(64'd0);
          can_wanted.push_front(looped_header(can_header));
          for (int c = 0; c < CHANNELS; c++) if (c % 8 < 4) expected[c].push_back(can_wanted);
          offer_can(10, can_entry);
        end
        for (int n = 0; n < 30; n++) begin
          automatic int          fr_bytes  = 2 * $urandom_range(1, 32);
          automatic logic [63:0] fr_header = '0;
          automatic logic [63:0] fr_looped = '0;
          automatic words_t      fr_payload, fr_entry, fr_wanted;
          fr_header[10:0]  = 11'h044;
          fr_header[17:11] = 7'(fr_bytes / 2);
          fr_payload = random_words(fr_bytes, 1'b1);
          fr_entry   = fr_payload;
          fr_entry.push_front(64'(n));
          fr_entry.push_front(fr_header);
          fr_looped[10:0]  = 11'h044;
          fr_looped[31]    = fr_bytes > 8;
          fr_looped[32]    = fr_bytes > 8;
          fr_looped[40:34] = 7'(fr_bytes);
          fr_wanted = fr_payload;
          fr_wanted.push_front(64'd0);
          fr_wanted.push_front(fr_looped);
          for (int c = 0; c < CHANNELS; c++) if (c % 8 >= 2 && c % 8 < 6) expected[c].push_back(fr_wanted);
          offer_flexray(6, fr_entry);
        end
      join
      repeat (30000) @(posedge core_clk);
      // Frames of the two sources interleave on channels 2, 3, 10 and 11, so each source is compared in order
      for (int c = 0; c < CHANNELS; c++) begin
        for (int source = 0; source < 2; source++) begin
          words_t want_list [$];
          words_t got_list [$];
          foreach (expected[c][e]) begin
            if ((expected[c][e][0][10:0] == 11'h400) == (source == 0)) want_list.push_back(expected[c][e]);
          end
          foreach (received[c][f]) begin
            if ((received[c][f][0][10:0] == 11'h400) == (source == 0)) got_list.push_back(received[c][f]);
          end
          expect_equal(CHECK_ORDER, 64'(got_list.size()), 64'(want_list.size()), $sformatf("frames on channel %0d", c));
          for (int f = 0; f < got_list.size() && f < want_list.size(); f++) begin
            expect_equal(CHECK_ORDER, 64'(got_list[f].size()), 64'(want_list[f].size()), "frame words");
            for (int w = 0; w < got_list[f].size() && w < want_list[f].size(); w++) begin
              if (w != 1) begin
                expect_equal(CHECK_ORDER, got_list[f][w], want_list[f][w], $sformatf("channel %0d word %0d", c, w));
              end
            end
          end
        end
        received[c] = {};
      end
    end

    // The entries routed to uplink 0 as well reached its packer
    running = CHECK_UPLINK;
    expect_equal(CHECK_UPLINK, 64'(uplink_frames[0] > 0), 64'd1, "uplink 0 frames");
    router_access(1'b0, 16'h001C, 32'd0, value);
    expect_equal(CHECK_UPLINK, value, 32'd0, "DROP_COUNT0");

    // Proto resets at every phase of a routed entry: the router never waits for the bank to reopen, and every
    // frame that reaches a channel is whole
    $display("tb_router_bus: flush beside the router");
    running = CHECK_FLUSH;
    // The overflow store holds eight routes, so this one replaces the oversize route
    add_route(4, flexray_key(7, 11'h0AA), to_can(16'h0404, UPLINK_PRIORITY));
    begin
      words_t sent_frames [$];
      int     dropped_started;
      dropped_started = 0;
      for (int round = 0; round < 24; round++) begin
        header        = '0;
        header[10:0]  = 11'h0AA;
        header[17:11] = 7'd10;
        payload = random_words(20, 1'b1);
        entry   = payload;
        entry.push_front(64'(round));
        entry.push_front(header);
        wanted = payload;
        header        = '0;
        header[10:0]  = 11'h0AA;
        header[31]    = 1'b1;
        header[32]    = 1'b1;
        header[40:34] = 7'd20;
        wanted.push_front(64'd0);
        wanted.push_front(header);
        sent_frames.push_back(wanted);

        // Assert the reset a growing number of cycles after the entry starts and hold it. An entry that the
        // router cannot finish hangs the run.
        fork
          offer_flexray(7, entry);
          begin
            repeat (round) @(posedge core_clk);
            #3 proto_rst_n = 1'b0;
          end
        join

        // A second entry passes the router while the reset is held, dropped for the channels without room
        entry[1] = 64'(100 + round);
        offer_flexray(7, entry);
        expect_equal(CHECK_FLUSH, 64'(proto_rst_n), 64'd0, $sformatf("reset held after entry %0d", round));
        repeat (100) @(posedge core_clk);
        proto_rst_n = 1'b1;
        repeat (200) @(posedge core_clk);
      end

      // Frames from the rounds may be lost but never arrive in part
      repeat (3000) @(posedge core_clk);
      for (int c = 2; c <= 10; c += 8) begin
        foreach (received[c][f]) begin
          int match;
          match = -1;
          foreach (sent_frames[e]) begin
            logic same;
            same = received[c][f].size() == sent_frames[e].size();
            for (int w = 0; w < received[c][f].size() && same; w++) begin
              if (w != 1 && received[c][f][w] !== sent_frames[e][w]) same = 1'b0;
            end
            if (same) match = e;
          end
          expect_equal(CHECK_FLUSH, 64'(match >= 0), 64'd1, $sformatf("frame %0d on channel %0d whole", f, c));
        end
        received[c] = {};
      end

      // A frame after the last reset arrives on both channels
      offer_flexray(7, entry);
      expect_frame(CHECK_FLUSH, 2, wanted, "entry after the resets to channel 2");
      expect_frame(CHECK_FLUSH, 10, wanted, "entry after the resets to channel 10");
      $display("tb_router_bus: %0d started first words dropped by a flush", started_drops);
      expect_equal(CHECK_FLUSH, 64'(started_drops > 0), 64'd1, "a flush met a decided frame");
    end

    report();
    $finish;
  end

  // Count first words that the bank drops because the router had decided on them before a flush
  always @(posedge core_clk) begin
    if (can.g_group[0].fifo.bus_valid && can.g_group[0].fifo.bus_take && !can.g_group[0].fifo.bus_in_frame
        && !can.g_group[0].fifo.writer_open) begin
      started_drops++;
    end
  end

  initial begin
    #30ms;
    $display("ERROR %s: the run hung", CHECK_NAMES[running]);
    errors[running]++;
    report();
    $finish;
  end

endmodule
