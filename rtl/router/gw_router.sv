// Upstream router

module gw_router
  import gw_pkg::*;
  import gw_router_pkg::*;
#(
  parameter int CAN_PORTS = CAN_CHANNELS
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    entry_valid   [FR_CHANNELS],
  output logic                    entry_ready   [FR_CHANNELS],
  input  logic [63:0]             entry_data    [FR_CHANNELS],
  input  logic                    entry_last    [FR_CHANNELS],
  output logic                    entry_release [FR_CHANNELS],

  input  logic                    can_valid [CAN_PORTS],
  output logic                    can_ready [CAN_PORTS],
  input  logic [63:0]             can_data  [CAN_PORTS],
  input  logic                    can_last  [CAN_PORTS],

  output logic                    pack_valid    [UPLINKS],
  output logic                    pack_priority [UPLINKS],
  output logic                    pack_first,
  output logic [31:0]             pack_data,
  output logic [SOURCE_W-1:0]     pack_source,
  output logic [ENTRY_SIZE_W-1:0] pack_size,
  output logic [SOURCE_W-1:0]     pack_ahead_source,
  output logic [6:0]              pack_ahead_words,
  output logic                    pack_ahead_priority [UPLINKS],
  input  logic [10:0]             space_priority [UPLINKS],
  input  logic [10:0]             space_bulk     [UPLINKS],

  output logic                    bus_valid,
  input  logic                    bus_ready,
  output logic [CAN_PORTS-1:0]    bus_mask,
  output logic [63:0]             bus_data,
  output logic                    bus_last,
  input  logic [CAN_PORTS-1:0]    bus_room,
  output logic [CAN_PORTS-1:0]    bus_dropped,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_error
);

  localparam int PORTS   = FR_CHANNELS + CAN_PORTS;
  localparam int GRANT_W = $clog2(PORTS);
  localparam int DESTS   = 25;

  // Gather ports
  logic        request   [PORTS];
  logic [63:0] port_data [PORTS];
  logic        port_last [PORTS];

  always_comb begin
    for (int p = 0; p < FR_CHANNELS; p++) begin
      request[p]   = entry_valid[p];
      port_data[p] = entry_data[p];
      port_last[p] = entry_last[p];
    end
    for (int p = 0; p < CAN_PORTS; p++) begin
      request[FR_CHANNELS + p]   = can_valid[p];
      port_data[FR_CHANNELS + p] = can_data[p];
      port_last[FR_CHANNELS + p] = can_last[p];
    end
  end

  // Round-robin pick
  logic [GRANT_W-1:0] grant;
  logic [GRANT_W-1:0] pick;
  logic               pick_found;

  always_comb begin
    logic upper_found;
    logic [GRANT_W-1:0] upper;
    upper_found = 1'b0;
    upper       = '0;
    pick_found  = 1'b0;
    pick        = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (request[p]) begin
        pick_found = 1'b1;
        pick       = GRANT_W'(p);
        if (GRANT_W'(p) > grant) begin
          upper_found = 1'b1;
          upper       = GRANT_W'(p);
        end
      end
    end
    if (upper_found) pick = upper;
  end

  // Granted stream
  // Every port has its own word register, held at zero while the port is not granted, so the granted word is the
  // OR of all of them. The synchronous clear of the registers does the masking and leaves only the OR tree in LUTs.
  // The registers form one stage in front of the sequencer, which fetches the next word while it takes one.
  logic [PORTS-1:0] granted;
  logic [63:0]      held_data [PORTS];
  logic             held_last [PORTS];
  logic             stage_valid;
  logic [63:0]      stage_data;
  logic             stage_last;
  logic             port_offered;
  logic             fetch_open;
  logic             fetch;
  logic             take;

  always_comb begin
    stage_data   = '0;
    stage_last   = 1'b0;
    port_offered = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      stage_data   = stage_data | held_data[p];
      stage_last   = stage_last | held_last[p];
      port_offered = port_offered | (granted[p] & request[p]);
    end
  end

  typedef enum logic [3:0] {
    S_IDLE, S_HEAD, S_STAMP, S_FIRST, S_LOOKUP, S_WAIT, S_SEND, S_DRAIN, S_RELEASE
  } state_e;

  state_e      state;
  logic        ended;
  logic [63:0] header_word;

  // Fetch until the last word of the entry is in the stage
  assign fetch_open = !ended && !(stage_valid && stage_last) && (!stage_valid || take);
  assign fetch      = fetch_open && port_offered;

  always_comb begin
    for (int p = 0; p < FR_CHANNELS; p++) begin
      entry_ready[p]   = fetch_open && granted[p] && request[p];
      entry_release[p] = state == S_RELEASE && granted[p];
    end
    for (int p = 0; p < CAN_PORTS; p++) begin
      can_ready[p] = fetch_open && granted[FR_CHANNELS + p] && request[FR_CHANNELS + p];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!granted[p]) begin
        held_data[p] <= '0;
        held_last[p] <= 1'b0;
      end else if (fetch) begin
        held_data[p] <= port_data[p];
        held_last[p] <= port_last[p];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)  stage_valid <= 1'b0;
    else if (fetch)   stage_valid <= 1'b1;
    else if (take)    stage_valid <= 1'b0;
  end

  // Decode the entry header
  /* verilator lint_off UNUSEDSIGNAL */
  fr_header_word_t        fr_header;
  ring_status_t           fr_status;
  can_entry_word_t        can_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   from_can;
  logic [SOURCE_W-1:0]    source;
  logic [7:0]             payload_length;
  logic [7:0]             header_length;
  logic                   long_format;
  logic [15:0]            message_id;
  logic [ROUTE_KEY_W-1:0] key;
  logic [31:0]            header0;
  logic [31:0]            header1;

  always_comb begin
    fr_header  = fr_header_word_t'(header_word);
    fr_status  = ring_status_t'(header_word[55:48]);
    can_header = can_entry_word_t'(header_word);
    from_can   = grant >= GRANT_W'(FR_CHANNELS);
    source     = SOURCE_W'(grant);
    message_id = fr_status.message_id_valid && stage_valid ? {stage_data[7:0], stage_data[15:8]} : 16'h0000;

    if (from_can) begin
      // Send a remote frame without payload, with its DLC in the length field
      payload_length = can_header.rtr ? 8'd0 : {1'b0, can_header.length};
      header_length  = can_header.rtr ? {4'd0, can_header.dlc} : payload_length;
      long_format    = can_header.ide;
      key            = {source, can_header.ide, 3'b000, can_header.ide ? can_header.id : {18'd0, can_header.id[10:0]}};
      header0        = {1'b0, source, can_header.id[10:0], header_length,
                        can_header.fdf, can_header.brs, can_header.esi, can_header.rtr, 3'b000};
      if (long_format) begin
        header0 = {1'b1, source, header_length, 6'd0, can_header.fdf, can_header.brs, can_header.esi,
                   can_header.rtr, 1'b1, 1'b0, 6'd0};
      end
      header1 = {3'b000, can_header.id};
    end else begin
      payload_length = {fr_header.payload_words, 1'b0};
      header_length  = payload_length;
      long_format    = fr_status.message_id_valid;
      key            = {source, fr_status.message_id_valid, 5'd0, fr_header.frame_id, message_id};
      header0        = {1'b0, source, fr_header.frame_id, payload_length, 1'b0, fr_header.cycle};
      if (long_format) header0 = {1'b1, source, payload_length, fr_header.cycle, 4'd0, 1'b0, 1'b1, 6'd0};
      header1 = {5'd0, fr_header.frame_id, message_id};
    end
  end

  // Latched entry
  logic [31:0]            entry_header0;
  logic [31:0]            entry_header1;
  logic                   entry_long;
  logic [7:0]             entry_length;
  logic [6:0]             entry_words;
  logic [SOURCE_W-1:0]    entry_source;

  // Routing table
  logic          lookup_valid;
  logic          result_valid;
  logic          result_hit;
  table_target_e result_where;
  /* verilator lint_off UNUSEDSIGNAL */
  route_result_t result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          table_write_request;
  table_target_e table_write_target;
  logic [9:0]    table_write_index;
  logic [71:0]   table_write_entry;
  logic          table_write_done;
  logic          table_ready;

  assign lookup_valid = state == S_LOOKUP;

  gw_route_table u_table (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_key   (key),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_where (result_where),
    .result       (result),
    .write_request(table_write_request),
    .write_target (table_write_target),
    .write_index  (table_write_index),
    .write_entry  (table_write_entry),
    .write_done   (table_write_done),
    .ready        (table_ready)
  );

  // Route decision
  logic send        [UPLINKS];
  logic to_priority [UPLINKS];
  logic want        [UPLINKS];
  logic fits        [UPLINKS];

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      uplink_class_e route_class;
      route_class = (u == 0) ? result.uplink0 : result.uplink1;
      want[u]     = result_hit && (route_class == UPLINK_BULK || route_class == UPLINK_PRIORITY);
      fits[u]     = (route_class == UPLINK_PRIORITY) ? space_priority[u] >= 11'(entry_words)
                                                     : space_bulk[u] >= 11'(entry_words);
    end
  end

  // CAN bus destinations
  // An entry goes to every CAN channel of the result whose bus share has room at the decision, which the CAN unit
  // keeps until the frame's last word. The others are dropped and counted. Its words are written as the send step
  // passes them, and a stage word is taken only after the CAN unit has it.
  localparam int BUS_FIRST = 8;

  logic                 decided;
  logic [CAN_PORTS-1:0] bus_wanted;
  logic [CAN_PORTS-1:0] bus_accepted;
  logic                 bus_oversize;
  logic [63:0]          bus_header;
  logic [63:0]          bus_header_q;
  logic                 bus_send;
  logic                 bus_header_sent;
  logic                 bus_stage_written;
  logic                 bus_all_written;
  logic [3:0]           bus_payload_words;
  logic [3:0]           bus_stage_index;
  logic [7:0]           bus_last_bytes;
  logic                 bus_header_pending;
  logic                 bus_word_pending;
  logic                 bus_handshake;
  logic                 bus_holds_stage;
  logic                 bus_finishing;

  always_comb begin
    bus_wanted   = result_hit ? CAN_PORTS'(result.bus_mask >> BUS_FIRST) : '0;
    bus_oversize = !from_can && entry_length > 8'd64;
    bus_accepted = bus_oversize ? '0 : bus_wanted & bus_room;

    // Build the transmit header, ESI is never sent
    if (from_can) begin
      bus_header = {1'b1, 18'd0, header_word[44:34], 1'b0, header_word[32:0]};
    end else begin
      bus_header = {1'b1, 18'd0, 4'd0, entry_length[6:0], 1'b0, {2{entry_length > 8'd8}}, 2'b00, 18'd0,
                    fr_header.frame_id};
    end
  end

  assign bus_header_pending = bus_send && !bus_header_sent;
  assign bus_word_pending   = bus_send && bus_stage_index < bus_payload_words && !bus_stage_written;
  assign bus_valid          = state == S_SEND && (bus_header_pending || (bus_word_pending && (stage_valid || ended)));
  assign bus_handshake      = bus_valid && bus_ready;
  assign bus_holds_stage    = bus_word_pending && !(bus_handshake && !bus_header_pending);
  assign bus_finishing      = !bus_send || bus_all_written || (bus_handshake && bus_last);

  always_comb begin
    bus_last = bus_header_pending ? bus_payload_words == 4'd0 : bus_stage_index == bus_payload_words - 1'b1;
    bus_data = bus_header_pending ? bus_header_q : stage_valid ? stage_data : 64'd0;
    if (!bus_header_pending && bus_last) begin
      for (int i = 0; i < 8; i++) if (!bus_last_bytes[i]) bus_data[8 * i +: 8] = 8'h00;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_send          <= 1'b0;
      bus_mask          <= '0;
      bus_dropped       <= '0;
      bus_header_q      <= '0;
      bus_header_sent   <= 1'b0;
      bus_stage_written <= 1'b0;
      bus_all_written   <= 1'b0;
      bus_payload_words <= '0;
      bus_stage_index   <= '0;
      bus_last_bytes    <= '0;
    end else begin
      bus_dropped <= (decided && !bus_oversize) ? bus_wanted & ~bus_room : '0;
      if (decided) begin
        bus_send          <= bus_accepted != '0;
        bus_mask          <= bus_accepted;
        bus_header_q      <= bus_header;
        bus_header_sent   <= 1'b0;
        bus_stage_written <= 1'b0;
        bus_all_written   <= 1'b0;
        bus_payload_words <= 4'((entry_length + 8'd7) >> 3);
        bus_stage_index   <= '0;
        bus_last_bytes    <= entry_length[2:0] == 3'd0 ? 8'hFF : ~(8'hFF << entry_length[2:0]);
      end else begin
        // Pad an entry that ended short of its length with zero words
        if (bus_handshake) begin
          if (bus_header_pending) bus_header_sent   <= 1'b1;
          else if (!stage_valid)  bus_stage_index   <= bus_stage_index + 1'b1;
          else                    bus_stage_written <= 1'b1;
          if (bus_last)           bus_all_written   <= 1'b1;
        end
        if (state == S_SEND && take) begin
          bus_stage_index   <= bus_stage_index + 1'b1;
          bus_stage_written <= 1'b0;
        end
        if (state == S_RELEASE) bus_send <= 1'b0;
      end
    end
  end

  // Payload word of the send step
  // Both halves of a ring word are read from the stage, which is taken with the upper half or the last word.
  logic [6:0]  word_index;
  logic [6:0]  header_words;
  logic [6:0]  payload_index;
  logic        from_stage;
  logic        final_word;
  logic        word_ready;
  logic [31:0] payload_half;
  logic [31:0] word_out;

  always_comb begin
    header_words  = entry_long ? 7'd2 : 7'd1;
    payload_index = word_index - header_words;
    from_stage    = word_index >= header_words && !ended;
    final_word    = word_index == entry_words - 1'b1;
    word_ready    = (!from_stage || stage_valid) && !(from_stage && (payload_index[0] || final_word) && bus_holds_stage)
                    && !(final_word && !bus_finishing);

    if (!from_stage)           payload_half = 32'h0;
    else if (payload_index[0]) payload_half = stage_data[63:32];
    else                       payload_half = stage_data[31:0];

    // Zero the bytes past the payload
    for (int i = 0; i < 4; i++) begin
      if ({payload_index, 2'(i)} >= 9'(entry_length)) payload_half[8*i +: 8] = 8'h00;
    end

    if (word_index == 7'd0)                    word_out = entry_header0;
    else if (word_index == 7'd1 && entry_long) word_out = entry_header1;
    else word_out = {payload_half[7:0], payload_half[15:8], payload_half[23:16], payload_half[31:24]};
  end

  // Take words from the stage
  always_comb begin
    case (state)
      S_HEAD:  take = stage_valid;
      S_STAMP: take = stage_valid && !ended;
      S_SEND:  take = word_ready && from_stage && (payload_index[0] || final_word);
      S_DRAIN: take = stage_valid && !ended;
      default: take = 1'b0;
    endcase
  end

  // Sequence the entry
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= S_IDLE;
      grant         <= GRANT_W'(PORTS - 1);
      granted       <= '0;
      ended         <= 1'b0;
      header_word   <= '0;
      entry_header0 <= '0;
      entry_header1 <= '0;
      entry_long    <= 1'b0;
      entry_length  <= '0;
      entry_words   <= '0;
      entry_source  <= '0;
      word_index    <= '0;
      for (int u = 0; u < UPLINKS; u++) begin
        send[u]       <= 1'b0;
        to_priority[u] <= 1'b0;
      end
    end else begin
      case (state)
        S_IDLE: begin
          if (table_ready && pick_found) begin
            grant   <= pick;
            granted <= PORTS'(1) << pick;
            ended   <= 1'b0;
            state   <= S_HEAD;
          end
        end

        S_HEAD: begin
          if (stage_valid) begin
            header_word <= stage_data;
            ended       <= stage_last;
            state       <= S_STAMP;
          end
        end

        S_STAMP: begin
          if (ended) state <= S_LOOKUP;
          else if (stage_valid) begin
            ended <= stage_last;
            state <= S_FIRST;
          end
        end

        // Leave the first payload word in the stage for the message ID and the send step
        S_FIRST: begin
          if (ended || stage_valid) state <= S_LOOKUP;
        end

        S_LOOKUP: begin
          entry_header0 <= header0;
          entry_header1 <= header1;
          entry_long    <= long_format;
          entry_length  <= payload_length;
          entry_words   <= (long_format ? 7'd2 : 7'd1) + 7'((9'(payload_length) + 9'd3) >> 2);
          entry_source  <= source;
          word_index    <= '0;
          state         <= S_WAIT;
        end

        S_WAIT: begin
          if (result_valid) begin
            for (int u = 0; u < UPLINKS; u++) begin
              send[u]     <= want[u] && fits[u];
              to_priority[u] <= ((u == 0) ? result.uplink0 : result.uplink1) == UPLINK_PRIORITY;
            end
            state <= state_e'(((want[0] && fits[0]) || (want[1] && fits[1]) || bus_accepted != '0) ? S_SEND : S_DRAIN);
          end
        end

        S_SEND: begin
          if (word_ready) begin
            if (take) ended <= stage_last;
            word_index <= word_index + 1'b1;
            if (final_word) state <= state_e'((ended || (take && stage_last)) ? S_RELEASE : S_DRAIN);
          end
        end

        S_DRAIN: begin
          if (ended) state <= S_RELEASE;
          else if (stage_valid) ended <= stage_last;
        end

        S_RELEASE: begin
          granted <= '0;
          state   <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Drive the packers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int u = 0; u < UPLINKS; u++) begin
        pack_valid[u]    <= 1'b0;
        pack_priority[u] <= 1'b0;
      end
      pack_first  <= 1'b0;
      pack_data   <= '0;
      pack_source <= '0;
      pack_size   <= '0;
    end else begin
      for (int u = 0; u < UPLINKS; u++) begin
        pack_valid[u]    <= state == S_SEND && word_ready && send[u];
        pack_priority[u] <= to_priority[u];
      end
      pack_first  <= word_index == 7'd0;
      pack_data   <= word_out;
      pack_source <= entry_source;
      pack_size   <= {entry_words, 2'b00};
    end
  end

  // Next entry, stable from the route decision to the end of the send step
  assign pack_ahead_source   = entry_source;
  assign pack_ahead_words    = entry_words;
  assign pack_ahead_priority = to_priority;

  // Register access
  logic [31:0] table_data [3];
  table_target_e table_target;
  logic [9:0]  table_index;
  logic        command_valid;
  logic        command_pending;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  assign table_write_request = command_pending;
  assign table_write_target  = table_target;
  assign table_write_index   = table_index;
  assign command_valid       = reg_wdata[31:30] != 2'b11 && reg_wdata[29:10] == '0
                               && (reg_wdata[31:30] != 2'b10 || reg_wdata[9:3] == '0);
  assign table_write_entry   = {table_data[2][7:0], table_data[1], table_data[0]};

  // Counters
  // The counters are kept in LUT RAM, four 16-bit destination counts or two 32-bit counters to a 64-bit word, in
  // the order in which the registers show them. A sweep visits one word every cycle, adds the steps flagged for it
  // since its last visit and writes it back. A word is visited every 10 cycles and a counter steps at most once in
  // 11 cycles, so one flag per counter is enough. A register read waits for the sweep to reach its word. The words
  // are cleared while the table clears after reset.
  localparam int PAIRS         = (DESTS + 1) / 2;
  localparam int COUNTER_WORDS = 10;
  localparam int FLAGS         = 4 * COUNTER_WORDS;

  // Words 7 to 9 hold the counters at 0x10 to 0x24, the low half at the lower offset
  localparam int WIDE_FIRST    = 7;

  logic [63:0]      counter_bank [16];
  logic [3:0]       sweep_index;
  logic [FLAGS-1:0] steps;
  logic [FLAGS-1:0] flags;
  logic [3:0]       lane_flags;
  logic [63:0]      visit_word;
  logic [63:0]      counter_value;
  logic             counter_address;
  logic [3:0]       counter_word;
  logic             counter_visit;

  assign counter_address = reg_addr[15:7] == '0 && reg_addr[1:0] == 2'b00
                           && (reg_addr[6] ? 32'(reg_addr[5:2]) < PAIRS
                                           : reg_addr[5:2] >= 4'd4 && reg_addr[5:2] <= 4'd9);
  assign counter_word    = reg_addr[6] ? {1'b0, reg_addr[5:3]} : 4'd5 + {1'b0, reg_addr[5:3]};
  assign counter_visit   = counter_word == sweep_index;
  assign visit_word      = counter_bank[sweep_index];
  assign decided         = state == S_WAIT && result_valid;

  // Flag events
  always_comb begin
    logic [DESTS-1:0] route_mask;
    logic [DESTS-1:0] sent_mask;
    route_mask = result.bus_mask;
    sent_mask  = DESTS'(bus_accepted) << BUS_FIRST;
    steps      = '0;
    for (int d = 0; d < DESTS; d++) steps[d] = decided && result_hit && route_mask[d] && !sent_mask[d];
    steps[4 * WIDE_FIRST]      = state == S_HEAD && stage_valid;
    steps[4 * WIDE_FIRST + 2]  = decided && result_hit;
    steps[4 * WIDE_FIRST + 4]  = decided && !result_hit;
    steps[4 * WIDE_FIRST + 6]  = decided && want[0] && !fits[0];
    steps[4 * WIDE_FIRST + 8]  = decided && want[1] && !fits[1];
    steps[4 * WIDE_FIRST + 10] = decided && result_hit && result_where == TABLE_OVERFLOW;
  end

  // Add the flagged steps
  // Build the increments from gates, so the clear after reset merges into the same LUTs.
  always_comb begin
    logic wide;
    logic carry [4];
    wide       = sweep_index >= 4'(WIDE_FIRST);
    lane_flags = flags[4 * sweep_index +: 4];
    carry[0]   = lane_flags[0];
    carry[1]   = wide ? lane_flags[0] && &visit_word[15:0] : lane_flags[1];
    carry[2]   = lane_flags[2];
    carry[3]   = wide ? lane_flags[2] && &visit_word[47:32] : lane_flags[3];
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 16; i++) begin
        counter_value[16 * l + i] = table_ready && (visit_word[16 * l + i] ^ carry[l]);
        carry[l] = carry[l] && visit_word[16 * l + i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    counter_bank[sweep_index] <= counter_value;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_index <= '0;
      flags       <= '0;
    end else begin
      sweep_index <= (sweep_index == 4'(COUNTER_WORDS - 1)) ? 4'd0 : sweep_index + 1'b1;
      for (int f = 0; f < FLAGS; f++) flags[f] <= (flags[f] && f / 4 != 32'(sweep_index)) || steps[f];
    end
  end

`ifndef SYNTHESIS
  // Check that no step meets a flag still set
  always_ff @(posedge core_clk) begin
    for (int f = 0; f < FLAGS; f++) begin
      if (flags[f] && steps[f] && f / 4 != 32'(sweep_index)) $error("gw_router: counter step lost");
    end
  end
`endif

  always_comb begin
    read_value   = '0;
    read_mapped  = 1'b1;
    write_mapped = 1'b0;
    case (reg_addr)
      16'h0000: begin read_value = table_data[0];        write_mapped = 1'b1; end
      16'h0004: begin read_value = table_data[1];        write_mapped = 1'b1; end
      16'h0008: begin read_value = {24'd0, table_data[2][7:0]}; write_mapped = 1'b1; end
      16'h000C: begin
        read_value   = {table_target, table_ready, 19'd0, table_index};
        write_mapped = command_valid && table_ready;
      end
      default: begin
        read_mapped = counter_address;
        read_value  = reg_addr[2] ? counter_value[63:32] : counter_value[31:0];
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      reg_error       <= 1'b0;
      table_data[0]   <= '0;
      table_data[1]   <= '0;
      table_data[2]   <= '0;
      table_target    <= TABLE_ARRAY0;
      table_index     <= '0;
      command_pending <= 1'b0;
    end else begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      if (command_pending) begin
        if (table_write_done) begin
          command_pending <= 1'b0;
          reg_ack         <= 1'b1;
        end
      end else if (reg_req && !reg_ack) begin
        if (reg_write) begin
          if (!write_mapped) begin
            reg_ack   <= 1'b1;
            reg_error <= 1'b1;
          end else if (reg_addr == 16'h000C) begin
            table_target    <= table_target_e'(reg_wdata[31:30]);
            table_index     <= reg_wdata[9:0];
            command_pending <= 1'b1;
          end else begin
            table_data[reg_addr[3:2]] <= reg_wdata;
            reg_ack <= 1'b1;
          end
        end else if (!counter_address || counter_visit) begin
          reg_ack   <= 1'b1;
          reg_error <= !read_mapped;
          reg_rdata <= read_value;
        end
      end
    end
  end

endmodule
