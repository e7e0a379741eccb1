// Gateway prototype top level

module gw_top (
  // Oscillator and board control
  input  logic        osc_clk,
  input  logic        reset_n,
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [3:0]  led,

  // FlexRay bus drivers, index = cluster * 2 + channel
  input  logic [7:0]  fr_rxd,
  input  logic [7:0]  fr_rxen_n,
  output logic [7:0]  fr_txd,
  output logic [7:0]  fr_txen_n,
  output logic [7:0]  fr_bden,
  output logic [7:0]  fr_stbn,
  input  logic [7:0]  fr_errn,

  // CAN-FD transceivers, channel 16 reserved
  input  logic [16:0] can_rxd,
  output logic [16:0] can_txd,
  output logic [16:0] can_stb,

  // RGMII uplink 0
  output logic        rgmii0_txc,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii0_tx_ctl,
  input  logic        rgmii0_rxc,
  input  logic [3:0]  rgmii0_rxd,
  input  logic        rgmii0_rx_ctl,
  output logic        phy0_mdc,
  inout  wire         phy0_mdio,
  output logic        phy0_reset_n,
  input  logic        phy0_int_n,

  // RGMII uplink 1
  output logic        rgmii1_txc,
  output logic [3:0]  rgmii1_txd,
  output logic        rgmii1_tx_ctl,
  input  logic        rgmii1_rxc,
  input  logic [3:0]  rgmii1_rxd,
  input  logic        rgmii1_rx_ctl,
  output logic        phy1_mdc,
  inout  wire         phy1_mdio,
  output logic        phy1_reset_n,
  input  logic        phy1_int_n,

  // USB FIFO
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // SDRAM
  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  logic        core_clk;
  logic        proto_clk;
  logic        gtx_clk;
  logic [1:0]  rx_clk;
  logic        sdram_clk;
  logic        sdram_ck_clk;
  logic        host_clk;
  logic        pll_a_locked;
  logic        pll_b_locked;

  logic [3:0]  rgmii_txd_rise [2];
  logic [3:0]  rgmii_txd_fall [2];
  logic [1:0]  rgmii_tx_ctl_rise;
  logic [1:0]  rgmii_tx_ctl_fall;
  logic [3:0]  rgmii_rxd_rise [2];
  logic [3:0]  rgmii_rxd_fall [2];
  logic [1:0]  rgmii_rx_ctl_rise;
  logic [1:0]  rgmii_rx_ctl_fall;

  logic [1:0]  phy_mdc;
  logic [1:0]  phy_mdio_out;
  logic [1:0]  phy_mdio_oe;
  logic [1:0]  phy_mdio_in;
  logic [1:0]  phy_reset_n;

  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic        usb_data_oe;
  logic        usb_rxf_n_q;
  logic        usb_txe_n_q;
  logic        usb_rd_n_d;
  logic        usb_wr_n_d;
  logic        usb_oe_n_d;
  logic        usb_siwu_n_d;

  logic [15:0] sdram_dq_in;
  logic [15:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [12:0] sdram_a_d;
  logic [1:0]  sdram_ba_d;
  logic [1:0]  sdram_dqm_d;
  logic        sdram_cs_n_d;
  logic        sdram_ras_n_d;
  logic        sdram_cas_n_d;
  logic        sdram_we_n_d;
  logic        sdram_cke_d;

  // Clocks
  gw_pll_a pll_a (
    .osc_clk      (osc_clk),
    .core_clk     (core_clk),
    .gtx_clk      (gtx_clk),
    .sdram_clk    (sdram_clk),
    .sdram_ck_clk (sdram_ck_clk),
    .locked       (pll_a_locked)
  );

  gw_pll_b pll_b (
    .osc_clk   (osc_clk),
    .proto_clk (proto_clk),
    .locked    (pll_b_locked)
  );

  assign rx_clk   = {rgmii1_rxc, rgmii0_rxc};
  assign host_clk = usb_clkout;

  // RGMII transmit, clock edge-aligned with the data
  gw_io_ddr_out #(.WIDTH(6)) rgmii0_transmit (
    .clk       (gtx_clk),
    .data_rise ({1'b1, rgmii_tx_ctl_rise[0], rgmii_txd_rise[0]}),
    .data_fall ({1'b0, rgmii_tx_ctl_fall[0], rgmii_txd_fall[0]}),
    .pin       ({rgmii0_txc, rgmii0_tx_ctl, rgmii0_txd})
  );

  gw_io_ddr_out #(.WIDTH(6)) rgmii1_transmit (
    .clk       (gtx_clk),
    .data_rise ({1'b1, rgmii_tx_ctl_rise[1], rgmii_txd_rise[1]}),
    .data_fall ({1'b0, rgmii_tx_ctl_fall[1], rgmii_txd_fall[1]}),
    .pin       ({rgmii1_txc, rgmii1_tx_ctl, rgmii1_txd})
  );

  // RGMII receive
  gw_io_ddr_in #(.WIDTH(5)) rgmii0_receive (
    .clk       (rx_clk[0]),
    .pin       ({rgmii0_rx_ctl, rgmii0_rxd}),
    .data_rise ({rgmii_rx_ctl_rise[0], rgmii_rxd_rise[0]}),
    .data_fall ({rgmii_rx_ctl_fall[0], rgmii_rxd_fall[0]})
  );

  gw_io_ddr_in #(.WIDTH(5)) rgmii1_receive (
    .clk       (rx_clk[1]),
    .pin       ({rgmii1_rx_ctl, rgmii1_rxd}),
    .data_rise ({rgmii_rx_ctl_rise[1], rgmii_rxd_rise[1]}),
    .data_fall ({rgmii_rx_ctl_fall[1], rgmii_rxd_fall[1]})
  );

  // PHY management
  BB phy0_mdio_buffer (.I(phy_mdio_out[0]), .T(!phy_mdio_oe[0]), .O(phy_mdio_in[0]), .B(phy0_mdio));
  BB phy1_mdio_buffer (.I(phy_mdio_out[1]), .T(!phy_mdio_oe[1]), .O(phy_mdio_in[1]), .B(phy1_mdio));

  assign phy0_mdc     = phy_mdc[0];
  assign phy1_mdc     = phy_mdc[1];
  assign phy0_reset_n = phy_reset_n[0];
  assign phy1_reset_n = phy_reset_n[1];

  // USB FIFO
  gw_io_reg_inout #(.WIDTH(8)) usb_data_cells (
    .clk      (host_clk),
    .data_out (usb_data_out),
    .data_oe  (usb_data_oe),
    .data_in  (usb_data_in),
    .pin      (usb_data)
  );

  gw_io_reg_in #(.WIDTH(2)) usb_flag_cells (
    .clk  (host_clk),
    .pin  ({usb_txe_n, usb_rxf_n}),
    .data ({usb_txe_n_q, usb_rxf_n_q})
  );

  gw_io_reg_out #(.WIDTH(4), .INIT(4'b1111)) usb_strobe_cells (
    .clk  (host_clk),
    .data ({usb_siwu_n_d, usb_oe_n_d, usb_wr_n_d, usb_rd_n_d}),
    .pin  ({usb_siwu_n, usb_oe_n, usb_wr_n, usb_rd_n})
  );

  // SDRAM, command pins start as NOP with CKE low
  gw_io_ddr_out #(.WIDTH(1)) sdram_clock_cell (
    .clk       (sdram_ck_clk),
    .data_rise (1'b1),
    .data_fall (1'b0),
    .pin       (sdram_ck)
  );

  gw_io_reg_out #(.WIDTH(22), .INIT({2'b11, 4'b1111, 1'b0, 2'b00, 13'd0})) sdram_command_cells (
    .clk  (sdram_clk),
    .data ({sdram_dqm_d, sdram_cs_n_d, sdram_ras_n_d, sdram_cas_n_d, sdram_we_n_d, sdram_cke_d, sdram_ba_d,
            sdram_a_d}),
    .pin  ({sdram_dqm, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_ba, sdram_a})
  );

  gw_io_reg_inout #(.WIDTH(16)) sdram_data_cells (
    .clk      (sdram_clk),
    .data_out (sdram_dq_out),
    .data_oe  (sdram_dq_oe),
    .data_in  (sdram_dq_in),
    .pin      (sdram_dq)
  );

  // Subsystem
  // The SDRAM clock lags sdram_clk by 270 degrees, so column k of a READ whose command leaves the output register at
  // edge P is valid from P + 22.9 + 10k ns to P + 30.5 + 10k ns (CAS latency 2, tAC 5.4 ns, tOH 3.0 ns) and the
  // input register takes it at P + 30 + 10k ns, three stages after the command flop.
  gw_subsystem #(.SDRAM_READ_PIPELINE(3)) subsystem (
    .core_clk          (core_clk),
    .proto_clk         (proto_clk),
    .gtx_clk           (gtx_clk),
    .rx_clk            (rx_clk),
    .sdram_clk         (sdram_clk),
    .host_clk          (host_clk),
    .reset_pin_n       (reset_n),
    .pll_a_locked      (pll_a_locked),
    .pll_b_locked      (pll_b_locked),
    .fr_rxd            (fr_rxd),
    .fr_rxen_n         (fr_rxen_n),
    .fr_txd            (fr_txd),
    .fr_txen_n         (fr_txen_n),
    .fr_bden           (fr_bden),
    .fr_stbn           (fr_stbn),
    .fr_errn           (fr_errn),
    .can_rxd           (can_rxd),
    .can_txd           (can_txd),
    .can_stb           (can_stb),
    .rgmii_txd_rise    (rgmii_txd_rise),
    .rgmii_txd_fall    (rgmii_txd_fall),
    .rgmii_tx_ctl_rise (rgmii_tx_ctl_rise),
    .rgmii_tx_ctl_fall (rgmii_tx_ctl_fall),
    .rgmii_rxd_rise    (rgmii_rxd_rise),
    .rgmii_rxd_fall    (rgmii_rxd_fall),
    .rgmii_rx_ctl_rise (rgmii_rx_ctl_rise),
    .rgmii_rx_ctl_fall (rgmii_rx_ctl_fall),
    .phy_mdc           (phy_mdc),
    .phy_mdio_out      (phy_mdio_out),
    .phy_mdio_oe       (phy_mdio_oe),
    .phy_mdio_in       (phy_mdio_in),
    .phy_reset_n       (phy_reset_n),
    .phy_int_n         ({phy1_int_n, phy0_int_n}),
    .usb_data_in       (usb_data_in),
    .usb_data_out      (usb_data_out),
    .usb_data_oe       (usb_data_oe),
    .usb_rxf_n         (usb_rxf_n_q),
    .usb_txe_n         (usb_txe_n_q),
    .usb_rd_n          (usb_rd_n_d),
    .usb_wr_n          (usb_wr_n_d),
    .usb_oe_n          (usb_oe_n_d),
    .usb_siwu_n        (usb_siwu_n_d),
    .sdram_dq_in       (sdram_dq_in),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_oe       (sdram_dq_oe),
    .sdram_a           (sdram_a_d),
    .sdram_ba          (sdram_ba_d),
    .sdram_dqm         (sdram_dqm_d),
    .sdram_cs_n        (sdram_cs_n_d),
    .sdram_ras_n       (sdram_ras_n_d),
    .sdram_cas_n       (sdram_cas_n_d),
    .sdram_we_n        (sdram_we_n_d),
    .sdram_cke         (sdram_cke_d),
    .trigger_in        (trigger_in),
    .trigger_out       (trigger_out),
    .led               (led)
  );

endmodule
