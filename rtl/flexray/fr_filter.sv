// FlexRay receive filters

module fr_filter
  import fr_engine_regs_pkg::*;
(
  // Filter table, written from core_clk while the engine is halted
  input  logic                                core_clk,
  input  logic                                table_write,
  input  logic                                table_channel,
  input  logic [3:0]                          table_address,
  input  fr_filter_t                          table_data,

  // Static receive enables, written from core_clk while the engine is halted, 16 to a row: rows 0 to 3 hold slots 1
  // to 64 of channel A, rows 4 to 7 those of channel B
  input  logic                                static_write,
  input  logic [2:0]                          static_address,
  input  logic [15:0]                         static_data,

  // Frames under test, one per channel
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          start,
  input  logic [1:0][10:0]                    frame_id,
  input  logic [1:0]                          dynamic_segment,
  input  logic [1:0]                          message_id_valid,
  input  logic [1:0][15:0]                    message_id,
  output logic [1:0]                          done,
  output logic [1:0]                          accepted,
  output logic [1:0][3:0]                     filter_index
);

  // Scan the filters one a cycle, with the RAM read and the compare result each registered. Both channels share
  // the scanner and the table, and a channel that starts during the other's scan waits for it to end.
  logic       scanning, comparing, matching;
  logic [4:0] read_index;
  logic [3:0] compare_index, match_index;
  fr_filter_t entry;

  // The table is read in proto_clk without synchronization. It is quasi-static: the register block writes it only
  // while the engine is halted, which the engine's configuration assertion checks.
  // Size the RAM at 64 entries and use 32, because Yosys maps a small RAM into LUT RAM, which costs more logic.
  logic channel;

  gw_sram_1r1w #(.ADDR_W(6), .DATA_W($bits(fr_filter_t))) table_cdc_src (
    .wr_clk (core_clk),
    .wr_en  (table_write),
    .wr_addr({1'b0, table_channel, table_address}),
    .wr_data(table_data),
    .rd_clk (clk),
    .rd_en  (1'b1),
    .rd_addr({1'b0, channel, read_index[3:0]}),
    .rd_data(entry)
  );

  // Pick the channel to scan next
  logic [1:0] pending;
  logic       busy;
  logic       begin_scan;
  logic       next_channel;

  assign busy         = scanning || comparing || matching;
  assign begin_scan   = !busy && pending != 2'b00;
  assign next_channel = !pending[0];

  // Take the frame of the channel under scan
  logic [10:0] scan_frame_id;
  logic        scan_dynamic;
  logic        scan_message_id_valid;
  logic [15:0] scan_message_id;

  assign scan_frame_id         = frame_id[channel];
  assign scan_dynamic          = dynamic_segment[channel];
  assign scan_message_id_valid = message_id_valid[channel];
  assign scan_message_id       = message_id[channel];

  // Test the frame, registering the range and message ID results apart to keep the RAM output path short
  logic        static_hit;
  logic        range_hit, message_hit;

  // Keep the enables in LUT RAM, which is read in proto_clk like the filter table. A select from flip-flops would
  // take a 128-input multiplexer.
  logic [15:0] static_storage_cdc_src [8];
  logic [5:0]  static_bit;
  logic [15:0] static_row;

  always_ff @(posedge core_clk)
    if (static_write) static_storage_cdc_src[static_address] <= static_data;

  assign static_bit = 6'(decrement(16'(scan_frame_id)));
  assign static_row = static_storage_cdc_src[{channel, static_bit[5:4]}];
  assign static_hit = !scan_dynamic && scan_frame_id != 11'd0
                      && (scan_frame_id[10:6] == '0 || scan_frame_id == 11'(FR_STATIC_ENABLES))
                      && static_row[static_bit[3:0]];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending        <= '0;
      channel        <= 1'b0;
      scanning       <= 1'b0;
      comparing      <= 1'b0;
      read_index     <= '0;
      compare_index  <= '0;
      matching       <= 1'b0;
      match_index    <= '0;
      range_hit      <= 1'b0;
      message_hit    <= 1'b0;
      done           <= '0;
      accepted       <= '0;
      filter_index   <= '0;
    end else begin
      done <= '0;

      // Queue the starts, channel A first when both wait
      pending <= pending | start;
      if (begin_scan) begin
        pending[next_channel] <= start[next_channel];
        channel               <= next_channel;
        scanning              <= 1'b1;
        read_index            <= '0;
      end else if (scanning) begin
        read_index <= 5'(increment(16'(read_index)));
        if (read_index == 5'(FR_FILTERS - 1)) scanning <= 1'b0;
      end

      comparing      <= scanning;
      compare_index  <= read_index[3:0];
      matching       <= comparing;
      match_index    <= compare_index;
      range_hit      <= comparing && entry.enable
                        && scan_frame_id >= entry.frame_id_low && scan_frame_id <= entry.frame_id_high;
      message_hit    <= !scan_message_id_valid
                        || ((scan_message_id ^ entry.message_id) & entry.message_mask) == '0;

      // Start from the static receive enable, then keep the first filter that matches
      if (scanning && read_index == '0) begin
        accepted[channel]     <= static_hit;
        filter_index[channel] <= '0;
      end
      if (range_hit && message_hit && !accepted[channel]) begin
        accepted[channel]     <= 1'b1;
        filter_index[channel] <= match_index;
      end

      if (matching && !comparing) done[channel] <= 1'b1;
    end

endmodule
