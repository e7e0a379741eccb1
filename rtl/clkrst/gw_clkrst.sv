// Clock and reset unit

module gw_clkrst #(
  parameter int MONITOR_TIMEOUT = 32,
  parameter int REJOIN_W        = 24
) (
  // Reset sources, asynchronous
  input  logic                reset_pin_n,
  input  logic                pll_a_locked,
  input  logic                pll_b_locked,
  input  logic [1:0]          link_down,

  // Clocks
  input  logic                core_clk,
  input  logic                proto_clk,
  input  logic                gtx_clk,
  input  logic [1:0]          rx_clk,
  input  logic                sdram_clk,
  input  logic                host_clk,

  // Register requests and settings, core domain
  input  logic                request_proto_reset,
  input  logic [1:0]          request_rx_reset,
  input  logic                request_sdram_reset,
  input  logic                request_host_reset,
  input  logic [REJOIN_W-1:0] rx_rejoin_cycles,

  // Domain resets
  output logic                core_rst_n,
  output logic                proto_rst_n,
  output logic                gtx_rst_n,
  output logic [1:0]          rx_rst_n,
  output logic                sdram_rst_n,
  output logic                host_rst_n,

  // Status, core domain
  output logic [6:0]          status_in_reset,
  output logic [2:0]          status_clock_lost,
  output logic [1:0]          status_link_down,
  output logic [1:0]          status_rx_waiting,
  output logic [3:0][7:0]     status_loss_count
);

  // Combine the pin and PLL A into the core reset
  logic core_raw_n;

  assign core_raw_n = reset_pin_n && pll_a_locked;

  gw_reset_sync u_core_reset (.clk(core_clk), .raw_n(core_raw_n), .rst_n(core_rst_n));

  // Monitor resets follow the core reset alone, so that a monitor keeps watching its clock while that domain is
  // held in reset.
  logic [1:0] rx_monitor_rst_n;
  logic       host_monitor_rst_n;

  for (genvar i = 0; i < 2; i++) begin : g_rx_monitor_reset
    gw_reset_sync u_sync (.clk(rx_clk[i]), .raw_n(core_rst_n), .rst_n(rx_monitor_rst_n[i]));
  end

  gw_reset_sync u_host_monitor_reset (.clk(host_clk), .raw_n(core_rst_n), .rst_n(host_monitor_rst_n));

  // Watch the receive and host clocks
  logic [1:0] rx_lost;
  logic       host_lost;

  for (genvar i = 0; i < 2; i++) begin : g_rx_monitor
    gw_clock_monitor #(.TIMEOUT(MONITOR_TIMEOUT)) u_monitor (
      .monitored_clk   (rx_clk[i]),
      .monitored_rst_n (rx_monitor_rst_n[i]),
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .lost            (rx_lost[i])
    );
  end

  gw_clock_monitor #(.TIMEOUT(MONITOR_TIMEOUT)) u_host_monitor (
    .monitored_clk   (host_clk),
    .monitored_rst_n (host_monitor_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lost            (host_lost)
  );

  // Synchronize link indications and PLL B lock
  logic [1:0] link_down_at_core;
  logic       pll_b_locked_at_core;

  gw_cdc_sync #(.WIDTH(3), .STAGES(2)) u_status_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({link_down, pll_b_locked}),
    .q     ({link_down_at_core, pll_b_locked_at_core})
  );

  // Hold each receive domain until its clock has been stable for the programmed time
  logic [1:0]               rx_waiting;
  logic [1:0][REJOIN_W-1:0] rx_stable_count;

  for (genvar i = 0; i < 2; i++) begin : g_rejoin
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rx_waiting[i]      <= 1'b1;
        rx_stable_count[i] <= '0;
      end else if (rx_lost[i] || link_down_at_core[i]) begin
        rx_waiting[i]      <= 1'b1;
        rx_stable_count[i] <= '0;
      end else if (rx_waiting[i]) begin
        if (rx_stable_count[i] >= rx_rejoin_cycles) begin
          rx_waiting[i] <= 1'b0;
        end else begin
          rx_stable_count[i] <= rx_stable_count[i] + 1'b1;
        end
      end
    end
  end

  // Register each reset request in the core. The flops come out of a core reset requesting, so every other domain
  // is released only after the core.
  logic       proto_request, sdram_request, host_request;
  logic [1:0] rx_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      proto_request <= 1'b1;
      rx_request    <= 2'b11;
      sdram_request <= 1'b1;
      host_request  <= 1'b1;
    end else begin
      proto_request <= request_proto_reset;
      rx_request    <= request_rx_reset | rx_waiting;
      sdram_request <= request_sdram_reset;
      host_request  <= request_host_reset || host_lost;
    end
  end

  // Release each domain reset in its own clock
  gw_reset_sync u_proto_reset (.clk(proto_clk), .raw_n(pll_b_locked && !proto_request), .rst_n(proto_rst_n));
  gw_reset_sync u_gtx_reset (.clk(gtx_clk), .raw_n(core_rst_n), .rst_n(gtx_rst_n));
  gw_reset_sync u_sdram_reset (.clk(sdram_clk), .raw_n(!sdram_request), .rst_n(sdram_rst_n));
  gw_reset_sync u_host_reset (.clk(host_clk), .raw_n(!host_request), .rst_n(host_rst_n));

  for (genvar i = 0; i < 2; i++) begin : g_rx_reset
    gw_reset_sync u_sync (.clk(rx_clk[i]), .raw_n(!rx_request[i]), .rst_n(rx_rst_n[i]));
  end

  // Report which domains are in reset
  logic [5:0] released_at_core;

  gw_cdc_sync #(.WIDTH(6), .STAGES(2)) u_reset_status_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({host_rst_n, sdram_rst_n, rx_rst_n, gtx_rst_n, proto_rst_n}),
    .q     (released_at_core)
  );

  assign status_in_reset   = {~released_at_core, 1'b0};
  assign status_clock_lost = {host_lost, rx_lost};
  assign status_link_down  = link_down_at_core;
  assign status_rx_waiting = rx_waiting;

  // Count clock losses and PLL B losses of lock
  logic [3:0] loss_now, loss_previous;

  assign loss_now = {!pll_b_locked_at_core, host_lost, rx_lost};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      // Reset the previous flags high. PLL B can still be locking when the core leaves reset, and its synchronizer
      // reads unlocked for two cycles even when it is locked, and neither is a loss.
      loss_previous     <= '1;
      status_loss_count <= '0;
    end else begin
      loss_previous <= loss_now;
      for (int i = 0; i < 4; i++) begin
        if (loss_now[i] && !loss_previous[i] && status_loss_count[i] != 8'hFF) begin
          status_loss_count[i] <= status_loss_count[i] + 1'b1;
        end
      end
    end
  end

endmodule
