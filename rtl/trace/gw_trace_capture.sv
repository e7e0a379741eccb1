// Trace capture, core side

module gw_trace_capture #(
  parameter int ADDR_W         = 9,
  parameter int TRIGGER_PULSE  = 8
) (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // Record words
  input  logic              record_valid,
  output logic              record_ready,
  input  logic [63:0]       record_data,
  input  logic              record_last,

  // Settings
  input  logic              enable,
  input  logic [1:0]        trigger_mode,
  input  logic              trigger_software,
  input  logic [31:0]       bytes_after_trigger,

  // Trigger pins
  input  logic              trigger_in,
  output logic              trigger_out,

  // Status
  output logic              running,
  output logic              closing,
  output logic              triggered,
  output logic              stopped,
  output logic              link_open,
  output logic [3:0]        flushes_sent,
  output logic [31:0]       records_written,
  output logic [31:0]       records_dropped,

  // Capture FIFO, write half
  output logic              fifo_write_en,
  output logic [ADDR_W-1:0] fifo_write_address,
  output logic [65:0]       fifo_write_data,
  output logic [ADDR_W:0]   fifo_write_gray_cdc_src,
  input  logic [ADDR_W:0]   fifo_read_gray,
  output logic              fifo_core_flushed,
  output logic              fifo_core_open,
  input  logic              fifo_sdram_flushed,
  input  logic              fifo_sdram_open
);

  localparam int PTR_W = ADDR_W + 1;
  localparam logic [PTR_W-1:0] DEPTH = PTR_W'(1 << ADDR_W);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  typedef enum logic [1:0] {IDLE, RUNNING, CLOSING, STOPPED} state_e;

  state_e           state;
  logic             rearmed;
  logic             in_record;
  logic             keeping;
  logic             wanted;
  logic             want_word;
  logic [5:0]       record_words;
  logic [5:0]       words_now;
  logic [31:0]      bytes_since_trigger;
  logic             stop_wanted;
  logic             take;
  logic             first_word;
  logic             keep_word;
  logic             room;

  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] commit_pointer;
  logic [PTR_W-1:0] read_gray_at_core;
  logic [PTR_W-1:0] read_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             core_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  // Run the flush handshake of the write half
  gw_cdc_flush #(.STAGES(2)) u_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .peer_flushed (fifo_sdram_flushed),
    .peer_open    (fifo_sdram_open),
    .flushed      (fifo_core_flushed),
    .open_state   (fifo_core_open),
    .enable       (core_enable)
  );

  gw_cdc_sync #(.WIDTH(PTR_W), .STAGES(2)) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fifo_read_gray),
    .q     (read_gray_at_core)
  );

  assign read_pointer = from_gray(read_gray_at_core);
  assign link_open    = fifo_core_open;

  // Write from the synchronous open state, as the MAC bridge does. Words written in the cycles before a close
  // are lost with the rest of the flush, and every record is counted from flops of this clock only.
  assign room = write_pointer - read_pointer != DEPTH;

  // Sort each record word
  assign take         = record_valid && record_ready;
  assign first_word   = take && !in_record;
  assign stop_wanted  = !enable || triggered && bytes_since_trigger >= bytes_after_trigger;
  assign want_word    = first_word ? state == RUNNING && !stop_wanted : wanted;
  assign keep_word    = take && fifo_core_open && room && (first_word ? want_word : keeping);
  assign words_now    = first_word ? 6'd1 : record_words + 1'b1;

  assign fifo_write_en      = keep_word || state == CLOSING && fifo_core_open && room;
  assign fifo_write_address = write_pointer[ADDR_W-1:0];
  assign fifo_write_data    = {state == CLOSING && !keep_word, record_last, record_data};

  // Synchronize the trigger pin
  logic trigger_pin;
  logic trigger_pin_last;
  logic trigger_edge;
  logic trigger_event;

  gw_cdc_sync #(.WIDTH(1), .STAGES(2)) u_trigger_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (trigger_in),
    .q     (trigger_pin)
  );

  always_comb begin
    case (trigger_mode)
      2'd1:    trigger_edge = trigger_pin && !trigger_pin_last;
      2'd2:    trigger_edge = !trigger_pin && trigger_pin_last;
      2'd3:    trigger_edge = trigger_pin != trigger_pin_last;
      default: trigger_edge = 1'b0;
    endcase
  end

  assign trigger_event = state == RUNNING && !triggered && (trigger_edge || trigger_software);

  // Take records from the first cycle after the reset, dropping them while the capture cannot store them
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) record_ready <= 1'b0;
    else             record_ready <= 1'b1;
  end

  // Step through the capture
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state               <= IDLE;
      rearmed             <= 1'b1;
      in_record           <= 1'b0;
      keeping             <= 1'b0;
      wanted              <= 1'b0;
      record_words        <= '0;
      bytes_since_trigger <= '0;
      triggered           <= 1'b0;
      records_written     <= '0;
      records_dropped     <= '0;
      write_pointer       <= '0;
      commit_pointer      <= '0;
      trigger_pin_last    <= 1'b0;
      flushes_sent        <= '0;
    end else begin
      trigger_pin_last <= trigger_pin;
      if (!enable) rearmed <= 1'b1;

      // Start a capture on each new enable
      if ((state == IDLE || state == STOPPED) && enable && rearmed) begin
        state               <= RUNNING;
        rearmed             <= 1'b0;
        triggered           <= 1'b0;
        bytes_since_trigger <= '0;
        records_written     <= '0;
        records_dropped     <= '0;
      end

      if (trigger_event) triggered <= 1'b1;

      // Follow the record, keeping it or dropping it whole
      if (take) begin
        in_record    <= !record_last;
        wanted       <= want_word;
        keeping      <= keep_word;
        record_words <= words_now;
        if (record_last) begin
          if (keep_word) begin
            records_written <= records_written + 1'b1;
            if (triggered) bytes_since_trigger <= bytes_since_trigger + {23'd0, words_now, 3'd0};
          end else if (want_word) begin
            records_dropped <= records_dropped + 1'b1;
          end
        end
      end

      // Drop the partial record from the FIFO
      if (!fifo_core_open) begin
        write_pointer  <= '0;
        commit_pointer <= '0;
      end else if (keep_word && record_last) begin
        write_pointer  <= write_pointer + 1'b1;
        commit_pointer <= write_pointer + 1'b1;
      end else if (keep_word) begin
        write_pointer <= write_pointer + 1'b1;
      end else if (take && !first_word && keeping) begin
        write_pointer <= commit_pointer;
      end else if (state == CLOSING && room) begin
        write_pointer  <= write_pointer + 1'b1;
        commit_pointer <= write_pointer + 1'b1;
      end

      // Close between records and mark the end of the capture in the FIFO
      if (state == RUNNING && stop_wanted && !(in_record && !(take && record_last))) begin
        state <= CLOSING;
      end
      if (state == CLOSING && (!fifo_core_open || room) && !keep_word) begin
        state <= STOPPED;
      end
      if (!fifo_core_open) begin
        flushes_sent <= '0;
      end else if (state == CLOSING && room && !keep_word) begin
        flushes_sent <= flushes_sent + 1'b1;
      end
    end
  end

  // Publish only whole records
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_write_gray_cdc_src <= '0;
    end else if (!fifo_core_open) begin
      fifo_write_gray_cdc_src <= '0;
    end else if (keep_word && record_last || state == CLOSING && room && !keep_word) begin
      fifo_write_gray_cdc_src <= to_gray(write_pointer + 1'b1);
    end
  end

  assign running = state == RUNNING;
  assign closing = state == CLOSING;
  assign stopped = state == STOPPED;

  // Stretch the trigger pulse for the pin
  logic [$clog2(TRIGGER_PULSE+1)-1:0] pulse_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulse_count <= '0;
      trigger_out <= 1'b0;
    end else begin
      if (trigger_event) begin
        pulse_count <= ($clog2(TRIGGER_PULSE+1))'(TRIGGER_PULSE - 1);
        trigger_out <= 1'b1;
      end else if (pulse_count != '0) begin
        pulse_count <= pulse_count - 1'b1;
      end else begin
        trigger_out <= 1'b0;
      end
    end
  end

endmodule
