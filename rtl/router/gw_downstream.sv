// Downstream path

module gw_downstream
  import gw_can_pkg::*;
  import gw_downstream_pkg::*;
#(
  parameter int CAN_CHANNELS = 16
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    rx_valid  [2],
  output logic                    rx_ready  [2],
  input  logic [31:0]             rx_data   [2],
  input  logic                    rx_last   [2],
  input  logic [10:0]             rx_length [2],
  input  logic                    rx_cut    [2],

  output logic                    uplink_valid,
  input  logic                    uplink_ready,
  output logic [4:0]              uplink_channel,
  output logic [63:0]             uplink_data,
  output logic                    uplink_last,
  input  logic [CAN_CHANNELS-1:0] uplink_room,
  output logic [CAN_CHANNELS-1:0] uplink_dropped,

  output logic                    flexray_valid,
  input  logic                    flexray_ready,
  output logic [1:0]              flexray_cluster,
  output logic [4:0]              flexray_buffer,
  output logic [63:0]             flexray_data,
  output logic                    flexray_last,
  output logic                    flexray_cut,
  output logic [1:0]              flexray_query_cluster,
  output logic [4:0]              flexray_query_buffer,
  input  logic                    flexray_query_room,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_error
);

  localparam int COUNTERS = 12;

  // Table
  logic                     lookup_valid [2];
  logic [DOWN_KEY_W-1:0]    lookup_key   [2];
  logic                     result_valid [2];
  logic                     result_hit   [2];
  down_result_t             result       [2];
  logic                     table_write_request;
  logic                     table_write_target;
  logic [DOWN_INDEX_W-1:0]  table_write_index;
  logic                     table_write_valid;
  logic [DOWN_KEY_W-1:0]    table_write_key;
  down_result_t             table_write_result;
  logic                     table_write_done;
  logic                     hold_lookups;
  logic                     table_ready;

  gw_downstream_table lookup (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .lookup_valid,
    .lookup_key,
    .result_valid,
    .result_hit,
    .result,
    .write_request (table_write_request),
    .write_target  (table_write_target),
    .write_index   (table_write_index),
    .write_entry_valid (table_write_valid),
    .write_key     (table_write_key),
    .write_result  (table_write_result),
    .write_done    (table_write_done),
    .hold_lookups,
    .ready         (table_ready)
  );

  // Unpackers
  logic        head_request     [2];
  logic        head_flexray     [2];
  logic [6:0]  head_destination [2];
  logic        grant_start      [2];
  logic        grant_drop       [2];
  logic        word_valid       [2];
  logic [31:0] word_data        [2];
  logic        word_last        [2];
  logic        word_cut         [2];
  logic        word_pop         [2];
  logic        event_container  [2];
  logic        event_entry      [2];
  logic        event_miss       [2];
  logic        event_malformed  [2];

  for (genvar u = 0; u < 2; u++) begin : g_lane
    gw_downstream_lane #(.UPLINK(1'(u)), .CAN_CHANNELS(CAN_CHANNELS)) lane (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .enable           (table_ready && !hold_lookups),
      .in_valid         (rx_valid[u]),
      .in_ready         (rx_ready[u]),
      .in_data          (rx_data[u]),
      .in_last          (rx_last[u]),
      .in_length        (rx_length[u]),
      .in_cut           (rx_cut[u]),
      .lookup_valid     (lookup_valid[u]),
      .lookup_key       (lookup_key[u]),
      .result_valid     (result_valid[u]),
      .result_hit       (result_hit[u]),
      .result           (result[u]),
      .head_request     (head_request[u]),
      .head_flexray     (head_flexray[u]),
      .head_destination (head_destination[u]),
      .grant_start      (grant_start[u]),
      .grant_drop       (grant_drop[u]),
      .word_valid       (word_valid[u]),
      .word_data        (word_data[u]),
      .word_last        (word_last[u]),
      .word_cut         (word_cut[u]),
      .word_pop         (word_pop[u]),
      .event_container  (event_container[u]),
      .event_entry      (event_entry[u]),
      .event_miss       (event_miss[u]),
      .event_malformed  (event_malformed[u])
    );
  end

  // Output register, shared by the CAN and FlexRay ports
  logic        out_frame_flexray;
  logic [6:0]  out_frame_target;

  typedef enum logic [1:0] {
    O_FIRST,
    O_SECOND,
    O_LOW,
    O_HIGH
  } out_phase_e;

  logic        out_valid;
  logic        out_flexray;
  logic [6:0]  out_destination;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_cut;
  logic        out_taken;
  logic        can_emit;

  assign out_taken = out_valid && (out_flexray ? flexray_ready : uplink_ready);
  assign can_emit  = !out_valid || out_taken;

  assign uplink_valid    = out_valid && !out_flexray;
  assign uplink_channel  = out_destination[4:0];
  assign uplink_data     = out_data;
  assign uplink_last     = out_last;
  assign flexray_valid   = out_valid && out_flexray;
  assign flexray_cluster = out_destination[6:5];
  assign flexray_buffer  = out_destination[4:0];
  assign flexray_data    = out_data;
  assign flexray_last    = out_last;
  assign flexray_cut     = out_cut;

  // Translate an entry header into word 0 of its transmit queue
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] queue_header(input logic [63:0] raw, input logic flexray, input logic uplink);
    logic [31:0]           first;
    logic [31:0]           second;
    logic                  long_header;
    logic [7:0]            length;
    logic [3:0]            flags;
    can_tx_header_t        can_header;
    flexray_queue_header_t flexray_header;

    first       = {raw[7:0], raw[15:8], raw[23:16], raw[31:24]};
    second      = {raw[39:32], raw[47:40], raw[55:48], raw[63:56]};
    long_header = first[31];
    length      = long_header ? first[25:18] : first[14:7];
    flags       = long_header ? first[11:8] : first[6:3];

    can_header        = '0;
    can_header.dlc    = flags[0] ? length[3:0] : 4'd0;
    can_header.length = flags[0] ? 7'd0 : length[6:0];
    can_header.fdf    = flags[3];
    can_header.brs    = flags[2];
    can_header.esi    = flags[1];
    can_header.rtr    = flags[0];
    can_header.ide    = long_header;
    can_header.id     = long_header ? second[28:0] : {18'd0, first[25:15]};

    flexray_header                  = '0;
    flexray_header.uplink           = uplink;
    flexray_header.message_id       = long_header ? second[15:0] : 16'd0;
    flexray_header.message_id_valid = long_header;
    flexray_header.cycle            = long_header ? first[17:12] : first[5:0];
    flexray_header.frame_id         = long_header ? second[26:16] : first[25:15];
    flexray_header.length           = length;

    return flexray ? 64'(flexray_header) : 64'(can_header);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Hold a destination until two cycles after its last frame was taken
  // The room flag of a destination reflects a frame from the second cycle after its last word on, so a new frame
  // to the same destination is decided no earlier.
  logic       commit_recent;
  logic [7:0] commit_destination;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_recent      <= 1'b0;
      commit_destination <= '0;
    end else begin
      commit_recent      <= out_taken && out_last;
      commit_destination <= {out_flexray, out_destination};
    end
  end

  // Decide the next entry, round robin between the lanes
  // The choice is registered, and in the next cycle the room flag of its destination grants or drops it. The
  // FlexRay queue answers for the buffer named on the query port.
  logic [31:0] can_room;
  logic        candidate [2];
  logic        pick;
  logic        decide;
  logic        decision_valid;
  logic        decision_lane;
  logic        decision_room;
  logic        decision_flexray;
  logic [6:0]  decision_destination;
  logic        owner_active;
  logic        owner;
  logic        turn;

  assign can_room = 32'(uplink_room);

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [7:0] destination;
      logic       blocked;
      destination  = {head_flexray[u], head_destination[u]};
      blocked      = (out_valid && out_last && {out_flexray, out_destination} == destination)
                     || (commit_recent && commit_destination == destination);
      candidate[u] = head_request[u] && !blocked;
    end
    pick   = candidate[turn] ? turn : !turn;
    decide = !decision_valid && !owner_active && (candidate[0] || candidate[1]);
    for (int u = 0; u < 2; u++) begin
      grant_start[u] = decision_valid && decision_room && decision_lane == 1'(u);
      grant_drop[u]  = decision_valid && !decision_room && decision_lane == 1'(u);
    end
  end

  assign flexray_query_cluster = decision_destination[6:5];
  assign flexray_query_buffer  = decision_destination[4:0];
  assign decision_room         = decision_flexray ? flexray_query_room : can_room[decision_destination[4:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decision_valid       <= 1'b0;
      decision_lane        <= 1'b0;
      decision_flexray     <= 1'b0;
      decision_destination <= '0;
      turn                 <= 1'b0;
    end else begin
      decision_valid <= decide;
      if (decide) begin
        turn                 <= !pick;
        decision_lane        <= pick;
        decision_flexray     <= head_flexray[pick];
        decision_destination <= head_destination[pick];
      end
    end
  end

  // Assemble the frame
  // Headers are translated, and payload words are paired into 64-bit words, one 64-bit word in two cycles.
  out_phase_e  phase;
  logic [31:0] held;
  logic [31:0] source_word;
  logic        source_valid;
  logic        source_last;
  logic        source_cut;
  logic        take_word;
  logic        emit;
  logic [63:0] emit_data;

  assign source_word  = word_data[owner];
  assign source_valid = owner_active && word_valid[owner];
  assign source_last  = word_last[owner];
  assign source_cut   = word_cut[owner];

  logic [63:0] header_word;

  assign header_word = queue_header(phase == O_SECOND ? {source_word, held} : {32'd0, source_word},
                                    out_frame_flexray, owner);

  always_comb begin
    case (phase)
      O_FIRST: begin
        take_word = source_valid && (source_word[7] || can_emit);
        emit      = source_valid && !source_word[7] && can_emit;
      end
      O_LOW: begin
        take_word = source_valid && (!source_last || can_emit);
        emit      = source_valid && source_last && can_emit;
      end
      default: begin
        take_word = source_valid && can_emit;
        emit      = take_word;
      end
    endcase
    if (phase == O_FIRST || phase == O_SECOND) emit_data = header_word;
    else if (phase == O_HIGH)                  emit_data = {source_word, held};
    else                                       emit_data = {32'd0, source_word};
    for (int u = 0; u < 2; u++) word_pop[u] = take_word && owner == 1'(u);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owner_active      <= 1'b0;
      owner             <= 1'b0;
      out_frame_flexray <= 1'b0;
      out_frame_target  <= '0;
      phase             <= O_FIRST;
      held              <= '0;
      out_valid         <= 1'b0;
      out_flexray       <= 1'b0;
      out_destination   <= '0;
      out_data          <= '0;
      out_last          <= 1'b0;
      out_cut           <= 1'b0;
    end else begin
      if (decision_valid && decision_room) begin
        owner_active      <= 1'b1;
        owner             <= decision_lane;
        out_frame_flexray <= decision_flexray;
        out_frame_target  <= decision_destination;
        phase             <= O_FIRST;
      end else if (take_word) begin
        held <= source_word;
        if (source_last) owner_active <= 1'b0;
        case (phase)
          O_FIRST:  phase <= out_phase_e'(source_word[7] ? O_SECOND : O_LOW);
          O_SECOND: phase <= O_LOW;
          O_LOW:    phase <= O_HIGH;
          default:  phase <= O_LOW;
        endcase
      end
      if (can_emit) begin
        out_valid <= emit;
        if (emit) begin
          out_flexray     <= out_frame_flexray;
          out_destination <= out_frame_target;
          out_data        <= emit_data;
          out_last        <= source_last;
          out_cut         <= source_cut;
        end
      end
    end
  end

  // Report refused CAN frames to the CAN unit's counters
  assign uplink_dropped = (decision_valid && !decision_room && !decision_flexray)
                          ? CAN_CHANNELS'(1) << decision_destination[4:0] : '0;

  // Counter events, in register order
  logic [COUNTERS-1:0] events;

  always_comb begin
    events[0]  = event_container[0];
    events[1]  = event_container[1];
    events[2]  = event_entry[0];
    events[3]  = event_entry[1];
    events[4]  = event_miss[0];
    events[5]  = event_miss[1];
    events[6]  = event_malformed[0];
    events[7]  = event_malformed[1];
    events[8]  = out_taken && out_last && !out_flexray;
    events[9]  = decision_valid && !decision_room && !decision_flexray;
    events[10] = out_taken && out_last && out_flexray && !out_cut;
    events[11] = decision_valid && !decision_room && decision_flexray;
  end

  // Counters
  // The counters sit in LUT RAM and a sweep visits one every cycle, adding the events gathered since its last
  // visit. A counter takes at most one event a cycle, so 4 bits hold the 12 cycles between visits.
  logic [31:0] counter_ram [16];
  logic [3:0]  pending     [COUNTERS];
  logic [3:0]  sweep;
  logic [31:0] counter_value;

  assign counter_value = table_ready ? counter_ram[sweep] + 32'(pending[sweep]) : '0;

  always_ff @(posedge core_clk) begin
    counter_ram[sweep] <= counter_value;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep <= '0;
      for (int c = 0; c < COUNTERS; c++) pending[c] <= '0;
    end else begin
      sweep <= sweep == 4'(COUNTERS - 1) ? 4'd0 : sweep + 1'b1;
      for (int c = 0; c < COUNTERS; c++) begin
        pending[c] <= (sweep == 4'(c) ? 4'd0 : pending[c]) + 4'(events[c]);
      end
    end
  end

  // Register access
  logic [31:0] table_data [3];
  logic        command_target;
  logic [9:0]  command_index;
  logic        command_pending;
  logic        command_valid;
  logic        counter_address;
  logic [3:0]  counter_index;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  assign table_write_request = command_pending;
  assign table_write_target  = command_target;
  assign table_write_index   = command_index;
  assign table_write_valid   = table_data[2][7];
  assign table_write_key     = {table_data[2][6:0], table_data[1][31:1]};
  assign table_write_result  = table_data[0][6:0];

  // Refuse reserved bits and a kind that differs from the one that the destination bus implies
  assign command_valid   = !reg_wdata[31] && reg_wdata[29:10] == '0 && table_data[0][31:8] == '0 && !table_data[1][0]
                           && table_data[0][7] == (table_data[2][6:5] == 2'b00) && table_ready;
  assign counter_index   = reg_addr[5:2] - 4'd4;
  assign counter_address = reg_addr[15:6] == '0 && reg_addr[1:0] == 2'b00 && reg_addr[5:4] != 2'b00;

  always_comb begin
    read_value   = '0;
    read_mapped  = 1'b1;
    write_mapped = 1'b0;
    case (reg_addr)
      16'h0000, 16'h0004, 16'h0008: begin
        read_mapped  = 1'b0;
        write_mapped = 1'b1;
      end
      16'h000C: begin
        read_value   = {1'b0, command_target, table_ready, 19'd0, command_index};
        write_mapped = command_valid;
      end
      default: begin
        read_mapped = counter_address;
        read_value  = counter_value;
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
      command_target  <= '0;
      command_index   <= '0;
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
            command_target  <= reg_wdata[30];
            command_index   <= reg_wdata[9:0];
            command_pending <= 1'b1;
          end else begin
            table_data[reg_addr[3:2]] <= reg_wdata;
            reg_ack                   <= 1'b1;
          end
        end else if (!counter_address || counter_index == sweep) begin
          reg_ack   <= 1'b1;
          reg_error <= !read_mapped;
          reg_rdata <= read_value;
        end
      end
    end
  end

endmodule
