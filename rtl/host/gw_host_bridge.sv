// Host bridge

module gw_host_bridge #(
  parameter int READOUT_TIMEOUT_LOG2 = 17
) (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,

  // USB FIFO pins
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // Register bus master
  output logic        reg_req,
  output logic        reg_write,
  output logic [31:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status,

  output logic [15:0] bad_opcode_count,

  // Trace page reads, sdram_clk
  output logic        page_read_valid,
  input  logic        page_read_ready,
  output logic [14:0] page_read_page,
  input  logic        page_word_valid,
  input  logic [63:0] page_word,
  input  logic        page_word_last
);

  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_room;
  logic       skid_valid;
  logic       skid_ready;
  logic [7:0] skid_data;
  logic [4:0] skid_level;
  logic       tx_valid;
  logic       tx_ready;
  logic [7:0] tx_data;
  logic       cmd_valid;
  logic       cmd_ready;
  logic [7:0] cmd_data;
  logic       reply_valid;
  logic       reply_ready;
  logic [8:0] reply_data;
  logic       framer_valid;
  logic       framer_ready;
  logic [8:0] framer_data;
  logic       host_running_core;
  logic       path_open;
  logic       request_valid;
  logic       request_ready;
  logic [14:0] request_page;
  logic [8:0]  word_available;
  logic        word_read;
  logic [64:0] word_data;

  gw_usb_fifo usb (
    .host_clk, .host_rst_n,
    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rx_valid, .rx_data, .rx_room,
    .tx_valid, .tx_ready, .tx_data
  );

  // Catch the bytes already strobed when the FIFO fills
  gw_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) skid (
    .clk(host_clk), .rst_n(host_rst_n),
    .wr_valid(rx_valid), .wr_ready(), .wr_data(rx_data),
    .rd_valid(skid_valid), .rd_ready(skid_ready), .rd_data(skid_data),
    .level(skid_level)
  );
  assign rx_room = skid_level <= 5'd8;

  // Request and reply crossings
  gw_cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) request_fifo (
    .wr_clk(host_clk), .wr_rst_n(host_rst_n),
    .wr_valid(skid_valid), .wr_ready(skid_ready), .wr_data(skid_data),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n),
    .rd_valid(cmd_valid), .rd_ready(cmd_ready), .rd_data(cmd_data)
  );

  gw_cdc_fifo #(.WIDTH(9), .DEPTH_LOG2(4)) reply_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n),
    .wr_valid(reply_valid), .wr_ready(reply_ready), .wr_data(reply_data),
    .rd_clk(host_clk), .rd_rst_n(host_rst_n),
    .rd_valid(framer_valid), .rd_ready(framer_ready), .rd_data(framer_data)
  );

  // Trace readout, framed on the host side
  gw_readout_bridge #(.TIMEOUT_LOG2(READOUT_TIMEOUT_LOG2)) readout (
    .host_clk, .host_rst_n, .host_open(path_open),
    .request_valid, .request_ready, .request_page, .word_available, .word_read, .word_data,
    .sdram_clk, .sdram_rst_n,
    .page_read_valid, .page_read_ready, .page_read_page, .page_word_valid, .page_word, .page_word_last
  );

  gw_readout_framer framer (
    .host_clk, .host_rst_n,
    .reply_valid(framer_valid), .reply_ready(framer_ready), .reply_data(framer_data),
    .path_open, .request_valid, .request_ready, .request_page, .word_available, .word_read, .word_data,
    .tx_valid, .tx_ready, .tx_data
  );

  // See the host reset in the core domain
  gw_cdc_sync #(.WIDTH(1), .STAGES(2)) host_reset_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(host_rst_n), .q(host_running_core)
  );

  gw_host_command command (
    .core_clk, .core_rst_n,
    .host_in_reset(!host_running_core),
    .cmd_valid, .cmd_ready, .cmd_data,
    .reply_valid, .reply_ready, .reply_data,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .bad_opcode_count
  );

endmodule
