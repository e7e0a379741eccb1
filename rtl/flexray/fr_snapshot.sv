// FlexRay transmit snapshot

module fr_snapshot
  import gw_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          enable,
  input  logic [10:0]   lead,
  input  logic [10:0]   static_slots,
  input  logic [15:0]   key_ready,

  // Slot events
  input  logic          slot_event_valid,
  output logic          slot_event_ready,
  input  logic [5:0]    slot_event_cycle,
  input  logic [10:0]   slot_event_slot,

  // Buffer lock against host writes
  output logic          lock_request,
  output logic [4:0]    lock_buffer,
  input  logic          lock_granted,

  // Message RAM read port
  output logic          rd_req,
  output logic [11:0]   rd_addr,
  input  logic          rd_grant,
  input  logic          rd_valid,
  input  logic [63:0]   rd_data,
  input  logic          rd_single_error,
  input  logic          rd_double_error,

  // Message RAM write port
  output logic          wr_req,
  output logic [11:0]   wr_addr,
  input  logic          wr_grant,
  input  logic          wr_done,
  input  logic          wr_aborted,

  // CMAC transmit contexts
  output logic          cmac_start_valid     [2],
  input  logic          cmac_start_ready     [2],
  output logic [3:0]    cmac_key_index       [2],
  output logic [15:0]   cmac_data_id         [2],
  output logic [7:0]    cmac_length          [2],
  output logic          cmac_word_valid      [2],
  input  logic          cmac_word_ready      [2],
  output logic [63:0]   cmac_word            [2],
  output logic          cmac_freshness_valid [2],
  input  logic          cmac_freshness_ready [2],
  output logic [63:0]   cmac_freshness       [2],
  output logic          cmac_abort           [2],
  input  logic          cmac_tag_valid       [2],
  input  logic [127:0]  cmac_tag             [2],
  input  logic          cmac_key_changed     [2],

  // Transmit staging
  output logic          txs_valid [2],
  input  logic          txs_ready [2],
  output logic [63:0]   txs_data  [2],
  output logic          txs_last  [2],

  // Events
  output logic          staged_event,
  output logic          tag_event,
  output logic          late_event,
  output logic          missed_event,
  output logic          single_error_event,
  output logic          double_error_event
);

  typedef struct packed {
    logic [15:0] data_id;
    logic [3:0]  key_index;
    logic [3:0]  mac_bytes;
    logic [3:0]  freshness_bytes;
    logic        ppi;
    logic        sync;
    logic        secured;
    logic        enable;
    logic [1:0]  channel_mask;
    logic [5:0]  cycle_mask;
    logic [5:0]  cycle_base;
    logic [6:0]  payload_words;
    logic [10:0] frame_id;
  } tx_buffer_t;

  typedef enum logic [3:0] {
    SNAP_IDLE, SNAP_SCAN, SNAP_PICK, SNAP_LOCK, SNAP_HEAD, SNAP_COPY, SNAP_INCREMENT, SNAP_COUNTER,
    SNAP_START, SNAP_WORDS, SNAP_FRESHNESS, SNAP_TAG, SNAP_HEADER, SNAP_ASSEMBLE, SNAP_SEND
  } snap_state_e;

  snap_state_e  state;
  tx_buffer_t   config_word;
  tx_buffer_t   returned;
  logic         pending_valid;
  logic [5:0]   pending_cycle;
  logic [10:0]  pending_slot;
  logic [5:0]   target_cycle;
  logic [10:0]  target_slot;
  logic         late;
  logic         tagging;
  logic         header_open;
  logic [11:0]  event_sum;
  logic         event_static;

  logic [5:0]   issued;
  logic [5:0]   returned_count;
  logic [5:0]   read_words;
  logic [2:0]   inflight;
  logic [31:0]  candidates;
  logic [5:0]   pick_index;
  logic [4:0]   buffer;
  logic         bad_read;
  logic         engine;
  logic [63:0]  copy_word;
  logic [63:0]  freshness;
  logic [2:0]   freshness_lane;
  logic [3:0]   tag_index;
  logic [7:0]   tag_byte;

  logic [7:0]   payload_bytes;
  logic [7:0]   data_bytes;
  logic [8:0]   fresh_end;
  logic [5:0]   data_words;
  logic [5:0]   total_words;
  logic [5:0]   word_index;
  logic [5:0]   next_word_index;
  logic [2:0]   lane;
  logic [8:0]   byte_position;
  logic [63:0]  assembled;
  logic         send_last;
  logic [1:0]   sent;
  logic         all_sent;
  logic [63:0]  header_word;

  logic [7:0]   returned_trailer;
  logic [7:0]   returned_data_bytes;
  logic         returned_layout;
  logic [5:0]   returned_words;
  logic         returned_due;

  assign returned = rd_data;

  // Step short counters in plain logic
  // A carry chain this short costs more cells than the gates once it is padded.
  function automatic logic [5:0] plus_one(input logic [5:0] value);
    logic carry;
    carry = 1'b1;
    for (int b = 0; b < 6; b++) begin
      plus_one[b] = value[b] ^ carry;
      carry       = carry && value[b];
    end
  endfunction

  function automatic logic [5:0] minus_one(input logic [5:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int b = 0; b < 6; b++) begin
      minus_one[b] = value[b] ^ borrow;
      borrow       = borrow && !value[b];
    end
  endfunction

  // Turn a slot event into a target slot
  assign event_sum    = 12'(slot_event_slot) + 12'(lead);
  assign event_static = slot_event_slot != 11'd0 && slot_event_slot <= static_slots;
  assign slot_event_ready = 1'b1;

  // Judge a returned buffer word 0
  assign returned_trailer = returned.secured ? 8'(returned.freshness_bytes) + 8'(returned.mac_bytes) + 8'd1 : 8'd0;
  assign returned_layout  = returned_trailer <= {returned.payload_words, 1'b0} && returned.freshness_bytes <= 4'd8;
  assign returned_data_bytes = {returned.payload_words, 1'b0} - returned_trailer;
  assign returned_words   = 6'((9'(returned_data_bytes) + 9'd7) >> 3);
  assign returned_due     = returned.enable && returned.frame_id == target_slot && returned.channel_mask != 2'b00
                            && ((target_cycle ^ returned.cycle_base) & returned.cycle_mask) == 6'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
      pending_cycle <= '0;
      pending_slot  <= '0;
      missed_event  <= 1'b0;
    end else begin
      missed_event <= 1'b0;
      if (state == SNAP_IDLE) pending_valid <= 1'b0;
      if (slot_event_valid && event_static && enable) begin
        pending_valid <= 1'b1;
        missed_event  <= pending_valid && state != SNAP_IDLE;
        if (event_sum > 12'(static_slots)) begin
          pending_cycle <= plus_one(slot_event_cycle);
          pending_slot  <= 11'(event_sum - 12'(static_slots));
        end else begin
          pending_cycle <= slot_event_cycle;
          pending_slot  <= 11'(event_sum);
        end
      end
    end
  end

  // Form the frame layout
  // The sizes that word 0 gives are registered with it, so the layout arithmetic exists once.
  assign payload_bytes = {config_word.payload_words, 1'b0};
  assign data_words    = read_words;
  assign total_words   = 6'((8'(config_word.payload_words) + 8'd3) >> 2);
  assign byte_position = {word_index, lane};

  // Pick the freshness bytes most significant first, TFV - 1 down to 0
  assign freshness_lane = data_bytes[2:0] + config_word.freshness_bytes[2:0] - 3'd1 - lane;

  assign header_word = 64'({1'b0, config_word.ppi, 1'b1, config_word.sync, 1'b0, target_cycle,
                            config_word.payload_words, config_word.frame_id});

  // Read requests
  always_comb begin
    rd_req  = 1'b0;
    rd_addr = '0;
    case (state)
      SNAP_SCAN: begin
        rd_req  = issued != 6'd32 && inflight < 3'd4;
        rd_addr = {1'b0, issued[4:0], 6'd0};
      end
      SNAP_HEAD: begin
        rd_req  = issued == 6'd0;
        rd_addr = {1'b0, buffer, 6'd0};
      end
      SNAP_COPY: begin
        rd_req  = issued != read_words && inflight < 3'd4;
        rd_addr = {1'b0, buffer, plus_one(issued)};
      end
      SNAP_COUNTER: begin
        rd_req  = issued == 6'd0;
        rd_addr = MRAM_TXFV_BASE + 12'(buffer);
      end
      default: ;
    endcase
  end

  assign wr_req  = state == SNAP_INCREMENT && issued == 6'd0;
  assign wr_addr = MRAM_TXFV_BASE + 12'(buffer);

  assign all_sent = ((sent | {txs_ready[1] && txs_valid[1], txs_ready[0] && txs_valid[0]}) | ~config_word.channel_mask)
                    == 2'b11;

  // Step through the snapshot words
  always_comb begin
    next_word_index = word_index;
    case (state)
      SNAP_START:  if (cmac_start_ready[engine]) next_word_index = '0;
      SNAP_WORDS:  if (word_index != data_words && cmac_word_ready[engine]) next_word_index = plus_one(word_index);
      SNAP_HEADER: if (header_open && all_sent) next_word_index = '0;
      SNAP_SEND:   if (all_sent) next_word_index = plus_one(word_index);
      default: ;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_index <= '0;
    end else begin
      word_index <= next_word_index;
    end
  end

  // Hold the snapshot in block RAM
  // The copy has 64 rows, half of them unused, because Yosys places a 32-row copy in LUT RAM. It is read one
  // word ahead of word_index, and never in SNAP_COPY, the only state that writes it.
  gw_sram_1r1w #(.ADDR_W(6), .DATA_W(64)) copy (
    .wr_clk(core_clk), .wr_en(state == SNAP_COPY && rd_valid), .wr_addr({1'b0, returned_count[4:0]}),
    .wr_data(rd_data),
    .rd_clk(core_clk), .rd_en(state != SNAP_COPY), .rd_addr({1'b0, next_word_index[4:0]}), .rd_data(copy_word)
  );

  // Take snapshots
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= SNAP_IDLE;
      config_word    <= '0;
      target_cycle   <= '0;
      target_slot    <= '0;
      issued         <= '0;
      returned_count <= '0;
      read_words     <= '0;
      data_bytes     <= '0;
      fresh_end      <= '0;
      inflight       <= '0;
      candidates     <= '0;
      pick_index     <= '0;
      buffer         <= '0;
      bad_read       <= 1'b0;
      engine         <= 1'b0;
      freshness      <= '0;
      tag_index      <= '0;
      lane           <= '0;
      assembled      <= '0;
      send_last      <= 1'b0;
      sent           <= '0;
      lock_request   <= 1'b0;
      staged_event   <= 1'b0;
      tag_event      <= 1'b0;
      late_event     <= 1'b0;
    end else begin
      staged_event <= 1'b0;
      tag_event    <= 1'b0;
      late_event   <= 1'b0;
      if (rd_req && rd_grant && !rd_valid) inflight <= 3'(plus_one(6'(inflight)));
      if (rd_valid && !(rd_req && rd_grant)) inflight <= 3'(minus_one(6'(inflight)));
      if (rd_req && rd_grant) issued <= plus_one(issued);
      if (rd_valid) returned_count <= plus_one(returned_count);
      if (rd_valid && rd_double_error) bad_read <= 1'b1;

      case (state)
        SNAP_IDLE: begin
          if (pending_valid) begin
            target_cycle   <= pending_cycle;
            target_slot    <= pending_slot;
            issued         <= '0;
            returned_count <= '0;
            state          <= SNAP_SCAN;
          end
        end

        // Find every buffer due in the target slot
        // Word 0 of the buffers returns in buffer order, so the flags are shifted in and every scan replaces
        // all 32 of them.
        SNAP_SCAN: begin
          if (rd_valid) begin
            candidates <= {returned_due && !rd_double_error, candidates[31:1]};
          end
          pick_index <= '0;
          if (returned_count == 6'd32) state <= SNAP_PICK;
        end

        // Step to the next due buffer, one buffer a cycle
        SNAP_PICK: begin
          candidates <= {1'b0, candidates[31:1]};
          pick_index <= plus_one(pick_index);
          if (pick_index == 6'd32) begin
            state <= SNAP_IDLE;
          end else if (candidates[0]) begin
            buffer       <= pick_index[4:0];
            lock_request <= 1'b1;
            state        <= SNAP_LOCK;
          end
        end

        // Lock the buffer against host writes and read word 0 under the lock
        SNAP_LOCK: begin
          if (lock_granted) begin
            issued         <= '0;
            returned_count <= '0;
            bad_read       <= 1'b0;
            state          <= SNAP_HEAD;
          end
        end

        SNAP_HEAD: begin
          if (rd_valid) begin
            config_word    <= returned;
            read_words     <= returned_words;
            data_bytes     <= returned_data_bytes;
            fresh_end      <= 9'(returned_data_bytes) + 9'(returned.freshness_bytes);
            issued         <= '0;
            returned_count <= '0;
            state          <= SNAP_COPY;
            if (rd_double_error || !returned_due || !returned_layout) begin
              lock_request <= 1'b0;
              state        <= SNAP_PICK;
            end
          end
        end

        // Copy the buffer words, the whole payload or the authentic PDU only
        // A secured buffer whose key slot holds no ready key is dropped as late here, before its counter moves,
        // because the CMAC context would hold its first block until the key is activated.
        SNAP_COPY: begin
          if (returned_count == read_words && issued == read_words) lock_request <= 1'b0;
          if (returned_count == read_words && issued == read_words && inflight == 0) begin
            issued <= '0;
            if (bad_read) begin
              state <= SNAP_PICK;
            end else if (config_word.secured && !key_ready[config_word.key_index]) begin
              late_event <= 1'b1;
              state      <= SNAP_PICK;
            end else if (config_word.secured) begin
              state <= SNAP_INCREMENT;
            end else begin
              state <= SNAP_HEADER;
            end
          end
        end

        // Advance the freshness counter and read the new value back
        SNAP_INCREMENT: begin
          if (wr_grant) issued <= 6'd1;
          if (wr_done) begin
            issued         <= '0;
            returned_count <= '0;
            state          <= snap_state_e'(wr_aborted ? SNAP_PICK : SNAP_COUNTER);
          end
        end

        SNAP_COUNTER: begin
          if (rd_valid) begin
            freshness <= rd_data;
            engine    <= !config_word.channel_mask[0];
            state     <= snap_state_e'(rd_double_error ? SNAP_PICK : SNAP_START);
          end
        end

        // Compute the tag over the snapshot words
        SNAP_START: begin
          if (cmac_start_ready[engine]) state <= SNAP_WORDS;
        end

        SNAP_WORDS: begin
          if (word_index == data_words) state <= SNAP_FRESHNESS;
        end

        SNAP_FRESHNESS: begin
          if (cmac_freshness_ready[engine]) state <= SNAP_TAG;
        end

        SNAP_TAG: begin
          if (cmac_tag_valid[engine]) begin
            tag_index <= '0;
            state     <= snap_state_e'(cmac_key_changed[engine] ? SNAP_PICK : SNAP_HEADER);
          end
        end

        // Stage the header word unless the slot has begun
        SNAP_HEADER: begin
          if (!header_open) begin
            late_event <= 1'b1;
            state      <= SNAP_PICK;
          end else begin
            sent <= sent | {txs_ready[1] && txs_valid[1], txs_ready[0] && txs_valid[0]};
            if (all_sent) begin
              sent       <= '0;
              lane       <= '0;
              state      <= snap_state_e'(total_words == 6'd0 ? SNAP_PICK : SNAP_ASSEMBLE);
              staged_event <= total_words == 6'd0;
            end
          end
        end

        // Assemble a payload word one byte a cycle
        SNAP_ASSEMBLE: begin
          if (byte_position < 9'(data_bytes)) begin
            assembled <= {copy_word[8*lane +: 8], assembled[63:8]};
          end else if (byte_position < fresh_end) begin
            assembled <= {freshness[8*freshness_lane +: 8], assembled[63:8]};
          end else if (byte_position < 9'(payload_bytes)) begin
            assembled <= {tag_byte, assembled[63:8]};
            tag_index <= 4'(plus_one(6'(tag_index)));
          end else begin
            assembled <= {8'h00, assembled[63:8]};
          end
          lane <= 3'(plus_one(6'(lane)));
          if (lane == 3'd7) begin
            send_last <= plus_one(word_index) == total_words;
            state     <= SNAP_SEND;
          end
        end

        SNAP_SEND: begin
          sent <= sent | {txs_ready[1] && txs_valid[1], txs_ready[0] && txs_valid[0]};
          if (all_sent) begin
            sent       <= '0;
            state      <= snap_state_e'(send_last ? SNAP_PICK : SNAP_ASSEMBLE);
            if (send_last) begin
              staged_event <= 1'b1;
              tag_event    <= config_word.secured;
            end
          end
        end

        default: state <= SNAP_IDLE;
      endcase

      // Give up the tag when the target slot begins
      if (tagging && late) begin
        late_event <= 1'b1;
        state      <= SNAP_PICK;
      end
    end
  end

  // Watch for the target slot passing
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      late <= 1'b0;
    end else if (state == SNAP_IDLE) begin
      late <= 1'b0;
    end else if (slot_event_valid && (slot_event_cycle == target_cycle && slot_event_slot >= target_slot
                                      || slot_event_cycle == plus_one(target_cycle))) begin
      late <= 1'b1;
    end
  end

  assign tagging = state == SNAP_START || state == SNAP_WORDS || state == SNAP_FRESHNESS || state == SNAP_TAG;

  // Finish a frame whose header one channel has taken, even after its slot began. Dropping it there would leave
  // that channel a header without its words, and the engine discards the late frame on both channels.
  assign header_open = !late || sent != '0;

  // Pick the tag byte from the context, which holds its tag until the next start
  assign tag_byte = cmac_tag[engine][8 * (15 - tag_index) +: 8];

  // Drive the staging and the chosen CMAC context
  // Icarus takes no variable select into a structure member, so the field is copied first.
  always_comb begin
    logic [1:0] channel_mask;
    channel_mask = config_word.channel_mask;
    for (int c = 0; c < 2; c++) begin
      txs_valid[c] = channel_mask[c] && !sent[c] && (state == SNAP_HEADER && header_open || state == SNAP_SEND);
      txs_data[c]  = state == SNAP_HEADER ? header_word : assembled;
      txs_last[c]  = state == SNAP_HEADER ? total_words == 6'd0 : send_last;

      cmac_start_valid[c]     = state == SNAP_START && engine == 1'(c);
      cmac_key_index[c]       = config_word.key_index;
      cmac_data_id[c]         = config_word.data_id;
      cmac_length[c]          = data_bytes;
      cmac_word_valid[c]      = state == SNAP_WORDS && engine == 1'(c) && word_index != data_words;
      cmac_word[c]            = copy_word;
      cmac_freshness_valid[c] = state == SNAP_FRESHNESS && engine == 1'(c);
      cmac_freshness[c]       = freshness;
      cmac_abort[c]           = tagging && late && engine == 1'(c);
    end
  end

  assign lock_buffer = buffer;

  logic unused;
  assign unused = ^{config_word.enable, config_word.cycle_mask, config_word.cycle_base, config_word.mac_bytes};

  assign single_error_event = rd_valid && rd_single_error;
  assign double_error_event = rd_valid && rd_double_error;

endmodule
