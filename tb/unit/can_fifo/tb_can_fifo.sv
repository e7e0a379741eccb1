// CAN FIFO bank and register testbench

`timescale 1ns / 1ps

module tb_can_fifo;
  import gw_can_pkg::*;

  localparam int CHANNELS = 16;

  // Register offsets
  localparam logic [7:0] CONTROL      = 8'h00;
  localparam logic [7:0] MODE         = 8'h04;
  localparam logic [7:0] NOMINAL      = 8'h08;
  localparam logic [7:0] DATA_TIMING  = 8'h0C;
  localparam logic [7:0] TDC          = 8'h10;
  localparam logic [7:0] SHARES       = 8'h14;
  localparam logic [7:0] STATUS       = 8'h18;
  localparam logic [7:0] TX_LEVEL     = 8'h1C;
  localparam logic [7:0] RX_FRAMES    = 8'h20;
  localparam logic [7:0] RX_DROPPED   = 8'h24;
  localparam logic [7:0] TX_FRAMES    = 8'h28;
  localparam logic [7:0] UPLINK_DROPPED = 8'h30;
  localparam logic [7:0] BUS_DROPPED    = 8'h34;

  // Checks, each with its own error count
  typedef enum int {
    CHECK_RESET, CHECK_TIME, CHECK_ORDER, CHECK_COUNTERS, CHECK_STATUS, CHECK_ABORT, CHECK_SHARES,
    CHECK_UPLINK, CHECK_RX_ROOM, CHECK_RUN_REFUSAL, CHECK_DATA_TIMING, CHECK_SHARES_REFUSAL,
    CHECK_PROTO_RESET, CHECK_CORE_RESET, CHECK_WRITER_REFUSAL, CHECK_STARTED_DROP, CHECK_UPLINK_BURST,
    CHECK_BUS_BURST, CHECK_SPACING, CHECK_HELD_FRAME, CHECK_COUNT
  } check_e;
  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "reset_values", "time_base_lag", "frame_order", "counters", "status_copy", "receive_abort",
    "bus_share_room", "uplink_share_room", "receive_room", "run_write_refusal", "data_timing_refusal",
    "shares_refusal", "proto_reset_flush", "core_reset_flush", "writer_refusal", "started_frame_drop",
    "uplink_back_to_back", "bus_back_to_back", "first_word_spacing", "flush_during_delivery"};

  int     errors   [CHECK_COUNT];
  int     compares [CHECK_COUNT];
  int     bad_mode;
  check_e running = CHECK_RESET;

  // Print every check, a check without comparisons counts as failed
  task automatic report();
    int failed;
    failed = 0;
    for (int k = 0; k < CHECK_COUNT; k++) begin
      if (compares[k] == 0) errors[k]++;
      $display("CHECK %s %s, %0d comparisons, %0d errors", CHECK_NAMES[k], errors[k] == 0 ? "PASS" : "FAIL",
               compares[k], errors[k]);
      if (errors[k] != 0) failed++;
    end
    $display("%s tb_can_fifo, %0d of %0d checks failed", failed == 0 ? "PASS" : "FAIL", failed, CHECK_COUNT);
  endtask

  // Compare one value
  task automatic expect_equal(input check_e check, input logic [63:0] seen, input logic [63:0] wanted,
                              input string what);
    compares[check]++;
    if (seen !== wanted) begin
      errors[check]++;
      if (errors[check] <= 5) $display("ERROR %s: %s is 0x%0h, expected 0x%0h", CHECK_NAMES[check], what, seen, wanted);
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Clocks, resets and the time base
  //--------------------------------------------------------------------------------------------------------------

  logic core_clk  = 1'b0;
  logic proto_clk = 1'b0;
  logic core_rst_n  = 1'b0;
  logic proto_rst_n = 1'b0;
  logic [63:0] time_base;

  // Run the proto clock slightly off 80 MHz so that the phases drift
  always #10 core_clk = !core_clk;
  always #6.2493 proto_clk = !proto_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) time_base <= '0;
    else             time_base <= time_base + 1'b1;
  end

  //--------------------------------------------------------------------------------------------------------------
  // Unit
  //--------------------------------------------------------------------------------------------------------------

  logic                reg_req = 1'b0;
  logic                reg_write = 1'b0;
  logic [15:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                reg_error;
  logic                rx_valid [CHANNELS];
  logic                rx_ready [CHANNELS];
  logic [63:0]         rx_data  [CHANNELS];
  logic                rx_last  [CHANNELS];
  logic                bus_valid = 1'b0;
  logic                bus_ready;
  logic [CHANNELS-1:0] bus_mask = '0;
  logic [63:0]         bus_data = '0;
  logic                bus_last = 1'b0;
  logic [CHANNELS-1:0] bus_room;
  logic                uplink_valid = 1'b0;
  logic                uplink_ready;
  logic [4:0]          uplink_channel = '0;
  logic [63:0]         uplink_data = '0;
  logic                uplink_last = 1'b0;
  logic [CHANNELS-1:0] uplink_room;
  logic [CHANNELS-1:0] can_txd;
  logic [CHANNELS-1:0] can_stb;
  logic [CHANNELS-1:0] bus_dropped = '0;
  logic [CHANNELS-1:0] uplink_dropped = '0;

  gw_can #(.CHANNELS(CHANNELS), .FRAME_PROCESSORS(1'b0)) dut (
    .core_clk, .core_rst_n, .proto_clk, .proto_rst_n, .time_base,
    .can_rxd('1), .can_txd, .can_stb,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .rx_valid, .rx_ready, .rx_data, .rx_last,
    .bus_valid, .bus_ready, .bus_mask, .bus_data, .bus_last, .bus_room, .bus_dropped,
    .uplink_valid, .uplink_ready, .uplink_channel, .uplink_data, .uplink_last, .uplink_room, .uplink_dropped
  );

  //--------------------------------------------------------------------------------------------------------------
  // Register master
  //--------------------------------------------------------------------------------------------------------------

  // One access, issued at a falling edge and answered at a later one
  task automatic access(input logic write, input int channel, input logic [7:0] offset, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    @(negedge core_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = {8'(channel), offset};
    reg_wdata = wdata;
    do @(negedge core_clk); while (!reg_ack);
    rdata   = reg_rdata;
    error   = reg_error;
    reg_req = 1'b0;
  endtask

  task automatic write_register(input int channel, input logic [7:0] offset, input logic [31:0] wdata,
                                output logic error);
    logic [31:0] unused;
    access(1'b1, channel, offset, wdata, unused, error);
  endtask

  task automatic read_register(input int channel, input logic [7:0] offset, output logic [31:0] rdata);
    logic error;
    access(1'b0, channel, offset, 32'd0, rdata, error);
  endtask

  // Write and expect the answer
  task automatic write_expect(input check_e check, input int channel, input logic [7:0] offset,
                              input logic [31:0] wdata, input logic refused, input string what);
    logic error;
    write_register(channel, offset, wdata, error);
    expect_equal(check, 64'(error), 64'(refused), what);
  endtask

  // Wait until the channel reports halted with RUN clear
  task automatic wait_halted(input int channel);
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      read_register(channel, STATUS, value);
      if (value[31]) return;
    end
    $display("ERROR channel %0d never reported halted", channel);
    errors[CHECK_RUN_REFUSAL]++;
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Frames
  //--------------------------------------------------------------------------------------------------------------

  typedef logic [63:0] words_t [$];

  // Expected and received frames of each channel
  words_t expected [CHANNELS][$];
  words_t received [CHANNELS][$];
  words_t partial  [CHANNELS];
  logic [CHANNELS-1:0] reader_blocked = '0;
  int ready_percent = 70;

  // Transmit header of a random frame, stamp follows on reception
  function automatic logic [63:0] tx_header(input int length, input logic [28:0] id, input logic ide);
    logic [63:0] header;
    header        = '0;
    header[28:0]  = ide ? id : {18'd0, id[10:0]};
    header[29]    = ide;
    header[31]    = length > 8;
    header[32]    = length > 8;
    header[40:34] = 7'(length);
    return header;
  endfunction

  // Receive word 0 that the stand-in engine makes from a transmit header
  function automatic logic [63:0] rx_header(input logic [63:0] header);
    return {19'd0, header[44:34], 1'b0, header[32:0]};
  endfunction

  // Collect received words on every channel with random stalls
  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_rst_n) begin
        partial[c] = {};
      end else if (rx_valid[c] && rx_ready[c]) begin
        partial[c].push_back(rx_data[c]);
        if (rx_last[c]) begin
          received[c].push_back(partial[c]);
          partial[c] = {};
        end
      end
      rx_ready[c] <= !reader_blocked[c] && ($urandom_range(99) < ready_percent);
    end
  end

  // Send one frame through the bus writer to the channels of the mask that have room, as the router does
  task automatic send_bus(input logic [CHANNELS-1:0] mask, input logic [63:0] header, input words_t payload,
                          input logic loop_expected, output logic [CHANNELS-1:0] sent);
    words_t frame;
    logic   ready_sample;
    frame = payload;
    frame.push_front(header);
    @(negedge core_clk);
    sent = mask & bus_room;
    for (int i = 0; i < frame.size(); i++) begin
      bus_valid = sent != '0;
      bus_mask  = sent;
      bus_data  = frame[i];
      bus_last  = i == frame.size() - 1;
      if (sent == '0) break;
      forever begin
        #1 ready_sample = bus_ready;
        @(posedge core_clk);
        if (ready_sample || !core_rst_n) break;
        @(negedge core_clk);
      end
      @(negedge core_clk);

      // Give up the frame on a core reset, which resets the router as well
      if (!core_rst_n) break;
    end
    bus_valid = 1'b0;
    if (loop_expected) begin
      words_t looped;
      looped = payload;
      looped.push_front(64'd0);
      looped.push_front(rx_header(header));
      for (int c = 0; c < CHANNELS; c++) if (sent[c]) expected[c].push_back(looped);
    end
  endtask

  // Send one frame through the uplink writer, with a gap before some words
  task automatic send_uplink(input int channel, input logic [63:0] header, input words_t payload,
                             input logic loop_expected, output logic sent);
    words_t frame;
    logic   ready_sample;
    frame = payload;
    frame.push_front(header);
    @(negedge core_clk);
    sent = uplink_room[channel];
    if (!sent) return;
    for (int i = 0; i < frame.size(); i++) begin
      if ($urandom_range(3) == 0) begin
        uplink_valid = 1'b0;
        @(negedge core_clk);
      end
      uplink_valid   = 1'b1;
      uplink_channel = 5'(channel);
      uplink_data    = frame[i];
      uplink_last    = i == frame.size() - 1;
      forever begin
        #1 ready_sample = uplink_ready;
        @(posedge core_clk);
        if (ready_sample) break;
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    uplink_valid = 1'b0;
    if (loop_expected) begin
      words_t looped;
      looped = payload;
      looped.push_front(64'd0);
      looped.push_front(rx_header({1'b0, header[62:0]}));
      expected[channel].push_back(looped);
    end
  endtask

  // Write a frame to the channels of the mask without looking at the room flags, as a writer that is out of step
  // with a reset would
  task automatic force_bus(input logic [CHANNELS-1:0] mask, input logic [63:0] header);
    logic ready_sample;
    for (int i = 0; i < 2; i++) begin
      bus_valid = 1'b1;
      bus_mask  = mask;
      bus_data  = i == 0 ? header : 64'h5A5A_5A5A_5A5A_5A5A;
      bus_last  = i == 1;
      forever begin
        #1 ready_sample = bus_ready;
        @(posedge core_clk);
        if (ready_sample) break;
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    bus_valid = 1'b0;
  endtask

  // Expect a frame written by a writer to come back on the channels of the mask
  task automatic expect_loop(input logic [CHANNELS-1:0] mask, input logic [63:0] header, input words_t payload);
    words_t looped;
    looped = payload;
    looped.push_front(64'd0);
    looped.push_front(rx_header({1'b0, header[62:0]}));
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) expected[c].push_back(looped);
  endtask

  // Offer a frame on one writer from this cycle on, whatever the room, and give the longest wait of a word in
  // cycles. A word waits 2,000 cycles at most, which counts as a stall.
  task automatic offer_frame(input logic uplink, input logic [CHANNELS-1:0] mask, input words_t frame,
                             output int longest_wait);
    logic ready_sample;
    longest_wait = 0;
    for (int i = 0; i < frame.size(); i++) begin
      int waited;
      if (uplink) begin
        uplink_valid   = 1'b1;
        uplink_channel = 5'($clog2(mask));
        uplink_data    = frame[i];
        uplink_last    = i == frame.size() - 1;
      end else begin
        bus_valid = 1'b1;
        bus_mask  = mask;
        bus_data  = frame[i];
        bus_last  = i == frame.size() - 1;
      end
      waited = 0;
      forever begin
        #1 ready_sample = uplink ? uplink_ready : bus_ready;
        @(posedge core_clk);
        if (ready_sample || waited == 2000) break;
        waited++;
        @(negedge core_clk);
      end
      if (waited > longest_wait) longest_wait = waited;
      @(negedge core_clk);
    end
    if (uplink) uplink_valid = 1'b0;
    else        bus_valid    = 1'b0;
  endtask

  // Random payload of a length
  function automatic words_t random_payload(input int length);
    words_t payload;
    for (int w = 0; w < (length + 7) / 8; w++) payload.push_back({$urandom, $urandom});
    return payload;
  endfunction

  function automatic int random_length();
    int lengths [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};
    return lengths[$urandom_range(15)];
  endfunction

  // Wait until every expected frame has been received, or time out
  task automatic wait_received(input int cycles);
    for (int t = 0; t < cycles; t++) begin
      logic done;
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++) if (received[c].size() < expected[c].size()) done = 1'b0;
      if (done) return;
      @(posedge core_clk);
    end
  endtask

  // Compare the received frames of every channel with the expected ones, in order. The time stamp is checked
  // for its order only. With lossy set, a frame may be missing but never repeated, reordered or changed.
  task automatic compare_frames(input check_e check, input logic lossy);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [63:0] last_stamp;
      int          next;
      last_stamp = '0;
      next       = 0;
      foreach (received[c][f]) begin
        words_t got;
        int     match;
        got   = received[c][f];
        match = -1;
        for (int e = next; e < expected[c].size() && (lossy || e == next); e++) begin
          words_t want;
          logic   same;
          want = expected[c][e];
          if (bad_mode == 1 && check == CHECK_ORDER && c == 3 && e == 2) want[0] ^= 64'd1;
          same = got.size() == want.size();
          for (int w = 0; w < got.size() && same; w++) if (w != 1 && got[w] !== want[w]) same = 1'b0;
          if (same) begin
            match = e;
            break;
          end
        end
        compares[check]++;
        if (match < 0) begin
          errors[check]++;
          if (errors[check] <= 5) begin
            $display("ERROR %s: channel %0d frame %0d (header 0x%0h, %0d words) matches no expected frame",
                     CHECK_NAMES[check], c, f, got[0], got.size());
          end
        end else begin
          next = match + 1;
          compares[check]++;
          if (got[1] < last_stamp) begin
            errors[check]++;
            $display("ERROR %s: channel %0d time stamp went back", CHECK_NAMES[check], c);
          end
          last_stamp = got[1];
        end
      end
      if (!lossy) begin
        expect_equal(check, 64'(received[c].size()), 64'(expected[c].size()), $sformatf("frames of channel %0d", c));
      end
      expected[c] = {};
      received[c] = {};
    end
  endtask

  // Set loopback and RUN on every channel
  task automatic start_channels(input logic [CHANNELS-1:0] channels);
    logic error;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        write_register(c, MODE, 32'h4, error);
        write_register(c, CONTROL, 32'h1, error);
      end
    end
  endtask

  task automatic stop_channels(input logic [CHANNELS-1:0] channels);
    logic error;
    for (int c = 0; c < CHANNELS; c++) if (channels[c]) write_register(c, CONTROL, 32'h0, error);
  endtask

  // Build frames of the given lengths, each header word followed by its payload
  function automatic void build_frames(input int lengths [$], input logic [28:0] first_id, output words_t frames [$]);
    frames = {};
    foreach (lengths[f]) begin
      words_t frame;
      frame = random_payload(lengths[f]);
      frame.push_front(tx_header(lengths[f], first_id + 29'(f), 1'b0));
      frames.push_back(frame);
    end
  endfunction

  // Expect a built frame to come back on one channel
  task automatic expect_frame(input int channel, input words_t frame);
    words_t payload;
    payload = frame;
    void'(payload.pop_front());
    expect_loop(CHANNELS'(1) << channel, frame[0], payload);
  endtask

  // Offer frames back to back on one writer, each to its own channel, and note the core cycle in which the first
  // word of each frame is taken
  task automatic stream_frames(input logic uplink, input int channels [$], input words_t frames [$],
                               output longint taken [$]);
    logic   ready_sample;
    longint cycle;
    taken = {};
    @(negedge core_clk);
    foreach (frames[f]) begin
      for (int i = 0; i < frames[f].size(); i++) begin
        if (uplink) begin
          uplink_valid   = 1'b1;
          uplink_channel = 5'(channels[f]);
          uplink_data    = frames[f][i];
          uplink_last    = i == frames[f].size() - 1;
        end else begin
          bus_valid = 1'b1;
          bus_mask  = CHANNELS'(1) << channels[f];
          bus_data  = frames[f][i];
          bus_last  = i == frames[f].size() - 1;
        end
        forever begin
          #1 ready_sample = uplink ? uplink_ready : bus_ready;
          cycle = longint'(time_base);
          @(posedge core_clk);
          if (ready_sample) break;
          @(negedge core_clk);
        end
        if (i == 0) taken.push_back(cycle);
        @(negedge core_clk);
      end
    end
    if (uplink) uplink_valid = 1'b0;
    else        bus_valid    = 1'b0;
  endtask

  // Compare the cycles between successive first words with the frame lengths. A frame of w words takes w cycles,
  // and w + 1 when the next frame goes to the same channel and share, because its first word waits for the commit.
  task automatic check_spacing(input string stream, input int channels [$], input words_t frames [$],
                               input longint taken [$]);
    string seen;
    string wanted;
    seen   = "";
    wanted = "";
    expect_equal(CHECK_SPACING, 64'(taken.size()), 64'(frames.size()), {stream, " first words taken"});
    for (int f = 0; f + 1 < taken.size() && f + 1 < frames.size(); f++) begin
      longint cycles;
      cycles = longint'(frames[f].size()) + (channels[f + 1] == channels[f] ? 1 : 0);
      seen   = {seen, $sformatf(" %0d", taken[f + 1] - taken[f])};
      wanted = {wanted, $sformatf(" %0d", cycles)};
      expect_equal(CHECK_SPACING, 64'(taken[f + 1] - taken[f]), 64'(cycles),
                   $sformatf("%s, cycles from frame %0d to the next", stream, f));
    end
    $display("tb_can_fifo: %s, cycles between first words%s", stream, seen);
    $display("tb_can_fifo: %s, expected                   %s", stream, wanted);
  endtask

  // Fill one share of a halted channel with back-to-back frames that add up to the share exactly, followed at once
  // by one frame that cannot fit, then send the stored frames
  task automatic fill_share(input check_e check, input logic uplink, input int channel, input int lengths [$],
                            input int extra_length, output int channels [$], output words_t frames [$],
                            output longint taken [$]);
    string       writer;
    logic [7:0]  own_dropped;
    logic [7:0]  other_dropped;
    logic [31:0] own_before;
    logic [31:0] other_before;
    logic [31:0] value;
    logic [31:0] level;
    logic        room;
    logic        error;
    int          share_words;
    int          extra [$];
    words_t      extra_frame [$];

    writer        = uplink ? "uplink" : "bus";
    own_dropped   = uplink ? UPLINK_DROPPED : BUS_DROPPED;
    other_dropped = uplink ? BUS_DROPPED : UPLINK_DROPPED;

    // Build the burst and size the share to it
    build_frames(lengths, uplink ? 29'h410 : 29'h430, frames);
    share_words = 0;
    foreach (frames[f]) share_words += frames[f].size();
    extra.push_back(extra_length);
    build_frames(extra, 29'h42F, extra_frame);
    frames.push_back(extra_frame[0]);
    channels = {};
    foreach (frames[f]) channels.push_back(channel);
    $display("tb_can_fifo: %0d %s frames of %0d words in all into a share of %0d bytes, then one of %0d words",
             lengths.size(), writer, share_words, 8 * share_words, extra_frame[0].size());

    stop_channels(CHANNELS'(1) << channel);
    wait_halted(channel);
    value = uplink ? {16'd2368, 16'(8 * share_words)} : {16'(8 * share_words), 16'd1728};
    write_expect(check, channel, SHARES, value, 1'b0, "SHARES sized to the burst");
    read_register(channel, TX_LEVEL, value);
    expect_equal(check, value, 32'h0, "TX_LEVEL before the burst");
    read_register(channel, own_dropped, own_before);
    read_register(channel, other_dropped, other_before);
    repeat (20) @(posedge core_clk);

    // Offer the burst and the extra frame without a gap
    stream_frames(uplink, channels, frames, taken);
    repeat (20) @(posedge core_clk);

    // Check the level, the room flag and the drop count
    level = uplink ? {16'd0, 16'(8 * share_words)} : {16'(8 * share_words), 16'd0};
    read_register(channel, TX_LEVEL, value);
    expect_equal(check, value, level, "TX_LEVEL after the burst");
    room = uplink ? uplink_room[channel] : bus_room[channel];
    expect_equal(check, 64'(room), 64'd0, "room flag of the full share");
    read_register(channel, own_dropped, value);
    expect_equal(check, value - own_before, 32'd1, "drops counted for this writer");
    read_register(channel, other_dropped, value);
    expect_equal(check, value - other_before, 32'd0, "drops counted for the other writer");

    // Send the stored frames, and expect the burst without the extra frame
    for (int f = 0; f < lengths.size(); f++) expect_frame(channel, frames[f]);
    write_register(channel, CONTROL, 32'h1, error);
    wait_received(150000);
    repeat (300) @(posedge core_clk);
    read_register(channel, TX_LEVEL, value);
    expect_equal(check, value, 32'h0, "TX_LEVEL after sending");
    compare_frames(check, 1'b0);

    // Restore the reset shares
    stop_channels(CHANNELS'(1) << channel);
    wait_halted(channel);
    write_expect(check, channel, SHARES, {16'd2368, 16'd1728}, 1'b0, "SHARES restored");
    write_register(channel, CONTROL, 32'h1, error);
  endtask

  // Offer frames back to back on one writer to two halted channels in the given order, then send them
  task automatic mixed_stream(input logic uplink, input int lengths [$], input int channels [$],
                              output words_t frames [$], output longint taken [$]);
    logic [CHANNELS-1:0] both;
    logic                error;
    both = '0;
    foreach (channels[f]) both[channels[f]] = 1'b1;
    build_frames(lengths, uplink ? 29'h450 : 29'h470, frames);
    stop_channels(both);
    for (int c = 0; c < CHANNELS; c++) if (both[c]) wait_halted(c);
    repeat (20) @(posedge core_clk);
    stream_frames(uplink, channels, frames, taken);
    foreach (frames[f]) expect_frame(channels[f], frames[f]);
    for (int c = 0; c < CHANNELS; c++) if (both[c]) write_register(c, CONTROL, 32'h1, error);
    wait_received(150000);
    repeat (300) @(posedge core_clk);
    compare_frames(CHECK_SPACING, 1'b0);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Checks of the time base and the ports
  //--------------------------------------------------------------------------------------------------------------

  // The stamp must lag the core time base by less than 100 ns (5 counts)
  logic check_time = 1'b0;
  logic stop_sending = 1'b0;

  always @(posedge proto_clk) begin
    if (check_time && proto_rst_n && core_rst_n) begin
      longint lag;
      lag = longint'(time_base) - longint'(dut.proto_time);
      compares[CHECK_TIME]++;
      if (lag < 0 || lag >= 5) begin
        errors[CHECK_TIME]++;
        if (errors[CHECK_TIME] <= 5) $display("ERROR time_base_lag: proto_time lags by %0d counts", lag);
      end
    end
  end

  // Watch the receive ports while the bank is flushed. Only the held frame may be offered, up to its last word.
  logic flush_watch = 1'b0;
  logic held_ended  = 1'b0;
  int   held_channel = 0;

  always @(posedge core_clk) begin
    if (flush_watch) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (c == held_channel) compares[CHECK_HELD_FRAME]++;
        if (rx_valid[c] && (c != held_channel || held_ended)) begin
          errors[CHECK_HELD_FRAME]++;
          if (errors[CHECK_HELD_FRAME] <= 5) begin
            $display("ERROR flush_during_delivery: channel %0d offers word 0x%0h while the bank is flushed", c,
                     rx_data[c]);
          end
        end
        if (c == held_channel && rx_valid[c] && rx_ready[c] && rx_last[c]) held_ended = 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Test sequence
  //--------------------------------------------------------------------------------------------------------------

  initial begin
    logic [31:0]         value;
    logic                error;
    logic [CHANNELS-1:0] sent;
    logic                uplink_sent;
    int                  accepted;

    if (!$value$plusargs("bad=%d", bad_mode)) bad_mode = 0;
    for (int c = 0; c < CHANNELS; c++) rx_ready[c] = 1'b0;

    // Release both resets
    #95 core_rst_n = 1'b1;
    #30 proto_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);

    // Reset values
    $display("tb_can_fifo: reset values");
    running = CHECK_RESET;
    for (int c = 0; c < CHANNELS; c += 5) begin
      read_register(c, CONTROL, value);     expect_equal(CHECK_RESET, value, 32'h0, "CONTROL");
      read_register(c, MODE, value);        expect_equal(CHECK_RESET, value, 32'h0, "MODE");
      read_register(c, NOMINAL, value);     expect_equal(CHECK_RESET, value, 32'h1313_3A00, "NOMINAL_TIMING");
      read_register(c, DATA_TIMING, value); expect_equal(CHECK_RESET, value, 32'h0303_0A00, "DATA_TIMING");
      read_register(c, TDC, value);         expect_equal(CHECK_RESET, value, 32'h0000_008C, "TDC");
      read_register(c, SHARES, value);      expect_equal(CHECK_RESET, value, {16'd2368, 16'd1728}, "SHARES");
      read_register(c, STATUS, value);      expect_equal(CHECK_RESET, value[31], 1'b1, "STATUS halted");
      read_register(c, TX_LEVEL, value);    expect_equal(CHECK_RESET, value, 32'h0, "TX_LEVEL");
      for (int k = 0; k < 8; k++) begin
        read_register(c, RX_FRAMES + 8'(4 * k), value);
        expect_equal(CHECK_RESET, value, 32'h0, "counter");
      end
    end
    expect_equal(CHECK_RESET, 64'(bus_room), 64'hFFFF, "bus_room");
    expect_equal(CHECK_RESET, 64'(uplink_room), 64'hFFFF, "uplink_room");
    expect_equal(CHECK_RESET, 64'(can_stb), 64'hFFFF, "can_stb");

    // Frames through both crossings in order, with aborted frames among them
    $display("tb_can_fifo: frame order");
    running = CHECK_ORDER;
    check_time = 1'b1;
    start_channels('1);
    repeat (40) @(posedge core_clk);
    expect_equal(CHECK_ORDER, 64'(can_stb), 64'h0, "can_stb while running");
    begin
      int frames_sent [CHANNELS];
      int aborted_sent [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        frames_sent[c]  = 0;
        aborted_sent[c] = 0;
      end
      for (int n = 0; n < 250; n++) begin
        logic [CHANNELS-1:0] mask;
        logic [28:0]         id;
        logic                abort;
        int                  length;
        mask   = CHANNELS'($urandom) & CHANNELS'($urandom);
        if (mask == '0) mask = CHANNELS'(1) << $urandom_range(CHANNELS - 1);
        length = random_length();
        abort  = $urandom_range(9) == 0;
        id     = abort ? 29'h7FF : 29'($urandom_range(29'h7FE));
        send_bus(mask, tx_header(length, id, 1'b0), random_payload(length), !abort, sent);
        for (int c = 0; c < CHANNELS; c++) begin
          if (sent[c]) begin
            if (abort) aborted_sent[c]++;
            else       frames_sent[c]++;
          end
        end
        if ($urandom_range(3) == 0) repeat ($urandom_range(30)) @(posedge core_clk);
      end
      wait_received(150000);
      repeat (200) @(posedge core_clk);
      compare_frames(CHECK_ORDER, 1'b0);

      // Counters and the status copy
      $display("tb_can_fifo: counters and status");
      running = CHECK_COUNTERS;
      for (int c = 0; c < CHANNELS; c++) begin
        read_register(c, RX_FRAMES, value);
        expect_equal(CHECK_COUNTERS, value, 32'(frames_sent[c]), $sformatf("RX_FRAMES of %0d", c));
        read_register(c, TX_FRAMES, value);
        expect_equal(CHECK_COUNTERS, value, 32'(frames_sent[c] + aborted_sent[c]), $sformatf("TX_FRAMES of %0d", c));
        read_register(c, STATUS, value);
        expect_equal(CHECK_STATUS, value[16:8], 9'(c % 8), $sformatf("STATUS tec of %0d", c));
        expect_equal(CHECK_STATUS, value[7:0], 8'(frames_sent[c]), $sformatf("STATUS rec of %0d", c));
        expect_equal(CHECK_STATUS, value[31], 1'b0, $sformatf("STATUS halted of %0d", c));
        compares[CHECK_ABORT]++;
        if (aborted_sent[c] == 0 && c < 4) $display("tb_can_fifo: note, no aborted frame on channel %0d", c);
      end
      // Aborted frames were sent and counted as transmitted but never received
      begin
        int total_aborted;
        total_aborted = 0;
        for (int c = 0; c < CHANNELS; c++) total_aborted += aborted_sent[c];
        expect_equal(CHECK_ABORT, 64'(total_aborted > 10), 64'd1, "aborted frames sent");
      end
    end
    check_time = 1'b0;

    // Bus share room on a halted channel: 720 bytes take ten 72-byte frames, the last one reaching the share
    $display("tb_can_fifo: bus share room");
    running = CHECK_SHARES;
    stop_channels(CHANNELS'(1) << 3);
    wait_halted(3);
    write_expect(CHECK_SHARES, 3, SHARES, {16'd720, 16'd1728}, 1'b0, "SHARES 720 bus");
    repeat (20) @(posedge core_clk);
    accepted = 0;
    for (int n = 0; n < 14; n++) begin
      send_bus(CHANNELS'(1) << 3, tx_header(64, 29'(n), 1'b0), random_payload(64), 1'b1, sent);
      if (sent[3]) accepted++;
      repeat (4) @(posedge core_clk);
    end
    expect_equal(CHECK_SHARES, 64'(accepted), 64'd10, "frames accepted into 720 bytes");
    expect_equal(CHECK_SHARES, 64'(bus_room[3]), 64'd0, "bus_room when full");
    read_register(3, TX_LEVEL, value);
    expect_equal(CHECK_SHARES, value, {16'd720, 16'd0}, "TX_LEVEL when full");
    write_register(3, CONTROL, 32'h1, error);
    wait_received(150000);
    repeat (100) @(posedge core_clk);
    read_register(3, TX_LEVEL, value);
    expect_equal(CHECK_SHARES, value, 32'h0, "TX_LEVEL after sending");
    expect_equal(CHECK_SHARES, 64'(bus_room[3]), 64'd1, "bus_room after sending");
    compare_frames(CHECK_SHARES, 1'b0);

    // Uplink share beside bus frames on the same channels
    $display("tb_can_fifo: uplink share room");
    running = CHECK_UPLINK;
    stop_channels(CHANNELS'(1) << 9);
    wait_halted(9);
    write_expect(CHECK_UPLINK, 9, SHARES, {16'd2368, 16'd144}, 1'b0, "SHARES 144 uplink");
    repeat (20) @(posedge core_clk);
    accepted = 0;
    for (int n = 0; n < 4; n++) begin
      fork
        send_uplink(9, tx_header(64, 29'h100 + 29'(n), 1'b1), random_payload(64), 1'b1, uplink_sent);
        send_bus(CHANNELS'(1) << 9 | CHANNELS'(1) << 10, tx_header(8, 29'h200 + 29'(n), 1'b0), random_payload(8),
                 1'b1, sent);
      join
      if (uplink_sent) accepted++;
    end
    expect_equal(CHECK_UPLINK, 64'(accepted), 64'd2, "uplink frames accepted into 144 bytes");
    read_register(9, TX_LEVEL, value);
    expect_equal(CHECK_UPLINK, value, {16'd64, 16'd144}, "TX_LEVEL with both shares");
    write_register(9, CONTROL, 32'h1, error);
    wait_received(150000);
    repeat (100) @(posedge core_clk);
    read_register(9, TX_LEVEL, value);
    expect_equal(CHECK_UPLINK, value, 32'h0, "TX_LEVEL after sending");
    // The two writers' frames on channel 9 may interleave by frame, so compare each writer's frames in order
    begin
      words_t from_uplink [$];
      words_t from_bus [$];
      words_t got_uplink [$];
      words_t got_bus [$];
      foreach (expected[9][e]) if (expected[9][e][0][29]) from_uplink.push_back(expected[9][e]);
                               else from_bus.push_back(expected[9][e]);
      foreach (received[9][f]) if (received[9][f][0][29]) got_uplink.push_back(received[9][f]);
                               else got_bus.push_back(received[9][f]);
      expected[9] = from_bus;
      received[9] = got_bus;
      compare_frames(CHECK_UPLINK, 1'b0);
      expected[9] = from_uplink;
      received[9] = got_uplink;
      compare_frames(CHECK_UPLINK, 1'b0);
    end

    // Receive room: with the reader stopped, twelve 10-word frames fill 120 of the 128 words. The two words of
    // the head frame that wait outside the RAM for the router make room for a thirteenth, and the rest are dropped.
    $display("tb_can_fifo: receive room");
    running = CHECK_RX_ROOM;
    reader_blocked[5] = 1'b1;
    for (int n = 0; n < 15; n++) begin
      send_bus(CHANNELS'(1) << 5, tx_header(64, 29'h300 + 29'(n), 1'b0), random_payload(64), n < 13, sent);
      repeat (150) @(posedge core_clk);
    end
    read_register(5, RX_DROPPED, value);
    expect_equal(CHECK_RX_ROOM, value, 32'd2, "RX_DROPPED");
    reader_blocked[5] = 1'b0;
    wait_received(150000);
    repeat (100) @(posedge core_clk);
    compare_frames(CHECK_RX_ROOM, 1'b0);

    // RUN-write refusal, with the accesses back to back and at several phases of the proto clock
    $display("tb_can_fifo: RUN write refusal");
    running = CHECK_RUN_REFUSAL;
    for (int phase = 0; phase < 6; phase++) begin
      stop_channels(CHANNELS'(1) << 2);
      wait_halted(2);
      repeat (phase) @(posedge proto_clk);
      write_expect(CHECK_RUN_REFUSAL, 2, CONTROL, 32'h1, 1'b0, "RUN set");
      write_expect(CHECK_RUN_REFUSAL, 2, TDC, 32'h85, 1'b1, "TDC right after RUN set");
      write_expect(CHECK_RUN_REFUSAL, 2, CONTROL, 32'h0, 1'b0, "RUN cleared");
      write_expect(CHECK_RUN_REFUSAL, 2, TDC, 32'h86, 1'b1, "TDC right after RUN cleared");
      wait_halted(2);
      write_expect(CHECK_RUN_REFUSAL, 2, TDC, 32'h87, 1'b0, "TDC once halted");
      read_register(2, TDC, value);
      expect_equal(CHECK_RUN_REFUSAL, value, 32'h87, "TDC value");
      // Short RUN pulse followed at once by a configuration write
      write_expect(CHECK_RUN_REFUSAL, 2, CONTROL, 32'h1, 1'b0, "RUN pulse set");
      write_expect(CHECK_RUN_REFUSAL, 2, CONTROL, 32'h0, 1'b0, "RUN pulse cleared");
      write_expect(CHECK_RUN_REFUSAL, 2, MODE, 32'h4, 1'b1, "MODE right after a RUN pulse");
      wait_halted(2);
    end
    write_expect(CHECK_RUN_REFUSAL, 2, TDC, 32'h8C, 1'b0, "TDC restored");
    write_expect(CHECK_RUN_REFUSAL, 2, MODE, 32'h4, 1'b0, "MODE restored");

    // Data timing refusal: prescaler x (1 + tseg1 + tseg2 - SJW) under 10 cycles
    $display("tb_can_fifo: data timing refusal");
    running = CHECK_DATA_TIMING;
    begin
      // prescaler, tseg1, tseg2, sjw as values, not fields
      int cases [10][4] = '{
        '{1, 5, 3, 1}, '{1, 6, 3, 1}, '{2, 3, 2, 1}, '{2, 2, 2, 1}, '{3, 2, 2, 1},
        '{5, 1, 1, 1}, '{10, 1, 1, 1}, '{1, 1, 1, 16}, '{32, 1, 1, 4}, '{1, 32, 16, 16}};
      write_expect(CHECK_DATA_TIMING, 12, DATA_TIMING, 32'h0303_0A00, 1'b1, "DATA_TIMING while running");
      stop_channels(CHANNELS'(1) << 12);
      wait_halted(12);
      foreach (cases[i]) begin
        int   bit_less_jump;
        logic refuse;
        bit_less_jump = cases[i][0] * (1 + cases[i][1] + cases[i][2] - cases[i][3]);
        refuse        = bit_less_jump < 10;
        write_expect(CHECK_DATA_TIMING, 12, DATA_TIMING,
                     {4'd0, 4'(cases[i][3] - 1), 4'd0, 4'(cases[i][2] - 1), 3'd0, 5'(cases[i][1] - 1), 3'd0,
                      5'(cases[i][0] - 1)}, refuse, $sformatf("DATA_TIMING case %0d", i));
        read_register(12, DATA_TIMING, value);
        if (!refuse) begin
          expect_equal(CHECK_DATA_TIMING, value, {4'd0, 4'(cases[i][3] - 1), 4'd0, 4'(cases[i][2] - 1), 3'd0,
                       5'(cases[i][1] - 1), 3'd0, 5'(cases[i][0] - 1)}, "DATA_TIMING kept");
        end
      end
      write_expect(CHECK_DATA_TIMING, 12, DATA_TIMING, 32'h0303_0A00, 1'b0, "DATA_TIMING restored");
    end

    // Shares refusal above 4096 bytes in all
    $display("tb_can_fifo: shares refusal");
    running = CHECK_SHARES_REFUSAL;
    write_expect(CHECK_SHARES_REFUSAL, 12, SHARES, {16'd2369, 16'd1728}, 1'b1, "SHARES 4097");
    write_expect(CHECK_SHARES_REFUSAL, 12, SHARES, {16'd2048, 16'd2048}, 1'b0, "SHARES 4096");
    read_register(12, SHARES, value);
    expect_equal(CHECK_SHARES_REFUSAL, value, {16'd2048, 16'd2048}, "SHARES kept");
    write_expect(CHECK_SHARES_REFUSAL, 12, SHARES, {16'd2368, 16'd1728}, 1'b0, "SHARES restored");
    write_register(12, CONTROL, 32'h1, error);
    start_channels(CHANNELS'(1) << 2 | CHANNELS'(1) << 3 | CHANNELS'(1) << 9);
    repeat (50) @(posedge core_clk);

    // Proto reset alone in mid-traffic, then a bus write and a register read in the first cycle after it
    $display("tb_can_fifo: proto reset flush");
    running = CHECK_PROTO_RESET;
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          for (int n = 0; n < 60; n++) begin
            int length;
            length = random_length();
            send_bus(CHANNELS'($urandom) | 16'h0101, tx_header(length, 29'($urandom_range(29'h7FE)), 1'b0),
                     random_payload(length), 1'b1, sent);
          end
        end
        begin
          repeat (200 + 97 * round) @(posedge core_clk);
          #3 proto_rst_n = 1'b0;
          repeat (5 + round) @(posedge proto_clk);
          proto_rst_n = 1'b1;
          @(negedge core_clk);
          read_register(0, CONTROL, value);
          expect_equal(CHECK_PROTO_RESET, value, 32'h1, "RUN kept across a proto reset");
        end
      join
      wait_received(150000);
      repeat (300) @(posedge core_clk);
      compare_frames(CHECK_PROTO_RESET, 1'b1);

      // Every frame sent after the reset must arrive
      for (int n = 0; n < 20; n++) begin
        int length;
        length = random_length();
        send_bus(CHANNELS'($urandom) | 16'h0101, tx_header(length, 29'($urandom_range(29'h7FE)), 1'b0),
                 random_payload(length), 1'b1, sent);
      end
      wait_received(150000);
      repeat (300) @(posedge core_clk);
      compare_frames(CHECK_PROTO_RESET, 1'b0);
    end

    // A proto reset without traffic, with a bus write in the first core cycle after its release
    repeat (100) @(posedge core_clk);
    #3 proto_rst_n = 1'b0;
    repeat (4) @(posedge proto_clk);
    @(posedge core_clk);
    #2 proto_rst_n = 1'b1;
    @(negedge core_clk);
    force_bus(16'h0011, tx_header(8, 29'h5A5, 1'b0));
    expect_loop(16'h0011, tx_header(8, 29'h5A5, 1'b0), '{64'h5A5A_5A5A_5A5A_5A5A});
    read_register(4, CONTROL, value);
    expect_equal(CHECK_PROTO_RESET, value, 32'h1, "RUN read in the first cycles after a proto reset");
    repeat (50) @(posedge core_clk);
    for (int n = 0; n < 10; n++) begin
      send_bus(16'h0011, tx_header(8, 29'(n), 1'b0), random_payload(8), 1'b1, sent);
    end
    wait_received(150000);
    repeat (300) @(posedge core_clk);
    compare_frames(CHECK_PROTO_RESET, 1'b0);

    // Writers during a held proto reset: frames offered without room wait, every port shows no room
    $display("tb_can_fifo: writer refusal");
    running = CHECK_WRITER_REFUSAL;
    #3 proto_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    begin
      words_t bus_frame;
      words_t uplink_frame;
      int     bus_wait;
      int     uplink_wait;
      int     released_at;
      bus_frame    = '{tx_header(16, 29'h3C1, 1'b0), 64'h0102_0304_0506_0708, 64'h1112_1314_1516_1718};
      uplink_frame = '{tx_header(12, 29'h3C2, 1'b0), 64'h2122_2324_2526_2728, 64'h0000_0000_3132_3334};
      @(negedge core_clk);
      fork
        offer_frame(1'b0, 16'h2020, bus_frame, bus_wait);
        offer_frame(1'b1, 16'h0080, uplink_frame, uplink_wait);
        begin
          for (int t = 0; t < 300; t++) begin
            @(negedge core_clk);
            #2;
            expect_equal(CHECK_WRITER_REFUSAL, 64'(bus_ready), 64'd0, "bus_ready during a proto reset");
            expect_equal(CHECK_WRITER_REFUSAL, 64'(uplink_ready), 64'd0, "uplink_ready during a proto reset");
            expect_equal(CHECK_WRITER_REFUSAL, 64'(bus_room), 64'd0, "bus_room during a proto reset");
            expect_equal(CHECK_WRITER_REFUSAL, 64'(uplink_room), 64'd0, "uplink_room during a proto reset");
          end
          proto_rst_n = 1'b1;
          released_at = $time;
        end
      join
      $display("tb_can_fifo: frames offered during the reset taken %0d ns after its end", $time - released_at);
      expect_equal(CHECK_WRITER_REFUSAL, 64'(bus_wait > 300 && bus_wait < 2000), 64'd1, "bus frame waited");
      expect_equal(CHECK_WRITER_REFUSAL, 64'(uplink_wait > 300 && uplink_wait < 2000), 64'd1, "uplink frame waited");
      expect_loop(16'h2020, bus_frame[0], bus_frame[1:2]);
      expect_loop(16'h0080, uplink_frame[0], uplink_frame[1:2]);
      wait_received(150000);
      repeat (300) @(posedge core_clk);
      compare_frames(CHECK_WRITER_REFUSAL, 1'b0);

      // A frame whose first word is offered in the cycle after the room was shown has started, as the router
      // offers it. A flush that begins before the word is taken drops the frame, no word waits for the reopen,
      // and the next frame arrives whole.
      $display("tb_can_fifo: started frame dropped by a flush");
      running = CHECK_STARTED_DROP;
      for (int round = 0; round < 2; round++) begin
        @(negedge core_clk);
        expect_equal(CHECK_STARTED_DROP, 64'(bus_room[6:5]), 64'd3, "bus room shown before the flush");
        expect_equal(CHECK_STARTED_DROP, 64'(uplink_room[7]), 64'd1, "uplink room shown before the flush");
        @(negedge core_clk);
        fork
          offer_frame(1'b0, 16'h0060, bus_frame, bus_wait);
          offer_frame(1'b1, 16'h0080, uplink_frame, uplink_wait);
          begin
            // Flush in the first cycle of the offer, or after the bus writer's first word
            if (round == 1) repeat (2) @(posedge core_clk);
            #3 proto_rst_n = 1'b0;
          end
        join
        expect_equal(CHECK_STARTED_DROP, 64'(proto_rst_n), 64'd0, "reset still held when the frames ended");
        expect_equal(CHECK_STARTED_DROP, 64'(bus_wait <= 2), 64'd1, "a bus word waited at most 2 cycles");
        expect_equal(CHECK_STARTED_DROP, 64'(uplink_wait <= 2), 64'd1, "an uplink word waited at most 2 cycles");
        if (bus_wait > 2 || uplink_wait > 2) begin
          $display("ERROR started_frame_drop: round %0d, words waited %0d (bus) and %0d (uplink) cycles", round,
                   bus_wait, uplink_wait);
        end
        repeat (50) @(posedge core_clk);
        proto_rst_n = 1'b1;
        repeat (100) @(posedge core_clk);
        send_bus(16'h0060, tx_header(8, 29'h3C3, 1'b0), '{64'h4142_4344_4546_4748}, 1'b1, sent);
        send_uplink(7, tx_header(8, 29'h3C4, 1'b0), '{64'h5152_5354_5556_5758}, 1'b1, uplink_sent);
        expect_equal(CHECK_STARTED_DROP, 64'({sent[6:5], uplink_sent}), 64'd7, "frames sent after the flush");
        wait_received(150000);
        repeat (300) @(posedge core_clk);
        compare_frames(CHECK_STARTED_DROP, 1'b0);
      end
    end

    // Core reset alone in mid-traffic: every register returns to its reset value and no old frame comes back
    $display("tb_can_fifo: core reset flush");
    running = CHECK_CORE_RESET;
    stop_sending = 1'b0;
    fork
      begin
        for (int n = 0; n < 40 && !stop_sending; n++) begin
          int length;
          length = random_length();
          send_bus(CHANNELS'($urandom) | 16'h8001, tx_header(length, 29'($urandom_range(29'h7FE)), 1'b0),
                   random_payload(length), 1'b0, sent);
        end
      end
      begin
        repeat (250) @(posedge core_clk);
        #3 core_rst_n = 1'b0;
        stop_sending = 1'b1;
        repeat (3) @(posedge core_clk);
        for (int c = 0; c < CHANNELS; c++) received[c] = {};
        wait (!bus_valid);
        #3 core_rst_n = 1'b1;
        // A bus write and a register access in the first cycle after the reset
        @(negedge core_clk);
        fork
          force_bus(16'h0011, tx_header(8, 29'h5A5, 1'b0));
          begin
            read_register(4, SHARES, value);
            expect_equal(CHECK_CORE_RESET, value, {16'd2368, 16'd1728}, "SHARES after a core reset");
          end
        join
        read_register(4, CONTROL, value);
        expect_equal(CHECK_CORE_RESET, value, 32'h0, "RUN after a core reset");
      end
    join
    repeat (300) @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_equal(CHECK_CORE_RESET, 64'(received[c].size()), 64'd0, $sformatf("old frames on channel %0d", c));
      expected[c] = {};
      received[c] = {};
    end
    expect_loop(16'h0011, tx_header(8, 29'h5A5, 1'b0), '{64'h5A5A_5A5A_5A5A_5A5A});
    start_channels('1);
    repeat (40) @(posedge core_clk);
    for (int n = 0; n < 40; n++) begin
      int length;
      length = random_length();
      send_bus(CHANNELS'($urandom) | 16'h8001, tx_header(length, 29'($urandom_range(29'h7FE)), 1'b0),
               random_payload(length), 1'b1, sent);
    end
    wait_received(150000);
    repeat (300) @(posedge core_clk);
    compare_frames(CHECK_CORE_RESET, 1'b0);

    // Back-to-back frames into one share: a burst that adds up to the share is stored whole and the frame after it
    // is dropped, although each first word follows the commit of the frame before in the same share
    begin
      int     lengths [$];
      int     order [$];
      int     channels [$];
      words_t frames [$];
      longint taken [$];

      $display("tb_can_fifo: uplink frames back to back into one share");
      running = CHECK_UPLINK_BURST;
      lengths = '{0, 64, 0, 0, 12, 64, 5, 0, 32, 64};
      fill_share(CHECK_UPLINK_BURST, 1'b1, 11, lengths, 8, channels, frames, taken);
      check_spacing("uplink burst to channel 11", channels, frames, taken);

      $display("tb_can_fifo: bus frames back to back into one share");
      running = CHECK_BUS_BURST;
      lengths = '{64, 0, 20, 0, 64, 48, 0, 8, 64};
      fill_share(CHECK_BUS_BURST, 1'b0, 4, lengths, 64, channels, frames, taken);
      check_spacing("bus burst to channel 4", channels, frames, taken);

      // Alternate two channels of one group with runs on one channel between
      $display("tb_can_fifo: first word spacing on two channels");
      running = CHECK_SPACING;
      lengths = '{0, 64, 8, 0, 32, 12, 0, 48, 0, 0, 20, 64, 1};
      order   = '{12, 13, 12, 12, 13, 13, 12, 13, 13, 12, 12, 13, 12};
      mixed_stream(1'b1, lengths, order, frames, taken);
      check_spacing("uplink to channels 12 and 13", order, frames, taken);
      lengths = '{64, 0, 0, 16, 8, 0, 64, 24, 0, 48, 0, 64};
      order   = '{6, 7, 6, 6, 7, 7, 6, 7, 7, 7, 6, 6};
      mixed_stream(1'b0, lengths, order, frames, taken);
      check_spacing("bus to channels 6 and 7", order, frames, taken);
    end

    // A proto reset while the reader has taken part of a 10-word frame. The frame must be finished unchanged from
    // the RAM although the reader stalls long after the reset, with writers offering frames all the while, and no
    // other frame may be offered until the bank reopens.
    $display("tb_can_fifo: flush during delivery");
    running = CHECK_HELD_FRAME;
    begin
      localparam int HELD  = 10;
      localparam int OTHER = 11;
      logic [CHANNELS-1:0] pair;
      logic [31:0]         frames_before [2];
      int                  taken_before;
      int                  taken_during;
      int                  waited;

      pair          = CHANNELS'(1) << HELD | CHANNELS'(1) << OTHER;
      held_channel  = HELD;
      ready_percent = 100;

      // Start both halves from empty, so the held frame lies at the start of its FIFO where new frames would land
      #3 proto_rst_n = 1'b0;
      repeat (8) @(posedge proto_clk);
      proto_rst_n = 1'b1;
      waited = 0;
      while ((bus_room & pair) != pair && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      expect_equal(CHECK_HELD_FRAME, 64'(bus_room & pair), 64'(pair), "room after the first proto reset");
      read_register(HELD, RX_FRAMES, frames_before[0]);
      read_register(OTHER, RX_FRAMES, frames_before[1]);

      // Commit the held frame with its reader stopped, then two frames behind it that the flush must remove
      reader_blocked[HELD] = 1'b1;
      send_bus(CHANNELS'(1) << HELD, tx_header(64, 29'h4A0, 1'b0), random_payload(64), 1'b1, sent);
      repeat (300) @(posedge core_clk);
      expect_equal(CHECK_HELD_FRAME, 64'(rx_valid[HELD]), 64'd1, "held frame offered");
      send_bus(CHANNELS'(1) << HELD, tx_header(24, 29'h4A1, 1'b0), random_payload(24), 1'b0, sent);
      send_bus(CHANNELS'(1) << OTHER, tx_header(40, 29'h4A2, 1'b0), random_payload(40), 1'b0, sent);
      repeat (300) @(posedge core_clk);
      read_register(HELD, RX_FRAMES, value);
      expect_equal(CHECK_HELD_FRAME, value - frames_before[0], 32'd2, "frames committed to the held channel");
      read_register(OTHER, RX_FRAMES, value);
      expect_equal(CHECK_HELD_FRAME, value - frames_before[1], 32'd1, "frames committed to the other channel");

      // Let the reader take one or two words, then stop it again
      @(negedge core_clk);
      reader_blocked[HELD] = 1'b0;
      waited = 0;
      while (partial[HELD].size() == 0 && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      reader_blocked[HELD] = 1'b1;
      repeat (5) @(posedge core_clk);
      taken_before = partial[HELD].size();
      expect_equal(CHECK_HELD_FRAME, 64'(taken_before >= 1 && taken_before <= 2), 64'd1,
                   "words taken before the reset");

      // Flush in mid-frame and offer frames to both channels as soon as the reset ends
      held_ended  = 1'b0;
      flush_watch = 1'b1;
      #3 proto_rst_n = 1'b0;
      repeat (8) @(posedge proto_clk);
      proto_rst_n = 1'b1;
      taken_during = 0;
      for (int n = 0; n < 50; n++) begin
        send_bus(pair, tx_header(16, 29'h4B0 + 29'(n), 1'b0), random_payload(16), 1'b1, sent);
        if (sent != '0) taken_during++;
        repeat (40) @(posedge core_clk);
      end
      $display("tb_can_fifo: %0d of 10 words taken before the reset, %0d frames taken by the bus writer while held",
               taken_before, taken_during);
      expect_equal(CHECK_HELD_FRAME, 64'(taken_during), 64'd0, "frames taken by the bus writer while held");

      // Release the reader, the bank must stay flushed until the last word is taken
      reader_blocked[HELD] = 1'b0;
      waited = 0;
      while (!held_ended && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      expect_equal(CHECK_HELD_FRAME, 64'(held_ended), 64'd1, "last word of the held frame taken");
      waited = 0;
      while ((bus_room & pair) != pair && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      flush_watch = 1'b0;
      $display("tb_can_fifo: bank reopened %0d cycles after the last word of the held frame", waited);
      expect_equal(CHECK_HELD_FRAME, 64'(bus_room & pair), 64'(pair), "room after the held frame");
      ready_percent = 70;

      // Send frames after the reopen, which must arrive whole behind the held frame
      for (int n = 0; n < 12; n++) begin
        int length;
        length = random_length();
        send_bus(pair, tx_header(length, 29'h4C0 + 29'(n), 1'b0), random_payload(length), 1'b1, sent);
      end
      wait_received(150000);
      repeat (300) @(posedge core_clk);
      compare_frames(CHECK_HELD_FRAME, 1'b0);
    end

    report();
    $finish;
  end

  // Give up on a hung run, failing the check that was running
  initial begin
    #20ms;
    $display("ERROR %s: the run hung", CHECK_NAMES[running]);
    errors[running]++;
    report();
    $finish;
  end

endmodule
