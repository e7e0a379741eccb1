// FlexRay channel decoder

module fr_codec_rx #(
  parameter int CAS_LOW_MAX_BITS = 99,
  parameter int DTS_LOW_MAX_BITS = 4000
) (
  input  logic        proto_clk,
  input  logic        proto_rst_n,

  input  logic [3:0]  cfg_tss_length,
  input  logic        cfg_channel,

  input  logic        rxd,

  output logic        rx_idle,
  output logic        rx_activity,
  output logic        rx_symbol,
  output logic        rx_strp,
  output logic        rx_header_valid,
  output logic [39:0] rx_header,
  output logic        rx_header_crc_ok,
  output logic        rx_byte_valid,
  output logic [7:0]  rx_byte,
  output logic        rx_frame_end,
  output logic        rx_frame_crc_ok,
  output logic        rx_coding_error,
  output logic        rx_dts,
  output logic [7:0]  rx_byte_count
);

  localparam int IDLE_BITS        = 11;
  localparam int CAS_LOW_MIN_BITS = 30;
  localparam int RUN_W            = $clog2(DTS_LOW_MAX_BITS + 1);
  // Count samples from 0, so the strobe at 4 is the fifth sample of a bit.
  localparam int STROBE_SAMPLE    = 4;

  localparam logic [10:0] HEADER_CRC_POLY = 11'h385;
  localparam logic [10:0] HEADER_CRC_INIT = 11'h01A;
  localparam logic [23:0] FRAME_CRC_POLY  = 24'h5D6DCB;
  localparam logic [23:0] FRAME_CRC_INIT_A = 24'hFEDCBA;
  localparam logic [23:0] FRAME_CRC_INIT_B = 24'hABCDEF;

  // Tabulate the majority of five samples
  function automatic logic [31:0] vote_table();
    logic [31:0] votes;
    for (int i = 0; i < 32; i++) votes[i] = 3'($countones(5'(i))) >= 3'd3;
    return votes;
  endfunction

  localparam logic [31:0] MAJORITY = vote_table();

  // Count in gates, because nextpnr pads every ECP5 carry chain with extra carry cells
  localparam int COUNT_W = RUN_W > 9 ? RUN_W : 9;

  function automatic logic [COUNT_W-1:0] count_up(input logic [COUNT_W-1:0] value);
    logic [COUNT_W-1:0] result;
    logic               carry;
    carry = 1'b1;
    for (int i = 0; i < COUNT_W; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry & value[i];
    end
    return result;
  endfunction

  function automatic logic [COUNT_W-1:0] count_down(input logic [COUNT_W-1:0] value);
    logic [COUNT_W-1:0] result;
    logic               borrow;
    borrow = 1'b1;
    for (int i = 0; i < COUNT_W; i++) begin
      result[i] = value[i] ^ borrow;
      borrow    = borrow & !value[i];
    end
    return result;
  endfunction

  typedef enum logic [3:0] {
    WAIT_IDLE,
    IDLE,
    LOW_PHASE,
    BSS_HIGH,
    BSS_LOW,
    DATA,
    FES_LOW,
    FES_HIGH,
    AFTER_FES,
    DTS_LOW
  } state_e;

  state_e           state;
  logic [1:0]       rxd_sync;
  logic [4:0]       window;
  logic             voted;
  logic             falling;
  logic [2:0]       sample_count;
  logic             edge_armed;
  logic [3:0]       high_run;
  logic [RUN_W-1:0] low_run;
  logic             low_counted;
  logic [2:0]       bit_index;
  logic [5:0]       header_bit;
  logic [8:0]       bytes_left;
  logic             tss_passed;
  logic             symbol_reached;
  logic             symbol_passed;
  logic             dts_reached;
  logic [6:0]       shift;
  logic [7:0]       payload_count;

  // Synchronize and vote
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      rxd_sync   <= 2'b11;
      window     <= 5'b11111;
      voted      <= 1'b1;
      falling    <= 1'b0;
    end else begin
      rxd_sync   <= {rxd_sync[0], rxd};
      window     <= {window[3:0], rxd_sync[1]};
      voted      <= MAJORITY[window];
      falling    <= voted && !MAJORITY[window];
    end
  end

  // Strobe the fifth sample of every bit. The sample count is compared a cycle early, and a resync only clears the
  // strobe because it restarts the count at 0. A resync needs a falling edge and happens only in WAIT_IDLE, IDLE and
  // BSS_LOW, so strobe_due alone serves for high samples and for every other state.
  logic resync;
  logic [2:0] sample_now;
  logic strobe_due;
  logic strobe;

  assign resync     = falling && (state == WAIT_IDLE || state == IDLE || (state == BSS_LOW && edge_armed));
  assign sample_now = resync ? 3'd0 : sample_count;
  assign strobe     = strobe_due && !resync;

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      sample_count <= '0;
      strobe_due   <= 1'b0;
    end else begin
      sample_count <= 3'(count_up(COUNT_W'(sample_now)));
      strobe_due   <= sample_now == 3'(STROBE_SAMPLE - 1);
    end
  end

  // Decode positions
  logic header_data;
  logic header_crc_shift;
  logic byte_last_bit;
  logic byte_is_payload;
  logic frame_last_byte;
  logic tss_valid;
  logic symbol_valid;
  logic dts_too_long;

  // Header bits 3 to 33 enter the header CRC
  localparam logic [63:0] HEADER_CRC_BITS = 64'h0000_0003_FFFF_FFF8;

  assign header_data      = state == DATA && header_bit != 6'd40;
  assign header_crc_shift = header_data && HEADER_CRC_BITS[header_bit];
  assign byte_last_bit    = bit_index == 3'd7;
  assign byte_is_payload  = header_bit == 6'd40 && (bytes_left[8:2] != '0 || bytes_left[1:0] == 2'd3);
  assign frame_last_byte  = bytes_left == '0;
  assign tss_valid        = low_counted && !tss_passed;
  assign symbol_valid     = symbol_reached && !symbol_passed;
  assign dts_too_long     = dts_reached;

  // Track the low run against its limits as it counts up by one
  logic [RUN_W-1:0] tss_last;
  logic             low_count;

  assign tss_last  = RUN_W'(count_up(COUNT_W'(cfg_tss_length)));
  assign low_count = strobe_due && !voted && ((state == LOW_PHASE && low_run != {RUN_W{1'b1}}) || state == DTS_LOW);

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      tss_passed     <= 1'b0;
      symbol_reached <= 1'b0;
      symbol_passed  <= 1'b0;
      dts_reached    <= 1'b0;
    end else if ((state == IDLE && falling) || (state == AFTER_FES && strobe_due)) begin
      tss_passed     <= 1'b0;
      symbol_reached <= 1'b0;
      symbol_passed  <= 1'b0;
      dts_reached    <= 1'b0;
    end else if (low_count) begin
      if (low_run == tss_last) tss_passed <= 1'b1;
      if (low_run == RUN_W'(CAS_LOW_MIN_BITS - 1)) symbol_reached <= 1'b1;
      if (low_run == RUN_W'(CAS_LOW_MAX_BITS)) symbol_passed <= 1'b1;
      if (low_run == RUN_W'(DTS_LOW_MAX_BITS - 1)) dts_reached <= 1'b1;
    end
  end

  // Check header and frame CRCs
  logic        frame_start;
  logic [10:0] header_crc;
  logic [23:0] frame_crc;

  assign frame_start = strobe_due && state == LOW_PHASE && voted && tss_valid;

  fr_crc #(.WIDTH(11), .POLY(HEADER_CRC_POLY)) header_crc_check (
    .proto_clk  (proto_clk),
    .proto_rst_n(proto_rst_n),
    .load       (frame_start),
    .seed       (HEADER_CRC_INIT),
    .shift      (strobe_due && header_crc_shift),
    .data       (voted),
    .crc        (header_crc)
  );

  fr_crc #(.WIDTH(24), .POLY(FRAME_CRC_POLY)) frame_crc_check (
    .proto_clk  (proto_clk),
    .proto_rst_n(proto_rst_n),
    .load       (frame_start),
    .seed       (cfg_channel ? FRAME_CRC_INIT_B : FRAME_CRC_INIT_A),
    .shift      (strobe_due && state == DATA),
    .data       (voted),
    .crc        (frame_crc)
  );

  // Count consecutive high bits
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      high_run <= '0;
    end else if (strobe) begin
      if (state == AFTER_FES && voted) begin
        high_run <= 4'd1;
      end else if (state == DTS_LOW && voted) begin
        high_run <= 4'd0;
      end else if (!voted) begin
        high_run <= 4'd0;
      end else if (high_run != 4'(IDLE_BITS)) begin
        high_run <= 4'(count_up(COUNT_W'(high_run)));
      end
    end
  end

  // Track idle and activity
  logic idle_reached;

  // The run stops at IDLE_BITS, so two values reach idle
  assign idle_reached = strobe_due && voted && state == WAIT_IDLE
                        && (high_run == 4'(IDLE_BITS - 1) || high_run == 4'(IDLE_BITS));

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      rx_idle     <= 1'b0;
      rx_activity <= 1'b0;
    end else if (!voted) begin
      rx_idle     <= 1'b0;
      rx_activity <= 1'b1;
    end else if (idle_reached) begin
      rx_idle     <= 1'b1;
      rx_activity <= 1'b0;
    end
  end

  // Detect coding violations
  logic violation;
  logic frame_ok;
  logic frame_stop;

  always_comb begin
    violation = 1'b0;
    frame_ok  = 1'b0;
    if (strobe_due) begin
      case (state)
        LOW_PHASE: violation = voted && low_counted && !tss_valid && !symbol_valid;
        BSS_HIGH:  violation = !voted;
        BSS_LOW:   violation = voted;
        FES_LOW:   violation = voted;
        FES_HIGH:  violation = !voted;
        AFTER_FES: frame_ok  = voted;
        DTS_LOW: begin
          violation = !voted && dts_too_long;
          frame_ok  = voted;
        end
        default: ;
      endcase
    end
  end

  assign frame_stop = violation || frame_ok;

  // Report the end of every frame
  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      rx_frame_end    <= 1'b0;
      rx_frame_crc_ok <= 1'b0;
      rx_coding_error <= 1'b0;
      rx_dts          <= 1'b0;
      rx_byte_count   <= '0;
    end else begin
      rx_frame_end <= frame_stop;
      if (frame_stop) begin
        rx_coding_error <= violation;
        rx_dts          <= state == DTS_LOW;
        rx_byte_count   <= payload_count;
      end

      if (violation) begin
        rx_frame_crc_ok <= 1'b0;
      end else if (strobe_due && state == FES_LOW) begin
        rx_frame_crc_ok <= frame_crc == '0;
      end
    end
  end

  // Decode frames and symbols
  logic [6:0] header_length_half;

  assign header_length_half = 7'(count_up(COUNT_W'(rx_header[6:1])));

  always_ff @(posedge proto_clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      state            <= WAIT_IDLE;
      edge_armed       <= 1'b0;
      low_run          <= '0;
      low_counted      <= 1'b0;
      bit_index        <= '0;
      header_bit       <= '0;
      bytes_left       <= 9'd7;
      shift            <= '0;
      payload_count    <= '0;
      rx_symbol        <= 1'b0;
      rx_strp          <= 1'b0;
      rx_header_valid  <= 1'b0;
      rx_header        <= '0;
      rx_header_crc_ok <= 1'b0;
      rx_byte_valid    <= 1'b0;
      rx_byte          <= '0;
    end else begin
      rx_symbol       <= 1'b0;
      rx_strp         <= 1'b0;
      rx_header_valid <= 1'b0;
      rx_byte_valid   <= 1'b0;

      if (resync) begin
        edge_armed <= 1'b0;
      end

      // Leave a frame at a violation or at its end
      case (state)
        WAIT_IDLE: begin
          if (idle_reached) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (falling) begin
            state       <= LOW_PHASE;
            low_run     <= '0;
            low_counted <= 1'b0;
          end
        end

        // Classify the low phase at its first high strobe, which is the FSS of a frame
        LOW_PHASE: begin
          if (violation) begin
            state <= WAIT_IDLE;
          end else if (strobe_due && !voted) begin
            // Note the first low bit, because low_run is nonzero from then on in this state
            low_counted <= 1'b1;
            if (low_run != {RUN_W{1'b1}}) begin
              low_run <= RUN_W'(count_up(COUNT_W'(low_run)));
            end
          end else if (strobe_due) begin
            state         <= WAIT_IDLE;
            rx_symbol     <= symbol_valid;
            header_bit    <= '0;
            bytes_left    <= 9'd7;
            payload_count <= '0;
            if (tss_valid) begin
              state <= BSS_HIGH;
            end
          end
        end

        BSS_HIGH: begin
          if (violation) begin
            state <= WAIT_IDLE;
          end else if (strobe_due) begin
            state      <= BSS_LOW;
            edge_armed <= 1'b1;
          end
        end

        BSS_LOW: begin
          if (violation) begin
            state <= WAIT_IDLE;
          end else if (strobe) begin
            state     <= DATA;
            bit_index <= '0;
            rx_strp   <= header_bit == 6'd0;
          end
        end

        DATA: begin
          if (strobe_due) begin
            shift     <= {shift[5:0], voted};
            bit_index <= 3'(count_up(COUNT_W'(bit_index)));

            if (header_data) begin
              rx_header  <= {rx_header[38:0], voted};
              header_bit <= 6'(count_up(COUNT_W'(header_bit)));
            end

            if (header_bit == 6'd39) begin
              rx_header_valid  <= 1'b1;
              rx_header_crc_ok <= header_crc == '0;
            end

            if (byte_last_bit) begin
              bytes_left <= 9'(count_down(COUNT_W'(bytes_left)));
              state      <= BSS_HIGH;

              // Take the frame length from the payload length field, less the four bytes up to here
              if (header_bit == 6'd23) begin
                bytes_left <= {header_length_half, rx_header[0], 1'b0};
              end
              if (frame_last_byte) begin
                state <= FES_LOW;
              end

              if (byte_is_payload) begin
                rx_byte_valid <= 1'b1;
                rx_byte       <= {shift[6:0], voted};
                payload_count <= 8'(count_up(COUNT_W'(payload_count)));
              end
            end
          end
        end

        FES_LOW: begin
          if (violation) begin
            state <= WAIT_IDLE;
          end else if (strobe_due) begin
            state <= FES_HIGH;
          end
        end

        FES_HIGH: begin
          if (violation) begin
            state <= WAIT_IDLE;
          end else if (strobe_due) begin
            state <= AFTER_FES;
          end
        end

        AFTER_FES: begin
          if (frame_ok) begin
            state <= WAIT_IDLE;
          end else if (strobe_due) begin
            state       <= DTS_LOW;
            low_run     <= RUN_W'(1);
            low_counted <= 1'b1;
          end
        end

        DTS_LOW: begin
          if (frame_stop) begin
            state <= WAIT_IDLE;
          end else if (strobe_due) begin
            low_run <= RUN_W'(count_up(COUNT_W'(low_run)));
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

endmodule
