// Transmit speed bridge

module gw_mac_bridge #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 32
) (
  // Core side
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              write_open,
  output logic [ADDR_W:0]   write_free,
  input  logic              write_en,
  input  logic [DATA_W-1:0] write_data,

  // Transmit side
  input  logic              gtx_clk,
  input  logic              gtx_rst_n,
  output logic              read_open,
  output logic [ADDR_W:0]   read_available,
  input  logic              read_en,
  output logic [DATA_W-1:0] read_data
);

  localparam int PTR_W = ADDR_W + 1;
  localparam logic [PTR_W-1:0] DEPTH = PTR_W'(1 << ADDR_W);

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

  // Decode Gray code in two steps for the fast clock: within groups of four bits first, then across the groups
  function automatic logic [PTR_W-1:0] from_gray_groups(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = i % 4 == 3 ? value[i] : result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [PTR_W-1:0] from_gray_merge(input logic [PTR_W-1:0] groups);
    logic [PTR_W-1:0] result;
    logic             above;
    above = 1'b0;
    for (int i = PTR_W - 1; i >= 0; i--) begin
      result[i] = groups[i] ^ above;
      if (i % 4 == 0) above = above ^ groups[i];
    end
    return result;
  endfunction

  logic             core_flushed, core_open;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             core_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             gtx_flushed, gtx_open, gtx_enable;
  logic [PTR_W-1:0] write_pointer, write_gray_cdc_src, write_gray_at_gtx;
  logic [PTR_W-1:0] read_pointer, read_gray_cdc_src, read_gray_at_core;

  // Run the flush handshake
  gw_cdc_flush #(.STAGES(2)) u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .peer_flushed (gtx_flushed),
    .peer_open    (gtx_open),
    .flushed      (core_flushed),
    .open_state   (core_open),
    .enable       (core_enable)
  );

  gw_cdc_flush #(.STAGES(2)) u_gtx_flush (
    .clk          (gtx_clk),
    .rst_n        (gtx_rst_n),
    .peer_flushed (core_flushed),
    .peer_open    (core_open),
    .flushed      (gtx_flushed),
    .open_state   (gtx_open),
    .enable       (gtx_enable)
  );

  // Synchronize the pointers
  gw_cdc_sync #(.WIDTH(PTR_W), .STAGES(2)) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray_cdc_src),
    .q     (read_gray_at_core)
  );

  gw_cdc_sync #(.WIDTH(PTR_W), .STAGES(2)) u_write_sync (
    .clk   (gtx_clk),
    .rst_n (gtx_rst_n),
    .d     (write_gray_cdc_src),
    .q     (write_gray_at_gtx)
  );

  // Store words in block RAM
  gw_sram_1r1w #(.ADDR_W(ADDR_W), .DATA_W(DATA_W)) u_storage (
    .wr_clk  (core_clk),
    .wr_en   (write_en && write_open),
    .wr_addr (write_pointer[ADDR_W-1:0]),
    .wr_data (write_data),
    .rd_clk  (gtx_clk),
    .rd_en   (read_en && read_open),
    .rd_addr (read_pointer[ADDR_W-1:0]),
    .rd_data (read_data)
  );

  // Write from the core while its synchronous open state is set. A write in the cycles before it closes is lost with the
  // rest of the flush, so the asynchronous close is not needed here, and the copier never samples an asynchronous
  // edge.
  assign write_open = core_open;
  assign write_free = DEPTH - (write_pointer - from_gray(read_gray_at_core));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer      <= '0;
      write_gray_cdc_src <= '0;
    end else if (!core_open) begin
      write_pointer      <= '0;
      write_gray_cdc_src <= '0;
    end else if (write_en) begin
      write_pointer      <= write_pointer + 1'b1;
      write_gray_cdc_src <= to_gray(write_pointer + 1'b1);
    end
  end

  // Read in the transmit clock, closed at once by a core reset. The write pointer is decoded over two registers, which
  // only delays the words that it shows. The pointer settles in four gtx cycles, well inside the flush handshake.
  logic [PTR_W-1:0] write_groups_at_gtx, write_pointer_at_gtx;

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      write_groups_at_gtx  <= '0;
      write_pointer_at_gtx <= '0;
    end else begin
      write_groups_at_gtx  <= from_gray_groups(write_gray_at_gtx);
      write_pointer_at_gtx <= from_gray_merge(write_groups_at_gtx);
    end
  end

  assign read_open      = gtx_enable;
  assign read_available = gtx_enable ? write_pointer_at_gtx - read_pointer : '0;

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      read_pointer      <= '0;
      read_gray_cdc_src <= '0;
    end else if (!gtx_open) begin
      read_pointer      <= '0;
      read_gray_cdc_src <= '0;
    end else if (read_en && read_open) begin
      read_pointer      <= read_pointer + 1'b1;
      read_gray_cdc_src <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
