// Host-side packet framer

module gw_readout_framer #(
  parameter int ADDR_W     = 8,
  parameter int PAGE_WORDS = 128
) (
  input  logic              host_clk,
  input  logic              host_rst_n,

  // Reply bytes from the core, bit 8 marks a trace command
  input  logic              reply_valid,
  output logic              reply_ready,
  input  logic [8:0]        reply_data,

  // Readout bridge, host side
  input  logic              path_open,
  output logic              request_valid,
  input  logic              request_ready,
  output logic [14:0]       request_page,
  input  logic [ADDR_W:0]   word_available,
  output logic              word_read,
  input  logic [64:0]       word_data,

  // Bytes to the USB port
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic [7:0]        tx_data
);

  localparam logic [7:0]  TYPE_TRACE     = 8'h90;
  localparam logic [7:0]  STATUS_DONE    = 8'd0;
  localparam logic [7:0]  STATUS_CUT     = 8'd1;
  localparam logic [7:0]  STATUS_SKIPPED = 8'd2;
  localparam int          PAGE_BYTES     = PAGE_WORDS * 8;
  localparam logic [15:0] FULL_LENGTH    = 16'(PAGE_BYTES + 3);
  localparam logic [15:0] SHORT_LENGTH   = 16'd3;

  typedef enum logic [2:0] {
    PASS,
    COMMAND,
    WAIT_PAGE,
    HEADER,
    DATA,
    STATUS
  } state_e;

  state_e      state;
  logic [1:0]  command_index;
  logic [7:0]  tag;
  logic [14:0] frame_page;
  logic [15:0] pages_to_frame;
  logic [1:0]  outstanding;
  logic        lost;
  logic        full_packet;
  logic [7:0]  status;
  logic [2:0]  header_index;
  logic [10:0] data_left;
  logic [7:0]  words_left;
  logic [2:0]  byte_index;
  logic        word_loaded;
  logic        available_q;
  logic        send;
  logic        last_byte_of_word;
  logic        page_end;
  logic        in_page;

  assign in_page = state == WAIT_PAGE || state == HEADER || state == DATA || state == STATUS;

  // Pass reply bytes until a marked byte starts a trace command
  assign reply_ready = (state == PASS && (reply_data[8] || tx_ready)) || state == COMMAND;

  // Request pages ahead while fewer than two are requested and not yet sent
  assign request_valid = in_page && !lost && outstanding != 2'd2 && pages_to_frame > 16'(outstanding);
  assign request_page  = frame_page + 15'(outstanding);

  // Build the byte for the current state
  always_comb begin
    tx_data = 8'h00;
    case (state)
      PASS: tx_data = reply_data[7:0];
      HEADER: begin
        case (header_index)
          3'd0:    tx_data = TYPE_TRACE;
          3'd1:    tx_data = tag;
          3'd2:    tx_data = full_packet ? FULL_LENGTH[15:8] : SHORT_LENGTH[15:8];
          3'd3:    tx_data = full_packet ? FULL_LENGTH[7:0] : SHORT_LENGTH[7:0];
          3'd4:    tx_data = {1'b0, frame_page[14:8]};
          default: tx_data = frame_page[7:0];
        endcase
      end
      DATA:    tx_data = lost ? 8'h00 : word_data[8*byte_index +: 8];
      STATUS:  tx_data = status;
      default: tx_data = 8'h00;
    endcase
  end

  // A data byte waits for its word unless the path was lost, then filler takes its place
  assign tx_valid          = (state == PASS && reply_valid && !reply_data[8]) || state == HEADER ||
                             state == STATUS || (state == DATA && (lost || word_loaded));
  assign send              = tx_valid && tx_ready;
  assign last_byte_of_word = state == DATA && send && byte_index == 3'd7;
  assign page_end          = state == STATUS && send;

  // Read the page words straight from the block RAM output
  // The next word is read in the cycle that sends the last byte of the current one, so it is on the RAM output
  // for the next byte. word_available closes asynchronously on an SDRAM reset, so it is sampled in one flop and
  // nothing else looks at it. Reads are at least two cycles apart, so the sample always follows the last read.
  assign word_read = !lost && words_left != '0 && available_q &&
                     ((state == WAIT_PAGE && !word_loaded) ||
                      (state == DATA && (last_byte_of_word || !word_loaded)));

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state            <= PASS;
      command_index    <= '0;
      tag              <= '0;
      frame_page       <= '0;
      pages_to_frame   <= '0;
      outstanding      <= '0;
      lost             <= 1'b0;
      full_packet      <= 1'b0;
      status           <= '0;
      header_index     <= '0;
      data_left        <= '0;
      words_left       <= '0;
      byte_index       <= '0;
      word_loaded      <= 1'b0;
      available_q      <= 1'b0;
    end else begin
      available_q <= word_available != '0;

      // Track the word on the RAM output
      if (word_read) begin
        words_left  <= words_left - 8'd1;
        word_loaded <= 1'b1;
      end else if (last_byte_of_word) begin
        word_loaded <= 1'b0;
      end

      // Count the pages requested and not yet sent
      if (request_valid && request_ready && !page_end) begin
        outstanding <= outstanding + 2'd1;
      end else if (page_end && !(request_valid && request_ready) && outstanding != '0) begin
        outstanding <= outstanding - 2'd1;
      end

      // Note a flush of the readout path, which ends the command
      if (!path_open && in_page) lost <= 1'b1;

      case (state)
        PASS: begin
          command_index <= '0;
          if (reply_valid && reply_data[8]) begin
            tag   <= reply_data[7:0];
            state <= COMMAND;
          end
        end

        // Take first page and count
        COMMAND: begin
          if (reply_valid) begin
            command_index <= command_index + 2'd1;
            case (command_index)
              2'd0:    frame_page[14:8]     <= reply_data[6:0];
              2'd1:    frame_page[7:0]      <= reply_data[7:0];
              2'd2:    pages_to_frame[15:8] <= reply_data[7:0];
              default: pages_to_frame[7:0]  <= reply_data[7:0];
            endcase
            if (command_index == 2'd3) begin
              outstanding      <= '0;
              lost             <= !path_open;
              word_loaded      <= 1'b0;
              words_left       <= 8'(PAGE_WORDS);
              if ({pages_to_frame[15:8], reply_data[7:0]} == '0) state <= PASS;
              else                                                 state <= WAIT_PAGE;
            end
          end
        end

        // Start the packet when the first word is on the RAM output, or a short one when the page will not come
        WAIT_PAGE: begin
          header_index <= '0;
          byte_index   <= '0;
          data_left    <= 11'(PAGE_BYTES);
          if (lost) begin
            full_packet <= 1'b0;
            status      <= STATUS_SKIPPED;
            state       <= HEADER;
          end else if (word_loaded) begin
            full_packet <= !word_data[64];
            status      <= word_data[64] ? STATUS_SKIPPED : STATUS_DONE;
            if (word_data[64]) word_loaded <= 1'b0;
            state       <= HEADER;
          end
        end

        HEADER: begin
          if (send) begin
            header_index <= header_index + 3'd1;
            if (header_index == 3'd5) state <= state_e'(full_packet ? DATA : STATUS);
          end
        end

        // Send the page bytes, filler after a flush
        DATA: begin
          if (send) begin
            byte_index <= byte_index + 3'd1;
            data_left  <= data_left - 11'd1;
            if (lost) status <= STATUS_CUT;
            if (data_left == 11'd1) state <= STATUS;
          end
        end

        STATUS: begin
          if (send) begin
            frame_page     <= frame_page + 15'd1;
            pages_to_frame <= pages_to_frame - 16'd1;
            words_left     <= 8'(PAGE_WORDS);
            word_loaded    <= 1'b0;
            if (pages_to_frame == 16'd1) state <= PASS;
            else                         state <= WAIT_PAGE;
          end
        end

        default: state <= PASS;
      endcase
    end
  end

endmodule
