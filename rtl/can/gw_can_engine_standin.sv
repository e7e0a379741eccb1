// CAN-FD engine stand-in

// Sends the head frame of each running channel in turn, one frame a microsecond in each group, which is still
// far faster than a bus. In loopback mode the frame comes back into the channel's
// receive FIFO with the time stamp, and an 11-bit ID of 0x7FF is aborted there instead of committed. STATUS shows
// the channel index as tec and the frames received as rec.
module gw_can_engine_standin
  import gw_can_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                 proto_clk,
  input  logic                 proto_rst_n,
  input  logic [63:0]          proto_time,
  input  can_config_t          channel_config [CHANNELS],
  input  logic [CHANNELS-1:0]  run,
  output logic [CHANNELS-1:0]  halted,
  input  logic [CHANNELS-1:0]  rxd,
  output logic [CHANNELS-1:0]  txd,

  output logic                 rx_write,
  output logic                 rx_commit,
  output logic                 rx_abort,
  output logic [CHANNEL_W-1:0] rx_channel,
  output logic [63:0]          rx_word,
  input  logic [CHANNELS-1:0]  rx_room,

  output logic                 tx_read,
  output logic [CHANNEL_W-1:0] tx_channel,
  output logic [3:0]           tx_offset,
  input  logic [63:0]          tx_data,
  input  logic [CHANNELS-1:0]  tx_pending,
  output logic                 tx_release,
  output logic [CHANNEL_W-1:0] tx_release_channel,
  output logic [3:0]           tx_release_words,

  output can_status_t          status,
  output logic [CHANNEL_W-1:0] status_channel,
  output logic                 event_valid,
  output logic [CHANNEL_W-1:0] event_channel,
  output can_event_e           event_code
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  typedef enum logic [3:0] {
    S_IDLE, S_HEADER_WAIT, S_HEADER, S_STAMP, S_READ, S_WAIT, S_WORD, S_END, S_RELEASE, S_REPORT
  } state_e;

  state_e               state;
  logic [CHANNEL_W-1:0] current;
  logic [3:0]           offset;
  logic [3:0]           payload_words;
  logic [1:0]           wait_count;
  logic [6:0]           frame_gap;
  logic                 loop;
  logic                 room;
  logic                 drop_frame;
  logic [7:0]           received [CHANNELS];
  logic [CHANNEL_W-1:0] visit;
  logic [CHANNEL_W-1:0] pick;
  logic                 pick_found;
  logic                 abandoned;
  logic [CHANNEL_BITS-1:0] index;

  assign index = current[CHANNEL_BITS-1:0];

  can_config_t current_config;
  logic        current_loopback;
  assign current_config   = channel_config[index];
  assign current_loopback = current_config.loopback;

  // Pick the next running channel with a frame after the last one sent
  always_comb begin
    pick_found = 1'b0;
    pick       = '0;
    for (int k = CHANNELS; k >= 1; k--) begin
      logic [CHANNEL_BITS-1:0] candidate;
      candidate = CHANNEL_BITS'((int'(index) + k) % CHANNELS);
      if (run[candidate] && tx_pending[candidate]) begin
        pick_found = 1'b1;
        pick       = CHANNEL_W'(candidate);
      end
    end
  end

  assign txd       = '1;
  assign abandoned = state != S_IDLE && !run[index];

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      halted <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) halted[c] <= !run[c] && !(state != S_IDLE && current == CHANNEL_W'(c));
    end
  end

  // Show each channel's status in turn
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) visit <= '0;
    else              visit <= (32'(visit) == CHANNELS - 1) ? '0 : visit + 1'b1;
  end

  assign status_channel = visit;
  assign status         = {3'd0, 7'd0, CAN_LEC_NONE, CAN_ERROR_ACTIVE, 9'(visit), received[visit[CHANNEL_BITS-1:0]]};

  // Send and loop back one frame at a time
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      state              <= S_IDLE;
      current            <= '0;
      offset             <= '0;
      payload_words      <= '0;
      wait_count         <= '0;
      frame_gap          <= '0;
      loop               <= 1'b0;
      room               <= 1'b0;
      drop_frame         <= 1'b0;
      rx_write           <= 1'b0;
      rx_commit          <= 1'b0;
      rx_abort           <= 1'b0;
      rx_channel         <= '0;
      rx_word            <= '0;
      tx_read            <= 1'b0;
      tx_channel         <= '0;
      tx_offset          <= '0;
      tx_release         <= 1'b0;
      tx_release_channel <= '0;
      tx_release_words   <= '0;
      event_valid        <= 1'b0;
      event_channel      <= '0;
      event_code         <= CAN_EVENT_RX_FRAME;
      for (int c = 0; c < CHANNELS; c++) received[c] <= '0;
    end else begin
      rx_write    <= 1'b0;
      rx_commit   <= 1'b0;
      rx_abort    <= 1'b0;
      tx_read     <= 1'b0;
      tx_release  <= 1'b0;
      event_valid <= 1'b0;
      rx_channel  <= current;
      tx_channel  <= current;

      if (abandoned) begin
        // Leave the bus, the frame stays in its FIFO
        rx_abort <= loop && room;
        state    <= S_IDLE;
      end else begin
        case (state)
          S_IDLE: begin
            if (frame_gap != 7'd0) frame_gap <= frame_gap - 1'b1;
            if (pick_found && frame_gap == 7'd0) begin
              current    <= pick;
              tx_channel <= pick;
              tx_read    <= 1'b1;
              tx_offset  <= 4'd0;
              wait_count <= 2'd2;
              state      <= S_HEADER_WAIT;
            end
          end

          S_HEADER_WAIT: begin
            wait_count <= wait_count - 1'b1;
            if (wait_count == 2'd1) state <= S_HEADER;
          end

          S_HEADER: begin
            payload_words <= 4'((8'(tx_data[40:34]) + 8'd7) >> 3);
            loop          <= current_loopback;
            room          <= rx_room[index];
            drop_frame    <= tx_data[28:0] == 29'h7FF && !tx_data[29];
            rx_write      <= current_loopback && rx_room[index];
            rx_word       <= {19'd0, tx_data[44:34], 1'b0, tx_data[32:0]};
            offset        <= 4'd1;
            state         <= S_STAMP;
          end

          S_STAMP: begin
            rx_write <= loop && room;
            rx_word  <= proto_time;
            state    <= S_READ;
          end

          S_READ: begin
            if (offset > payload_words) begin
              state <= S_END;
            end else begin
              tx_read    <= 1'b1;
              tx_offset  <= offset;
              wait_count <= 2'd2;
              state      <= S_WAIT;
            end
          end

          S_WAIT: begin
            wait_count <= wait_count - 1'b1;
            if (wait_count == 2'd1) state <= S_WORD;
          end

          S_WORD: begin
            rx_write <= loop && room;
            rx_word  <= tx_data;
            offset   <= offset + 1'b1;
            state    <= S_READ;
          end

          S_END: begin
            rx_commit <= loop && room && !drop_frame;
            rx_abort  <= loop && room && drop_frame;
            state     <= S_RELEASE;
          end

          S_RELEASE: begin
            tx_release         <= 1'b1;
            tx_release_channel <= current;
            tx_release_words   <= payload_words + 1'b1;
            event_valid        <= 1'b1;
            event_channel      <= current;
            event_code         <= CAN_EVENT_TX_FRAME;
            state              <= S_REPORT;
          end

          S_REPORT: begin
            event_valid   <= loop && !drop_frame;
            event_channel <= current;
            event_code    <= can_event_e'(room ? CAN_EVENT_RX_FRAME : CAN_EVENT_RX_DROPPED);
            if (loop && room && !drop_frame) received[index] <= received[index] + 1'b1;
            frame_gap <= 7'd80;
            state     <= S_IDLE;
          end

          default: state <= S_IDLE;
        endcase
      end
    end
  end

  logic unused;
  assign unused = ^{rxd, current_config};

endmodule
