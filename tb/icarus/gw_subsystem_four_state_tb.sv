// Four-state run after reset

`timescale 1ns / 1ps

module gw_subsystem_four_state_tb;

  // Yosys flattens unpacked array ports into vectors
`ifdef ELABORATED
  `define NIBBLES(name) logic [7:0] name
  `define CHECK_NIBBLES(name) check(`"name`", ^name);
`else
  `define NIBBLES(name) logic [3:0] name [2]
  `define CHECK_NIBBLES(name) check(`"name`", ^{name[0], name[1]});
`endif

  localparam real RELEASE_NS = 2000.0;
  localparam real CHECK_START_NS = RELEASE_NS;
  localparam real CHECK_END_NS = RELEASE_NS + 6000.0;

  // Clocks
  logic core_clk = 0, proto_clk = 0, gtx_clk = 0, sdram_clk = 0, host_clk = 0;
  logic [1:0] rx_clk = 0;
  always #10.0 core_clk = !core_clk;
  always #6.25 proto_clk = !proto_clk;
  always #4.0 gtx_clk = !gtx_clk;
  always #4.1 rx_clk[0] = !rx_clk[0];
  always #3.9 rx_clk[1] = !rx_clk[1];
  always #5.0 sdram_clk = !sdram_clk;
  always #8.333 host_clk = !host_clk;

  // Reset requests
  logic reset_pin_n = 0, pll_a_locked = 0, pll_b_locked = 0;
  initial begin
    #(RELEASE_NS / 2);
    pll_a_locked = 1;
    pll_b_locked = 1;
    #(RELEASE_NS / 2);
    reset_pin_n = 1;
  end

  // Outputs
  logic [7:0] fr_txd, fr_txen_n, fr_bden, fr_stbn;
  logic [16:0] can_txd, can_stb;
  `NIBBLES(rgmii_txd_rise);
  `NIBBLES(rgmii_txd_fall);
  logic [1:0] rgmii_tx_ctl_rise, rgmii_tx_ctl_fall;
  logic [1:0] phy_mdc, phy_mdio_out, phy_mdio_oe, phy_reset_n;
  logic [7:0] usb_data_out;
  logic usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [15:0] sdram_dq_out;
  logic sdram_dq_oe;
  logic [12:0] sdram_a;
  logic [1:0] sdram_ba, sdram_dqm;
  logic sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke;
  logic trigger_out;
  logic [3:0] led;

  // Idle inputs
  `NIBBLES(rgmii_rxd_rise);
  `NIBBLES(rgmii_rxd_fall);
`ifdef ELABORATED
  assign rgmii_rxd_rise = '0;
  assign rgmii_rxd_fall = '0;
`else
  assign rgmii_rxd_rise[0] = '0;
  assign rgmii_rxd_rise[1] = '0;
  assign rgmii_rxd_fall[0] = '0;
  assign rgmii_rxd_fall[1] = '0;
`endif

  gw_subsystem dut (
    .core_clk, .proto_clk, .gtx_clk, .rx_clk, .sdram_clk, .host_clk,
    .reset_pin_n, .pll_a_locked, .pll_b_locked,
    .fr_rxd (8'hFF), .fr_rxen_n (8'h00), .fr_txd, .fr_txen_n, .fr_bden, .fr_stbn, .fr_errn (8'hFF),
    .can_rxd ({17{1'b1}}), .can_txd, .can_stb,
    .rgmii_txd_rise, .rgmii_txd_fall, .rgmii_tx_ctl_rise, .rgmii_tx_ctl_fall,
    .rgmii_rxd_rise, .rgmii_rxd_fall, .rgmii_rx_ctl_rise (2'b00), .rgmii_rx_ctl_fall (2'b00),
    .phy_mdc, .phy_mdio_out, .phy_mdio_oe, .phy_mdio_in (2'b11), .phy_reset_n, .phy_int_n (2'b11),
    .usb_data_in (8'hFF), .usb_data_out, .usb_data_oe, .usb_rxf_n (1'b1), .usb_txe_n (1'b1),
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sdram_dq_in (16'h0000), .sdram_dq_out, .sdram_dq_oe, .sdram_a, .sdram_ba, .sdram_dqm,
    .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .trigger_in (1'b0), .trigger_out, .led
  );

  // Check every output at each edge of the fastest clock
  int errors = 0;
  int samples = 0;

  task automatic check(input string name, input logic parity);
    if (parity === 1'bx || parity === 1'bz) begin
      errors++;
      if (errors <= 20) $display("four_state: ERROR %s is unknown at %0.1f ns", name, $realtime);
    end
  endtask

  task automatic check_outputs;
    samples++;
    check("fr_txd", ^fr_txd);
    check("fr_txen_n", ^fr_txen_n);
    check("fr_bden", ^fr_bden);
    check("fr_stbn", ^fr_stbn);
    check("can_txd", ^can_txd);
    check("can_stb", ^can_stb);
    `CHECK_NIBBLES(rgmii_txd_rise)
    `CHECK_NIBBLES(rgmii_txd_fall)
    check("rgmii_tx_ctl_rise", ^rgmii_tx_ctl_rise);
    check("rgmii_tx_ctl_fall", ^rgmii_tx_ctl_fall);
    check("phy_mdc", ^phy_mdc);
    check("phy_mdio_out", ^phy_mdio_out);
    check("phy_mdio_oe", ^phy_mdio_oe);
    check("phy_reset_n", ^phy_reset_n);
    check("usb_data_out", ^usb_data_out);
    check("usb_data_oe", ^usb_data_oe);
    check("usb_rd_n", ^usb_rd_n);
    check("usb_wr_n", ^usb_wr_n);
    check("usb_oe_n", ^usb_oe_n);
    check("usb_siwu_n", ^usb_siwu_n);
    check("sdram_dq_out", ^sdram_dq_out);
    check("sdram_dq_oe", ^sdram_dq_oe);
    check("sdram_a", ^sdram_a);
    check("sdram_ba", ^sdram_ba);
    check("sdram_dqm", ^sdram_dqm);
    check("sdram_cs_n", ^sdram_cs_n);
    check("sdram_ras_n", ^sdram_ras_n);
    check("sdram_cas_n", ^sdram_cas_n);
    check("sdram_we_n", ^sdram_we_n);
    check("sdram_cke", ^sdram_cke);
    check("trigger_out", ^trigger_out);
    check("led", ^led);
  endtask

  // Plant an unknown on one output to show that the check fails
  initial begin
    if ($test$plusargs("force_x")) begin
      #(CHECK_START_NS + 500.0);
      $display("four_state: forcing usb_wr_n to x");
      force usb_wr_n = 1'bx;
    end
  end

  // Run and report
  initial begin
    $display("four_state: reset released at %0.0f ns, outputs checked from %0.0f to %0.0f ns",
             RELEASE_NS, CHECK_START_NS, CHECK_END_NS);
    #(CHECK_START_NS);
    while ($realtime < CHECK_END_NS) begin
      @(gtx_clk);
      #0.5 check_outputs();
    end
    $display("four_state: %0d samples of every output, %0d unknown values", samples, errors);
    if (errors == 0 && samples > 0) $display("four_state: PASSED");
    else $display("four_state: FAILED");
    $finish;
  end

endmodule
