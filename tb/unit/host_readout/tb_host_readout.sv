// Readout path harness

module tb_host_readout #(
  parameter int TIMEOUT_LOG2 = 12
) (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        sdram_clk,

  // Raw reset requests, asynchronous, a core reset takes the other domains with it
  input  logic        core_reset_n,
  input  logic        host_reset_n,
  input  logic        sdram_reset_n,
  output logic        host_rst_n,
  output logic        sdram_rst_n,

  // USB FIFO pins as the chip sees them
  input  logic [7:0]  usb_data_pin_in,
  output logic [7:0]  usb_data_pin_out,
  output logic        usb_data_pin_oe,
  input  logic        usb_rxf_pin_n,
  input  logic        usb_txe_pin_n,
  output logic        usb_rd_pin_n,
  output logic        usb_wr_pin_n,
  output logic        usb_oe_pin_n,

  // Stand-in page server
  input  logic        server_refuse,
  output logic [31:0] server_pages
);

  logic core_rst_n;

  // Synchronize the resets
  gw_reset_sync core_sync  (.clk(core_clk),  .raw_n(core_reset_n),                 .rst_n(core_rst_n));
  gw_reset_sync host_sync  (.clk(host_clk),  .raw_n(core_reset_n && host_reset_n),  .rst_n(host_rst_n));
  gw_reset_sync sdram_sync (.clk(sdram_clk), .raw_n(core_reset_n && sdram_reset_n), .rst_n(sdram_rst_n));

  // Register the pins as the shell does
  logic [7:0] usb_data_in, usb_data_out;
  logic       usb_data_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       usb_siwu_n;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    usb_rd_pin_n    = 1'b1;
    usb_wr_pin_n    = 1'b1;
    usb_oe_pin_n    = 1'b1;
    usb_data_pin_oe = 1'b0;
  end

  always_ff @(posedge host_clk) begin
    usb_data_in      <= usb_data_pin_in;
    usb_rxf_n        <= usb_rxf_pin_n;
    usb_txe_n        <= usb_txe_pin_n;
    usb_data_pin_out <= usb_data_out;
    usb_data_pin_oe  <= usb_data_oe;
    usb_rd_pin_n     <= usb_rd_n;
    usb_wr_pin_n     <= usb_wr_n;
    usb_oe_pin_n     <= usb_oe_n;
  end

  // Host bridge
  logic        reg_req, reg_write, reg_ack;
  logic [31:0] reg_addr, reg_wdata, reg_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] bad_opcode_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        page_read_valid, page_read_ready;
  logic [14:0] page_read_page;
  logic        page_word_valid, page_word_last;
  logic [63:0] page_word;

  gw_host_bridge #(.READOUT_TIMEOUT_LOG2(TIMEOUT_LOG2)) bridge (
    .host_clk, .host_rst_n, .core_clk, .core_rst_n, .sdram_clk, .sdram_rst_n,
    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status(2'd0),
    .bad_opcode_count,
    .page_read_valid, .page_read_ready, .page_read_page, .page_word_valid, .page_word, .page_word_last
  );

  // Answer register accesses: a scratch register at 0x8, the address folded with a constant elsewhere
  logic [31:0] scratch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      scratch   <= '0;
    end else begin
      reg_ack <= reg_req && !reg_ack;
      if (reg_req && !reg_ack) begin
        reg_rdata <= reg_addr == 32'h8 ? scratch : reg_addr ^ 32'hA5A5_0000;
        if (reg_write && reg_addr == 32'h8) scratch <= reg_wdata;
      end
    end
  end

  // Serve pages
  tb_page_server #(.INIT_CYCLES(300)) server (
    .sdram_clk, .sdram_rst_n, .refuse(server_refuse),
    .page_read_valid, .page_read_ready, .page_read_page, .page_word_valid, .page_word, .page_word_last,
    .pages_served(server_pages)
  );

endmodule
