// Gigabit MAC receiver

module gw_mac_rx
  import gw_mac_rx_pkg::*;
#(
  parameter int BRIDGE_ADDR_W = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,

  // RGMII, rx domain, from the input DDR cells
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  // Acceptance settings, core domain
  input  logic [47:0] cfg_address,
  input  logic [15:0] cfg_ethertype,

  // Frame stream, core domain
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic [10:0] out_length,
  output logic        out_cut,

  // Counters, core domain, discards read by index
  output logic [31:0] count_received,
  input  logic [2:0]  discard_select,
  output logic [15:0] discard_count
);

  localparam int COUNT_W = BRIDGE_ADDR_W + 1;

  logic                     write_open, write_en, frame_started;
  logic [BRIDGE_ADDR_W:0]   write_limit, write_commit;
  logic [BRIDGE_ADDR_W-1:0] write_address;
  logic [31:0]              write_data;
  logic                     read_open, read_waiting, read_en;
  logic [31:0]              read_data;
  logic [COUNT_W-1:0]       started;

  // Take frames off the wire
  gw_mac_rx_line #(.ADDR_W(BRIDGE_ADDR_W)) u_line (
    .rx_clk, .rx_rst_n,
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .write_open, .write_limit, .write_en, .write_address, .write_data, .write_commit, .frame_started
  );

  // Cross to the core
  gw_mac_rx_bridge #(.ADDR_W(BRIDGE_ADDR_W), .COUNT_W(COUNT_W)) u_bridge (
    .rx_clk, .rx_rst_n,
    .write_open, .write_limit, .write_en, .write_address, .write_data, .write_commit, .frame_started,
    .core_clk, .core_rst_n,
    .read_open, .read_waiting, .read_en, .read_data, .started_at_core(started)
  );

  // Check the header and pass the payload on
  gw_mac_rx_core #(.COUNT_W(COUNT_W)) u_core (
    .core_clk, .core_rst_n,
    .read_open, .read_waiting, .read_en, .read_data, .started,
    .cfg_address, .cfg_ethertype,
    .out_valid, .out_ready, .out_data, .out_last, .out_length, .out_cut,
    .count_received, .discard_select, .discard_count
  );

endmodule
