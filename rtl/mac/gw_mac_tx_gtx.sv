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
  localparam logic [9:0]  HEADER_WORDS   = 10'd4;
  localparam logic [3:0]  GAP_BYTES      = 4'd12;

  typedef enum logic [2:0] {
    IDLE,
    LOOK,
    SIZE,
    WAIT,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_e;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      result = result[0] ? (result >> 1) ^ 32'hEDB8_8320 : result >> 1;
    end
    return result;
  endfunction

  state_e      state;
  logic [10:0] length;
  logic        frame_priority;
  logic [9:0]  payload_words;
  logic [9:0]  fetch_left;
  logic [9:0]  word_index;
  logic [1:0]  lane, lane_last;
  logic [31:0] current_word;
  logic [10:0] data_end;
  logic [3:0]  count;
  logic [31:0] crc;
  logic        aborted;
  logic [9:0]  words_needed;
  logic [9:0]  last_word_index;
  logic [1:0]  last_lane;
  logic [10:0] payload_end;
  logic        frame_complete;
  logic        word_waiting;
  logic        lane_end;
  logic        in_data;

  logic        fetch;
  logic        in_payload;
  logic        fetch_more;
  logic        data_last;
  logic [10:0] payload_left;
  logic [10:0] data_left;
  logic        word_done;
  logic [7:0]  data_byte;
  logic [1:0]  next_lane_last;

  assign payload_words = 10'((length + 11'd3) >> 2);

  // Select the byte of the current word
  assign data_byte = in_payload ? current_word[8*lane +: 8] : 8'h00;

  // Find the last lane of the next word, the third header word ends after the EtherType
  always_comb begin
    if (word_index == HEADER_WORDS - 10'd2) begin
      next_lane_last = 2'd1;
    end else if (word_index + 1'b1 == last_word_index) begin
      next_lane_last = last_lane;
    end else begin
      next_lane_last = 2'd3;
    end
  end

  assign word_done = in_data && in_payload && lane_end;

  // Fetch the next word as the current one is loaded
  always_comb begin
    fetch = 1'b0;
    case (state)
      IDLE:     fetch = read_open && word_waiting;
      WAIT:     fetch = read_open && frame_complete;
      PREAMBLE: fetch = read_open && count == 4'd7 && fetch_more;
      DATA:     fetch = read_open && word_done && fetch_more;
      default:  fetch = 1'b0;
    endcase
  end

  assign read_en = fetch;

  // Step through the frame
  logic [7:0] out_byte;
  logic       out_enable, out_error;

  always_ff @(posedge gtx_clk or negedge gtx_rst_n) begin
    if (!gtx_rst_n) begin
      state          <= IDLE;
      length         <= '0;
      frame_priority <= 1'b0;
      fetch_left     <= '0;
      word_index     <= '0;
      lane           <= '0;
      lane_last      <= '0;
      current_word   <= '0;
      count          <= '0;
      crc            <= '1;
      aborted        <= 1'b0;
      words_needed    <= '0;
      last_word_index <= '0;
      last_lane       <= '0;
      payload_end     <= '0;
      data_end        <= '0;
      frame_complete  <= 1'b0;
      word_waiting    <= 1'b0;
      lane_end        <= 1'b0;
      in_data         <= 1'b0;
      fetch_more      <= 1'b0;
      in_payload      <= 1'b0;
      data_last       <= 1'b0;
      payload_left    <= '0;
      data_left       <= '0;
      out_byte       <= '0;
      out_enable     <= 1'b0;
      out_error      <= 1'b0;
      sent_valid     <= 1'b0;
      sent_priority  <= 1'b0;
    end else begin
      out_byte   <= 8'h00;
      out_enable <= 1'b0;
      out_error  <= 1'b0;

      if (sent_valid && sent_ready) begin
        sent_valid <= 1'b0;
      end

      // Register the bridge level. The idle state is entered only after cycles without reads, so the flag is
      // current there.
      word_waiting <= read_available != '0;

      case (state)
        IDLE: begin
          if (fetch) state <= LOOK;
        end

        LOOK: begin
          length         <= read_data[10:0];
          frame_priority <= read_data[11];
          state          <= state_e'(read_open ? SIZE : IDLE);
        end

        // Derive the frame sizes one cycle after the length leaves the block RAM
        SIZE: begin
          words_needed    <= HEADER_WORDS + payload_words;
          last_word_index <= HEADER_WORDS + payload_words - 1'b1;
          last_lane       <= 2'(length - 1'b1);
          payload_end     <= HEADER_BYTES + length;
          data_end        <= HEADER_BYTES + length > MIN_DATA_BYTES ? HEADER_BYTES + length : MIN_DATA_BYTES;
          frame_complete  <= 1'b0;
          state           <= state_e'(read_open ? WAIT : IDLE);
        end

        // Start only when every word of the frame is in the bridge
        WAIT: begin
          frame_complete <= read_available >= words_needed;
          if (!read_open) begin
            state <= IDLE;
          end else if (fetch) begin
            fetch_left <= words_needed - 1'b1;
            fetch_more <= 1'b1;
            count      <= '0;
            aborted    <= 1'b0;
            state      <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          out_enable <= 1'b1;
          out_byte   <= count == 4'd7 ? 8'hD5 : 8'h55;
          count      <= count + 1'b1;
          if (!read_open) begin
            out_error <= 1'b1;
            aborted   <= 1'b1;
            count     <= '0;
            state     <= GAP;
          end else if (count == 4'd7) begin
            current_word <= read_data;
            word_index   <= '0;
            lane         <= '0;
            lane_last    <= 2'd3;
            lane_end     <= 1'b0;
            in_data      <= 1'b1;
            crc          <= '1;
            in_payload   <= 1'b1;
            payload_left <= payload_end - 1'b1;
            data_left    <= data_end - 1'b1;
            data_last    <= 1'b0;
            if (fetch) begin
              fetch_left <= fetch_left - 1'b1;
              fetch_more <= fetch_left != 10'd1;
            end
            state <= DATA;
          end
        end

        DATA: begin
          out_enable <= 1'b1;
          out_byte   <= data_byte;
          crc        <= crc_byte(crc, data_byte);

          // Count down to the end of the payload and of the padded data, so no comparator sits in the byte path
          payload_left <= payload_left - 1'b1;
          data_left    <= data_left - 1'b1;
          if (payload_left == '0) in_payload <= 1'b0;
          data_last <= data_left == 11'd1;

          if (word_done) begin
            current_word <= read_data;
            word_index   <= word_index + 1'b1;
            lane         <= '0;
            lane_last    <= next_lane_last;
            lane_end     <= next_lane_last == 2'd0;
            if (fetch) begin
              fetch_left <= fetch_left - 1'b1;
              fetch_more <= fetch_left != 10'd1;
            end
          end else begin
            lane     <= lane + 1'b1;
            lane_end <= lane + 1'b1 == lane_last;
          end
          if (!read_open) begin
            out_error <= 1'b1;
            aborted   <= 1'b1;
            in_data   <= 1'b0;
            count     <= '0;
            state     <= GAP;
          end else if (data_last) begin
            in_data <= 1'b0;
            count   <= '0;
            state   <= FCS;
          end
        end

        FCS: begin
          out_enable <= 1'b1;
          out_byte   <= ~crc[8*count[1:0] +: 8];
          count      <= count + 1'b1;
          if (!read_open) begin
            out_error <= 1'b1;
            aborted   <= 1'b1;
            count     <= '0;
            state     <= GAP;
          end else if (count == 4'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        GAP: begin
          count <= count + 1'b1;
          if (count == GAP_BYTES - 1'b1) begin
            if (!aborted) begin
              sent_valid    <= 1'b1;
              sent_priority <= frame_priority;
            end
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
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
