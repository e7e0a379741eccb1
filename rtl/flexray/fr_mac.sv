// FlexRay media access for one channel

module fr_mac
  import gw_pkg::fr_descriptor_t;
  import gw_pkg::fr_header_word_t;
  import fr_engine_regs_pkg::*;
#(
  parameter logic CHANNEL = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  // Each unit reads only its own fields of the shared configuration.
  /* verilator lint_off UNUSEDSIGNAL */
  input  fr_cluster_cfg_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]                   dynamic_first_slot,
  input  logic                          slot_owned,
  input  logic                          slot_sync,
  input  logic                          transmit_enable,

  // Timing position
  input  logic                          timing_running,
  input  logic [1:0]                    segment,
  input  logic [5:0]                    cycle,
  input  logic [10:0]                   static_slot,
  input  logic [21:0]                   cycle_microtick,
  input  logic                          static_slot_start,
  input  logic                          action_point,
  input  logic                          dynamic_start,
  input  logic                          minislot_start,

  // Codec receive
  input  logic                          rx_idle,
  input  logic                          rx_strp,
  input  logic                          rx_header_valid,
  input  logic [39:0]                   rx_header,
  input  logic                          rx_header_crc_ok,
  input  logic                          rx_byte_valid,
  input  logic [7:0]                    rx_byte,
  input  logic                          rx_frame_end,
  input  logic                          rx_frame_crc_ok,
  input  logic                          rx_coding_error,
  input  logic                          rx_dts,

  // Codec transmit
  output logic                          tx_start,
  output logic [39:0]                   tx_header,
  input  logic                          tx_byte_request,
  output logic                          tx_byte_valid,
  output logic [7:0]                    tx_byte,
  output logic                          tx_abort,
  input  logic                          tx_busy,
  input  logic                          tx_done,

  // Receive staging
  output logic                          stg_open,
  output logic [5:0]                    stg_open_words,
  input  logic                          stg_open_ok,
  output logic                          stg_write,
  output logic [63:0]                   stg_write_data,
  output logic                          stg_close,
  output fr_descriptor_t                stg_close_desc,

  // Transmit staging
  input  logic                          head_up,
  input  logic                          head_valid,
  input  logic [63:0]                   head_data,
  input  logic                          head_last,
  output logic                          head_pop,

  // Receive filters
  output logic                          filter_start,
  output logic                          filter_dynamic,
  output logic                          filter_message_id_valid,
  output logic [15:0]                   filter_message_id,
  output logic [10:0]                   filter_frame_id,
  input  logic                          filter_done,
  input  logic                          filter_accepted,
  input  logic [3:0]                    filter_index,

  // Clock synchronization
  output logic                          sync_frame,
  output logic                          startup_bit,
  output logic [10:0]                   frame_id,
  output logic [5:0]                    frame_cycle,
  output logic [21:0]                   strp_time,
  output logic                          own_sync,

  // Counters
  output logic [10:0]                   slot,
  output logic [7:0]                    tx_discards,
  output logic [7:0]                    null_frames,
  output logic [7:0]                    slot_mismatches,
  output logic [7:0]                    frame_errors
);

  localparam logic [1:0] SEG_STATIC  = 2'd0;
  localparam logic [1:0] SEG_DYNAMIC = 2'd1;

  function automatic logic [7:0] count_up(input logic [7:0] counter);
    return counter == 8'hFF ? counter : 8'(increment(16'(counter)));
  endfunction

  // Dynamic slot counter. A busy channel holds the slot, and after the frame the slot lasts for the idle phase
  // counted in whole minislots.
  logic [10:0] dynamic_slot;
  logic        slot_busy_seen;
  logic [1:0]  idle_phase_left;
  logic        channel_busy;

  assign channel_busy = !rx_idle || tx_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dynamic_slot    <= '0;
      slot_busy_seen  <= 1'b0;
      idle_phase_left <= '0;
    end else if (dynamic_start) begin
      dynamic_slot    <= dynamic_first_slot;
      slot_busy_seen  <= channel_busy;
      idle_phase_left <= '0;
    end else if (segment == SEG_DYNAMIC) begin
      if (minislot_start) begin
        if (channel_busy) begin
          slot_busy_seen <= 1'b1;
        end else if (slot_busy_seen) begin
          slot_busy_seen  <= 1'b0;
          idle_phase_left <= cfg.dynamic_idle_phase;
          if (cfg.dynamic_idle_phase == 2'd0) dynamic_slot <= 11'(increment(16'(dynamic_slot)));
        end else if (idle_phase_left != 2'd0) begin
          idle_phase_left <= 2'(decrement(16'(idle_phase_left)));
          if (idle_phase_left == 2'd1) dynamic_slot <= 11'(increment(16'(dynamic_slot)));
        end else begin
          dynamic_slot <= 11'(increment(16'(dynamic_slot)));
        end
      end else if (channel_busy) begin
        slot_busy_seen <= 1'b1;
      end
    end

  always_comb begin
    if (!timing_running) slot = '0;
    else if (segment == SEG_STATIC) slot = static_slot;
    else if (segment == SEG_DYNAMIC) slot = dynamic_slot;
    else slot = '0;
  end

  // Receive: capture the frame start
  logic        rx_own;
  logic        rx_running;
  logic [10:0] rx_slot;
  logic [1:0]  rx_segment;
  logic [10:0] rx_static_slot;
  logic        header_seen;
  logic        header_ok;
  logic [39:0] header;
  logic        staged;
  logic        open_pending;
  logic        header_write;
  fr_header_word_t header_word;
  logic [5:0]  words_written;
  logic [2:0]  byte_lane;
  logic [7:0]  byte_count;
  logic [63:0] word_buffer;
  logic        word_write;
  logic [15:0] message_id;
  logic [1:0]  end_step;
  logic        rx_frame_crc, rx_coding, rx_dts_seen;

  logic [10:0] header_frame_id;
  logic [6:0]  header_words;
  logic        header_ppi, header_nfi, header_sync, header_startup;
  logic [5:0]  header_cycle;

  assign header_ppi      = header[38];
  assign header_nfi      = header[37];
  assign header_sync     = header[36];
  assign header_startup  = header[35];
  assign header_frame_id = header[34:24];
  assign header_words    = header[23:17];
  assign header_cycle    = header[5:0];

  // Fill the word buffer with the header word, then with payload bytes lane by lane. The header word goes through
  // the same register as the payload, so the staging sees one data source. The header word is loaded at every open,
  // because a refused frame writes no word, and this keeps the staging's answer off the buffer enables.
  logic       header_load;
  logic       buffer_clear;
  logic [7:0] lane_write;

  assign header_load  = stg_open;
  assign buffer_clear = rx_strp || word_write || header_write;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_write[lane] = rx_byte_valid && header_seen && !header_write && byte_lane == 3'(lane);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) word_buffer[8*lane +: 8] <= '0;
      else if (lane_write[lane]) word_buffer[8*lane +: 8] <= rx_byte;
      else if (buffer_clear) word_buffer[8*lane +: 8] <= '0;
      else if (header_load) word_buffer[8*lane +: 8] <= header_word[8*lane +: 8];
  end

  // Judge the frame at its end
  logic dynamic_frame;
  logic message_id_valid;
  logic slot_mismatch;
  logic content_error;
  logic boundary_error;
  logic boundary_now;
  logic frame_valid;

  assign dynamic_frame    = rx_running ? rx_segment == SEG_DYNAMIC : rx_dts_seen;
  assign message_id_valid = dynamic_frame && header_ppi && header_words != 7'd0 && byte_count[7:1] != '0;
  assign slot_mismatch    = rx_running && header_frame_id != rx_slot;
  assign boundary_now     = rx_running && (rx_segment != segment
                            || (rx_segment == SEG_STATIC && rx_static_slot != static_slot)
                            || rx_segment > SEG_DYNAMIC);

  always_comb begin
    content_error = header_startup && !header_sync;
    if (dynamic_frame) begin
      if (header_sync || header_startup || !header_nfi || !rx_dts_seen) content_error = 1'b1;
    end else begin
      if (header_words != cfg.static_payload_words || rx_dts_seen) content_error = 1'b1;
    end
  end

  assign frame_valid = header_ok && rx_frame_crc && !rx_coding && !content_error && !boundary_error
                       && !slot_mismatch;

  assign filter_dynamic          = dynamic_frame;
  assign filter_message_id_valid = message_id_valid;
  assign filter_message_id       = message_id;
  assign filter_frame_id         = header_frame_id;

  always_comb begin
    header_word                 = '0;
    header_word.slot            = rx_slot;
    header_word.channel         = CHANNEL;
    header_word.dynamic_segment = dynamic_frame;
    header_word.header_crc      = header[16:6];
    header_word.reserved_bit    = header[39];
    header_word.ppi             = header_ppi;
    header_word.nfi             = header_nfi;
    header_word.sync            = header_sync;
    header_word.startup         = header_startup;
    header_word.cycle           = header_cycle;
    header_word.payload_words   = header_words;
    header_word.frame_id        = header_frame_id;
  end

  // Count words and frame errors with one incrementer each. A word is done when its last lane fills, or at the
  // frame end when it is partly filled.
  logic word_done;
  logic frame_error;

  assign word_done   = staged && ((rx_byte_valid && header_seen && !header_write && byte_lane == 3'd7)
                                  || (end_step == 2'd1 && byte_lane != 3'd0));
  assign frame_error = (rx_frame_end && !header_seen && !rx_own) || (end_step == 2'd3 && !frame_valid);

  // One header word and a word per four started 2-byte units. The count is taken with the header, so it is steady in
  // the cycle before the open and the staging can compare it with its room ahead of time.
  function automatic logic [5:0] frame_words(input logic [6:0] payload_words);
    logic [5:0] payload_word_count;
    payload_word_count = 6'(increment(16'(payload_words[6:2])));
    return (|payload_words[1:0]) ? 6'(increment(16'(payload_word_count))) : payload_word_count;
  endfunction

  assign stg_write      = header_write || word_write;
  assign stg_write_data = word_buffer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_own          <= 1'b0;
      rx_running      <= 1'b0;
      rx_slot         <= '0;
      rx_segment      <= '0;
      rx_static_slot  <= '0;
      strp_time       <= '0;
      header_seen     <= 1'b0;
      header_ok       <= 1'b0;
      header          <= '0;
      stg_open_words  <= 6'd1;
      staged          <= 1'b0;
      open_pending    <= 1'b0;
      header_write    <= 1'b0;
      words_written   <= '0;
      byte_lane       <= '0;
      byte_count      <= '0;
      message_id      <= '0;
      end_step        <= '0;
      rx_frame_crc    <= 1'b0;
      rx_coding       <= 1'b0;
      rx_dts_seen     <= 1'b0;
      boundary_error  <= 1'b0;
      stg_open        <= 1'b0;
      word_write      <= 1'b0;
      stg_close       <= 1'b0;
      filter_start    <= 1'b0;
      stg_close_desc  <= '0;
      sync_frame      <= 1'b0;
      startup_bit     <= 1'b0;
      frame_id        <= '0;
      frame_cycle     <= '0;
      slot_mismatches <= '0;
      frame_errors    <= '0;
    end else begin
      stg_open     <= 1'b0;
      word_write   <= 1'b0;
      stg_close    <= 1'b0;
      sync_frame   <= 1'b0;
      filter_start <= 1'b0;
      header_write <= 1'b0;

      // Note the slot at the time reference point. A frame that starts while this channel sends is its own echo.
      if (rx_strp) begin
        rx_own         <= tx_busy;
        rx_running     <= timing_running;
        rx_slot        <= slot;
        rx_segment     <= segment;
        rx_static_slot <= static_slot;
        strp_time      <= cycle_microtick;
        header_seen    <= 1'b0;
        byte_lane      <= '0;
        byte_count     <= '0;
        words_written  <= '0;
        staged         <= 1'b0;
        rx_dts_seen    <= 1'b0;
      end

      // Reserve staging room for the whole frame
      if (rx_header_valid && !rx_own) begin
        header_seen  <= 1'b1;
        header_ok    <= rx_header_crc_ok;
        header       <= rx_header;
        stg_open_words <= frame_words(rx_header[23:17]);
        open_pending <= 1'b1;
      end
      if (open_pending) begin
        open_pending <= 1'b0;
        stg_open     <= 1'b1;
      end
      if (stg_open) begin
        staged       <= stg_open_ok;
        header_write <= stg_open_ok;
      end

      // Write the header word, then payload words the cycle after they fill
      if (header_write) begin
        words_written <= 6'd1;
      end else if (rx_byte_valid && header_seen) begin
        byte_lane  <= 3'(increment(16'(byte_lane)));
        byte_count <= 8'(increment(16'(byte_count)));
        if (byte_count == 8'd0) message_id[15:8] <= rx_byte;
        if (byte_count == 8'd1) message_id[7:0] <= rx_byte;
      end

      // Finish the frame: flush the last word, run the filters, close
      if (rx_frame_end && header_seen) begin
        end_step     <= 2'd1;
        rx_frame_crc <= rx_frame_crc_ok;
        rx_coding    <= rx_coding_error;
        rx_dts_seen  <= rx_dts;
        header_seen  <= 1'b0;
        boundary_error <= boundary_now;
      end

      case (end_step)
        2'd1: begin
          end_step     <= 2'd2;
          filter_start <= 1'b1;

          // Offer sync frames to the clock synchronization
          sync_frame  <= header_ok && rx_frame_crc && !rx_coding && header_sync && !dynamic_frame
                         && !content_error && !boundary_error && !slot_mismatch;
          startup_bit <= header_startup;
          frame_id    <= header_frame_id;
          frame_cycle <= header_cycle;
        end
        2'd2: if (filter_done) end_step <= 2'd3;
        2'd3: begin
          end_step <= 2'd0;
          stg_close <= staged;
          stg_close_desc <= '0;
          stg_close_desc.word_count       <= words_written;
          stg_close_desc.header_crc_ok    <= header_ok;
          stg_close_desc.frame_crc_ok     <= rx_frame_crc;
          stg_close_desc.coding_error     <= rx_coding;
          stg_close_desc.content_error    <= content_error;
          stg_close_desc.boundary_error   <= boundary_error;
          stg_close_desc.accepted         <= filter_accepted && rx_running;
          stg_close_desc.filter_index     <= filter_index;
          stg_close_desc.message_id_valid <= message_id_valid;
          stg_close_desc.null_frame       <= !header_nfi;
          stg_close_desc.slot_mismatch    <= slot_mismatch;


          if (slot_mismatch) slot_mismatches <= count_up(slot_mismatches);
        end
        default: ;
      endcase

      if (word_done) begin
        word_write    <= 1'b1;
        words_written <= 6'(increment(16'(words_written)));
      end
      if (frame_error) frame_errors <= count_up(frame_errors);
    end

  // Transmit: ownership of the current static slot
  logic            slot_owned_latched;
  logic            slot_sync_latched;

  // Judge the frame at the head of the staging against the current position
  fr_header_word_t head_header;
  logic            head_at_header;
  logic            head_due;
  logic            head_stale;
  logic            cycle_passed;
  logic [10:0]     position;

  assign head_header  = head_data;

  logic unused_head_bits;
  assign unused_head_bits = ^{head_header.reserved, head_header.slot, head_header.channel,
                              head_header.dynamic_segment, head_header.header_crc, head_header.reserved_bit,
                              head_header.sync, head_header.startup};
  assign cycle_passed = 6'(head_header.cycle - cycle) >= 6'd32;
  assign position     = segment == SEG_STATIC ? static_slot : dynamic_first_slot;
  assign head_due     = head_valid && head_at_header && head_header.cycle == cycle
                        && head_header.frame_id == static_slot && segment == SEG_STATIC;
  assign head_stale   = head_valid && head_at_header
                        && (!timing_running || head_header.frame_id == 11'd0
                            || head_header.frame_id > cfg.static_slots
                            || cycle_passed
                            || (head_header.cycle == cycle && head_header.frame_id < position));

  // Judge the head a cycle ahead. The head changes only by a pop or by arriving in an empty head register, and the
  // position changes at a slot start, at least a macrotick before the action point, so the judgement is current
  // whenever head_ready is set.
  logic head_due_r, head_stale_r, head_valid_d, head_pop_d, head_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_due_r   <= 1'b0;
      head_stale_r <= 1'b0;
      head_valid_d <= 1'b0;
      head_pop_d   <= 1'b0;
    end else begin
      head_due_r   <= head_due && head_header.payload_words == cfg.static_payload_words;
      head_stale_r <= head_stale;
      head_valid_d <= head_valid;
      head_pop_d   <= head_pop;
    end

  assign head_ready = head_valid && head_valid_d && !head_pop_d;

  // Transmit: frame sequencing
  typedef enum logic [1:0] {TX_IDLE, TX_SEND, TX_DRAIN} tx_state_e;

  tx_state_e tx_state;
  logic      send_staged;
  logic      words_left;
  logic [7:0] send_index;
  logic [7:0] send_bytes;
  logic      word_end;
  logic      start_now;
  logic      start_staged;
  logic      byte_wanted;
  logic      byte_answer;
  logic      byte_pop;
  logic      discard_now;
  logic      send_end;

  assign start_now    = tx_state == TX_IDLE && action_point && slot_owned_latched && transmit_enable;
  assign start_staged = start_now && head_ready && head_due_r;
  // Answer a byte request once the staged word is at the head, because the staging takes a few cycles to bring the
  // next word after a pop. The codec allows 64 cycles for the answer.
  assign byte_answer  = tx_state == TX_SEND && (tx_byte_request || byte_wanted)
                        && !(send_staged && words_left && !head_valid);
  assign byte_pop     = byte_answer && send_staged && words_left && word_end;
  assign discard_now  = tx_state == TX_IDLE && !start_now && head_ready && head_stale_r;
  assign head_pop     = start_staged || byte_pop || (tx_state == TX_DRAIN && head_valid);
  assign send_end     = tx_state == TX_SEND && (tx_done || tx_abort);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_start           <= 1'b0;
      tx_header          <= '0;
      tx_byte_valid      <= 1'b0;
      tx_byte            <= '0;
      tx_abort           <= 1'b0;
      own_sync           <= 1'b0;
      head_at_header     <= 1'b1;
      tx_state           <= TX_IDLE;
      byte_wanted        <= 1'b0;
      send_staged        <= 1'b0;
      words_left         <= 1'b0;
      send_index         <= '0;
      send_bytes         <= '0;
      word_end           <= 1'b0;
      slot_owned_latched <= 1'b0;
      slot_sync_latched  <= 1'b0;
      tx_discards        <= '0;
      null_frames        <= '0;
    end else begin
      tx_start      <= 1'b0;
      tx_byte_valid <= 1'b0;
      tx_abort      <= 1'b0;
      own_sync      <= 1'b0;

      if (static_slot_start) begin
        slot_owned_latched <= slot_owned && cfg.channels[CHANNEL];
        slot_sync_latched  <= slot_sync && cfg.sync_node;
      end

      // Follow frame boundaries in the staging
      if (!head_up) head_at_header <= 1'b1;
      else if (head_pop && head_valid) head_at_header <= head_last;

      case (tx_state)
        TX_IDLE:
          if (start_now) begin
            // Send the staged frame or a null frame at the action point
            tx_state    <= TX_SEND;
            tx_start    <= 1'b1;
            send_index  <= '0;
            send_bytes  <= {cfg.static_payload_words, 1'b0};
            word_end    <= 1'b0;
            own_sync    <= slot_sync_latched;
            send_staged <= start_staged;
            words_left  <= start_staged && !head_last;
            if (start_staged) begin
              tx_header <= {1'b0, head_header.ppi, head_header.nfi, slot_sync_latched, 1'b0, static_slot,
                            cfg.static_payload_words, 11'd0, cycle};
            end else begin
              tx_header   <= {1'b0, 1'b0, 1'b0, slot_sync_latched, 1'b0, static_slot,
                              cfg.static_payload_words, 11'd0, cycle};
              null_frames <= count_up(null_frames);
            end
          end else if (discard_now) begin
            tx_state    <= TX_DRAIN;
            tx_discards <= count_up(tx_discards);
          end

        TX_SEND: begin
          // Answer byte requests from the staged words or with zeros. Mark the last byte of a word one byte ahead, and
          // note that a frame starts with an even byte count, so its first byte never ends a word.
          byte_wanted <= (tx_byte_request || byte_wanted) && !byte_answer;
          if (byte_answer) begin
            tx_byte_valid <= 1'b1;
            send_index    <= 8'(increment(16'(send_index)));
            word_end      <= send_index[2:0] == 3'd6
                             || {7'(increment(16'(send_index[7:1]))), send_index[0]} == send_bytes;
            tx_byte       <= (send_staged && words_left) ? head_data[8*send_index[2:0] +: 8] : 8'h00;
          end
          if (byte_pop && head_last) words_left <= 1'b0;
          if (!transmit_enable && !tx_abort) tx_abort <= 1'b1;
          if (send_end) begin
            tx_state    <= tx_state_e'((words_left && !(byte_pop && head_last)) ? TX_DRAIN : TX_IDLE);
            byte_wanted <= 1'b0;
          end
        end

        TX_DRAIN:
          if (!head_up || (head_valid && head_last)) tx_state <= TX_IDLE;

        default: tx_state <= TX_IDLE;
      endcase

      if (!head_up) words_left <= 1'b0;
    end

endmodule
