// Receiver testbench top: clock and reset unit, register block, input DDR cells, receiver and PHY management

module tb_mac_rx_top (
  input  logic        core_clk,
  input  logic        reset_pin_n,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rx_rst_n,
  output logic        core_rst_n,

  // Register bus, clock and reset window and uplink 0 window
  input  logic        clkrst_req,
  input  logic        mac_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Receiver stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic [10:0] out_length,
  output logic        out_cut,

  // PHY management pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  // What the receiver sees, for the reset accounting
  output logic        probe_line_valid,
  output logic        probe_write_open
);

  logic [1:0]  both_rx_rst_n;
  logic        proto_rst_n, gtx_rst_n, sdram_rst_n, host_rst_n;
  logic        request_proto_reset, request_sdram_reset, request_host_reset;
  logic [1:0]  request_rx_reset;
  logic [23:0] rx_rejoin_cycles;
  logic [6:0]  status_in_reset;
  logic [2:0]  status_clock_lost;
  logic [1:0]  status_link_down, status_rx_waiting;
  logic [3:0][7:0] status_loss_count;
  logic [1:0]  phy_link_down;

  // Use the core clock for the domains that the receiver does not have
  gw_clkrst clkrst (
    .reset_pin_n, .pll_a_locked(1'b1), .pll_b_locked(1'b1), .link_down(phy_link_down),
    .core_clk, .proto_clk(core_clk), .gtx_clk(core_clk), .rx_clk({rgmii_rxc, rgmii_rxc}), .sdram_clk(core_clk),
    .host_clk(core_clk),
    .request_proto_reset, .request_rx_reset, .request_sdram_reset, .request_host_reset, .rx_rejoin_cycles,
    .core_rst_n, .proto_rst_n, .gtx_rst_n, .rx_rst_n(both_rx_rst_n), .sdram_rst_n, .host_rst_n,
    .status_in_reset, .status_clock_lost, .status_link_down, .status_rx_waiting, .status_loss_count
  );

  assign rx_rst_n = both_rx_rst_n[0];

  // Serve both windows from the subsystem's register block, uplink 1 idle
  logic        clkrst_ack, clkrst_error, key_ack, key_error, key_word_write, key_activate;
  logic [31:0] clkrst_rdata, key_rdata, key_word_data;
  logic [3:0]  key_word_index, key_activate_index;
  logic [1:0]  key_word_column;
  logic [1:0]  mac_ack, mac_error;
  logic [31:0] mac_rdata [2];
  logic [47:0] mac_destination [2], mac_source [2];
  logic [15:0] mac_ethertype [2];
  logic [31:0] mac_received [2];
  logic [2:0]  mac_discard_select;
  logic [15:0] mac_discard_count [2];
  logic [1:0]  mdio_start, mdio_busy, mdio_no_answer, phy_reset_request, phy_interrupt;
  logic [26:0] mdio_command [2];
  logic [15:0] mdio_read_data [2];

  gw_system_regs system_regs (
    .core_clk, .core_rst_n,
    .clkrst_req, .reg_write, .reg_addr, .reg_wdata, .clkrst_ack, .clkrst_rdata, .clkrst_error,
    .request_proto_reset, .request_rx_reset, .request_sdram_reset, .request_host_reset, .rx_rejoin_cycles,
    .status_in_reset, .status_clock_lost, .status_link_down, .status_rx_waiting, .status_loss_count,
    .mac_req({1'b0, mac_req}), .mac_ack, .mac_rdata, .mac_error,
    .mac_destination, .mac_source, .mac_ethertype,
    .mac_sent_priority('{32'd0, 32'd0}), .mac_sent_bulk('{32'd0, 32'd0}), .mac_dropped('{16'd0, 16'd0}),
    .mac_received, .mac_discard_select, .mac_discard_count, .mdio_start, .mdio_command, .mdio_busy,
    .mdio_no_answer, .mdio_read_data, .phy_reset_request, .phy_link_down, .phy_interrupt,
    .key_req(1'b0), .key_ack, .key_rdata, .key_error, .key_word_write, .key_word_index, .key_word_column,
    .key_word_data, .key_activate, .key_activate_index, .key_busy(1'b0), .key_ready(16'd0), .key_standby(16'd0),
    .key_deriving(16'd0), .key_active(16'd0)
  );

  assign reg_ack   = clkrst_ack || mac_ack[0];
  assign reg_rdata = clkrst_ack ? clkrst_rdata : mac_rdata[0];
  assign reg_error = clkrst_ack ? clkrst_error : mac_error[0];

  // Leave uplink 1 without a receiver or PHY
  assign mac_received[1]      = '0;
  assign mac_discard_count[1] = '0;
  assign mdio_busy[1]         = 1'b0;
  assign mdio_no_answer[1]    = 1'b0;
  assign mdio_read_data[1]    = '0;
  assign phy_interrupt[1]     = 1'b0;

  // Capture the pins at both edges as the shell does
  logic [3:0] rxd_rise, rxd_fall;
  logic       rx_ctl_rise, rx_ctl_fall;

  gw_io_ddr_in #(.WIDTH(5)) receive_cells (
    .clk       (rgmii_rxc),
    .pin       ({rgmii_rx_ctl, rgmii_rxd}),
    .data_rise ({rx_ctl_rise, rxd_rise}),
    .data_fall ({rx_ctl_fall, rxd_fall})
  );

  gw_mac_rx mac_rx (
    .core_clk, .core_rst_n, .rx_clk(rgmii_rxc), .rx_rst_n,
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .cfg_address(mac_source[0]), .cfg_ethertype(mac_ethertype[0]),
    .out_valid, .out_ready, .out_data, .out_last, .out_length, .out_cut,
    .count_received(mac_received[0]), .discard_select(mac_discard_select),
    .discard_count(mac_discard_count[0])
  );

  assign probe_line_valid = mac_rx.u_line.line_valid;
  assign probe_write_open = mac_rx.u_line.write_open;

  gw_mdio mdio (
    .clk(core_clk), .rst_n(core_rst_n),
    .command_valid(mdio_start[0]), .command_read(mdio_command[0][26]), .command_phy(mdio_command[0][25:21]),
    .command_register(mdio_command[0][20:16]), .command_data(mdio_command[0][15:0]),
    .busy(mdio_busy[0]), .no_answer(mdio_no_answer[0]), .read_data(mdio_read_data[0]),
    .mdc, .mdio_out, .mdio_oe, .mdio_in,
    .phy_reset_request(phy_reset_request[0]), .phy_reset_n, .phy_int_n, .phy_interrupt(phy_interrupt[0])
  );

endmodule
