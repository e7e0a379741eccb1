// CAN-FD channel group: front ends and frame processor

module gw_can_engine
  import gw_can_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                 proto_clk,
  input  logic                 proto_rst_n,
  input  logic [63:0]          proto_time,
  input  can_config_t          channel_config [CHANNELS],
  input  logic [CHANNELS-1:0]  run,
  output logic [CHANNELS-1:0]  halted,
  input  logic [CHANNELS-1:0]  rxd,
  output logic [CHANNELS-1:0]  txd,

  // Receive FIFO
  output logic                 rx_write,
  output logic                 rx_commit,
  output logic                 rx_abort,
  output logic [CHANNEL_W-1:0] rx_channel,
  output logic [63:0]          rx_word,
  input  logic [CHANNELS-1:0]  rx_room,

  // Transmit FIFO
  output logic                 tx_read,
  output logic [CHANNEL_W-1:0] tx_channel,
  output logic [3:0]           tx_offset,
  input  logic [63:0]          tx_data,
  input  logic [CHANNELS-1:0]  tx_pending,
  output logic                 tx_release,
  output logic [CHANNEL_W-1:0] tx_release_channel,
  output logic [3:0]           tx_release_words,

  // Status and events
  output can_status_t          status,
  output logic [CHANNEL_W-1:0] status_channel,
  output logic                 event_valid,
  output logic [CHANNEL_W-1:0] event_channel,
  output can_event_e           event_code
);

  logic [CHANNELS-1:0] visit;
  logic [CHANNELS-1:0] sample_valid;
  logic [CHANNELS-1:0] sample_bit;
  logic [CHANNELS-1:0] sample_parity;
  can_bit_event_e      sample_event [CHANNELS];
  logic [6:0]          tdc_value [CHANNELS];
  logic [CHANNELS-1:0] desc_write;
  can_bit_desc_t       desc;
  logic [CHANNELS-1:0] error_passive;

  for (genvar i = 0; i < CHANNELS; i++) begin : g_channel
    gw_can_front_end front_end (
      .proto_clk      (proto_clk),
      .proto_rst_n    (proto_rst_n),
      .channel_config (channel_config[i]),
      .enable         (run[i] && !halted[i]),
      .error_passive  (error_passive[i]),
      .rxd            (rxd[i]),
      .txd            (txd[i]),
      .desc_write     (desc_write[i]),
      .desc           (desc),
      .visit          (visit[i]),
      .sample_valid   (sample_valid[i]),
      .sample_bit     (sample_bit[i]),
      .sample_parity  (sample_parity[i]),
      .sample_event   (sample_event[i]),
      .tdc_value      (tdc_value[i])
    );
  end

  gw_can_frame_proc #(.CHANNELS(CHANNELS)) processor (
    .proto_clk          (proto_clk),
    .proto_rst_n        (proto_rst_n),
    .proto_time         (proto_time),
    .channel_config     (channel_config),
    .run                (run),
    .halted             (halted),
    .visit              (visit),
    .sample_valid       (sample_valid),
    .sample_bit         (sample_bit),
    .sample_parity      (sample_parity),
    .sample_event       (sample_event),
    .tdc_value          (tdc_value),
    .desc_write         (desc_write),
    .desc               (desc),
    .error_passive      (error_passive),
    .rx_write           (rx_write),
    .rx_commit          (rx_commit),
    .rx_abort           (rx_abort),
    .rx_channel         (rx_channel),
    .rx_word            (rx_word),
    .rx_room            (rx_room),
    .tx_read            (tx_read),
    .tx_channel         (tx_channel),
    .tx_offset          (tx_offset),
    .tx_data            (tx_data),
    .tx_pending         (tx_pending),
    .tx_release         (tx_release),
    .tx_release_channel (tx_release_channel),
    .tx_release_words   (tx_release_words),
    .status             (status),
    .status_channel     (status_channel),
    .event_valid        (event_valid),
    .event_channel      (event_channel),
    .event_code         (event_code)
  );

endmodule
