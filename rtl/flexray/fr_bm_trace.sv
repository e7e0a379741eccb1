// Receive trace records of a cluster

module fr_bm_trace
  import gw_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic [63:0]    time_base,

  // Capture, per channel
  input  logic           header  [2],
  input  logic           word    [2],
  input  logic           finish  [2],
  input  logic           abandon [2],
  input  logic [63:0]    data    [2],
  input  fr_descriptor_t desc    [2],
  output logic           word_room [2],

  // Record stream
  output logic           trace_valid,
  input  logic           trace_ready,
  output logic [63:0]    trace_data,
  output logic           trace_last,

  output logic           drop_event
);

  logic [1:0]      complete;
  logic [1:0]      drops;
  logic [63:0]     stamp [2];
  fr_header_word_t frame [2];
  /* verilator lint_off UNUSEDSIGNAL */
  fr_header_word_t current_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]     status [2];
  logic [7:0]      length [2];
  logic            store_write [2];
  logic [4:0]      store_row [2];

  logic            emitting;
  logic            current;
  logic            preferred;
  logic [5:0]      position;
  logic [63:0]     first_word;
  logic [63:0]     second_word;
  logic [31:0]     id;
  logic [63:0]     last_mask;
  logic [4:0]      fetch_index;

  logic [5:0]      payload_words;
  logic [5:0]      last_position;

  function automatic logic [63:0] swap_bytes(input logic [63:0] value);
    for (int b = 0; b < 8; b++) swap_bytes[8*b +: 8] = value[63 - 8*b -: 8];
  endfunction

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

  // Capture each staged frame
  for (genvar c = 0; c < 2; c++) begin : g_capture
    logic            capturing;
    logic            waiting;
    logic            dropped;
    logic [5:0]      stored;
    logic [63:0]     frame_stamp;
    fr_header_word_t frame_header;
    logic [12:0]     frame_status;
    logic [7:0]      frame_length;
    logic [7:0]      staged_bytes;
    logic [7:0]      header_bytes;

    assign staged_bytes = stored[5] ? 8'd254 : {stored[4:0], 3'b000};
    assign header_bytes = {frame_header.payload_words, 1'b0};

    assign store_write[c] = word[c] && capturing && stored != 6'd32;
    assign store_row[c]   = stored[4:0];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        capturing    <= 1'b0;
        waiting      <= 1'b0;
        dropped      <= 1'b0;
        stored       <= '0;
        frame_stamp  <= '0;
        frame_header <= '0;
        frame_status <= '0;
        frame_length <= '0;
      end else begin
        dropped <= 1'b0;
        if (emitting && current == 1'(c) && trace_valid && trace_ready && trace_last) begin
          waiting <= 1'b0;
        end

        // Start a record unless the last one of this channel is still waiting
        if (header[c]) begin
          capturing <= !waiting;
          dropped   <= waiting;
          stored    <= '0;
          if (!waiting) begin
            frame_stamp  <= time_base;
            frame_header <= data[c];
          end
        end

        if (word[c] && capturing && stored != 6'd32) stored <= plus_one(stored);

        if (finish[c] && capturing) begin
          capturing    <= 1'b0;
          waiting      <= 1'b1;
          frame_status <= desc[c][25:13];
          frame_length <= header_bytes < staged_bytes ? header_bytes : staged_bytes;
        end

        if (abandon[c]) capturing <= 1'b0;
      end
    end

    assign complete[c]    = waiting;
    assign drops[c]       = dropped;
    assign stamp[c]       = frame_stamp;
    assign frame[c]       = frame_header;
    assign status[c]      = frame_status;
    assign length[c]      = frame_length;
  end

  assign drop_event = |drops;

  // Store the payload of both channels in one block RAM
  // Each channel owns 32 rows. The write port goes to channel A when both have a word, and channel B's ring holds
  // its word until the port is free, so no word waits here. A channel is read only while its record waits, and it
  // takes no words then, so no row is read as it is written.
  logic        payload_write;
  logic [5:0]  payload_address;
  logic [63:0] payload_data;
  logic [63:0] payload_word;

  assign word_room[0]    = 1'b1;
  assign word_room[1]    = !store_write[0];
  assign payload_write   = store_write[0] || store_write[1];
  assign payload_address = store_write[0] ? {1'b0, store_row[0]} : {1'b1, store_row[1]};
  assign payload_data    = store_write[0] ? data[0] : data[1];

`ifndef SYNTHESIS
  // Check that channel B never takes a word while channel A writes
  always_ff @(posedge core_clk) begin
    if (store_write[0] && store_write[1]) $error("fr_bm_trace: payload words of both channels in one cycle");
  end
`endif

  gw_sram_1r1w #(.ADDR_W(6), .DATA_W(64)) payload (
    .wr_clk(core_clk), .wr_en(payload_write), .wr_addr(payload_address), .wr_data(payload_data),
    .rd_clk(core_clk), .rd_en(emitting), .rd_addr({current, fetch_index}), .rd_data(payload_word)
  );

  // Emit records, channels in turn
  // Icarus selects no member of an element of an unpacked structure array, so the header is copied first.
  assign current_frame = frame[current];
  assign id           = {9'd0, current_frame.cycle, 6'd0, current_frame.frame_id};
  assign first_word   = swap_bytes(stamp[current]);
  assign second_word  = {id[7:0], id[15:8], id[23:16], id[31:24], status[current][7:0], 3'b000, status[current][12:8],
                         length[current], 3'b000, 5'(2 * CLUSTER) + 5'(current)};
  assign payload_words = length[current][2:0] != 3'd0 ? plus_one(6'(length[current][7:3])) : 6'(length[current][7:3]);
  assign last_position = plus_one(payload_words);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      last_mask[8*b +: 8] = length[current][2:0] == 3'd0 || 3'(b) < length[current][2:0] ? 8'hFF : 8'h00;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      emitting  <= 1'b0;
      current   <= 1'b0;
      preferred <= 1'b0;
      position  <= '0;
    end else if (!emitting) begin
      position <= '0;
      if (complete[preferred]) begin
        emitting <= 1'b1;
        current  <= preferred;
      end else if (complete[!preferred]) begin
        emitting <= 1'b1;
        current  <= !preferred;
      end
    end else if (trace_valid && trace_ready) begin
      position <= plus_one(position);
      if (trace_last) begin
        emitting  <= 1'b0;
        preferred <= !current;
      end
    end
  end

  assign trace_valid = emitting;
  assign trace_last  = position == last_position;

  // Fetch the payload word of the next position
  assign fetch_index = 5'(trace_valid && trace_ready ? minus_one(position) : minus_one(minus_one(position)));

  always_comb begin
    if (position == 6'd0) begin
      trace_data = first_word;
    end else if (position == 6'd1) begin
      trace_data = second_word;
    end else if (trace_last) begin
      trace_data = payload_word & last_mask;
    end else begin
      trace_data = payload_word;
    end
  end

endmodule
