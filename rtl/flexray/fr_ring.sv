// FlexRay receive ring of one channel

module fr_ring
  import gw_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int ENTRIES = 16
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic [63:0]    time_base,
  input  logic           enable,

  // Staging
  input  logic           stg_valid,
  output logic           stg_ready,
  input  logic [63:0]    stg_data,
  input  logic           desc_valid,
  output logic           desc_ready,
  input  fr_descriptor_t desc,
  input  logic           staging_up,

  // Ring writes
  output logic           wr_req,
  output logic [11:0]    wr_addr,
  output logic [2:0]     wr_source,
  output logic [63:0]    wr_stamp,
  output logic [63:0]    wr_word,
  output logic [63:0]    wr_entry,
  input  logic           wr_grant,
  input  logic           wr_done,

  // Ring reads for the router
  output logic           rd_req,
  output logic [11:0]    rd_addr,
  input  logic           rd_grant,
  input  logic           rd_valid,
  input  logic [63:0]    rd_data,
  input  logic           rd_single_error,
  input  logic           rd_double_error,

  // Router
  output logic           entry_valid,
  input  logic           entry_ready,
  output logic [63:0]    entry_data,
  output logic           entry_last,
  input  logic           entry_release,

  // Verifier
  output logic           verify_start,
  output logic [10:0]    verify_frame_id,
  output logic [6:0]     verify_payload_words,
  output logic [7:0]     verify_entry_start,
  output logic [5:0]     verify_words_done,
  output logic           verify_commit,
  output logic [7:0]     verify_status,
  output logic           verify_abandon,
  input  logic           verifier_idle,
  input  logic           verifier_scanning,
  input  logic           verifier_secured,
  input  logic           verdict_valid,
  input  logic           verdict_pass,

  // Trace capture
  output logic           trace_header,
  output logic           trace_word,
  output logic           trace_end,
  output logic           trace_abandon,
  input  logic           trace_room,

  // Events and status
  output logic           committed_event,
  output logic           dropped_event,
  output logic           single_error_event,
  output logic           double_error_event,
  output logic [8:0]     used_words
);

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam logic [11:0] RING_BASE = CHANNEL == 0 ? MRAM_RING_A_BASE : MRAM_RING_B_BASE;

  typedef enum logic [1:0] {WRITE_IDLE, WRITE_WORDS, WRITE_COMMIT, WRITE_VERDICT} write_state_e;
  typedef enum logic [1:0] {READ_IDLE, READ_WORDS, READ_RELEASE} read_state_e;

  // Count without a carry chain
  // Short counters and compares stay in plain LUTs, because every carry chain is padded when it is placed.
  function automatic logic [8:0] plus_one(input logic [8:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 9; i++) begin
      plus_one[i] = value[i] ^ carry;
      carry       = carry & value[i];
    end
  endfunction

  function automatic logic [8:0] minus_one(input logic [8:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 9; i++) begin
      minus_one[i] = value[i] ^ borrow;
      borrow       = borrow & !value[i];
    end
  endfunction

  function automatic logic at_least(input logic [5:0] value, input logic [5:0] limit);
    at_least = 1'b1;
    for (int i = 0; i < 6; i++) begin
      at_least = (value[i] && !limit[i]) || (value[i] == limit[i] && at_least);
    end
  endfunction

  // Entry table
  // Ring positions carry a wrap bit above the 8-bit word address, so a full ring differs from an empty one.
  typedef struct packed {
    logic [8:0] finish;
    logic [5:0] words;
    logic [7:0] start;
  } entry_t;

  entry_t             entries [ENTRIES];
  entry_t             head_entry;
  logic [INDEX_W:0]   claim_index;
  logic [INDEX_W:0]   route_index;
  logic [8:0]         tail;
  logic [8:0]         base;

  // Writer
  write_state_e       write_state;
  fr_header_word_t    header;
  logic               claimed;
  logic               claim_secured;
  logic [7:0]         claim_start;
  logic [8:0]         claim_tail;
  logic [5:0]         reserve;
  logic [5:0]         frame_words;
  logic [5:0]         words_taken;
  logic [5:0]         payload_done;
  logic               stamp_done;
  logic [2:0]         writes_open;
  logic               write_pending;
  logic               writes_idle;
  logic               header_take;
  logic               word_take;
  logic               word_write;
  logic               words_complete;
  logic               desc_take;
  logic               frame_good;
  logic               frame_commit;
  logic [5:0]         data_words;
  logic [5:0]         new_reserve;
  logic [8:0]         fit_end;
  logic               wraps;
  logic [7:0]         new_start;
  logic [8:0]         new_end;
  logic [8:0]         new_used;
  logic               entries_full;
  logic               room;
  logic [7:0]         status_byte;

  // Reader
  read_state_e        read_state;
  logic [INDEX_W-1:0] head;
  logic [5:0]         read_issued;
  logic [5:0]         read_shown;
  logic [2:0]         read_held;
  logic [1:0]         fifo_head;
  logic [1:0]         fifo_tail;
  logic               fifo_push;
  logic               fifo_pop;
  logic               fifo_fetch;
  logic               front_valid;
  logic               head_ready;
  logic               read_take;

  // Size the incoming frame
  assign data_words  = |stg_data[12:11] ? 6'(plus_one(9'(stg_data[17:13]))) : 6'(stg_data[17:13]);
  assign new_reserve = 6'(plus_one(plus_one(9'(data_words))));
  assign fit_end     = 9'(tail[7:0]) + 9'(new_reserve);
  assign wraps       = fit_end[8] && fit_end[7:0] != 8'd0;
  assign new_start   = wraps ? 8'd0 : tail[7:0];
  assign new_end     = wraps ? {!tail[8], 2'b00, new_reserve} : {tail[8] ^ fit_end[8], fit_end[7:0]};
  assign new_used    = new_end - base;

  // Check for room
  assign entries_full = (claim_index ^ route_index) == {1'b1, {INDEX_W{1'b0}}};
  assign room         = enable && !entries_full && (!new_used[8] || new_used[7:0] == 8'd0);
  assign used_words   = tail - base;

  // Judge the descriptor
  assign frame_good = desc.header_crc_ok && desc.frame_crc_ok && desc.accepted && !desc.coding_error
                      && !desc.content_error && !desc.boundary_error && !desc.slot_mismatch && !desc.null_frame;

  assign frame_commit = claimed && frame_good && words_taken == desc.word_count && desc.word_count == frame_words;

  assign status_byte  = {3'b000, verifier_secured, desc.message_id_valid, desc.accepted, desc.frame_crc_ok,
                         desc.header_crc_ok};

  // Handshakes of the writer
  assign writes_idle    = writes_open == 3'd0 && !write_pending;
  assign words_complete = desc_valid && at_least(words_taken, desc.word_count);
  assign header_take    = write_state == WRITE_IDLE && stg_valid && staging_up && writes_idle && verifier_idle;
  assign word_take      = write_state == WRITE_WORDS && stg_valid && staging_up && !write_pending && !words_complete
                          && trace_room;
  assign word_write     = claimed && !at_least(words_taken, frame_words);
  assign desc_take      = write_state == WRITE_WORDS && words_complete && staging_up && writes_idle
                          && !verifier_scanning;
  assign stg_ready      = header_take || word_take;
  assign desc_ready     = desc_take;

  // Write the ring
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_state     <= WRITE_IDLE;
      write_pending   <= 1'b0;
      writes_open     <= '0;
      wr_addr         <= '0;
      wr_source       <= '0;
      wr_stamp        <= '0;
      wr_word         <= '0;
      claimed         <= 1'b0;
      claim_secured   <= 1'b0;
      claim_start     <= '0;
      claim_tail      <= '0;
      reserve         <= '0;
      frame_words     <= '0;
      header          <= '0;
      words_taken     <= '0;
      payload_done    <= '0;
      stamp_done      <= 1'b0;
      tail            <= '0;
      claim_index     <= '0;
      verify_commit   <= 1'b0;
      verify_status   <= '0;
      verify_start    <= 1'b0;
      verify_abandon  <= 1'b0;
      committed_event <= 1'b0;
      dropped_event   <= 1'b0;
    end else begin
      verify_start    <= 1'b0;
      verify_commit   <= 1'b0;
      verify_abandon  <= 1'b0;
      committed_event <= 1'b0;
      dropped_event   <= 1'b0;

      // Track writes in flight
      if (wr_grant) write_pending <= 1'b0;
      if (wr_grant && !wr_done) writes_open <= 3'(plus_one(9'(writes_open)));
      if (wr_done && !wr_grant) writes_open <= 3'(minus_one(9'(writes_open)));
      if (wr_done) begin
        stamp_done <= 1'b1;
        if (stamp_done) payload_done <= 6'(plus_one(9'(payload_done)));
      end

      case (write_state)
        WRITE_IDLE: begin
          // Claim an entry at the header word
          if (header_take) begin
            header       <= stg_data;
            words_taken  <= 6'd1;
            payload_done <= '0;
            stamp_done   <= 1'b0;
            reserve      <= new_reserve;
            frame_words  <= 6'(plus_one(9'(data_words)));
            claimed      <= room;
            claim_tail   <= tail;
            write_state  <= WRITE_WORDS;
            if (room) begin
              claim_start   <= new_start;
              tail          <= new_end;
              write_pending <= 1'b1;
              wr_addr       <= {RING_BASE[11:8], 8'(plus_one(9'(new_start)))};
              wr_source     <= 3'b001;
              wr_stamp      <= time_base;
              verify_start  <= 1'b1;
            end
          end
        end

        WRITE_WORDS: begin
          // Copy a payload word while the frame is on the bus
          if (word_take) begin
            words_taken <= 6'(plus_one(9'(words_taken)));
            if (word_write) begin
              write_pending <= 1'b1;
              wr_addr       <= {RING_BASE[11:8], 8'(plus_one(9'(wr_addr[7:0])))};
              wr_source     <= 3'b010;
              wr_word       <= stg_data;
            end
          end

          // Commit or abandon at the descriptor
          if (desc_take) begin
            if (frame_commit) begin
              write_pending <= 1'b1;
              wr_addr       <= {RING_BASE[11:8], claim_start};
              wr_source     <= 3'b100;
              claim_secured <= verifier_secured;
              verify_status <= status_byte;
              write_state   <= WRITE_COMMIT;
            end else begin
              if (claimed) begin
                tail           <= claim_tail;
                verify_abandon <= 1'b1;
              end
              dropped_event <= !claimed && frame_good && enable;
              claimed       <= 1'b0;
              write_state   <= WRITE_IDLE;
            end
          end else if (!staging_up) begin
            if (claimed) begin
              tail           <= claim_tail;
              verify_abandon <= 1'b1;
            end
            claimed     <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end

        WRITE_COMMIT: begin
          // Hand the entry on once word 0 is in the RAM
          if (writes_idle) begin
            verify_commit   <= claim_secured;
            committed_event <= 1'b1;
            if (claim_secured) begin
              write_state <= WRITE_VERDICT;
            end else begin
              claim_index <= (INDEX_W+1)'(plus_one(9'(claim_index)));
              claimed     <= 1'b0;
              write_state <= WRITE_IDLE;
            end
          end
        end

        WRITE_VERDICT: begin
          // Keep a secured entry until its verdict and return a failed one like an abandoned frame
          // The entry is still the newest one, because no header is taken while the verifier is busy.
          if (verdict_valid) begin
            if (verdict_pass) claim_index <= (INDEX_W+1)'(plus_one(9'(claim_index)));
            else tail <= claim_tail;
            claimed     <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end

        default: write_state <= WRITE_IDLE;
      endcase
    end
  end

  // Fill the entry table
  // The table has no reset, so it maps to distributed RAM. A row is only read once claim_index has passed it.
  always_ff @(posedge core_clk) begin
    if (desc_take && frame_commit) begin
      entries[claim_index[INDEX_W-1:0]] <= {tail, reserve, claim_start};
    end
  end

  // Offer the write data by source
  // The write port's own multiplexer picks the stamp, the payload word or word 0, so the ring has no data
  // multiplexer in front of a write register. Word 0 is formed from registers that hold until its write is done.
  assign wr_req               = write_pending;
  assign wr_entry             = {8'h00, verify_status, 2'b00, reserve, header[39:0]};
  assign verify_frame_id      = header.frame_id;
  assign verify_payload_words = header.payload_words;
  assign verify_entry_start   = claim_start;
  assign verify_words_done    = payload_done;

  // Report trace steps
  assign trace_header  = header_take;
  assign trace_word    = word_take;
  assign trace_end     = desc_take;
  assign trace_abandon = write_state == WRITE_WORDS && !staging_up && !desc_take;

  // Present released entries in ring order
  assign head       = route_index[INDEX_W-1:0];
  assign head_entry = entries[head];
  assign head_ready = route_index != claim_index;
  assign fifo_push  = rd_valid;
  assign fifo_pop   = entry_valid && entry_ready;
  assign fifo_fetch = fifo_tail != fifo_head && (!front_valid || fifo_pop);
  assign read_take  = rd_req && rd_grant;

  // Queue the returned words in block RAM, the front word in its output register
  // The queue has 64 rows, only 4 of them used, because Yosys places a smaller queue in LUT RAM. At most four
  // words are held or in flight and one of them sits in the output register whenever a row is unread, so at most
  // three rows are unread and the 2-bit pointers never alias.
  gw_sram_1r1w #(.ADDR_W(6), .DATA_W(64)) fifo (
    .wr_clk(core_clk), .wr_en(fifo_push), .wr_addr({4'd0, fifo_tail}), .wr_data(rd_data),
    .rd_clk(core_clk), .rd_en(fifo_fetch), .rd_addr({4'd0, fifo_head}), .rd_data(entry_data)
  );

  assign rd_req  = read_state == READ_WORDS && read_issued != head_entry.words && !read_held[2];
  assign rd_addr = {RING_BASE[11:8], 8'(head_entry.start + 8'(read_issued))};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_state  <= READ_IDLE;
      route_index <= '0;
      base        <= '0;
      read_issued <= '0;
      read_shown  <= '0;
      read_held   <= '0;
      fifo_head   <= '0;
      fifo_tail   <= '0;
      front_valid <= 1'b0;
    end else begin
      // Count words held or in flight
      if (read_take && !fifo_pop) read_held <= 3'(plus_one(9'(read_held)));
      if (fifo_pop && !read_take) read_held <= 3'(minus_one(9'(read_held)));

      if (fifo_push) fifo_tail <= 2'(plus_one(9'(fifo_tail)));
      if (fifo_fetch) fifo_head <= 2'(plus_one(9'(fifo_head)));
      if (fifo_fetch) front_valid <= 1'b1;
      else if (fifo_pop) front_valid <= 1'b0;

      case (read_state)
        READ_IDLE: begin
          if (head_ready) begin
            read_issued <= '0;
            read_shown  <= '0;
            read_state  <= READ_WORDS;
          end
        end

        READ_WORDS: begin
          if (read_take) read_issued <= 6'(plus_one(9'(read_issued)));
          if (fifo_pop) begin
            read_shown <= 6'(plus_one(9'(read_shown)));
            if (entry_last) read_state <= READ_RELEASE;
          end
        end

        READ_RELEASE: begin
          // Free the entry up to its end
          if (entry_release) begin
            base        <= head_entry.finish;
            route_index <= (INDEX_W+1)'(plus_one(9'(route_index)));
            read_state  <= READ_IDLE;
          end
        end

        default: read_state <= READ_IDLE;
      endcase
    end
  end

  assign entry_valid = read_state == READ_WORDS && front_valid;
  // Gate the last flag with the valid word, because the table row behind it has no reset
  assign entry_last  = front_valid && 6'(plus_one(9'(read_shown))) == head_entry.words;

  logic unused;
  assign unused = ^{header[63:40], desc.reserved, desc.filter_index, desc.reserved_words};

  assign single_error_event = rd_valid && rd_single_error;
  assign double_error_event = rd_valid && rd_double_error;

endmodule
