// Trace page writer, SDRAM side

module gw_trace_writer #(
  parameter int ADDR_W = 9
) (
  input  logic              sdram_clk,
  input  logic              sdram_rst_n,

  // Capture FIFO, read half
  output logic              fifo_read_en,
  output logic [ADDR_W-1:0] fifo_read_address,
  input  logic [65:0]       fifo_read_data,
  output logic [ADDR_W:0]   fifo_read_gray_cdc_src,
  input  logic [ADDR_W:0]   fifo_write_gray,
  output logic              fifo_sdram_flushed,
  output logic              fifo_sdram_open,
  input  logic              fifo_core_flushed,
  input  logic              fifo_core_open,

  // Ring, quasi-static
  input  logic [14:0]       ring_start,
  input  logic [14:0]       ring_end,

  // Page writes to the controller
  output logic              write_valid,
  input  logic              write_ready,
  output logic [14:0]       write_page,
  input  logic              write_fetch,
  input  logic [6:0]        write_index,
  output logic [63:0]       write_word,
  input  logic              write_done,

  // Status
  output logic              idle,
  output logic [3:0]        flushes_seen,
  output logic [14:0]       next_page,
  output logic [31:0]       pages_written,
  output logic [10:0]       final_fill
);

  localparam int PTR_W = ADDR_W + 1;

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

  typedef enum logic [1:0] {FILL, PAD, HEADER} state_e;

  logic [PTR_W-1:0] write_gray_at_sdram;
  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] read_pointer;
  logic             available;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             sdram_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  // Run the flush handshake of the read half
  gw_cdc_flush #(.STAGES(2)) u_flush (
    .clk          (sdram_clk),
    .rst_n        (sdram_rst_n),
    .peer_flushed (fifo_core_flushed),
    .peer_open    (fifo_core_open),
    .flushed      (fifo_sdram_flushed),
    .open_state   (fifo_sdram_open),
    .enable       (sdram_enable)
  );

  gw_cdc_sync #(.WIDTH(PTR_W), .STAGES(2)) u_write_sync (
    .clk   (sdram_clk),
    .rst_n (sdram_rst_n),
    .d     (fifo_write_gray),
    .q     (write_gray_at_sdram)
  );

  // Decode the write pointer in a register of its own, which only delays the entries that it shows
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) write_pointer <= '0;
    else              write_pointer <= from_gray(write_gray_at_sdram);
  end

  assign available = fifo_sdram_open && write_pointer != read_pointer;

  state_e      state;
  logic        capture_open;
  logic        entry_pending;
  logic        record_start;
  logic [6:0]  position;
  logic [15:0] first_offset;
  logic [14:0] page;
  logic [31:0] sequence_number;
  logic [14:0] ring_first;
  logic [14:0] ring_last;
  logic        slot;
  logic [1:0]  slot_busy;
  logic [14:0] slot_page [2];
  logic        closing_final;
  logic        send_slot;
  logic        sending;
  logic        can_take;
  logic        entry_valid;
  logic [65:0] entry;
  logic        hold_valid;
  logic [65:0] hold_entry;
  logic        entry_registered;
  logic [65:0] entry_register;
  logic        entry_flush;
  logic        entry_last;
  logic        take;
  logic        fresh;

  logic        buffer_write;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_data;
  logic [63:0] buffer_read;

  // Register each entry as it leaves the FIFO, because the block RAM output is slow. A read is issued only while
  // no other entry is between the RAM and its register and no entry is held. An entry that reaches its register
  // while its page cannot take it waits in the hold register, and at most one can do so.
  assign can_take        = state == FILL && (capture_open ? !slot_busy[slot] : slot_busy == 2'b00);
  assign entry_valid     = hold_valid || entry_registered;
  assign entry           = hold_valid ? hold_entry : entry_register;
  assign entry_flush     = entry[65];
  assign entry_last      = entry[64];
  assign take            = entry_valid && can_take;
  assign fresh           = take && !entry_flush && !capture_open;

  assign fifo_read_en      = available && !entry_pending && !hold_valid && can_take;
  assign fifo_read_address = read_pointer[ADDR_W-1:0];

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      entry_pending    <= 1'b0;
      entry_registered <= 1'b0;
      hold_valid       <= 1'b0;
    end else begin
      entry_pending    <= fifo_read_en;
      entry_registered <= entry_pending;
      if (entry_registered && !hold_valid && !can_take) hold_valid <= 1'b1;
      else if (take)                                     hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge sdram_clk) begin
    if (entry_pending) entry_register <= fifo_read_data;
    if (entry_registered && !hold_valid && !can_take) hold_entry <= entry_register;
  end

`ifndef SYNTHESIS
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst_n && entry_registered && hold_valid) begin
      $error("gw_trace_writer: entry arrived while another was held");
    end
  end
`endif

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      read_pointer           <= '0;
      fifo_read_gray_cdc_src <= '0;
    end else if (!fifo_sdram_open) begin
      read_pointer           <= '0;
      fifo_read_gray_cdc_src <= '0;
    end else if (fifo_read_en) begin
      read_pointer           <= read_pointer + 1'b1;
      fifo_read_gray_cdc_src <= to_gray(read_pointer + 1'b1);
    end
  end

  function automatic logic [14:0] ring_next(input logic [14:0] current, input logic [14:0] first,
                                            input logic [14:0] last);
    return current == last ? first : current + 1'b1;
  endfunction

  // Page header bytes: marker, first record offset and sequence, multi-byte fields big-endian
  function automatic logic [63:0] header_word(input logic [15:0] first, input logic [31:0] number);
    return {number[7:0], number[15:8], number[23:16], number[31:24], first[7:0], first[15:8], 8'h52, 8'h54};
  endfunction

  // Fill the pages
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      state           <= FILL;
      capture_open    <= 1'b0;
      record_start    <= 1'b1;
      position        <= 7'd1;
      first_offset    <= 16'hFFFF;
      page            <= '0;
      sequence_number <= '0;
      ring_first      <= '0;
      ring_last       <= '0;
      slot            <= 1'b0;
      closing_final   <= 1'b0;
      final_fill      <= '0;
      flushes_seen    <= '0;
      buffer_write    <= 1'b0;
      buffer_address  <= '0;
      buffer_data     <= '0;
    end else begin
      buffer_write  <= 1'b0;

      case (state)
        FILL: begin
          if (take && entry_flush) flushes_seen <= flushes_seen + 1'b1;
          if (take && entry_flush && capture_open) begin
            if (position == 7'd1) begin
              capture_open <= 1'b0;
            end else begin
              closing_final <= 1'b1;
              final_fill    <= {1'b0, position, 3'd0};
              state         <= PAD;
            end
          end else if (take && !entry_flush) begin
            buffer_write   <= 1'b1;
            buffer_address <= {slot, position};
            buffer_data    <= entry[63:0];
            record_start   <= entry_last;
            position       <= position + 1'b1;
            if (record_start && (first_offset == 16'hFFFF || fresh)) first_offset <= {6'd0, position, 3'd0};
            if (position == 7'd127) state <= HEADER;
            if (fresh) begin
              capture_open    <= 1'b1;
              ring_first      <= ring_start;
              ring_last       <= ring_end;
              page            <= ring_start;
              sequence_number <= '0;
            end
          end
        end

        // Clear the rest of the final page
        PAD: begin
          buffer_write   <= 1'b1;
          buffer_address <= {slot, position};
          buffer_data    <= '0;
          position       <= position + 1'b1;
          if (position == 7'd127) state <= HEADER;
        end

        HEADER: begin
          buffer_write    <= 1'b1;
          buffer_address  <= {slot, 7'd0};
          buffer_data     <= header_word(first_offset, sequence_number);
          page            <= ring_next(page, ring_first, ring_last);
          sequence_number <= sequence_number + 1'b1;
          slot            <= !slot;
          position        <= 7'd1;
          first_offset    <= 16'hFFFF;
          closing_final   <= 1'b0;
          if (!closing_final) final_fill <= 11'd1024;
          if (closing_final) begin
            capture_open <= 1'b0;
            record_start <= 1'b1;
          end
          state <= FILL;
        end

        default: state <= FILL;
      endcase
    end
  end

  // Hand full pages to the controller in order
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      slot_busy     <= '0;
      slot_page[0]  <= '0;
      slot_page[1]  <= '0;
      send_slot     <= 1'b0;
      sending       <= 1'b0;
      next_page     <= '0;
      pages_written <= '0;
    end else begin
      if (state == HEADER) begin
        slot_busy[slot] <= 1'b1;
        slot_page[slot] <= page;
      end
      if (write_valid && write_ready) sending <= 1'b1;
      if (write_done) begin
        sending              <= 1'b0;
        slot_busy[send_slot] <= 1'b0;
        send_slot            <= !send_slot;
        next_page            <= ring_next(slot_page[send_slot], ring_first, ring_last);
        pages_written        <= pages_written + 1'b1;
      end
      if (fresh) begin
        next_page     <= ring_start;
        pages_written <= '0;
      end
    end
  end

  assign write_valid = slot_busy[send_slot] && !sending;
  assign write_page  = slot_page[send_slot];
  assign idle        = !capture_open && slot_busy == 2'b00 && state == FILL && !entry_valid && !entry_pending;

  // Hold two pages, one filling while the other is written
  gw_sram_1r1w #(.ADDR_W(8), .DATA_W(64)) u_pages (
    .wr_clk  (sdram_clk),
    .wr_en   (buffer_write),
    .wr_addr (buffer_address),
    .wr_data (buffer_data),
    .rd_clk  (sdram_clk),
    .rd_en   (write_fetch),
    .rd_addr ({send_slot, write_index}),
    .rd_data (buffer_read)
  );

  always_ff @(posedge sdram_clk) begin
    write_word <= buffer_read;
  end

endmodule
