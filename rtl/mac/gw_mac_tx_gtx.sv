// Gigabit transmitter, gtx domain

module gw_mac_tx_gtx #(
  parameter int ADDR_W = 9
) (
  input  logic            gtx_clk,
  input  logic            gtx_rst_n,

  // Bridge read side
  input  logic            read_open,
  input  logic [ADDR_W:0] read_available,
  output logic            read_en,
  input  logic [31:0]     read_data,

  // RGMII, one byte a cycle as nibble pairs for the output DDR cells
  output logic [3:0]      txd_rise,
  output logic [3:0]      txd_fall,
  output logic            tx_ctl_rise,
  output logic            tx_ctl_fall,

  // Completed frames
  output logic            sent_valid,
  input  logic            sent_ready,
  output logic            sent_priority
);

  localparam logic [10:0] MIN_DATA_BYTES = 11'd60;
  localparam logic [10:0] HEADER_BYTES   = 11'd14;
  localparam logic [11:0] HEADER_WORDS   = 12'd4;
  localparam logic [3:0]  GAP_BYTES      = 4'd12;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_READ,
    SETUP_LATENCY,
    SETUP_LENGTH,
    SETUP_SIZE,
    SETUP_WAIT,
    SETUP_READY
  } setup_e;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      result = result[0] ? (result >> 1) ^ 32'hEDB8_8320 : result >> 1;
    end
    return result;
  endfunction

  // Find the bits of the low byte that feed one bit of the next CRC
  function automatic logic [7:0] crc_mask(input logic [4:0] position);
    logic [7:0]  mask;
    logic [31:0] column;
    for (int k = 0; k < 8; k++) begin
      column  = crc_byte(32'd1 << k, 8'h00);
      mask[k] = column[position];
    end
    return mask;
  endfunction

  // Register the bridge state. Every decision below uses these copies, so a close that arrives asynchronously from
  // a core reset is seen by all of them in the same cycle, one cycle later than at the port.
  logic            bridge_open;
  logic [ADDR_W:0] available;
  logic            word_waiting;

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      bridge_open  <= 1'b0;
      available    <= '0;
      word_waiting <= 1'b0;
    end else begin
      bridge_open  <= read_open;
      available    <= read_available;
      word_waiting <= available != '0;
    end
  end

  // Copy the block RAM output every cycle. The block holds its output between reads, so this register follows the
  // last read two cycles after its enable, and the long clock-to-output path of the block ends in a bare flop.
  logic [31:0] fetched;

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      fetched <= '0;
    end else begin
      fetched <= read_data;
    end
  end

  setup_e          setup_state;
  logic [10:0]     length;
  logic            frame_priority;
  logic [ADDR_W:0] words_needed;
  logic [1:0]      last_lane;
  logic [3:0]      last_mask;
  logic [10:0]     data_count;
  logic            frame_complete;

  logic            in_idle, in_preamble, in_data, in_fcs, in_gap;
  logic            send_free;
  logic            start, starting;
  logic            abort;
  logic [3:0]      count;
  logic            count_last;
  logic            data_last;
  logic            header_load;
  logic            aborted;
  logic            sending_priority;
  logic [10:0]     data_left;

  logic [31:0]     word;
  logic            load;
  logic [1:0]      lane_left;
  logic [ADDR_W:0] loads_left;
  logic            load_pending, load_last, next_last;
  logic [1:0]      load_lanes;
  logic [3:0]      load_mask;
  logic [1:0]      position;
  logic            load_next, read_next;

  logic [31:0]     crc, crc_data;
  logic [7:0]      out_byte;
  logic            out_enable, out_error;

  // Decode the transmit state
  assign send_free = in_idle || in_gap;
  assign abort     = !bridge_open && (in_preamble || in_data || in_fcs);
  assign start     = bridge_open && setup_state == SETUP_READY && (in_idle || (in_gap && count_last));

  // Read the next frame's length and first header word while the previous frame is in its gap
  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      setup_state    <= SETUP_IDLE;
      length         <= '0;
      frame_priority <= 1'b0;
      words_needed   <= '0;
      last_lane      <= '0;
      last_mask      <= '0;
      data_count     <= '0;
      frame_complete <= 1'b0;
    end else if (!bridge_open) begin
      setup_state    <= SETUP_IDLE;
      frame_complete <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_IDLE:    if (word_waiting && send_free) setup_state <= SETUP_READ;
        SETUP_READ:    setup_state <= SETUP_LATENCY;
        SETUP_LATENCY: setup_state <= SETUP_LENGTH;

        SETUP_LENGTH: begin
          length         <= fetched[10:0];
          frame_priority <= fetched[11];
          setup_state    <= SETUP_SIZE;
        end

        // Derive the frame sizes, the header words and the payload words in one sum
        SETUP_SIZE: begin
          words_needed   <= (ADDR_W + 1)'((12'(length) + 12'(4 * HEADER_WORDS + 3)) >> 2);
          last_lane      <= 2'(length[1:0] - 2'd1);
          data_count     <= length > MIN_DATA_BYTES - HEADER_BYTES ? length + HEADER_BYTES - 1'b1
                                                                     : MIN_DATA_BYTES - 1'b1;
          frame_complete <= 1'b0;
          setup_state    <= SETUP_WAIT;
          case (length[1:0])
            2'd1:    last_mask <= 4'b0001;
            2'd2:    last_mask <= 4'b0011;
            2'd3:    last_mask <= 4'b0111;
            default: last_mask <= 4'b1111;
          endcase
        end

        // Start only when every word of the frame is in the bridge
        SETUP_WAIT: begin
          frame_complete <= available >= words_needed;
          if (frame_complete) setup_state <= SETUP_READY;
        end

        SETUP_READY: if (starting) setup_state <= SETUP_IDLE;

        default: setup_state <= SETUP_IDLE;
      endcase
    end
  end

  // Plan the word loads one cycle ahead. A word is loaded when its predecessor has sent its last byte, and the read
  // of the following word is issued in the same cycle, two cycles before it can be needed. A read issued while the
  // bridge closes is dropped by the bridge.
  assign load_next = header_load || (in_data && !load && lane_left == 2'd1 && load_pending);
  assign read_next = (bridge_open && ((setup_state == SETUP_IDLE && word_waiting && send_free)
                                      || (setup_state == SETUP_WAIT && frame_complete)))
                     || (load_next && !load_last);

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      load    <= 1'b0;
      read_en <= 1'b0;
    end else begin
      load    <= load_next;
      read_en <= read_next;
    end
  end

  // Shift the current word out a byte a cycle, and mask the unused lanes of the last word so the padding is zero
  logic [31:0] load_word;

  for (genvar i = 0; i < 4; i++) begin : g_load_lane
    assign load_word[8*i +: 8] = fetched[8*i +: 8] & {8{load_mask[i]}};
  end

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      word      <= '0;
      lane_left <= '0;
    end else if (load) begin
      word      <= load_word;
      lane_left <= load_lanes;
    end else begin
      word      <= {8'h00, word[31:8]};
      lane_left <= lane_left - 1'b1;
    end
  end

  // Describe the word of the next load. The fourth header word holds only the EtherType.
  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      loads_left   <= '0;
      load_pending <= 1'b0;
      load_last    <= 1'b0;
      next_last    <= 1'b0;
      load_lanes   <= '0;
      load_mask    <= '0;
      position     <= '0;
    end else if (starting) begin
      loads_left   <= words_needed;
      load_pending <= 1'b1;
      load_last    <= 1'b0;
      next_last    <= 1'b0;
      load_lanes   <= 2'd3;
      load_mask    <= 4'b1111;
      position     <= '0;
    end else if (load) begin
      loads_left   <= loads_left - 1'b1;
      load_pending <= !load_last;
      load_last    <= next_last;
      next_last    <= loads_left == (ADDR_W + 1)'(3);
      load_lanes   <= next_last ? last_lane : (position == 2'd2 ? 2'd1 : 2'd3);
      load_mask    <= next_last ? last_mask : 4'b1111;
      if (position != 2'd3) position <= position + 1'b1;
    end
  end

  // Step through the frame with one flag per phase
  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      in_idle     <= 1'b1;
      in_preamble <= 1'b0;
      in_data     <= 1'b0;
      in_fcs      <= 1'b0;
      in_gap      <= 1'b0;
    end else begin
      in_idle     <= (in_idle || (in_gap && count_last)) && !start;
      in_preamble <= start || (in_preamble && bridge_open && !count_last);
      in_data     <= bridge_open && ((in_preamble && count_last) || (in_data && !data_last));
      in_fcs      <= bridge_open && ((in_data && data_last) || (in_fcs && !count_last));
      in_gap      <= abort || (in_fcs && count_last) || (in_gap && !count_last);
    end
  end

  // Count the preamble, FCS and gap bytes, and flag the last of each one cycle ahead
  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      count       <= '0;
      count_last  <= 1'b0;
      data_last   <= 1'b0;
      header_load <= 1'b0;
      starting    <= 1'b0;
    end else begin
      if ((in_gap || ((in_preamble || in_fcs) && bridge_open)) && !count_last) count <= count + 1'b1;
      else                                                                    count <= '0;
      count_last  <= (bridge_open && ((in_preamble && count == 4'd6) || (in_fcs && count == 4'd2)))
                     || (in_gap && count == GAP_BYTES - 4'd2);
      data_last   <= in_data && data_left == 11'd1;
      header_load <= in_preamble && count == 4'd5 && bridge_open;
      starting    <= start;
    end
  end

  // Take the new frame in the first preamble cycle, then count down the padded data
  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      aborted          <= 1'b0;
      sending_priority <= 1'b0;
      data_left        <= '0;
      sent_valid       <= 1'b0;
      sent_priority    <= 1'b0;
    end else begin
      if (starting) begin
        aborted          <= 1'b0;
        sending_priority <= frame_priority;
        data_left        <= data_count;
      end else if (in_data) begin
        data_left <= data_left - 1'b1;
      end
      if (abort) aborted <= 1'b1;

      // Report the frame at the end of its gap
      if (sent_valid && sent_ready) begin
        sent_valid <= 1'b0;
      end
      if (in_gap && count_last && !aborted) begin
        sent_valid    <= 1'b1;
        sent_priority <= sending_priority;
      end
    end
  end

  // Select the byte of this cycle
  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      out_byte   <= '0;
      out_enable <= 1'b0;
      out_error  <= 1'b0;
    end else begin
      out_enable <= in_preamble || in_data || in_fcs;
      out_error  <= abort;
      if (in_preamble)  out_byte <= count_last ? 8'hD5 : 8'h55;
      else if (in_data) out_byte <= word[7:0];
      else if (in_fcs)  out_byte <= ~crc[7:0];
      else              out_byte <= 8'h00;
    end
  end

  // Accumulate the FCS over the data, then shift it out and refill with ones for the next frame. The CRC is linear,
  // so the share of each data byte is formed a cycle ahead from the byte that the word register will show next.
  (* keep *) logic [7:0] next_byte;
  logic [31:0] crc_next, crc_data_next;

  assign next_byte = load ? load_word[7:0] : word[15:8];

  // Split each bit of the loop over three look-up tables of the low byte. The parts are kept so that synthesis
  // does not share terms between bits, which would lengthen the loop.
  for (genvar j = 0; j < 32; j++) begin : g_crc_bit
    localparam logic [7:0] MASK = crc_mask(5'(j));

    (* keep *) logic part_low, part_middle, part_high;

    assign part_low    = in_data && ^(crc[2:0] & MASK[2:0]);
    assign part_middle = in_data && ^(crc[5:3] & MASK[5:3]);
    assign part_high   = in_data && (^(crc[7:6] & MASK[7:6]) ^ crc_data[j]);

    (* keep *) logic data_low, data_high;

    assign data_low         = ^(next_byte[3:0] & MASK[3:0]);
    assign data_high        = ^(next_byte[7:4] & MASK[7:4]);
    assign crc_data_next[j] = data_low ^ data_high;

    if (j < 24) begin : g_shift
      assign crc_next[j] = crc[j+8] ^ part_low ^ part_middle ^ part_high;
    end else begin : g_fill
      assign crc_next[j] = !in_data || (part_low ^ part_middle ^ part_high);
    end
  end

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      crc_data <= '0;
      crc      <= '1;
    end else begin
      crc_data <= crc_data_next;
      crc      <= crc_next;
    end
  end

  // Drive the output cells
  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      txd_rise    <= '0;
      txd_fall    <= '0;
      tx_ctl_rise <= 1'b0;
      tx_ctl_fall <= 1'b0;
    end else begin
      txd_rise    <= out_byte[3:0];
      txd_fall    <= out_byte[7:4];
      tx_ctl_rise <= out_enable;
      tx_ctl_fall <= out_enable ^ out_error;
    end
  end

endmodule
