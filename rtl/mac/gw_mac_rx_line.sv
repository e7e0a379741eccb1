// Gigabit receiver, rx domain

module gw_mac_rx_line
  import gw_mac_rx_pkg::*;
#(
  parameter int ADDR_W = 10
) (
  input  logic              rx_clk,
  input  logic              rx_rst_n,

  // RGMII, one byte a cycle from the input DDR cells
  input  logic [3:0]        rxd_rise,
  input  logic [3:0]        rxd_fall,
  input  logic              rx_ctl_rise,
  input  logic              rx_ctl_fall,

  // Bridge write side
  input  logic              write_open,
  input  logic [ADDR_W:0]   write_limit,
  output logic              write_en,
  output logic [ADDR_W-1:0] write_address,
  output logic [31:0]       write_data,
  output logic [ADDR_W:0]   write_commit,
  output logic              frame_started
);

  localparam int PTR_W = ADDR_W + 1;

  // Register of a reflected CRC-32 after a correct FCS, before the final inversion
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [2:0] {
    CLOSED,
    IDLE,
    PREAMBLE,
    DATA,
    DISCARD,
    FINISH,
    RECORD
  } state_e;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      result = result[0] ? (result >> 1) ^ 32'hEDB8_8320 : result >> 1;
    end
    return result;
  endfunction

  // Register the input cells, and recognize the preamble and start delimiter bytes on the way
  logic [7:0] line_byte;
  logic       line_valid, line_error, line_preamble, line_delimiter;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      line_byte      <= '0;
      line_valid     <= 1'b0;
      line_error     <= 1'b0;
      line_preamble  <= 1'b0;
      line_delimiter <= 1'b0;
    end else begin
      line_byte      <= {rxd_fall, rxd_rise};
      line_valid     <= rx_ctl_rise;
      line_error     <= rx_ctl_rise ^ rx_ctl_fall;
      line_preamble  <= {rxd_fall, rxd_rise} == 8'h55;
      line_delimiter <= {rxd_fall, rxd_rise} == 8'hD5;
    end
  end

  state_e           state;
  logic [10:0]      byte_count;
  logic [31:0]      held;
  logic [23:0]      assembly;
  logic [1:0]       lane;
  logic [PTR_W-1:0] write_position, frame_rewind;
  logic [ADDR_W-1:0] frame_slot;
  logic             recorded, room, writing;
  logic             cut, overflow, symbol, too_long;
  logic             fcs_match;
  logic [7:0]       skipped;
  logic [31:0]      crc;

  // Decode the frame events of this cycle
  logic        in_frame, start, data_byte, emit, word_full, word_write, pad, pad_write;
  logic        holding, header_end;
  logic [31:0] shifted;

  assign in_frame   = state == PREAMBLE || state == DATA || state == DISCARD;
  assign start      = line_valid && (state == IDLE || (state == CLOSED && write_open));
  assign data_byte  = state == DATA && line_valid;
  assign emit       = data_byte && holding;
  assign shifted    = {emit ? held[31:24] : 8'h00, assembly};
  assign word_full  = lane == 2'd3 || header_end;
  assign pad        = state == FINISH && lane != 2'd0;
  assign word_write = ((emit && word_full) || (pad && lane == 2'd3)) && writing && room;
  assign pad_write  = pad && lane == 2'd3;

  // Count a frame as begun unless it has neither room for its record nor room in the skipped count
  assign frame_started = start && (room || skipped != 8'hFF) && write_open;

  // Keep the room flag one cycle behind the pointers. Words are written at least two cycles apart, so the flag has
  // seen every earlier write, and the read pointer only moves away.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      room <= 1'b0;
    end else begin
      room <= write_position != write_limit;
    end
  end

  // Step through the frame
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      state <= CLOSED;
    end else if (!write_open) begin
      state <= CLOSED;
    end else begin
      case (state)
        CLOSED: begin
          if (line_valid) state <= DISCARD;
          else            state <= IDLE;
        end

        IDLE: begin
          if (line_valid) begin
            if (line_preamble)       state <= PREAMBLE;
            else if (line_delimiter) state <= DATA;
            else                     state <= DISCARD;
          end
        end

        PREAMBLE: begin
          if (!line_valid)         state <= FINISH;
          else if (line_delimiter) state <= DATA;
          else if (!line_preamble) state <= DISCARD;
        end

        DATA, DISCARD: if (!line_valid) state <= FINISH;
        FINISH:        if (lane == 2'd0) state <= RECORD;
        default:       state <= IDLE;
      endcase
    end
  end

  // Collect the error flags of the frame. Words are written while the frame has its record and neither
  // overflowed nor grew too long.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      cut      <= 1'b0;
      symbol   <= 1'b0;
      overflow <= 1'b0;
      too_long <= 1'b0;
      writing  <= 1'b0;
    end else if (start) begin
      cut      <= state == CLOSED;
      symbol   <= line_error || (!line_preamble && !line_delimiter);
      overflow <= 1'b0;
      too_long <= 1'b0;
      writing  <= room;
    end else begin
      if (in_frame && line_error) symbol <= 1'b1;
      if (state == PREAMBLE && (!line_valid || (!line_preamble && !line_delimiter))) symbol <= 1'b1;
      if (data_byte && byte_count == 11'(MAX_FRAME_BYTES)) begin
        too_long <= 1'b1;
        writing  <= 1'b0;
      end
      if (((emit && word_full) || pad_write) && writing && !room) begin
        overflow <= 1'b1;
        writing  <= 1'b0;
      end
    end
  end

  // Count the bytes after the start delimiter and hold back the last four, which are the FCS. Two flags mark the
  // counts at which bytes start to leave the hold and the header ends, a cycle ahead.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      byte_count <= '0;
      held       <= '0;
      holding    <= 1'b0;
      header_end <= 1'b0;
    end else if (start) begin
      byte_count <= '0;
      holding    <= 1'b0;
      header_end <= 1'b0;
    end else if (data_byte) begin
      held <= {held[23:0], line_byte};
      if (byte_count != '1) byte_count <= byte_count + 1'b1;
      if (byte_count == 11'(FCS_BYTES - 1)) holding <= 1'b1;
      header_end <= byte_count == 11'(HEADER_BYTES + FCS_BYTES - 2);
    end
  end

  // Accumulate the CRC over the data and the FCS
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      crc <= '1;
    end else if (start) begin
      crc <= '1;
    end else if (data_byte) begin
      crc <= crc_byte(crc, line_byte);
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fcs_match <= 1'b0;
    end else begin
      fcs_match <= crc == CRC_RESIDUE;
    end
  end

  // Shift the emitted bytes into words from the top. The fourth header word is written after two bytes, so the
  // EtherType lands in its upper half and the payload starts on a word. A last partial word is filled with zeros
  // after the frame, one byte a cycle.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      assembly <= '0;
      lane     <= '0;
    end else if (start) begin
      lane     <= '0;
    end else if (emit || pad) begin
      assembly <= shifted[31:8];
      lane     <= emit && word_full ? 2'd0 : lane + 1'b1;
    end
  end

  // Decide the outcome in the last finishing cycle, which follows the write of a last partial word
  reason_e reason, frame_reason;
  record_t record;

  always_comb begin
    if (cut)                                            reason = REASON_RESET;
    else if (overflow)                                  reason = REASON_OVERFLOW;
    else if (symbol)                                    reason = REASON_SYMBOL;
    else if (too_long)                                  reason = REASON_TOO_LONG;
    else if (byte_count < 11'(MIN_FRAME_BYTES))         reason = REASON_RUNT;
    else if (!fcs_match)                                reason = REASON_FCS;
    else                                                reason = REASON_GOOD;
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_reason <= REASON_GOOD;
    end else begin
      frame_reason <= reason;
    end
  end

  // Build the record word
  always_comb begin
    record          = '0;
    record.skipped  = skipped;
    record.reason   = frame_reason;
    record.length   = frame_reason == REASON_GOOD ? 16'(byte_count - 11'(HEADER_BYTES + FCS_BYTES)) : 16'd0;
  end

  // Reserve the record word at the start, write the words, then the record, and commit or rewind
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_en       <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
      write_position <= '0;
      write_commit   <= '0;
      frame_slot     <= '0;
      frame_rewind   <= '0;
      recorded       <= 1'b0;
      skipped        <= '0;
    end else if (!write_open) begin
      write_en       <= 1'b0;
      write_position <= '0;
      write_commit   <= '0;
      recorded       <= 1'b0;
      skipped        <= '0;
    end else begin
      write_en      <= word_write || (state == RECORD && recorded);
      write_address <= state == RECORD ? frame_slot : write_position[ADDR_W-1:0];
      write_data    <= state == RECORD ? record : shifted;

      if (start) begin
        recorded     <= room;
        frame_slot   <= write_position[ADDR_W-1:0];
        frame_rewind <= write_position + 1'b1;
      end

      if ((start && room) || word_write) write_position <= write_position + 1'b1;

      if (state == RECORD) begin
        if (recorded) begin
          skipped <= '0;
          if (frame_reason == REASON_GOOD) begin
            write_commit <= write_position;
          end else begin
            write_commit   <= frame_rewind;
            write_position <= frame_rewind;
          end
        end else if (skipped != 8'hFF) begin
          skipped <= skipped + 1'b1;
        end
      end
    end
  end

endmodule
