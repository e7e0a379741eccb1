// Downstream unpacker of one uplink

module gw_downstream_lane
  import gw_downstream_pkg::*;
#(
  parameter logic UPLINK       = 1'b0,
  parameter int   CAN_CHANNELS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [31:0]           in_data,
  input  logic                  in_last,
  input  logic [10:0]           in_length,
  input  logic                  in_cut,

  output logic                  lookup_valid,
  output logic [DOWN_KEY_W-1:0] lookup_key,
  input  logic                  result_valid,
  input  logic                  result_hit,
  input  down_result_t          result,

  output logic                  head_request,
  output logic                  head_flexray,
  output logic [6:0]            head_destination,
  input  logic                  grant_start,
  input  logic                  grant_drop,
  output logic                  word_valid,
  output logic [31:0]           word_data,
  output logic                  word_last,
  output logic                  word_cut,
  input  logic                  word_pop,

  output logic                  event_container,
  output logic                  event_entry,
  output logic                  event_miss,
  output logic                  event_malformed
);

  localparam int RECORD_W = $clog2(DOWN_RECORDS);
  localparam int FIFO_W   = 9;

  typedef enum logic [2:0] {
    P_CONTAINER,
    P_HEADER,
    P_LONG,
    P_PAYLOAD,
    P_PADDING,
    P_DROP
  } parse_state_e;

  typedef enum logic [1:0] {
    R_HEAD,
    R_OWNED,
    R_SKIP
  } read_state_e;

  parse_state_e      state;
  logic [8:0]        remaining;
  logic [7:0]        entries_left;
  logic [6:0]        payload_left;
  logic [31:0]       held_word;
  logic [FIFO_W:0]   data_write;
  logic [FIFO_W:0]   data_read;
  logic [RECORD_W:0] outstanding;
  logic              take;
  logic              record_pop;
  logic [31:0]       word;

  // Accept a word while the data FIFO has room and fewer than DOWN_RECORDS - 1 entries wait for the output, so the
  // waiting entries and the one being read fit the completion FIFO
  assign in_ready = enable && data_write - data_read < (FIFO_W+1)'(500)
                    && outstanding < (RECORD_W+1)'(DOWN_RECORDS - 1);
  assign take     = in_valid && in_ready;
  assign word     = {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};

  // Decode the entry header that completes with this word
  logic         is_long;
  logic [31:0]  head;
  logic [4:0]   bus;
  logic         is_can;
  logic [7:0]   length;
  logic         remote;
  logic         reserved_ok;
  logic         length_ok;
  logic [6:0]   payload_words;
  logic         entry_ok;
  logic [30:0]  entry_id;

  always_comb begin
    is_long  = state == P_LONG;
    head     = is_long ? {held_word[7:0], held_word[15:8], held_word[23:16], held_word[31:24]} : word;
    bus      = head[30:26];
    is_can   = bus >= 5'd8;
    length   = is_long ? head[25:18] : head[14:7];
    remote   = is_can && (is_long ? head[8] : head[3]);

    if (is_long) reserved_ok = head[5:0] == '0 && head[7] == is_can && head[6] == !is_can;
    else         reserved_ok = is_can ? head[2:0] == '0 : !head[6];
    length_ok = !is_can || (remote ? length[7:4] == '0 : length <= 8'd64);

    payload_words = remote ? 7'd0 : 7'(length[7:2]) + 7'(|length[1:0]);
    entry_ok      = reserved_ok && length_ok && remaining > 9'(payload_words);

    if (is_can) entry_id = is_long ? {2'b00, word[28:0]} : {20'd0, head[25:15]};
    else        entry_id = is_long ? {4'd0, word[26:0]} : {4'd0, head[25:15], 16'd0};
  end

  // Parse the container
  // remaining counts the whole words of the frame from the current one on, so an entry fits when it exceeds the
  // entry's payload words.
  logic container_ok;
  logic short_entry;
  logic entry_issue;
  logic write_now;
  logic rewind_now;
  logic malformed_now;
  logic cut_now;

  assign container_ok = word[31:28] == 4'd1 && word[26:24] == 3'd0;
  assign cut_now      = take && in_last && in_cut;
  assign short_entry  = state == P_HEADER && !word[31] && remaining != '0;
  assign entry_issue  = take && !cut_now && (short_entry || state == P_LONG) && entry_ok;

  always_comb begin
    write_now     = 1'b0;
    rewind_now    = 1'b0;
    malformed_now = 1'b0;
    if (cut_now) begin
      write_now     = state == P_PAYLOAD;
      rewind_now    = state == P_LONG;
      malformed_now = state != P_DROP;
    end else if (take) begin
      case (state)
        P_CONTAINER: malformed_now = !container_ok || (in_last && word[23:16] != '0);
        P_HEADER: begin
          if (remaining == '0 || (word[31] && remaining == 9'd1)) begin
            malformed_now = 1'b1;
          end else begin
            malformed_now = !word[31] && (!entry_ok || (in_last && entries_left != 8'd1));
            write_now     = word[31] || entry_ok;
          end
        end
        P_LONG: begin
          malformed_now = !entry_ok || (in_last && entries_left != 8'd1);
          write_now     = entry_ok;
          rewind_now    = !entry_ok;
        end
        P_PAYLOAD: begin
          write_now     = 1'b1;
          malformed_now = in_last && (payload_left != 7'd1 || entries_left != 8'd0);
        end
        P_PADDING: malformed_now = word != '0;
        default: ;
      endcase
    end
  end

  // Write stage of the data FIFO
  // The first word of a long header is written before the second one is checked, and taken back if the entry
  // turns out malformed. No reader reaches it, because it has no record yet.
  logic        write_valid;
  logic        write_rewind;
  logic [33:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= P_CONTAINER;
      remaining    <= '0;
      entries_left <= '0;
      payload_left <= '0;
      held_word    <= '0;
      write_valid  <= 1'b0;
      write_rewind <= 1'b0;
      write_word   <= '0;
    end else begin
      write_valid  <= write_now;
      write_rewind <= rewind_now;
      if (take) begin
        remaining <= (state == P_CONTAINER ? in_length[10:2] : remaining) - 1'b1;

        // Mark the last word of an entry, and a cut one
        if (cut_now)                 write_word <= {2'b11, in_data};
        else if (state == P_PAYLOAD) write_word <= {in_last && payload_left != 7'd1, payload_left == 7'd1 || in_last,
                                                    in_data};
        else                         write_word <= {1'b0, (is_long || !word[31]) && payload_words == '0, in_data};

        // Step the state
        if (in_last) begin
          state <= P_CONTAINER;
        end else if (malformed_now) begin
          state <= P_DROP;
        end else begin
          case (state)
            P_CONTAINER: begin
              entries_left <= word[23:16];
              if (word[23:16] == '0) state <= P_PADDING;
              else                   state <= P_HEADER;
            end
            P_HEADER, P_LONG: begin
              if (state == P_HEADER && word[31]) begin
                held_word <= in_data;
                state     <= P_LONG;
              end else begin
                entries_left <= entries_left - 1'b1;
                payload_left <= payload_words;
                if (payload_words != '0)      state <= P_PAYLOAD;
                else if (entries_left == 8'd1) state <= P_PADDING;
                else                          state <= P_HEADER;
              end
            end
            P_PAYLOAD: begin
              payload_left <= payload_left - 1'b1;
              if (payload_left == 7'd1 && entries_left == '0) state <= P_PADDING;
              else if (payload_left == 7'd1)                 state <= P_HEADER;
            end
            default: ;
          endcase
        end
      end
    end
  end

  assign event_container = take && state == P_CONTAINER;
  assign event_entry     = entry_issue;
  assign event_malformed = malformed_now;

  // Issue the lookup
  // The key carries the destination bus as its source and the uplink in ID bit 31.
  logic [2:0] kind_can;
  logic       lookup_can;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_key   <= '0;
      lookup_can   <= 1'b0;
      kind_can     <= '0;
    end else begin
      lookup_valid <= entry_issue;
      if (entry_issue) begin
        lookup_key <= {bus, is_long, UPLINK, entry_id};
        lookup_can <= is_can;
      end

      // Carry the entry kind alongside the three table stages
      kind_can <= {kind_can[1:0], lookup_can};
    end
  end

  // Data FIFO
  // One block RAM of 512 words of 34 bits, the input word with its last and cut flags. The read port runs one
  // address ahead, so a word is offered two cycles after it was written.
  logic [FIFO_W:0] data_written;
  logic [FIFO_W:0] read_address;
  logic [33:0]     data_head;
  logic            pop;

  assign read_address = pop ? data_read + 1'b1 : data_read;

  gw_sram_1r1w #(.ADDR_W(FIFO_W), .DATA_W(34)) u_fifo (
    .wr_clk  (clk),
    .wr_en   (write_valid),
    .wr_addr (data_write[FIFO_W-1:0]),
    .wr_data (write_word),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (read_address[FIFO_W-1:0]),
    .rd_data (data_head)
  );

  assign word_valid = data_read != data_written;
  assign word_data  = data_head[31:0];
  assign word_last  = data_head[32];
  assign word_cut   = data_head[33];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write     <= '0;
      data_written   <= '0;
      data_read      <= '0;
    end else begin
      if (write_valid)       data_write <= data_write + 1'b1;
      else if (write_rewind) data_write <= data_write - 1'b1;
      data_written   <= data_write;
      data_read      <= read_address;
    end
  end

  // Completion FIFO, one bit per entry whose last word is written: set when a receive reset cut it
  // The entry at the head of the record FIFO is the oldest one in the data FIFO, so its completion is the oldest.
  logic                    completion_ram [DOWN_RECORDS];
  logic [RECORD_W:0]       completion_write;
  logic [RECORD_W:0]       completion_read;

  always_ff @(posedge clk) begin
    if (write_valid && write_word[32]) completion_ram[completion_write[RECORD_W-1:0]] <= write_word[33];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_write <= '0;
      completion_read  <= '0;
    end else begin
      if (write_valid && write_word[32]) completion_write <= completion_write + 1'b1;
      if (pop && word_last)              completion_read  <= completion_read + 1'b1;
    end
  end

  // Record FIFO, one table answer per entry in entry order
  logic [8:0]        record_ram [DOWN_RECORDS];
  logic [RECORD_W:0] record_write;
  logic [RECORD_W:0] record_read;
  logic              record_ok;
  logic [8:0]        record_head;
  logic              record_available;

  assign record_ok  = result_hit && (!kind_can[2] || (result.cluster == '0 && 32'(result.target) < CAN_CHANNELS));
  assign event_miss = result_valid && !record_ok;

  always_ff @(posedge clk) begin
    if (result_valid) record_ram[record_write[RECORD_W-1:0]] <= {record_ok, !kind_can[2], result};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read  <= '0;
      outstanding  <= '0;
    end else begin
      if (result_valid) record_write <= record_write + 1'b1;
      if (record_pop)   record_read  <= record_read + 1'b1;
      outstanding <= outstanding + (RECORD_W+1)'(entry_issue) - (RECORD_W+1)'(record_pop);
    end
  end

  assign record_head      = record_ram[record_read[RECORD_W-1:0]];
  assign record_available = record_read != record_write;

  // Read side
  // A CAN entry starts only once all its words are in the FIFO, because the CAN port cannot take back a frame.
  // A FlexRay entry streams, and a cut one ends with the cut flag on its last word. A miss is skipped from the
  // cycle in which its record arrives, header word included, so one-word entries leave at one a cycle.
  read_state_e read_state;
  logic        head_complete;
  logic        head_cut;
  logic        skip_head;

  assign head_flexray     = record_head[7];
  assign head_destination = record_head[6:0];
  assign head_complete    = completion_read != completion_write;
  assign head_cut         = completion_ram[completion_read[RECORD_W-1:0]];
  assign skip_head        = read_state == R_HEAD && record_available
                            && (!record_head[8] || (!head_flexray && head_complete && head_cut));
  assign head_request     = read_state == R_HEAD && record_available && record_head[8]
                            && (head_flexray || (head_complete && !head_cut));
  assign record_pop       = skip_head || grant_start || grant_drop;
  assign pop              = word_valid && (skip_head || read_state == R_SKIP || word_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= R_HEAD;
    end else begin
      case (read_state)
        R_HEAD: begin
          if ((skip_head && !word_last) || grant_drop) read_state <= R_SKIP;
          else if (grant_start)                       read_state <= R_OWNED;
        end
        R_OWNED: if (pop && word_last) read_state <= R_HEAD;
        R_SKIP:  if (pop && word_last) read_state <= R_HEAD;
        default: read_state <= R_HEAD;
      endcase
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{in_length[1:0], head[31]};
  /* verilator lint_on UNUSEDSIGNAL */

`ifndef SYNTHESIS
  // Check the bounds that the ready rule and the entry sequence rely on
  always_ff @(posedge clk) begin
    if (skip_head && !word_valid) $error("gw_downstream_lane: miss skipped before its header word");
    if (result_valid && record_write - record_read == (RECORD_W+1)'(DOWN_RECORDS))
      $error("gw_downstream_lane: record FIFO overrun");
  end
`endif

endmodule
