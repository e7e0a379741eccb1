// CAN-FD unit

module gw_can
  import gw_can_pkg::*;
#(
  parameter int CHANNELS         = 16,
  parameter bit FRAME_PROCESSORS = 1'b1
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                proto_clk,
  input  logic                proto_rst_n,

  input  logic [63:0]         time_base,

  input  logic [CHANNELS-1:0] can_rxd,
  output logic [CHANNELS-1:0] can_txd,
  output logic [CHANNELS-1:0] can_stb,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_error,

  // Received frames to the router
  output logic                rx_valid [CHANNELS],
  input  logic                rx_ready [CHANNELS],
  output logic [63:0]         rx_data  [CHANNELS],
  output logic                rx_last  [CHANNELS],

  // Frames from the router into the bus shares
  input  logic                bus_valid,
  output logic                bus_ready,
  input  logic [CHANNELS-1:0] bus_mask,
  input  logic [63:0]         bus_data,
  input  logic                bus_last,
  output logic [CHANNELS-1:0] bus_room,
  input  logic [CHANNELS-1:0] bus_dropped,

  // Frames from the downstream path into the uplink shares
  input  logic                uplink_valid,
  output logic                uplink_ready,
  input  logic [4:0]          uplink_channel,
  input  logic [63:0]         uplink_data,
  input  logic                uplink_last,
  output logic [CHANNELS-1:0] uplink_room,
  input  logic [CHANNELS-1:0] uplink_dropped
);

  if (CHANNELS < 9 || CHANNELS > 8 + GROUP_CHANNELS_MAX) begin : g_check
    $error("gw_can takes 9 to 17 channels");
  end

  // The time base steps by one per core cycle, so its Gray code changes in one bit per core edge. The conversion
  // back to binary is split over two proto cycles at byte boundaries to keep the XOR chains short.
  logic [63:0] time_gray_cdc_src;
  logic [63:0] time_gray;
  logic [63:0] time_partial;
  logic [63:0] proto_time;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) time_gray_cdc_src <= '0;
    else             time_gray_cdc_src <= time_base ^ (time_base >> 1);
  end

  gw_cdc_sync #(.WIDTH(64)) u_time_sync (
    .clk   (proto_clk),
    .rst_n (proto_rst_n),
    .d     (time_gray_cdc_src),
    .q     (time_gray)
  );

  // Decode each byte on its own, then fold in the bytes above it
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      time_partial <= '0;
      proto_time   <= '0;
    end else begin
      logic [7:0] above;
      for (int b = 0; b < 8; b++) begin
        logic parity;
        parity = 1'b0;
        for (int i = 7; i >= 0; i--) begin
          parity = parity ^ time_gray[8 * b + i];
          time_partial[8 * b + i] <= parity;
        end
      end
      above[7] = 1'b0;
      for (int b = 6; b >= 0; b--) above[b] = above[b+1] ^ time_partial[8 * (b + 1)];
      for (int b = 0; b < 8; b++) proto_time[8 * b +: 8] <= time_partial[8 * b +: 8] ^ {8{above[b]}};
    end
  end

  // Registers

  can_config_t          channel_config [CHANNELS];
  logic [CHANNELS-1:0]  run;
  logic [CHANNELS-1:0]  halted;
  can_status_t          status         [2];
  logic [CHANNEL_W-1:0] status_channel [2];
  logic                 event_valid    [2];
  logic [CHANNEL_W-1:0] event_channel  [2];
  can_event_e           event_code     [2];
  logic                 shares_ready;
  logic                 share_write;
  logic [4:0]           share_channel;
  logic [12:0]          share_uplink;
  logic [12:0]          share_bus;
  logic [4:0]           level_channel;
  logic                 level_group;
  logic [CHANNELS-1:0]  uplink_unfit;
  logic [CHANNELS-1:0]  bus_unfit;
  logic       first_bus_done, second_bus_done;
  logic       first_uplink_ready, second_uplink_ready;
  logic [9:0] first_level_uplink, second_level_uplink;
  logic [9:0] first_level_bus, second_level_bus;

  assign level_group = level_channel >= 5'd8;

  // Count the frames that a bank drops because they do not fit with the drops of their writer. The two never fall in
  // one cycle, because a writer decides on a frame only while none of its own frames is being written.
  gw_can_regs #(.CHANNELS(CHANNELS)) regs (
    .core_clk, .core_rst_n, .proto_clk, .proto_rst_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .channel_config, .run, .halted,
    .status, .status_channel, .event_valid, .event_channel, .event_code,
    .shares_ready, .share_write, .share_channel, .share_uplink, .share_bus,
    .uplink_dropped (uplink_dropped | uplink_unfit),
    .bus_dropped    (bus_dropped | bus_unfit),
    .level_channel,
    .level_uplink_words (level_group ? second_level_uplink : first_level_uplink),
    .level_bus_words    (level_group ? second_level_bus : first_level_bus)
  );

  // Groups


  assign bus_ready = first_bus_done && second_bus_done;

  for (genvar g = 0; g < 2; g++) begin : g_group
    localparam int FIRST          = 8 * g;
    localparam int GROUP_CHANNELS = (g == 0) ? 8 : CHANNELS - 8;

    can_config_t                group_config       [GROUP_CHANNELS];
    logic [GROUP_CHANNELS-1:0]  group_halted;
    logic [GROUP_CHANNELS-1:0]  group_rx_valid;
    logic [GROUP_CHANNELS-1:0]  group_rx_ready;
    logic [63:0]                group_rx_data;
    logic                       group_rx_last;
    logic                       group_uplink_valid;
    logic [CHANNEL_W-1:0]       group_uplink_channel;
    logic [9:0]                 group_level_uplink;
    can_status_t                group_status;
    logic [CHANNEL_W-1:0]       group_status_channel;
    logic                       group_event_valid;
    logic [CHANNEL_W-1:0]       group_event_channel;
    can_event_e                 group_event_code;
    logic                       group_bus_done;
    logic                       group_uplink_ready;
    logic [9:0]                 group_level_bus;

    // Engine to FIFO bank
    logic                       rx_write;
    logic                       rx_commit;
    logic                       rx_abort;
    logic [CHANNEL_W-1:0]       rx_channel;
    logic [63:0]                rx_word;
    logic [GROUP_CHANNELS-1:0]  rx_room;
    logic                       tx_read;
    logic [CHANNEL_W-1:0]       tx_channel;
    logic [3:0]                 tx_offset;
    logic [63:0]                tx_data;
    logic [GROUP_CHANNELS-1:0]  tx_pending;
    logic                       tx_release;
    logic [CHANNEL_W-1:0]       tx_release_channel;
    logic [3:0]                 tx_release_words;

    // Connect the channels one by one
    // Icarus connects no slice of an unpacked array to a port, so each element is assigned alone.
    for (genvar i = 0; i < GROUP_CHANNELS; i++) begin : g_channel
      assign group_config[i]        = channel_config[FIRST + i];
      assign halted[FIRST + i]      = group_halted[i];
      assign rx_valid[FIRST + i]    = group_rx_valid[i];
      assign group_rx_ready[i]      = rx_ready[FIRST + i];
      assign rx_data[FIRST + i]     = group_rx_data;
      assign rx_last[FIRST + i]     = group_rx_last;
    end

    // Build the frame processors, or the stand-in that sends each queued frame without a bus
    if (FRAME_PROCESSORS) begin : g_engine
      gw_can_engine #(.CHANNELS(GROUP_CHANNELS)) engine (
        .proto_clk, .proto_rst_n, .proto_time,
        .channel_config (group_config),
        .run            (run[FIRST +: GROUP_CHANNELS]),
        .halted         (group_halted),
        .rxd            (can_rxd[FIRST +: GROUP_CHANNELS]),
        .txd            (can_txd[FIRST +: GROUP_CHANNELS]),
        .rx_write, .rx_commit, .rx_abort, .rx_channel, .rx_word, .rx_room,
        .tx_read, .tx_channel, .tx_offset, .tx_data, .tx_pending,
        .tx_release, .tx_release_channel, .tx_release_words,
        .status         (group_status),
        .status_channel (group_status_channel),
        .event_valid    (group_event_valid),
        .event_channel  (group_event_channel),
        .event_code     (group_event_code)
      );
    end else begin : g_standin
      gw_can_engine_standin #(.CHANNELS(GROUP_CHANNELS)) engine (
        .proto_clk, .proto_rst_n, .proto_time,
        .channel_config (group_config),
        .run            (run[FIRST +: GROUP_CHANNELS]),
        .halted         (group_halted),
        .rxd            (can_rxd[FIRST +: GROUP_CHANNELS]),
        .txd            (can_txd[FIRST +: GROUP_CHANNELS]),
        .rx_write, .rx_commit, .rx_abort, .rx_channel, .rx_word, .rx_room,
        .tx_read, .tx_channel, .tx_offset, .tx_data, .tx_pending,
        .tx_release, .tx_release_channel, .tx_release_words,
        .status         (group_status),
        .status_channel (group_status_channel),
        .event_valid    (group_event_valid),
        .event_channel  (group_event_channel),
        .event_code     (group_event_code)
      );
    end

    assign status[g]         = group_status;
    assign status_channel[g] = group_status_channel;
    assign event_valid[g]    = group_event_valid;
    assign event_channel[g]  = group_event_channel;
    assign event_code[g]     = group_event_code;

    // Transceiver in standby while the channel is halted
    assign can_stb[FIRST +: GROUP_CHANNELS] = group_halted;

    // Steer the uplink writer to the group of its channel
    assign group_uplink_valid   = uplink_valid && (uplink_channel >= 5'd8) == (g == 1)
                                  && 32'(uplink_channel) < CHANNELS;
    assign group_uplink_channel = CHANNEL_W'(uplink_channel - 5'(FIRST));

    gw_can_fifo_bank #(.CHANNELS(GROUP_CHANNELS)) fifo (
      .proto_clk, .proto_rst_n, .core_clk, .core_rst_n,
      .rx_write, .rx_commit, .rx_abort, .rx_channel, .rx_word, .rx_room,
      .tx_read, .tx_channel, .tx_offset, .tx_data, .tx_pending,
      .tx_release, .tx_release_channel, .tx_release_words,
      .rx_valid       (group_rx_valid),
      .rx_ready       (group_rx_ready),
      .rx_data        (group_rx_data),
      .rx_last        (group_rx_last),
      .bus_valid,
      .bus_mask       (bus_mask[FIRST +: GROUP_CHANNELS]),
      .bus_data,
      .bus_last,
      .bus_done       (group_bus_done),
      .bus_take       (bus_valid && bus_ready),
      .bus_room       (bus_room[FIRST +: GROUP_CHANNELS]),
      .bus_unfit      (bus_unfit[FIRST +: GROUP_CHANNELS]),
      .uplink_valid   (group_uplink_valid),
      .uplink_ready   (group_uplink_ready),
      .uplink_channel (group_uplink_channel),
      .uplink_data,
      .uplink_last,
      .uplink_room    (uplink_room[FIRST +: GROUP_CHANNELS]),
      .uplink_unfit   (uplink_unfit[FIRST +: GROUP_CHANNELS]),
      .shares_ready,
      .share_write    (share_write && (share_channel >= 5'd8) == (g == 1)),
      .share_channel  (CHANNEL_W'(share_channel - 5'(FIRST))),
      .share_uplink,
      .share_bus,
      .level_channel  (CHANNEL_W'(level_channel - 5'(FIRST))),
      .level_uplink_words (group_level_uplink),
      .level_bus_words    (group_level_bus)
    );

    // Icarus takes no element of an unpacked array on the left of these assignments, so each group has its names
    if (g == 0) begin : g_first
      assign first_bus_done     = group_bus_done;
      assign first_uplink_ready = group_uplink_ready;
      assign first_level_uplink = group_level_uplink;
      assign first_level_bus    = group_level_bus;
    end else begin : g_second
      assign second_bus_done     = group_bus_done;
      assign second_uplink_ready = group_uplink_ready;
      assign second_level_uplink = group_level_uplink;
      assign second_level_bus    = group_level_bus;
    end
  end

  // Route the uplink writer's ready from the group of its channel
  assign uplink_ready = uplink_channel >= 5'd8 ? second_uplink_ready : first_uplink_ready;

endmodule
