// Router and packers

module gw_router_top
  import gw_pkg::*;
  import gw_router_pkg::*;
#(
  parameter int CAN_PORTS = CAN_CHANNELS
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    entry_valid   [FR_CHANNELS],
  output logic                    entry_ready   [FR_CHANNELS],
  input  logic [63:0]             entry_data    [FR_CHANNELS],
  input  logic                    entry_last    [FR_CHANNELS],
  output logic                    entry_release [FR_CHANNELS],

  input  logic                    can_valid [CAN_PORTS],
  output logic                    can_ready [CAN_PORTS],
  input  logic [63:0]             can_data  [CAN_PORTS],
  input  logic                    can_last  [CAN_PORTS],

  output logic                    bus_valid,
  input  logic                    bus_ready,
  output logic [CAN_PORTS-1:0]    bus_mask,
  output logic [63:0]             bus_data,
  output logic                    bus_last,
  input  logic [CAN_PORTS-1:0]    bus_room,
  output logic [CAN_PORTS-1:0]    bus_dropped,

  input  logic                    router_reg_req,
  input  logic                    router_reg_write,
  input  logic [15:0]             router_reg_addr,
  input  logic [31:0]             router_reg_wdata,
  output logic                    router_reg_ack,
  output logic [31:0]             router_reg_rdata,
  output logic                    router_reg_error,

  input  logic                    packer_reg_req,
  input  logic                    packer_reg_write,
  input  logic [15:0]             packer_reg_addr,
  input  logic [31:0]             packer_reg_wdata,
  output logic                    packer_reg_ack,
  output logic [31:0]             packer_reg_rdata,
  output logic                    packer_reg_error,

  output logic                    frame_valid    [UPLINKS],
  input  logic                    frame_ready    [UPLINKS],
  output logic                    frame_priority [UPLINKS],
  output logic [10:0]             frame_length   [UPLINKS],
  output logic [15:0]             frame_barrier  [UPLINKS],
  output logic                    word_valid     [UPLINKS],
  input  logic                    word_ready     [UPLINKS],
  output logic [31:0]             word_data      [UPLINKS],
  output logic                    word_last      [UPLINKS],

  output logic                    arrival_valid    [UPLINKS],
  output logic                    arrival_priority [UPLINKS],
  output logic [SOURCE_W-1:0]     arrival_source   [UPLINKS],
  output logic [ENTRY_SIZE_W-1:0] arrival_size     [UPLINKS],
  output logic                    close_valid      [UPLINKS][4],
  output logic [15:0]             close_sequence   [UPLINKS][4],
  output close_reason_e           close_reason     [UPLINKS][4]
);

  logic                    pack_valid     [UPLINKS];
  logic                    pack_priority  [UPLINKS];
  logic                    pack_first;
  logic [31:0]             pack_data;
  logic [SOURCE_W-1:0]     pack_source;
  logic [ENTRY_SIZE_W-1:0] pack_size;
  logic [SOURCE_W-1:0]     pack_ahead_source;
  logic [6:0]              pack_ahead_words;
  logic                    pack_ahead_priority [UPLINKS];
  logic [10:0]             space_priority [UPLINKS];
  logic [10:0]             space_bulk     [UPLINKS];
  logic [FLUSH_W-1:0]      priority_flush;
  logic [FLUSH_W-1:0]      bulk_flush;
  logic [15:0]             priority_sequence [UPLINKS];
  logic [15:0]             bulk_sequence     [UPLINKS];

  gw_router #(.CAN_PORTS(CAN_PORTS)) u_router (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_data    (entry_data),
    .entry_last    (entry_last),
    .entry_release (entry_release),
    .can_valid     (can_valid),
    .can_ready     (can_ready),
    .can_data      (can_data),
    .can_last      (can_last),
    .pack_valid    (pack_valid),
    .pack_priority (pack_priority),
    .pack_first    (pack_first),
    .pack_data     (pack_data),
    .pack_source   (pack_source),
    .pack_size     (pack_size),
    .pack_ahead_source(pack_ahead_source),
    .pack_ahead_words (pack_ahead_words),
    .pack_ahead_priority(pack_ahead_priority),
    .space_priority(space_priority),
    .space_bulk    (space_bulk),
    .bus_valid     (bus_valid),
    .bus_ready     (bus_ready),
    .bus_mask      (bus_mask),
    .bus_data      (bus_data),
    .bus_last      (bus_last),
    .bus_room      (bus_room),
    .bus_dropped   (bus_dropped),
    .reg_req       (router_reg_req),
    .reg_write     (router_reg_write),
    .reg_addr      (router_reg_addr),
    .reg_wdata     (router_reg_wdata),
    .reg_ack       (router_reg_ack),
    .reg_rdata     (router_reg_rdata),
    .reg_error     (router_reg_error)
  );

  gw_packer_regs u_packer_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_req          (packer_reg_req),
    .reg_write        (packer_reg_write),
    .reg_addr         (packer_reg_addr),
    .reg_wdata        (packer_reg_wdata),
    .reg_ack          (packer_reg_ack),
    .reg_rdata        (packer_reg_rdata),
    .reg_error        (packer_reg_error),
    .priority_flush   (priority_flush),
    .bulk_flush       (bulk_flush),
    .priority_sequence(priority_sequence),
    .bulk_sequence    (bulk_sequence)
  );

  for (genvar u = 0; u < UPLINKS; u++) begin : g_uplink
    logic          uplink_close_valid    [4];
    logic [15:0]   uplink_close_sequence [4];
    close_reason_e uplink_close_reason   [4];

    gw_packer u_packer (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .priority_flush   (priority_flush),
      .bulk_flush       (bulk_flush),
      .in_valid         (pack_valid[u]),
      .in_priority      (pack_priority[u]),
      .in_first         (pack_first),
      .in_data          (pack_data),
      .in_source        (pack_source),
      .in_size          (pack_size),
      .ahead_source     (pack_ahead_source),
      .ahead_words      (pack_ahead_words),
      .ahead_priority   (pack_ahead_priority[u]),
      .space_priority   (space_priority[u]),
      .space_bulk       (space_bulk[u]),
      .frame_valid      (frame_valid[u]),
      .frame_ready      (frame_ready[u]),
      .frame_priority   (frame_priority[u]),
      .frame_length     (frame_length[u]),
      .frame_barrier    (frame_barrier[u]),
      .word_valid       (word_valid[u]),
      .word_ready       (word_ready[u]),
      .word_data        (word_data[u]),
      .word_last        (word_last[u]),
      .arrival_valid    (arrival_valid[u]),
      .arrival_priority (arrival_priority[u]),
      .arrival_source   (arrival_source[u]),
      .arrival_size     (arrival_size[u]),
      .close_valid      (uplink_close_valid),
      .close_sequence   (uplink_close_sequence),
      .close_reason     (uplink_close_reason),
      .priority_sequence(priority_sequence[u]),
      .bulk_sequence    (bulk_sequence[u])
    );

    // Connect the close events one by one
    // Icarus connects no slice of an unpacked array to a port, so each element is assigned alone.
    for (genvar event_index = 0; event_index < 4; event_index++) begin : g_close
      assign close_valid[u][event_index]    = uplink_close_valid[event_index];
      assign close_sequence[u][event_index] = uplink_close_sequence[event_index];
      assign close_reason[u][event_index]   = uplink_close_reason[event_index];
    end
  end

endmodule
