// CAN-FD FIFO bank of one group

module gw_can_fifo_bank
  import gw_can_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                 proto_clk,
  input  logic                 proto_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Frame processor, proto_clk
  input  logic                 rx_write,
  input  logic                 rx_commit,
  input  logic                 rx_abort,
  input  logic [CHANNEL_W-1:0] rx_channel,
  input  logic [63:0]          rx_word,
  output logic [CHANNELS-1:0]  rx_room,
  input  logic                 tx_read,
  input  logic [CHANNEL_W-1:0] tx_channel,
  input  logic [3:0]           tx_offset,
  output logic [63:0]          tx_data,
  output logic [CHANNELS-1:0]  tx_pending,
  input  logic                 tx_release,
  input  logic [CHANNEL_W-1:0] tx_release_channel,
  input  logic [3:0]           tx_release_words,

  // Received frames, core_clk
  output logic [CHANNELS-1:0]  rx_valid,
  input  logic [CHANNELS-1:0]  rx_ready,
  output logic [63:0]          rx_data,
  output logic                 rx_last,

  // Bus share writer, one word written to every channel of the mask
  input  logic                 bus_valid,
  input  logic [CHANNELS-1:0]  bus_mask,
  input  logic [63:0]          bus_data,
  input  logic                 bus_last,
  output logic                 bus_done,
  input  logic                 bus_take,
  output logic [CHANNELS-1:0]  bus_room,
  output logic [CHANNELS-1:0]  bus_unfit,

  // Uplink share writer, one channel
  input  logic                 uplink_valid,
  output logic                 uplink_ready,
  input  logic [CHANNEL_W-1:0] uplink_channel,
  input  logic [63:0]          uplink_data,
  input  logic                 uplink_last,
  output logic [CHANNELS-1:0]  uplink_room,
  output logic [CHANNELS-1:0]  uplink_unfit,

  // Shares in bytes, written one channel at a time, and the level of one channel
  input  logic                 shares_ready,
  input  logic                 share_write,
  input  logic [CHANNEL_W-1:0] share_channel,
  input  logic [12:0]          share_uplink,
  input  logic [12:0]          share_bus,
  input  logic [CHANNEL_W-1:0] level_channel,
  output logic [9:0]           level_uplink_words,
  output logic [9:0]           level_bus_words
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int RX_PTR_W     = $clog2(RX_FIFO_WORDS) + 1;
  localparam int TX_PTR_W     = $clog2(TX_FIFO_WORDS) + 1;
  localparam int RX_ADDR_W    = CHANNEL_BITS + RX_PTR_W - 1;
  localparam int TX_ADDR_W    = CHANNEL_BITS + TX_PTR_W - 1;
  localparam int RELEASE_W    = CHANNEL_W + 1 + 4;
  localparam int TX_WORD_W    = TX_PTR_W - 1;
  localparam int RX_WORD_W    = RX_PTR_W - 1;
  localparam int SLOTS        = 1 << CHANNEL_BITS;

  // Frames are counted modulo 128, above the 64 shortest frames that a receive FIFO holds
  localparam int FRAME_W      = $clog2(RX_FIFO_WORDS);

  // Room for a longest frame, in words
  localparam logic [RX_PTR_W-1:0] RX_ROOM_LIMIT = RX_PTR_W'(RX_FIFO_WORDS - RX_FRAME_WORDS_MAX);

  // Words of a transmit frame from the length in its header, a length over 64 bytes counting as a longest frame
  function automatic logic [3:0] tx_header_words(input logic [6:0] length);
    return length > 7'd64 ? 4'(TX_FRAME_WORDS_MAX) : 4'd1 + 4'((length + 7'd7) >> 3);
  endfunction

  function automatic logic [RX_PTR_W-1:0] rx_to_gray(input logic [RX_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [RX_PTR_W-1:0] rx_from_gray(input logic [RX_PTR_W-1:0] value);
    logic [RX_PTR_W-1:0] result;
    result[RX_PTR_W-1] = value[RX_PTR_W-1];
    for (int i = RX_PTR_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [TX_PTR_W-1:0] tx_to_gray(input logic [TX_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Flush handshake

  logic proto_flushed, proto_open, proto_enable;
  logic core_flushed, core_open, core_enable;
  logic core_half_rst_n;
  logic finish_hold;

  gw_cdc_flush u_proto_flush (
    .clk          (proto_clk),
    .rst_n        (proto_rst_n),
    .peer_flushed (core_flushed),
    .peer_open    (core_open),
    .flushed      (proto_flushed),
    .open_state   (proto_open),
    .enable       (proto_enable)
  );

  // Hold the core half in Drain while a frame that was being delivered at a flush is finished, so the proto half
  // cannot reopen and overwrite its words before the router has taken them.
  assign core_half_rst_n = core_rst_n && !finish_hold;

  gw_cdc_flush u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_half_rst_n),
    .peer_flushed (proto_flushed),
    .peer_open    (proto_open),
    .flushed      (core_flushed),
    .open_state   (core_open),
    .enable       (core_enable)
  );

  // State of each channel that only the frame processor's channel of the cycle needs sits in LUT RAM. A row reads
  // as zero until it has been written since the half opened, which stands in for clearing it at a flush.
  typedef struct packed {
    logic [3:0]          open_words;   // words of the frame being received
    logic [RX_PTR_W-1:0] committed;    // end of the last committed frame
    logic [FRAME_W-1:0]  frames;       // frames committed
  } rx_state_t;

  rx_state_t                         rx_state_ram [SLOTS];
  logic [SLOTS-1:0]                  rx_state_valid;
  rx_state_t                         rx_state;
  rx_state_t                         rx_state_next;
  logic [CHANNELS-1:0][RX_PTR_W-1:0] rx_committed;
  logic [CHANNELS-1:0][FRAME_W-1:0]  rx_frames_gray_cdc_src;
  logic [CHANNELS-1:0][RX_PTR_W-1:0] rx_read_gray_cdc_src;
  logic [CHANNELS-1:0][RX_PTR_W-1:0] rx_read_gray_at_proto;
  logic [CHANNELS-1:0][FRAME_W-1:0]  rx_frames_at_core;
  logic [CHANNELS-1:0]               rx_frame_open;
  logic [CHANNELS-1:0]               rx_spoiled;
  logic [CHANNELS-1:0]               rx_room_flag;
  logic [CHANNEL_BITS-1:0]           rx_room_index;
  logic [CHANNEL_BITS-1:0]           rx_index;
  logic                              rx_in_range;
  logic                              rx_accept;
  logic                              rx_operation;
  logic                              rx_ram_write;
  logic [RX_ADDR_W-1:0]              rx_ram_write_address;
  logic [63:0]                       rx_ram_write_data;

  assign rx_index     = rx_channel[CHANNEL_BITS-1:0];
  assign rx_in_range  = 32'(rx_channel) < CHANNELS;
  assign rx_accept    = rx_in_range && proto_enable && !rx_spoiled[rx_index];
  assign rx_operation = rx_in_range && (rx_write || rx_commit || rx_abort);
  assign rx_state     = rx_state_valid[rx_index] ? rx_state_ram[rx_index] : '0;

  // Synchronize the read pointers
  gw_cdc_sync #(.WIDTH(CHANNELS * RX_PTR_W)) u_rx_read_sync (
    .clk   (proto_clk),
    .rst_n (proto_rst_n),
    .d     (rx_read_gray_cdc_src),
    .q     (rx_read_gray_at_proto)
  );

  // Track frames
  // A frame that was open while the port was closed is spoiled: its words are dropped and its commit acts as an
  // abort, so a frame cut by a flush never reaches the router in part.
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      rx_frame_open <= '0;
      rx_spoiled    <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic hit;
        hit = rx_in_range && rx_index == CHANNEL_BITS'(c);
        if (hit && (rx_commit || rx_abort)) begin
          rx_frame_open[c] <= 1'b0;
          rx_spoiled[c]    <= 1'b0;
        end else if (hit && rx_write) begin
          rx_frame_open[c] <= 1'b1;
          if (!proto_enable) rx_spoiled[c] <= 1'b1;
        end else if (!proto_enable && rx_frame_open[c]) begin
          rx_spoiled[c] <= 1'b1;
        end
      end
    end
  end

  // Step the channel of this cycle
  // A commit makes the frame visible by one step of the channel's frame count, a single Gray step however long
  // the frame is.
  always_comb begin
    rx_state_next = rx_state;
    if (rx_write && rx_accept) begin
      rx_state_next.open_words = rx_state.open_words + 1'b1;
    end else if (rx_commit && rx_accept) begin
      rx_state_next.open_words = '0;
      rx_state_next.committed  = rx_state.committed + RX_PTR_W'(rx_state.open_words);
      rx_state_next.frames     = rx_state.frames + 1'b1;
    end else if (rx_commit || rx_abort) begin
      rx_state_next.open_words = '0;
    end
  end

  always_ff @(posedge proto_clk) begin
    if (rx_operation) rx_state_ram[rx_index] <= rx_state_next;
  end

  // Advance the pointers
  // The pointers are cleared synchronously while the half is not open. A reset holds the half closed through its
  // flush handshake, and the far half ignores these pointers until both halves have reopened, so an asynchronous
  // reset would only cost a gate in front of every pointer bit.
  always_ff @(posedge proto_clk) begin
    if (!proto_open) begin
      rx_state_valid <= '0;
    end else if (rx_operation) begin
      rx_state_valid[rx_index] <= 1'b1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!proto_open) begin
        rx_committed[c]           <= '0;
        rx_frames_gray_cdc_src[c] <= '0;
      end else if (rx_commit && rx_accept && rx_index == CHANNEL_BITS'(c)) begin
        rx_committed[c]           <= rx_state_next.committed;
        rx_frames_gray_cdc_src[c] <= rx_state_next.frames ^ (rx_state_next.frames >> 1);
      end
    end
  end

  // Register the word into the RAM
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) rx_ram_write <= 1'b0;
    else              rx_ram_write <= rx_write && rx_accept;
  end

  always_ff @(posedge proto_clk) begin
    rx_ram_write_address <= {rx_index, RX_WORD_W'(rx_state.committed + RX_PTR_W'(rx_state.open_words))};
    rx_ram_write_data    <= rx_word;
  end

  // Sweep the room flags
  // The pointers of the visited channel are registered first, the read pointer decoded from Gray, and the flag is
  // set from them a cycle later. A commit clears its channel's flag at once and the sweep sets it again within one
  // round, which is far shorter than the end of frame and intermission before the next start of frame.
  logic [CHANNEL_BITS-1:0] rx_room_visited;
  logic [RX_PTR_W-1:0]     rx_room_committed;
  logic [RX_PTR_W-1:0]     rx_room_read;
  logic                    rx_room_fresh;

  always_ff @(posedge proto_clk) begin
    logic [RX_PTR_W-1:0] used;
    used              = rx_room_committed - rx_room_read;
    rx_room_index     <= (!proto_open || 32'(rx_room_index) == CHANNELS - 1) ? '0 : rx_room_index + 1'b1;
    rx_room_visited   <= rx_room_index;
    rx_room_committed <= rx_committed[rx_room_index];
    rx_room_read      <= rx_from_gray(rx_read_gray_at_proto[rx_room_index]);
    rx_room_fresh     <= proto_open && !(rx_commit && rx_in_range && rx_index == rx_room_index);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!proto_open || (rx_commit && rx_in_range && rx_index == CHANNEL_BITS'(c))) begin
        rx_room_flag[c] <= 1'b0;
      end else if (rx_room_visited == CHANNEL_BITS'(c)) begin
        rx_room_flag[c] <= rx_room_fresh && used <= RX_ROOM_LIMIT;
      end
    end
  end

  assign rx_room = proto_enable ? rx_room_flag : '0;

  // Receive RAM
  logic                 rx_ram_read;
  logic [RX_ADDR_W-1:0] rx_ram_read_address;
  logic [63:0]          rx_ram_data;

  gw_sram_1r1w #(.ADDR_W(RX_ADDR_W), .DATA_W(64)) rx_ram (
    .wr_clk  (proto_clk),
    .wr_en   (rx_ram_write),
    .wr_addr (rx_ram_write_address),
    .wr_data (rx_ram_write_data),
    .rd_clk  (core_clk),
    .rd_en   (rx_ram_read),
    .rd_addr (rx_ram_read_address),
    .rd_data (rx_ram_data)
  );

  // Read position and frames taken of each channel, loaded when a frame starts and stored when it ends
  typedef struct packed {
    logic [RX_PTR_W-1:0] pointer;
    logic [FRAME_W-1:0]  taken;
  } rx_place_t;

  rx_place_t                         rx_place_ram [SLOTS];
  logic [SLOTS-1:0]                  rx_place_valid;
  rx_place_t                         rx_place;
  logic [CHANNELS-1:0][FRAME_W-1:0]  rx_taken_gray;
  logic [CHANNELS-1:0]               rx_available;
  logic                              rx_active;
  logic [CHANNEL_BITS-1:0]           rx_current;
  logic [CHANNEL_BITS-1:0]           rx_last_served;
  logic [RX_PTR_W-1:0]               rx_pointer;
  logic [FRAME_W-1:0]                rx_taken;
  logic [3:0]                        rx_issued;
  logic [3:0]                        rx_moved;
  logic [3:0]                        rx_total;
  logic                              rx_known;
  logic                              rx_ram_valid;
  logic                              rx_out_valid;
  logic [63:0]                       rx_out_data;
  logic                              rx_out_last;
  logic                              rx_pop;
  logic                              rx_move;
  logic                              rx_issue;
  logic                              rx_start;
  logic                              rx_end;
  logic [CHANNEL_BITS-1:0]           rx_pick;
  logic                              rx_pick_found;
  logic [3:0]                        rx_header_total;

  gw_cdc_sync #(.WIDTH(CHANNELS * FRAME_W)) u_rx_frames_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_frames_gray_cdc_src),
    .q     (rx_frames_at_core)
  );

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) rx_available[c] = rx_frames_at_core[c] != rx_taken_gray[c];
  end

  // Pick the next channel after the last one served
  always_comb begin
    logic upper_found;
    logic [CHANNEL_BITS-1:0] upper;
    upper_found   = 1'b0;
    upper         = '0;
    rx_pick_found = 1'b0;
    rx_pick       = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (rx_available[c]) begin
        rx_pick_found = 1'b1;
        rx_pick       = CHANNEL_BITS'(c);
        if (CHANNEL_BITS'(c) > rx_last_served) begin
          upper_found = 1'b1;
          upper       = CHANNEL_BITS'(c);
        end
      end
    end
    if (upper_found) rx_pick = upper;
  end

  assign rx_place = rx_place_valid[rx_pick] ? rx_place_ram[rx_pick] : '0;

  // Words of the frame from its header: header, time stamp and the payload words
  always_comb begin
    logic [7:0] payload_words;
    payload_words   = (8'(rx_ram_data[40:34]) + 8'd7) >> 3;
    if (payload_words > 8'd8) payload_words = 8'd8;
    rx_header_total = 4'd2 + payload_words[3:0];
  end

  // Issue reads ahead of the router
  // A frame becomes visible only when it is committed, so all of its words are read without looking at the other
  // side again. A frame that was started before a flush is read to its end while finish_hold keeps the other half
  // closed, so its words cannot be overwritten.
  assign rx_pop   = rx_out_valid && rx_ready[rx_current];
  assign rx_move  = rx_ram_valid && (!rx_out_valid || rx_pop);
  assign rx_start = !rx_active && core_enable && rx_pick_found;
  assign rx_end   = rx_pop && rx_out_last;
  assign rx_issue = rx_active && (!rx_ram_valid || !rx_out_valid)
                    && (rx_issued < 4'd2 || (rx_known && rx_issued < rx_total));

  assign rx_ram_read         = rx_issue;
  assign rx_ram_read_address = {rx_current, rx_pointer[RX_PTR_W-2:0]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_active      <= 1'b0;
      rx_current     <= '0;
      rx_last_served <= CHANNEL_BITS'(CHANNELS - 1);
      rx_pointer     <= '0;
      rx_taken       <= '0;
      rx_issued      <= '0;
      rx_moved       <= '0;
      rx_total       <= '0;
      rx_known       <= 1'b0;
      rx_ram_valid   <= 1'b0;
      rx_out_valid   <= 1'b0;
      rx_out_last    <= 1'b0;
      finish_hold    <= 1'b0;
    end else begin
      if (rx_start) begin
        rx_active  <= 1'b1;
        rx_current <= rx_pick;
        rx_pointer <= rx_place.pointer;
        rx_taken   <= rx_place.taken;
        rx_issued  <= '0;
        rx_moved   <= '0;
        rx_known   <= 1'b0;
      end

      if (rx_issue) begin
        rx_pointer <= rx_pointer + 1'b1;
        rx_issued  <= rx_issued + 1'b1;
      end

      if (rx_issue)     rx_ram_valid <= 1'b1;
      else if (rx_move) rx_ram_valid <= 1'b0;

      if (rx_move) begin
        rx_out_valid <= 1'b1;
        rx_out_last  <= rx_moved != 4'd0 && rx_moved == rx_total - 1'b1;
        rx_moved     <= rx_moved + 1'b1;
        if (rx_moved == 4'd0) begin
          rx_total <= rx_header_total;
          rx_known <= 1'b1;
        end
      end else if (rx_pop) begin
        rx_out_valid <= 1'b0;
      end

      if (rx_end) begin
        rx_active      <= 1'b0;
        rx_last_served <= rx_current;
      end

      // Finish the frame in delivery across a flush
      if (rx_end) finish_hold <= 1'b0;
      else if (rx_active && !core_open) finish_hold <= 1'b1;
    end
  end

  // Publish the read position word by word and the frames taken at the end of each frame
  always_ff @(posedge core_clk) begin
    if (rx_move) rx_out_data <= rx_ram_data;
    if (rx_end && core_open) rx_place_ram[rx_current] <= {rx_pointer, FRAME_W'(rx_taken + 1'b1)};

    if (!core_open) rx_place_valid <= '0;
    else if (rx_end) rx_place_valid[rx_current] <= 1'b1;

    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_open) begin
        rx_read_gray_cdc_src[c] <= '0;
        rx_taken_gray[c]        <= '0;
      end else if (rx_current == CHANNEL_BITS'(c)) begin
        if (rx_issue) rx_read_gray_cdc_src[c] <= rx_to_gray(rx_pointer + 1'b1);
        if (rx_end)   rx_taken_gray[c]        <= (rx_taken + 1'b1) ^ ((rx_taken + 1'b1) >> 1);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) rx_valid[c] = rx_out_valid && rx_current == CHANNEL_BITS'(c);
  end
  assign rx_data = rx_out_data;
  assign rx_last = rx_out_last;

  // Write, commit and publication pointers in LUT RAM, each row valid once written since the half opened
  logic [TX_PTR_W-1:0]               tx_written_ram   [SLOTS];
  logic [TX_PTR_W-1:0]               tx_committed_ram [SLOTS];
  logic [TX_PTR_W-1:0]               tx_published_ram [SLOTS];
  logic [SLOTS-1:0]                  tx_written_valid;
  logic [SLOTS-1:0]                  tx_committed_valid;
  logic [SLOTS-1:0]                  tx_published_valid;
  logic [CHANNELS-1:0][TX_PTR_W-1:0] tx_published_gray_cdc_src;
  logic [CHANNELS-1:0][TX_PTR_W-1:0] tx_published_at_proto;

  // Bus writer
  logic                    bus_in_frame;
  logic                    bus_spoiled;
  logic                    bus_loaded;
  logic [CHANNELS-1:0]     bus_remaining;
  logic [CHANNELS-1:0]     bus_frame_mask;
  logic [CHANNELS-1:0]     bus_set;
  logic [CHANNELS-1:0]     bus_pick_bit;
  logic [CHANNEL_BITS-1:0] bus_pick;
  logic [CHANNELS-1:0]     bus_claim;
  logic [3:0]              bus_words;
  logic [CHANNELS-1:0]     bus_skip;
  logic                    bus_fits;
  logic                    bus_step;
  logic                    bus_discard;
  logic                    bus_refused;
  logic                    bus_blocked;
  logic                    bus_wait;
  logic                    bus_write;
  logic [CHANNELS-1:0]     bus_room_shown;
  logic                    bus_granted;
  logic                    bus_granted_held;

  // Uplink writer
  logic                    uplink_in_frame;
  logic                    uplink_spoiled;
  logic [CHANNEL_BITS-1:0] uplink_index;
  logic                    uplink_in_range;
  logic [3:0]              uplink_words;
  logic                    uplink_fits;
  logic                    uplink_drop;
  logic                    uplink_discard;
  logic                    uplink_refused;
  logic                    uplink_blocked;
  logic                    uplink_wait;
  logic                    uplink_write;
  logic [CHANNELS-1:0]     uplink_room_shown;
  logic                    uplink_granted;
  logic                    uplink_granted_held;

  // Writer gate
  logic                    proto_open_at_core;
  logic                    writer_open;

  // Write port
  logic                    tx_write;
  logic [CHANNEL_BITS-1:0] tx_write_channel;
  logic [TX_PTR_W-1:0]     tx_write_pointer;
  logic                    tx_write_commit;
  logic                    tx_write_bus;
  logic [3:0]              tx_write_words;
  logic [63:0]             tx_write_data;
  logic                    tx_ram_write;
  logic [TX_ADDR_W-1:0]    tx_ram_write_address;
  logic [63:0]             tx_ram_write_data;

  // Serve the lowest channel of the word's mask that is still to be written
  always_comb begin
    bus_set      = bus_loaded ? bus_remaining : bus_mask & ~bus_skip;
    bus_pick     = '0;
    bus_pick_bit = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (bus_set[c]) begin
        bus_pick     = CHANNEL_BITS'(c);
        bus_pick_bit = CHANNELS'(1) << c;
      end
    end
  end

  // Open the writers only while both halves are open and the shares are loaded
  gw_cdc_sync #(.WIDTH(1)) u_proto_open_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (proto_open),
    .q     (proto_open_at_core)
  );

  assign writer_open = core_enable && proto_open_at_core && shares_ready;

  // Grant a first word offered in the cycle after room was shown for all of its channels
  // The router decides a frame's channels from the room flags one cycle before it offers the first word and
  // then holds it. Such a frame counts as started, so a flush that begins in between drops it instead of
  // stalling the router until the bank reopens. A first word offered without that room waits for the reopen.
  assign bus_granted    = bus_granted_held || (bus_mask & ~bus_room_shown) == '0;
  assign uplink_granted = uplink_granted_held || uplink_room_shown[uplink_index];

  // Keep the uplink writer off the channels of the bus frame, from its first word on
  assign bus_claim   = bus_in_frame ? bus_frame_mask : (bus_valid ? bus_mask : '0);
  assign bus_discard = bus_spoiled || (!writer_open && (bus_in_frame || bus_granted));
  assign bus_refused = !writer_open && !bus_in_frame && !bus_granted;
  assign bus_blocked = !bus_in_frame && ((uplink_in_frame && bus_set[uplink_index]) || bus_wait);
  assign bus_step    = bus_valid && !bus_discard && !bus_refused && !bus_blocked && bus_set != '0;
  assign bus_write   = bus_step && (bus_in_frame || bus_fits);
  assign bus_done    = bus_valid && !bus_refused
                       && (bus_discard || (!bus_blocked && (bus_set & ~bus_pick_bit) == '0));

  assign uplink_index    = uplink_channel[CHANNEL_BITS-1:0];
  assign uplink_in_range = 32'(uplink_channel) < CHANNELS;
  assign uplink_drop     = writer_open && uplink_in_range && !uplink_in_frame && !uplink_wait && !uplink_fits;
  assign uplink_discard  = uplink_spoiled || !uplink_in_range || (!writer_open && (uplink_in_frame || uplink_granted))
                           || uplink_drop;
  assign uplink_refused  = !writer_open && uplink_in_range && !uplink_in_frame && !uplink_granted;
  assign uplink_blocked  = !uplink_in_frame && (bus_claim[uplink_index] || uplink_wait);
  assign uplink_write    = uplink_valid && !uplink_discard && !uplink_refused && !uplink_blocked && !bus_write;
  assign uplink_ready    = !uplink_refused && (uplink_discard || (!uplink_blocked && !bus_write));

  // Drop a frame at its first word when it does not fit its share, and count it
  assign uplink_unfit = (uplink_valid && uplink_drop) ? CHANNELS'(1) << uplink_index : '0;
  assign bus_unfit    = (bus_step && !bus_in_frame && !bus_fits) ? bus_pick_bit : '0;

  // Select the writer of this cycle
  // The first word of a frame gets its share bit, so the release credits the share that it was charged to.
  always_comb begin
    tx_write         = bus_write || uplink_write;
    tx_write_channel = bus_write ? bus_pick : uplink_index;
    tx_write_bus     = bus_write;
    tx_write_commit  = bus_write ? bus_last : uplink_last;
    tx_write_words   = (bus_write ? bus_words : uplink_words) + 1'b1;
    tx_write_data    = bus_write ? bus_data : uplink_data;
    if (bus_write ? !bus_in_frame : !uplink_in_frame) tx_write_data[63] = bus_write;
  end

  assign tx_write_pointer = tx_written_valid[tx_write_channel] ? tx_written_ram[tx_write_channel] : '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_in_frame    <= 1'b0;
      bus_spoiled     <= 1'b0;
      bus_loaded      <= 1'b0;
      bus_remaining   <= '0;
      bus_frame_mask  <= '0;
      bus_words       <= '0;
      bus_skip        <= '0;
      uplink_in_frame <= 1'b0;
      uplink_spoiled  <= 1'b0;
      uplink_words    <= '0;
      bus_room_shown      <= '0;
      uplink_room_shown   <= '0;
      bus_granted_held    <= 1'b0;
      uplink_granted_held <= 1'b0;
    end else begin
      // Note the room shown and hold a grant while its first word waits
      bus_room_shown      <= bus_room;
      uplink_room_shown   <= uplink_room;
      bus_granted_held    <= bus_valid && !bus_take && !bus_in_frame && bus_granted;
      uplink_granted_held <= uplink_valid && !uplink_ready && !uplink_in_frame && uplink_granted;

      // Step through the mask of one word
      // A flush loses the channels already written, so a waiting first word starts again on its whole mask.
      if (bus_take || !writer_open) begin
        bus_loaded <= 1'b0;
      end else if (bus_step) begin
        bus_loaded    <= 1'b1;
        bus_remaining <= bus_set & ~bus_pick_bit;
      end

      // Leave out the channels that dropped the frame at its first word
      if ((bus_take && bus_last) || !writer_open) bus_skip <= '0;
      else if (|bus_unfit)                        bus_skip <= bus_skip | bus_unfit;

      // Follow the bus frame
      if (bus_take) begin
        if (!bus_in_frame) bus_frame_mask <= bus_mask;
        bus_in_frame <= !bus_last;
        bus_words    <= bus_last ? 4'd0 : bus_words + 1'b1;
        if (bus_last)                  bus_spoiled <= 1'b0;
        else if (!writer_open)         bus_spoiled <= 1'b1;
      end else if (bus_in_frame && !writer_open) begin
        bus_spoiled <= 1'b1;
      end

      // Follow the uplink frame
      if (uplink_valid && uplink_ready) begin
        uplink_in_frame <= !uplink_last;
        uplink_words    <= uplink_last ? 4'd0 : uplink_words + 1'b1;
        if (uplink_last)                      uplink_spoiled <= 1'b0;
        else if (!writer_open || uplink_drop) uplink_spoiled <= 1'b1;
      end else if (uplink_in_frame && !writer_open) begin
        uplink_spoiled <= 1'b1;
      end
    end
  end

  // Advance the write pointers
  // Publication visits one channel a cycle and steps its pointer by one word. A frame is published in at most
  // 9 x CHANNELS core cycles, far less than the time that the frame processor takes to send its first word, and
  // every word of a frame is in the RAM before the first one is published.
  logic [CHANNEL_BITS-1:0] publish_index;
  logic [TX_PTR_W-1:0]     publish_committed;
  logic [TX_PTR_W-1:0]     publish_pointer;
  logic [TX_PTR_W-1:0]     publish_next;
  logic                    publish_step;

  assign publish_committed = tx_committed_valid[publish_index] ? tx_committed_ram[publish_index] : '0;
  assign publish_pointer   = tx_published_valid[publish_index] ? tx_published_ram[publish_index] : '0;
  assign publish_step      = publish_pointer != publish_committed;
  assign publish_next      = publish_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (tx_write) tx_written_ram[tx_write_channel] <= tx_write_pointer + 1'b1;
    if (tx_write && tx_write_commit) tx_committed_ram[tx_write_channel] <= tx_write_pointer + 1'b1;
    if (publish_step) tx_published_ram[publish_index] <= publish_next;
  end

  always_ff @(posedge core_clk) begin
    publish_index <= (!core_open || 32'(publish_index) == CHANNELS - 1) ? '0 : publish_index + 1'b1;
    if (!core_open) begin
      tx_written_valid   <= '0;
      tx_committed_valid <= '0;
      tx_published_valid <= '0;
    end else begin
      if (tx_write) tx_written_valid[tx_write_channel] <= 1'b1;
      if (tx_write && tx_write_commit) tx_committed_valid[tx_write_channel] <= 1'b1;
      if (publish_step) tx_published_valid[publish_index] <= 1'b1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_open) begin
        tx_published_gray_cdc_src[c] <= '0;
      end else if (publish_step && publish_index == CHANNEL_BITS'(c)) begin
        tx_published_gray_cdc_src[c] <= tx_to_gray(publish_next);
      end
    end
  end

  // Register the word into the RAM
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) tx_ram_write <= 1'b0;
    else             tx_ram_write <= tx_write;
  end

  always_ff @(posedge core_clk) begin
    tx_ram_write_address <= {tx_write_channel, tx_write_pointer[TX_PTR_W-2:0]};
    tx_ram_write_data    <= tx_write_data;
  end

  // Share accounting
  // A frame is charged to its share when it is committed and credited when the frame processor releases it. One
  // counter changes per cycle, so a release waits in its crossing while a commit is made, and the counters and
  // the share limits sit in LUT RAM with one row per channel and share. The room flag and the free words of the
  // changed counter are set again in the same cycle, and a sweep refreshes the others after a share is changed. A
  // row reads as zero until it has been written since the half opened, which stands in for clearing the LUT RAM
  // at a flush. The room flag shows a free word, and a frame whose header asks for more words than are free is
  // dropped at its first word, so a burst that adds up to the share is taken whole whatever its frame sizes.
  localparam int ROWS = 2 << CHANNEL_BITS;

  logic [9:0]              used_words   [ROWS];
  logic [9:0]              level_uplink [SLOTS];
  logic [9:0]              level_bus    [SLOTS];
  logic [9:0]              limit_uplink [SLOTS];
  logic [9:0]              limit_bus    [SLOTS];
  logic [3:0]              free_uplink  [SLOTS];
  logic [3:0]              free_bus     [SLOTS];
  logic [ROWS-1:0]         row_valid;
  logic [CHANNELS-1:0]     uplink_room_flag;
  logic [CHANNELS-1:0]     bus_room_flag;
  logic                    release_valid;
  logic                    release_pop;
  logic [RELEASE_W-1:0]    release_entry;
  logic [CHANNEL_BITS-1:0] release_channel;
  logic                    release_bus;
  logic [3:0]              release_words;
  logic [CHANNEL_BITS:0]   share_sweep;
  logic                    count_update;
  logic                    count_add;
  logic [3:0]              count_words;
  logic [CHANNEL_BITS:0]   count_request;
  logic [CHANNEL_BITS:0]   count_row;
  logic [9:0]              count_old;
  logic [9:0]              count_new;
  logic [10:0]             count_free;
  logic [3:0]              count_fit;
  logic                    count_room;
  logic [CHANNEL_BITS-1:0] count_channel;
  logic [9:0]              count_limit;

  assign release_channel = release_entry[5 +: CHANNEL_BITS];
  assign release_bus     = release_entry[4];
  assign release_words   = release_entry[3:0];
  assign release_pop     = release_valid && core_open && !(tx_write && tx_write_commit);

  // Register the change of this cycle, and apply it in the next
  always_comb begin
    count_update = (tx_write && tx_write_commit) || release_pop;
    if (tx_write && tx_write_commit) count_request = {tx_write_channel, tx_write_bus};
    else if (release_pop)            count_request = {release_channel, release_bus};
    else                             count_request = share_sweep;
  end

  always_ff @(posedge core_clk) begin
    count_row   <= count_request;
    count_add   <= tx_write && tx_write_commit;
    count_words <= !count_update ? 4'd0 : (tx_write && tx_write_commit) ? tx_write_words : release_words;
  end

  always_comb begin
    count_channel = count_row[CHANNEL_BITS:1];
    count_limit   = count_row[0] ? limit_bus[count_channel] : limit_uplink[count_channel];
    count_old     = row_valid[count_row] ? used_words[count_row] : '0;
    count_new     = count_add ? count_old + 10'(count_words) : count_old - 10'(count_words);
    count_free    = 11'(count_limit) - 11'(count_new);
    count_fit     = !shares_ready || count_free[10] ? 4'd0
                    : count_free >= 11'(TX_FRAME_WORDS_MAX) ? 4'(TX_FRAME_WORDS_MAX) : count_free[3:0];
    count_room    = count_fit != 4'd0;
  end

  // Store the shares in words, and the free words of each share while it is empty
  function automatic logic [3:0] empty_fit(input logic [9:0] limit);
    return limit >= 10'(TX_FRAME_WORDS_MAX) ? 4'(TX_FRAME_WORDS_MAX) : limit[3:0];
  endfunction

  logic [3:0] empty_uplink [SLOTS];
  logic [3:0] empty_bus    [SLOTS];

  always_ff @(posedge core_clk) begin
    if (share_write) begin
      limit_uplink[share_channel[CHANNEL_BITS-1:0]] <= share_uplink[12:3];
      limit_bus[share_channel[CHANNEL_BITS-1:0]]    <= share_bus[12:3];
      empty_uplink[share_channel[CHANNEL_BITS-1:0]] <= empty_fit(share_uplink[12:3]);
      empty_bus[share_channel[CHANNEL_BITS-1:0]]    <= empty_fit(share_bus[12:3]);
    end
  end

  // Keep a copy of each counter for the level registers, and the free words for the writers
  always_ff @(posedge core_clk) begin
    used_words[count_row] <= count_new;
    if (count_row[0]) begin
      level_bus[count_channel] <= count_new;
      free_bus[count_channel]  <= count_fit;
    end else begin
      level_uplink[count_channel] <= count_new;
      free_uplink[count_channel]  <= count_fit;
    end
  end

  // Check every first word against the free words of its share
  // A share that has not been counted since the half opened is empty, so its free words are those of its size, up
  // to 9. A first word whose share row is changed in this cycle waits one cycle, because the stored free words of
  // that row lag the count by a cycle. A first word right after the last word of a frame of the same share is so
  // checked against the free words after that frame was charged. A sweep step changes no count and makes no wait.
  logic [3:0] bus_free, uplink_free;
  logic       count_change;

  assign count_change = count_words != 4'd0;
  assign bus_wait     = count_change && bus_set != '0 && count_row == {bus_pick, 1'b1};
  assign uplink_wait  = count_change && count_row == {uplink_index, 1'b0};

  always_comb begin
    bus_free    = row_valid[{bus_pick, 1'b1}] ? free_bus[bus_pick] : empty_bus[bus_pick];
    uplink_free = row_valid[{uplink_index, 1'b0}] ? free_uplink[uplink_index] : empty_uplink[uplink_index];
  end

  assign bus_fits    = tx_header_words(bus_data[40:34]) <= bus_free;
  assign uplink_fits = tx_header_words(uplink_data[40:34]) <= uplink_free;

  // Count the rows again from empty once the shares are loaded, because a count made before then saw no share
  always_ff @(posedge core_clk) begin
    if (!core_open || !shares_ready) begin
      row_valid        <= '0;
      uplink_room_flag <= '0;
      bus_room_flag    <= '0;
      share_sweep      <= '0;
    end else begin
      if (!count_update) begin
        share_sweep <= (32'(share_sweep) == 2 * CHANNELS - 1) ? '0 : share_sweep + 1'b1;
      end
      row_valid[count_row] <= 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (count_row == {CHANNEL_BITS'(c), 1'b1}) bus_room_flag[c]    <= count_room;
        if (count_row == {CHANNEL_BITS'(c), 1'b0}) uplink_room_flag[c] <= count_room;
      end
    end
  end

  assign bus_room    = writer_open ? bus_room_flag : '0;
  assign uplink_room = writer_open ? uplink_room_flag : '0;

  // Read the level of one channel for the registers
  logic [CHANNEL_BITS-1:0] level_index;

  assign level_index        = level_channel[CHANNEL_BITS-1:0];
  assign level_uplink_words = row_valid[{level_index, 1'b0}] ? level_uplink[level_index] : '0;
  assign level_bus_words    = row_valid[{level_index, 1'b1}] ? level_bus[level_index] : '0;

  // Transmit RAM
  logic                 tx_ram_read;
  logic [TX_ADDR_W-1:0] tx_ram_read_address;

  gw_sram_1r1w #(.ADDR_W(TX_ADDR_W), .DATA_W(64)) tx_ram (
    .wr_clk  (core_clk),
    .wr_en   (tx_ram_write),
    .wr_addr (tx_ram_write_address),
    .wr_data (tx_ram_write_data),
    .rd_clk  (proto_clk),
    .rd_en   (tx_ram_read),
    .rd_addr (tx_ram_read_address),
    .rd_data (tx_data)
  );

  // Transmit FIFOs, proto side

  logic [TX_PTR_W-1:0]               tx_head_read    [SLOTS];
  logic [TX_PTR_W-1:0]               tx_head_release [SLOTS];
  logic [SLOTS-1:0]                  tx_head_valid;
  logic [CHANNELS-1:0][TX_PTR_W-1:0] tx_head_gray;
  logic [CHANNELS-1:0]               tx_head_bus;
  logic                              release_ready;
  logic                              tx_open;
  logic [CHANNEL_BITS-1:0]           tx_index;
  logic [CHANNEL_BITS-1:0]           tx_release_index;
  logic                              tx_release_in_range;
  logic                              tx_release_take;
  logic [TX_PTR_W-1:0]               tx_release_head;
  logic [1:0]                        header_read;
  logic [CHANNEL_BITS-1:0]           header_channel [2];

  gw_cdc_sync #(.WIDTH(CHANNELS * TX_PTR_W)) u_tx_published_sync (
    .clk   (proto_clk),
    .rst_n (proto_rst_n),
    .d     (tx_published_gray_cdc_src),
    .q     (tx_published_at_proto)
  );

  // Frames are shown and released only while the release crossing can take the credit
  assign tx_open             = proto_enable && release_ready;
  assign tx_index            = tx_channel[CHANNEL_BITS-1:0];
  assign tx_release_index    = tx_release_channel[CHANNEL_BITS-1:0];
  assign tx_release_in_range = 32'(tx_release_channel) < CHANNELS;
  assign tx_release_take     = tx_release && tx_release_in_range && tx_open;
  assign tx_release_head     = (tx_head_valid[tx_release_index] ? tx_head_release[tx_release_index] : '0)
                               + TX_PTR_W'(tx_release_words);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      tx_pending[c] = tx_open && tx_published_at_proto[c] != tx_head_gray[c];
    end
  end

  // Keep the head pointer twice, for the read address and for the release
  always_ff @(posedge proto_clk) begin
    if (tx_release_take) begin
      tx_head_read[tx_release_index]    <= tx_release_head;
      tx_head_release[tx_release_index] <= tx_release_head;
    end
  end

  always_ff @(posedge proto_clk) begin
    if (!proto_open) tx_head_valid <= '0;
    else if (tx_release_take) tx_head_valid[tx_release_index] <= 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!proto_open) begin
        tx_head_gray[c] <= '0;
      end else if (tx_release_take && tx_release_index == CHANNEL_BITS'(c)) begin
        tx_head_gray[c] <= tx_to_gray(tx_release_head);
      end
    end
  end

  // Register the read, the data follows from the RAM one cycle later
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      tx_ram_read <= 1'b0;
      header_read <= '0;
    end else begin
      tx_ram_read <= tx_read;
      header_read <= {header_read[0], tx_read && tx_offset == 4'd0};
    end
  end

  always_ff @(posedge proto_clk) begin
    tx_ram_read_address <= {tx_index, TX_WORD_W'((tx_head_valid[tx_index] ? tx_head_read[tx_index] : '0)
                                                 + TX_PTR_W'(tx_offset))};
    header_channel[0]   <= tx_index;
    header_channel[1]   <= header_channel[0];
  end

  // Note the share of each head frame from its header
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      tx_head_bus <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (header_read[1] && header_channel[1] == CHANNEL_BITS'(c)) tx_head_bus[c] <= tx_data[63];
      end
    end
  end

  // Cross the release credits
  gw_cdc_fifo #(.WIDTH(RELEASE_W), .DEPTH_LOG2(4)) u_release_fifo (
    .wr_clk   (proto_clk),
    .wr_rst_n (proto_rst_n),
    .wr_valid (tx_release_take),
    .wr_ready (release_ready),
    .wr_data  ({CHANNEL_W'(tx_release_index), tx_head_bus[tx_release_index], tx_release_words}),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (release_valid),
    .rd_ready (release_pop),
    .rd_data  (release_entry)
  );

  logic unused_bits;
  assign unused_bits = ^{tx_channel, release_entry, share_channel, share_uplink[2:0], share_bus[2:0], level_channel};

`ifndef SYNTHESIS
  // Check the frame processor against the rules of the ports
  always_ff @(posedge proto_clk) begin
    if (proto_rst_n && rx_write && rx_accept && !rx_frame_open[rx_index] && !rx_room[rx_index]) begin
      $error("gw_can_fifo_bank: frame started on channel %0d without receive room", rx_index);
    end
    if (proto_rst_n && tx_release && proto_enable && !release_ready) begin
      $error("gw_can_fifo_bank: release credit of channel %0d refused by a full crossing", tx_release_index);
    end
    if (proto_rst_n && tx_release && tx_open && !tx_pending[tx_release_index]) begin
      $error("gw_can_fifo_bank: release on channel %0d without a pending frame", tx_release_index);
    end
  end
`endif

endmodule
