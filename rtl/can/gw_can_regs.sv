// CAN-FD channel registers

module gw_can_regs
  import gw_can_pkg::*;
#(
  parameter int CHANNELS = 16
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 proto_clk,
  input  logic                 proto_rst_n,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,

  // Channel configuration, quasi-static in proto_clk
  output can_config_t          channel_config [CHANNELS],
  output logic [CHANNELS-1:0]  run,
  input  logic [CHANNELS-1:0]  halted,

  // Frame processor status and events of each group, proto_clk
  input  can_status_t          status         [2],
  input  logic [CHANNEL_W-1:0] status_channel [2],
  input  logic                 event_valid    [2],
  input  logic [CHANNEL_W-1:0] event_channel  [2],
  input  can_event_e           event_code     [2],

  // FIFO shares, drops and levels, core_clk
  output logic                 shares_ready,
  output logic                 share_write,
  output logic [4:0]           share_channel,
  output logic [12:0]          share_uplink,
  output logic [12:0]          share_bus,
  input  logic [CHANNELS-1:0]  uplink_dropped,
  input  logic [CHANNELS-1:0]  bus_dropped,
  output logic [4:0]           level_channel,
  input  logic [9:0]           level_uplink_words,
  input  logic [9:0]           level_bus_words
);

  localparam int ROWS     = 1 << $clog2(CHANNELS);
  localparam int ROW_W    = $clog2(ROWS);

  // Reset values
  localparam logic [29:0] NOMINAL_RESET = {7'd19, 7'd19, 8'd58, 8'd0};   // SJW, tseg2, tseg1, prescaler
  localparam logic [17:0] DATA_RESET    = {4'd3, 4'd3, 5'd10, 5'd0};
  localparam logic [7:0]  TDC_RESET     = {1'b1, 7'd12};
  localparam can_config_t CONFIG_RESET  = {4'd0, TDC_RESET, NOMINAL_RESET[7:0], NOMINAL_RESET[15:8],
                                           NOMINAL_RESET[22:16], NOMINAL_RESET[29:23], DATA_RESET[4:0],
                                           DATA_RESET[9:5], DATA_RESET[13:10], DATA_RESET[17:14]};
  localparam logic [12:0] UPLINK_SHARE_RESET = 13'd1728;
  localparam logic [12:0] BUS_SHARE_RESET    = 13'd2368;

  // Register offsets
  localparam logic [7:0] OFFSET_CONTROL = 8'h00;
  localparam logic [7:0] OFFSET_MODE    = 8'h04;
  localparam logic [7:0] OFFSET_NOMINAL = 8'h08;
  localparam logic [7:0] OFFSET_DATA    = 8'h0C;
  localparam logic [7:0] OFFSET_TDC     = 8'h10;
  localparam logic [7:0] OFFSET_SHARES  = 8'h14;
  localparam logic [7:0] OFFSET_STATUS  = 8'h18;
  localparam logic [7:0] OFFSET_LEVEL   = 8'h1C;

  // RUN and halted

  logic [CHANNELS-1:0] run_cdc_src;
  logic [CHANNELS-1:0] halted_cdc_src;
  logic [CHANNELS-1:0] halted_seen;

  gw_cdc_sync #(.WIDTH(CHANNELS)) u_run_sync (
    .clk   (proto_clk),
    .rst_n (proto_rst_n),
    .d     (run_cdc_src),
    .q     (run)
  );

  // Report halted only once RUN is seen clear in proto_clk, so that a halted flag from before a RUN pulse cannot be
  // mistaken for the engine's answer to the clearing of RUN.
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) halted_cdc_src <= '0;
    else              halted_cdc_src <= halted & ~run;
  end

  gw_cdc_sync #(.WIDTH(CHANNELS)) u_halted_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (halted_cdc_src),
    .q     (halted_seen)
  );

  // Status and events

  logic                 status_write    [2];
  logic [CHANNEL_W-1:0] status_write_channel [2];
  logic [28:0]          status_write_value   [2];
  logic                 event_out_valid [2];
  logic                 event_out_ready [2];
  logic [7:0]           event_out_data  [2];
  logic                 status_ready    [2];
  logic                 initialized;

  for (genvar g = 0; g < 2; g++) begin : g_group
    localparam int GROUP_CHANNELS = (g == 0) ? 8 : CHANNELS - 8;

    logic [CHANNEL_W-1:0] wanted;
    logic                 offer;
    logic                 offer_ready;
    logic [32:0]          received;

    // Capture the status of each channel in turn as the frame processor visits it
    assign offer = status_channel[g] == wanted;

    always_ff @(posedge proto_clk or negedge proto_rst_n) begin
      if (!proto_rst_n) begin
        wanted <= '0;
      end else if (offer && offer_ready) begin
        wanted <= (32'(wanted) == GROUP_CHANNELS - 1) ? '0 : wanted + 1'b1;
      end
    end

    gw_cdc_handshake #(.WIDTH(33)) u_status_crossing (
      .src_clk   (proto_clk),
      .src_rst_n (proto_rst_n),
      .src_valid (offer),
      .src_ready (offer_ready),
      .src_data  ({wanted, status[g][28:0]}),
      .dst_clk   (core_clk),
      .dst_rst_n (core_rst_n),
      .dst_valid (status_write[g]),
      .dst_ready (status_ready[g]),
      .dst_data  (received)
    );

    assign status_write_channel[g] = received[32:29];
    assign status_write_value[g]   = received[28:0];

    gw_cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_event_crossing (
      .wr_clk   (proto_clk),
      .wr_rst_n (proto_rst_n),
      .wr_valid (event_valid[g]),
      .wr_ready (),
      .wr_data  ({event_channel[g], event_code[g]}),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_valid (event_out_valid[g]),
      .rd_ready (event_out_ready[g]),
      .rd_data  (event_out_data[g])
    );

    if (g == 0) begin : g_first
      assign status_ready[g] = initialized;
    end else begin : g_second
      assign status_ready[g] = initialized && !status_write[0];
    end
  end

  // Register access

  logic [7:0]       offset;
  logic [ROW_W-1:0] row;
  logic             channel_valid;
  logic             config_offset;
  logic             counter_offset;
  logic             access;
  logic             write_config;
  logic             locked;
  logic             data_timing_short;
  logic             shares_too_large;
  logic             refused;
  logic [31:0]      read_value;

  assign offset         = reg_addr[7:0];
  assign row            = reg_addr[8 +: ROW_W];
  assign channel_valid  = 32'(reg_addr[15:8]) < CHANNELS && offset[1:0] == 2'b00 && offset < 8'h40;
  assign config_offset  = offset >= OFFSET_MODE && offset <= OFFSET_SHARES;
  assign counter_offset = offset >= 8'h20;
  assign access         = reg_req && !reg_ack && initialized;
  assign level_channel  = 5'(reg_addr[12:8]);

  // Hold off a configuration write for a while after RUN is written
  // The settle flags outlast the trip of RUN into proto_clk and of the halted flag back, so the halted flag that
  // is seen after them answers the latest RUN write. A flag is set by the write and clears on the second tick.
  logic [CHANNELS-1:0] settle_first;
  logic [CHANNELS-1:0] settle_second;
  logic [2:0]          tick_count;
  logic                tick;

  assign tick   = tick_count == 3'd7;
  assign locked = run_cdc_src[row] || settle_first[row] || settle_second[row] || !halted_seen[row];

  // Refuse a data phase bit whose length less the jump width is under 10 cycles
  always_comb begin
    logic signed [7:0] quanta;
    logic [5:0]        prescaler;
    logic [3:0]        limit;
    prescaler = 6'(reg_wdata[4:0]) + 6'd1;
    quanta    = $signed({3'd0, reg_wdata[12:8]}) + $signed({4'd0, reg_wdata[19:16]})
                - $signed({4'd0, reg_wdata[27:24]}) + 8'sd2;
    case (prescaler)
      6'd1:    limit = 4'd9;
      6'd2:    limit = 4'd4;
      6'd3:    limit = 4'd3;
      6'd4:    limit = 4'd2;
      6'd5, 6'd6, 6'd7, 6'd8, 6'd9: limit = 4'd1;
      default: limit = 4'd0;
    endcase
    data_timing_short = quanta <= $signed({4'd0, limit});
  end

  assign shares_too_large = 14'(reg_wdata[12:0]) + 14'(reg_wdata[28:16]) > 14'd4096;

  assign write_config = access && reg_write && channel_valid && config_offset && !locked
                        && !(offset == OFFSET_DATA && data_timing_short)
                        && !(offset == OFFSET_SHARES && shares_too_large);
  assign refused      = !channel_valid || (reg_write && offset != OFFSET_CONTROL && !write_config);

  // The proto side reads the configuration without a synchronizer, so it sits alone in this block and is named
  // *_cdc_static, which the routed crossing check relies on.
  can_config_t config_cdc_static [CHANNELS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) config_cdc_static[c] <= CONFIG_RESET;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        can_config_t updated;
        updated = config_cdc_static[c];
        if (offset == OFFSET_MODE) begin
          updated.fd_enable   = reg_wdata[0];
          updated.listen_only = reg_wdata[1];
          updated.loopback    = reg_wdata[2];
          updated.one_shot    = reg_wdata[3];
        end
        if (offset == OFFSET_NOMINAL) begin
          updated.nominal_prescaler = reg_wdata[7:0];
          updated.nominal_tseg1     = reg_wdata[15:8];
          updated.nominal_tseg2     = reg_wdata[22:16];
          updated.nominal_sjw       = reg_wdata[30:24];
        end
        if (offset == OFFSET_DATA) begin
          updated.data_prescaler = reg_wdata[4:0];
          updated.data_tseg1     = reg_wdata[12:8];
          updated.data_tseg2     = reg_wdata[19:16];
          updated.data_sjw       = reg_wdata[27:24];
        end
        if (offset == OFFSET_TDC) begin
          updated.tdc_offset = reg_wdata[6:0];
          updated.tdc_enable = reg_wdata[7];
        end
        if (write_config && row == ROW_W'(c)) config_cdc_static[c] <= updated;
      end
    end
  end

  assign channel_config = config_cdc_static;

  // Copies of the readable configuration, one LUT RAM per register and one row per channel
  // Reading back from LUT RAM saves the wide multiplexers over the configuration flops. The copies are written with
  // the flops and filled with the reset values while the counters are cleared after a core reset.
  logic [3:0]       mode_copy    [ROWS];
  logic [29:0]      nominal_copy [ROWS];
  logic [17:0]      data_copy    [ROWS];
  logic [7:0]       tdc_copy     [ROWS];
  logic [25:0]      shares_copy  [ROWS];
  logic [ROW_W-1:0] copy_address;
  logic             copy_fill;

  // Each counter is a 16-bit row of LUT RAM, eight rows per channel in register order. One row is read, stepped
  // and written back each cycle: an event of group 0, an event of group 1, the drops waiting for one channel and
  // writer, or a register read, in that order. Events are a few per frame and wait in their crossings. Drops wait
  // in a count per channel and writer, and a scan serves one count in every cycle that no event takes. A read of
  // a drop counter stops the scan and serves its own count instead, so it returns every drop before it. A count
  // waits for at most 2 x CHANNELS cycles and the cycles that events and those reads take meanwhile. The router
  // drops for a channel at most once in ten cycles and the downstream path at most once in two, so the 4-bit bus
  // counts and 6-bit uplink counts hold every drop while events and reads take up to 116 and 92 of those cycles.
  // The first pass after a core reset clears every row, the status copy and the configuration copy.
  localparam int COUNTER_ROWS = 8 * ROWS;
  localparam int COUNTER_W    = $clog2(COUNTER_ROWS);
  localparam int SOURCES      = 2 * CHANNELS;
  localparam int SOURCE_W     = $clog2(SOURCES);

  logic [15:0]          counter_ram [COUNTER_ROWS];
  logic [28:0]          status_copy [ROWS];
  logic [COUNTER_W-1:0] sweep_index;
  logic [COUNTER_W-1:0] counter_select;
  logic [5:0]           counter_select_step;
  logic                 counter_select_read;
  logic [COUNTER_W-1:0] counter_row;
  logic [5:0]           counter_step;
  logic                 counter_clear;
  logic [15:0]          counter_old;
  logic [15:0]          counter_new;
  logic                 counter_visit;
  logic [2:0]           event_counter [2];
  logic                 event_counted [2];
  logic [5:0]           pending_uplink [CHANNELS];
  logic [3:0]           pending_bus    [CHANNELS];
  logic [SOURCE_W-1:0]  drop_scan;
  logic [SOURCE_W-1:0]  drop_source;
  logic [ROW_W-1:0]     drop_channel;
  logic                 drop_bus;
  logic [5:0]           drop_count;
  logic                 drop_found;
  logic                 drop_turn;
  logic                 read_drop;

  // Map the events to counters
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      event_counted[g] = 1'b1;
      case (can_event_e'(event_out_data[g][3:0]))
        CAN_EVENT_RX_FRAME:     event_counter[g] = 3'd0;
        CAN_EVENT_RX_DROPPED:   event_counter[g] = 3'd1;
        CAN_EVENT_TX_FRAME:     event_counter[g] = 3'd2;
        CAN_EVENT_TX_ABANDONED: event_counter[g] = 3'd3;
        CAN_EVENT_BIT_ERROR, CAN_EVENT_STUFF_ERROR, CAN_EVENT_FORM_ERROR, CAN_EVENT_CRC_ERROR,
        CAN_EVENT_ACK_ERROR:    event_counter[g] = 3'd6;
        CAN_EVENT_ARBITRATION:  event_counter[g] = 3'd7;
        default: begin
          event_counter[g] = 3'd0;
          event_counted[g] = 1'b0;
        end
      endcase
    end
  end

  // Look at the drops of the scanned channel and writer, or of the drop counter being read
  assign read_drop    = access && !reg_write && channel_valid && offset[4:3] == 2'b10;
  assign drop_source  = read_drop ? SOURCE_W'({row, offset[2]}) : drop_scan;
  assign drop_channel = ROW_W'(drop_source[SOURCE_W-1:1]);
  assign drop_bus     = drop_source[0];
  assign drop_count   = drop_bus ? 6'(pending_bus[drop_channel]) : pending_uplink[drop_channel];
  assign drop_found   = drop_count != 6'd0 || read_drop;
  assign drop_turn    = initialized && !event_out_valid[0] && !event_out_valid[1];

  // Choose the row of the next cycle
  always_comb begin
    event_out_ready[0]  = initialized;
    event_out_ready[1]  = initialized && !event_out_valid[0];
    counter_select_read = 1'b0;
    counter_select_step = '0;
    if (!initialized) begin
      counter_select = sweep_index;
    end else if (event_out_valid[0]) begin
      counter_select      = {ROW_W'(event_out_data[0][7:4]), event_counter[0]};
      counter_select_step = 6'(event_counted[0]);
    end else if (event_out_valid[1]) begin
      counter_select      = {ROW_W'(5'(event_out_data[1][7:4]) + 5'd8), event_counter[1]};
      counter_select_step = 6'(event_counted[1]);
    end else if (drop_found) begin
      counter_select      = {drop_channel, 2'b10, drop_bus};
      counter_select_step = drop_count;
      counter_select_read = read_drop;
    end else begin
      counter_select      = {row, offset[4:2]};
      counter_select_read = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counter_row   <= '0;
      counter_step  <= '0;
      counter_visit <= 1'b0;
      counter_clear <= 1'b1;
    end else begin
      counter_row   <= counter_select;
      counter_step  <= counter_select_step;
      counter_visit <= counter_select_read && access && !reg_write && counter_offset;
      counter_clear <= !initialized;
    end
  end

  // Step the row, saturating at 0xFFFF
  always_comb begin
    counter_old = counter_ram[counter_row];
    if (counter_clear) counter_new = '0;
    else if (17'(counter_old) + 17'(counter_step) > 17'hFFFF) counter_new = 16'hFFFF;
    else counter_new = counter_old + 16'(counter_step);
  end

  always_ff @(posedge core_clk) begin
    counter_ram[counter_row] <= counter_new;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_index <= '0;
      initialized <= 1'b0;
      drop_scan   <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        pending_uplink[c] <= '0;
        pending_bus[c]    <= '0;
      end
    end else begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == COUNTER_W'(COUNTER_ROWS - 1)) initialized <= 1'b1;

      // Step the scan, which waits while a drop counter is read
      if (drop_turn && !read_drop) drop_scan <= (32'(drop_scan) == SOURCES - 1) ? '0 : drop_scan + 1'b1;

      // Note the drops until their count is served
      for (int c = 0; c < CHANNELS; c++) begin
        logic uplink_served;
        logic bus_served;
        uplink_served = drop_turn && drop_found && !drop_bus && drop_channel == ROW_W'(c);
        bus_served    = drop_turn && drop_found && drop_bus && drop_channel == ROW_W'(c);
        if (uplink_served)                                     pending_uplink[c] <= 6'(uplink_dropped[c]);
        else if (uplink_dropped[c] && pending_uplink[c] != '1) pending_uplink[c] <= pending_uplink[c] + 1'b1;
        if (bus_served)                                        pending_bus[c] <= 4'(bus_dropped[c]);
        else if (bus_dropped[c] && pending_bus[c] != '1)       pending_bus[c] <= pending_bus[c] + 1'b1;
      end
    end
  end

  // Fill and update the copies
  assign copy_fill    = !initialized;
  assign copy_address = initialized ? row : sweep_index[ROW_W-1:0];

  always_ff @(posedge core_clk) begin
    if (copy_fill || (write_config && offset == OFFSET_MODE)) begin
      mode_copy[copy_address] <= copy_fill ? 4'd0 : reg_wdata[3:0];
    end
    if (copy_fill || (write_config && offset == OFFSET_NOMINAL)) begin
      nominal_copy[copy_address] <= copy_fill ? NOMINAL_RESET
                                              : {reg_wdata[30:24], reg_wdata[22:16], reg_wdata[15:8], reg_wdata[7:0]};
    end
    if (copy_fill || (write_config && offset == OFFSET_DATA)) begin
      data_copy[copy_address] <= copy_fill ? DATA_RESET
                                           : {reg_wdata[27:24], reg_wdata[19:16], reg_wdata[12:8], reg_wdata[4:0]};
    end
    if (copy_fill || (write_config && offset == OFFSET_TDC)) begin
      tdc_copy[copy_address] <= copy_fill ? TDC_RESET : reg_wdata[7:0];
    end
    if (copy_fill || (write_config && offset == OFFSET_SHARES)) begin
      shares_copy[copy_address] <= copy_fill ? {BUS_SHARE_RESET, UPLINK_SHARE_RESET}
                                             : {reg_wdata[28:16], reg_wdata[12:0]};
    end
  end

  // Write received status, one group a cycle, the second group waiting for a cycle without the first
  logic [ROW_W-1:0] status_address;
  logic             status_store;
  logic [28:0]      status_value;

  always_comb begin
    status_store   = !initialized || status_write[0] || status_write[1];
    status_address = sweep_index[ROW_W-1:0];
    status_value   = '0;
    if (initialized) begin
      if (status_write[0]) begin
        status_address = ROW_W'(status_write_channel[0]);
        status_value   = status_write_value[0];
      end else begin
        status_address = ROW_W'(5'(status_write_channel[1]) + 5'd8);
        status_value   = status_write_value[1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_store) status_copy[status_address] <= status_value;
  end

  // Pass the shares to the FIFO banks, the reset values while the copies are filled
  assign shares_ready  = initialized;
  assign share_write   = !initialized || (write_config && offset == OFFSET_SHARES);
  assign share_channel = initialized ? 5'(row) : 5'(sweep_index[ROW_W-1:0]);
  assign share_uplink  = initialized ? reg_wdata[12:0] : UPLINK_SHARE_RESET;
  assign share_bus     = initialized ? reg_wdata[28:16] : BUS_SHARE_RESET;

  // Read and answer

  always_comb begin
    read_value = '0;
    case (offset)
      OFFSET_CONTROL: read_value = {31'd0, run_cdc_src[row]};
      OFFSET_MODE:    read_value = {28'd0, mode_copy[row]};
      OFFSET_NOMINAL: read_value = {1'b0, nominal_copy[row][29:23], 1'b0, nominal_copy[row][22:0]};
      OFFSET_DATA:    read_value = {4'd0, data_copy[row][17:14], 4'd0, data_copy[row][13:10], 3'd0,
                                    data_copy[row][9:5], 3'd0, data_copy[row][4:0]};
      OFFSET_TDC:     read_value = {24'd0, tdc_copy[row]};
      OFFSET_SHARES:  read_value = {3'd0, shares_copy[row][25:13], 3'd0, shares_copy[row][12:0]};
      OFFSET_STATUS:  read_value = {!locked, 2'd0, status_copy[row]};
      OFFSET_LEVEL:   read_value = {3'd0, level_bus_words, 3'd0, 3'd0, level_uplink_words, 3'd0};
      default:        read_value = {16'd0, counter_new};
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      reg_error     <= 1'b0;
      run_cdc_src   <= '0;
      settle_first  <= '0;
      settle_second <= '0;
      tick_count    <= '0;
    end else begin
      reg_ack    <= 1'b0;
      reg_error  <= 1'b0;
      tick_count <= tick_count + 1'b1;

      if (tick) begin
        settle_second <= settle_first;
        settle_first  <= '0;
      end

      if (access && (reg_write || !channel_valid || !counter_offset || counter_visit)) begin
        reg_ack   <= 1'b1;
        reg_error <= refused;
        reg_rdata <= reg_write || refused ? 32'd0 : read_value;
        for (int c = 0; c < CHANNELS; c++) begin
          if (reg_write && channel_valid && offset == OFFSET_CONTROL && row == ROW_W'(c)) begin
            run_cdc_src[c] <= reg_wdata[0];
            if (tick) settle_second[c] <= 1'b1;
            else      settle_first[c]  <= 1'b1;
          end
        end
      end
    end
  end

  logic unused_bits;
  assign unused_bits = reg_wdata[31];

`ifndef SYNTHESIS
  // Check that no drop is lost to a full count
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic uplink_served;
      logic bus_served;
      uplink_served = drop_turn && drop_found && !drop_bus && drop_channel == ROW_W'(c);
      bus_served    = drop_turn && drop_found && drop_bus && drop_channel == ROW_W'(c);
      if (initialized && ((bus_dropped[c] && pending_bus[c] == '1 && !bus_served)
                          || (uplink_dropped[c] && pending_uplink[c] == '1 && !uplink_served))) begin
        $error("gw_can_regs: drop count of channel %0d full", c);
      end
    end
  end
`endif

endmodule
