// Receive speed bridge

module gw_mac_rx_bridge #(
  parameter int ADDR_W  = 10,
  parameter int COUNT_W = 11
) (
  // Receive side
  input  logic               rx_clk,
  input  logic               rx_rst_n,
  output logic               write_open,
  output logic [ADDR_W:0]    write_limit,
  input  logic               write_en,
  input  logic [ADDR_W-1:0]  write_address,
  input  logic [31:0]        write_data,
  input  logic [ADDR_W:0]    write_commit,
  input  logic               frame_started,

  // Core side
  input  logic               core_clk,
  input  logic               core_rst_n,
  output logic               read_open,
  output logic               read_waiting,
  input  logic               read_en,
  output logic [31:0]        read_data,
  output logic [COUNT_W-1:0] started_at_core
);

  localparam int PTR_W = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [COUNT_W-1:0] count_to_gray(input logic [COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_W-1:0] count_from_gray(input logic [COUNT_W-1:0] value);
    logic [COUNT_W-1:0] result;
    result[COUNT_W-1] = value[COUNT_W-1];
    for (int i = COUNT_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic             rx_flushed, rx_open;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             rx_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             core_flushed, core_open, core_enable;
  logic [PTR_W-1:0] read_pointer;

  // Run the flush handshake
  gw_cdc_flush #(.STAGES(2)) u_rx_flush (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .peer_flushed (core_flushed),
    .peer_open    (core_open),
    .flushed      (rx_flushed),
    .open_state   (rx_open),
    .enable       (rx_enable)
  );

  gw_cdc_flush #(.STAGES(2)) u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .peer_flushed (rx_flushed),
    .peer_open    (rx_open),
    .flushed      (core_flushed),
    .open_state   (core_open),
    .enable       (core_enable)
  );

  // Store words in block RAM
  gw_sram_1r1w #(.ADDR_W(ADDR_W), .DATA_W(32)) u_storage (
    .wr_clk  (rx_clk),
    .wr_en   (write_en && rx_open),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_clk  (core_clk),
    .rd_en   (read_en && core_enable),
    .rd_addr (read_pointer[ADDR_W-1:0]),
    .rd_data (read_data)
  );

  // Publish the committed pointer one step a cycle, so that its Gray code changes by one bit at a time. A word is
  // written no later than the edge that publishes it, as in the transmit bridge.
  logic [PTR_W-1:0] published, published_gray_cdc_src;

  assign write_open = rx_open;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      published              <= '0;
      published_gray_cdc_src <= '0;
    end else if (!rx_open) begin
      published              <= '0;
      published_gray_cdc_src <= '0;
    end else if (published != write_commit) begin
      published              <= published + 1'b1;
      published_gray_cdc_src <= to_gray(published + 1'b1);
    end
  end

  // Count frames begun on the wire
  logic [COUNT_W-1:0] started, started_gray_cdc_src;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      started              <= '0;
      started_gray_cdc_src <= '0;
    end else if (!rx_open) begin
      started              <= '0;
      started_gray_cdc_src <= '0;
    end else if (frame_started) begin
      started              <= started + 1'b1;
      started_gray_cdc_src <= count_to_gray(started + 1'b1);
    end
  end

  // Bring the read pointer to the receive side as the limit of writing
  logic [PTR_W-1:0] read_gray_cdc_src, read_gray_at_rx;

  gw_cdc_sync #(.WIDTH(PTR_W), .STAGES(2)) u_read_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray_cdc_src),
    .q     (read_gray_at_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_limit <= '0;
    end else begin
      write_limit <= from_gray(read_gray_at_rx) + PTR_W'(1 << ADDR_W);
    end
  end

  // Bring the published pointer and the frame count to the core
  logic [PTR_W-1:0]   published_gray_at_core, published_at_core;
  logic [COUNT_W-1:0] started_gray_at_core;

  gw_cdc_sync #(.WIDTH(PTR_W + COUNT_W), .STAGES(2)) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({published_gray_cdc_src, started_gray_cdc_src}),
    .q     ({published_gray_at_core, started_gray_at_core})
  );

  // Decode both into registers. The frame count then lags the port close by one more cycle than it lags the
  // rx reset, so the count that the core reads when it sees the close was taken before the reset cleared it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      published_at_core <= '0;
      started_at_core   <= '0;
    end else begin
      published_at_core <= from_gray(published_gray_at_core);
      started_at_core   <= count_from_gray(started_gray_at_core);
    end
  end

  // Read in the core, closed at once by an rx reset
  assign read_open      = core_enable;
  assign read_waiting = core_enable && published_at_core != read_pointer;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer      <= '0;
      read_gray_cdc_src <= '0;
    end else if (!core_open) begin
      read_pointer      <= '0;
      read_gray_cdc_src <= '0;
    end else if (read_en && core_enable) begin
      read_pointer      <= read_pointer + 1'b1;
      read_gray_cdc_src <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
