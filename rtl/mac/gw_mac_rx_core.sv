// Gigabit receiver, core side

module gw_mac_rx_core
  import gw_mac_rx_pkg::*;
#(
  parameter int COUNT_W = 11
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // Bridge read side, read_data follows read_en by one cycle
  input  logic                            read_open,
  input  logic                            read_waiting,
  output logic                            read_en,
  input  logic [31:0]                     read_data,
  input  logic [COUNT_W-1:0]              started,

  // Settings
  input  logic [47:0]                     cfg_address,
  input  logic [15:0]                     cfg_ethertype,

  // Frame stream from the container header on
  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [31:0]                     out_data,
  output logic                            out_last,
  output logic [10:0]                     out_length,
  output logic                            out_cut,

  // Counters, discards read by index
  output logic [31:0]                     count_received,
  input  logic [2:0]                      discard_select,
  output logic [15:0]                     discard_count
);

  typedef enum logic [1:0] {
    PHASE_RECORD,
    PHASE_HEADER,
    PHASE_PAYLOAD
  } phase_e;

  // Register the bridge state, so that every decision sees an asynchronous close in the same cycle
  logic bridge_open, bridge_was_open, closing;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bridge_open     <= 1'b0;
      bridge_was_open <= 1'b0;
    end else begin
      bridge_open     <= read_open;
      bridge_was_open <= bridge_open;
    end
  end

  assign closing = bridge_was_open && !bridge_open;

  phase_e             phase;
  logic               word_pending, forward, address_match, cut_pending;
  reason_e            discard_reason;
  logic [1:0]         header_index;
  logic [10:0]        bytes_left;
  logic [COUNT_W-1:0] finished;

  // Take the word at the block RAM output. A payload word that is passed on waits for the sink, and the block
  // holds its output meanwhile because no read is issued. A record that carries skipped frames is held for one
  // cycle, in which the skipped frames are counted, so that the counters take one event a cycle.
  logic    passing, skip_step, consume;
  logic    skipped_counted;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign record    = record_t'(read_data);
  assign passing   = phase == PHASE_PAYLOAD && forward;
  assign skip_step = bridge_open && word_pending && phase == PHASE_RECORD && record.skipped != '0 && !skipped_counted;
  assign consume   = bridge_open && word_pending && (!passing || out_ready) && !skip_step;
  assign read_en   = bridge_open && !cut_pending && read_waiting && (!word_pending || consume);

  assign out_valid = (bridge_open && word_pending && passing) || cut_pending;
  assign out_data  = read_data;
  assign out_last  = bytes_left <= 11'd4 || cut_pending;
  assign out_cut   = cut_pending;

  // Compare the header words with the settings, first byte in the low lane. The fourth word holds the EtherType
  // in its upper half.
  logic [31:0] address_high_lanes;
  logic [15:0] address_low_lanes, ethertype_lanes;
  logic        header_match;

  assign address_high_lanes = {cfg_address[23:16], cfg_address[31:24], cfg_address[39:32], cfg_address[47:40]};
  assign address_low_lanes  = {cfg_address[7:0], cfg_address[15:8]};
  assign ethertype_lanes    = {cfg_ethertype[7:0], cfg_ethertype[15:8]};

  always_comb begin
    case (header_index)
      2'd0:    header_match = read_data == address_high_lanes;
      2'd1:    header_match = read_data[15:0] == address_low_lanes;
      2'd3:    header_match = read_data[31:16] == ethertype_lanes;
      default: header_match = 1'b1;
    endcase
  end

  // Find the end of each frame
  logic                       frame_end, frame_passed;
  logic                       event_valid;
  logic [2:0]                 event_index;
  logic [COUNT_W-1:0]         event_amount;

  assign frame_end    = consume && phase == PHASE_PAYLOAD && bytes_left <= 11'd4;
  assign frame_passed = frame_end && forward;

  // Count the frames finished, for the frames lost in a close
  logic               frame_done;
  logic [COUNT_W-1:0] finished_step;

  assign frame_done    = frame_end || (consume && phase == PHASE_RECORD && record.reason != REASON_GOOD);
  assign finished_step = skip_step ? COUNT_W'(record.skipped) : COUNT_W'(1);

  // Choose the one counter event of this cycle
  always_comb begin
    event_valid  = 1'b0;
    event_index  = 3'(int'(REASON_RESET) - 1);
    event_amount = COUNT_W'(1);
    if (closing) begin
      event_valid  = 1'b1;
      event_amount = started - finished;
    end else if (skip_step) begin
      event_valid  = 1'b1;
      event_index  = 3'(int'(REASON_OVERFLOW) - 1);
      event_amount = COUNT_W'(record.skipped);
    end else if (consume && phase == PHASE_RECORD && record.reason != REASON_GOOD) begin
      event_valid  = 1'b1;
      event_index  = 3'(record.reason - 1);
    end else if (frame_end && !forward) begin
      event_valid  = 1'b1;
      event_index  = 3'(discard_reason - 1);
    end
  end

  // Follow the words of each record
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase           <= PHASE_RECORD;
      word_pending    <= 1'b0;
      forward         <= 1'b0;
      address_match   <= 1'b0;
      cut_pending     <= 1'b0;
      skipped_counted <= 1'b0;
      discard_reason  <= REASON_ADDRESS;
      header_index    <= '0;
      bytes_left      <= '0;
      out_length      <= '0;
      finished        <= '0;
    end else if (!bridge_open) begin
      phase           <= PHASE_RECORD;
      word_pending    <= 1'b0;
      skipped_counted <= 1'b0;
      finished        <= '0;
      if (closing && passing) cut_pending <= 1'b1;
      else if (out_ready)     cut_pending <= 1'b0;
    end else begin
      if (cut_pending && out_ready) cut_pending <= 1'b0;

      if (read_en)      word_pending <= 1'b1;
      else if (consume) word_pending <= 1'b0;

      if (skip_step) skipped_counted <= 1'b1;
      if (skip_step || frame_done) finished <= finished + finished_step;

      if (consume) begin
        case (phase)
          PHASE_RECORD: begin
            skipped_counted <= 1'b0;
            if (record.reason == REASON_GOOD) begin
              phase        <= PHASE_HEADER;
              header_index <= '0;
              out_length   <= record.length[10:0];
              bytes_left   <= record.length[10:0];
            end
          end

          PHASE_HEADER: begin
            header_index <= header_index + 1'b1;
            if (header_index == 2'd0) address_match <= header_match;
            if (header_index == 2'd1) address_match <= address_match && header_match;
            if (header_index == 2'd3) begin
              phase          <= PHASE_PAYLOAD;
              forward        <= address_match && header_match;
              if (address_match) discard_reason <= REASON_ETHERTYPE;
              else               discard_reason <= REASON_ADDRESS;
            end
          end

          default: begin
            bytes_left <= bytes_left - 11'd4;
            if (bytes_left <= 11'd4) begin
              phase    <= PHASE_RECORD;
              forward  <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // Count passed frames
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_received <= '0;
    end else if (frame_passed) begin
      count_received <= count_received + 1'b1;
    end
  end

  // Count discards in distributed RAM through one saturating adder. The RAM has no reset, so its words are
  // cleared one a cycle after a core reset, while the bridge is still closed.
  logic [15:0]                        discard_memory [DISCARD_REASONS];
  logic [$clog2(DISCARD_REASONS):0]   clear_index;
  logic                               clearing;
  logic [16:0]                        event_sum;

  assign clearing  = !clear_index[$clog2(DISCARD_REASONS)];
  assign event_sum = 17'(discard_memory[event_index]) + 17'(event_amount);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clearing) begin
      discard_memory[clear_index[$clog2(DISCARD_REASONS)-1:0]] <= '0;
    end else if (event_valid) begin
      discard_memory[event_index] <= event_sum[16] ? 16'hFFFF : event_sum[15:0];
    end
  end

  assign discard_count = discard_memory[discard_select];

endmodule
