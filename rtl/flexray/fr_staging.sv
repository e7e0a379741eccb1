// FlexRay receive staging crossing

module fr_staging
  import gw_pkg::fr_descriptor_t;
  import fr_engine_regs_pkg::increment;
  import fr_engine_regs_pkg::decrement;
#(
  parameter int DESC_DEPTH   = 4
) (
  // Engine side
  input  logic                    proto_clk,
  input  logic                    proto_rst_n,
  input  logic [1:0]              open,
  input  logic [1:0][5:0]         open_words,
  output logic [1:0]              open_ok,
  input  logic [1:0]              write,
  input  logic [1:0][63:0]        write_data,
  input  logic [1:0]              close,
  input  fr_descriptor_t [1:0]    close_desc,
  output logic [1:0][7:0]         drops,
  output logic                    proto_up,

  // Core side
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  output logic                    stg_valid [2],
  input  logic                    stg_ready [2],
  output logic [63:0]             stg_data [2],
  output logic                    desc_valid [2],
  input  logic                    desc_ready [2],
  output fr_descriptor_t          desc [2],
  output logic                    core_up
);

  localparam int DESC_W = $bits(fr_descriptor_t);
  localparam int DESC_INDEX_W = $clog2(DESC_DEPTH);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Both-sides flush
  logic proto_flushed, proto_open;
  logic core_flushed, core_open;

  gw_cdc_flush proto_flush (
    .clk(proto_clk), .rst_n(proto_rst_n), .peer_flushed(core_flushed), .peer_open(core_open),
    .flushed(proto_flushed), .open_state(proto_open), .enable(proto_up));

  gw_cdc_flush core_flush (
    .clk(core_clk), .rst_n(core_rst_n), .peer_flushed(proto_flushed), .peer_open(proto_open),
    .flushed(core_flushed), .open_state(core_open), .enable(core_up));

  // Staging RAM
  logic        ram_wr_en;
  logic [8:0]  ram_wr_addr;
  logic [71:0] ram_wr_data;
  logic        ram_rd_en;
  logic [8:0]  ram_rd_addr;
  logic [71:0] ram_rd_data;

  gw_sram_1r1w #(.ADDR_W(9), .DATA_W(72)) ram (
    .wr_clk(proto_clk), .wr_en(ram_wr_en), .wr_addr(ram_wr_addr), .wr_data(ram_wr_data),
    .rd_clk(core_clk), .rd_en(ram_rd_en), .rd_addr(ram_rd_addr), .rd_data(ram_rd_data));

  // Pointers crossing
  logic [1:0][8:0] wr_ptr, wr_gray_cdc_src, rd_ptr, rd_gray_cdc_src;
  logic [1:0][8:0] rd_gray_in_proto, wr_gray_in_core;

  for (genvar c = 0; c < 2; c++) begin : g_pointer_sync
    gw_cdc_sync #(.WIDTH(9)) rd_sync (
      .clk(proto_clk), .rst_n(proto_rst_n), .d(rd_gray_cdc_src[c]), .q(rd_gray_in_proto[c]));
    gw_cdc_sync #(.WIDTH(9)) wr_sync (
      .clk(core_clk), .rst_n(core_rst_n), .d(wr_gray_cdc_src[c]), .q(wr_gray_in_core[c]));
  end

  // Engine side, per channel
  logic [1:0]       hold_valid;
  logic [1:0][63:0] hold_data;
  logic [1:0]       active;
  logic [1:0][5:0]  words_left;
  logic [1:0]       close_pending;
  fr_descriptor_t [1:0] close_pending_desc;
  logic [1:0]       drain;
  logic [1:0]       desc_push;
  logic [1:0]       src_valid, src_ready;
  logic [1:0][DESC_W-1:0] src_data;

  // Drain one held word a cycle, channel A first
  assign drain[0] = hold_valid[0];
  assign drain[1] = hold_valid[1] && !hold_valid[0];

  always_comb begin
    ram_wr_en   = |drain;
    ram_wr_addr = drain[0] ? {1'b0, wr_ptr[0][7:0]} : {1'b1, wr_ptr[1][7:0]};
    ram_wr_data = {8'h00, drain[0] ? hold_data[0] : hold_data[1]};
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [DESC_W-1:0] queue [DESC_DEPTH];
    logic [DESC_INDEX_W-1:0] queue_head, queue_tail;
    logic [DESC_INDEX_W:0]   queue_count;
    logic [DESC_INDEX_W:0]   queue_reserved;
    logic [8:0]              used;
    logic                    desc_pop;

    // Check room for the whole frame and its descriptor. The room compare is registered, which is safe because a
    // frame opens only after the previous one has left the hold register. The media access sets open_words with the
    // header, at least a cycle before the open, and a header is at least 40 bits from the next.
    logic room_enough;

    assign used = wr_ptr[c] - from_gray(rd_gray_in_proto[c]);
    assign queue_reserved = queue_count + (DESC_INDEX_W+1)'(active[c] || close_pending[c]);
    assign open_ok[c] = proto_up && !active[c] && !close_pending[c] && room_enough
                        && (queue_reserved < (DESC_INDEX_W+1)'(DESC_DEPTH));

    always_ff @(posedge proto_clk or negedge proto_rst_n)
      if (!proto_rst_n) room_enough <= 1'b0;
      else room_enough <= 9'd256 - used >= 9'(open_words[c]);

`ifndef SYNTHESIS
    // Check that the word count of an open was already there a cycle before
    logic [5:0] open_words_previous;

    always_ff @(posedge proto_clk or negedge proto_rst_n)
      if (!proto_rst_n) begin
        open_words_previous <= '0;
      end else begin
        open_words_previous <= open_words[c];
        if (open[c] && open_words[c] != open_words_previous)
          $error("fr_staging: open_words changed in the cycle before an open");
      end
`endif

    assign desc_push[c] = close_pending[c] && !hold_valid[c];
    assign desc_pop = src_valid[c] && src_ready[c];

    always_ff @(posedge proto_clk or negedge proto_rst_n)
      if (!proto_rst_n) begin
        wr_ptr[c]        <= '0;
        wr_gray_cdc_src[c]       <= '0;
        hold_valid[c]    <= 1'b0;
        hold_data[c]     <= '0;
        active[c]        <= 1'b0;
        words_left[c]    <= '0;
        close_pending[c] <= 1'b0;
        close_pending_desc[c] <= '0;
        drops[c]         <= '0;
        queue_head       <= '0;
        queue_tail       <= '0;
        queue_count      <= '0;
      end else if (!proto_open) begin
        wr_ptr[c]        <= '0;
        wr_gray_cdc_src[c]       <= '0;
        hold_valid[c]    <= 1'b0;
        active[c]        <= 1'b0;
        close_pending[c] <= 1'b0;
        queue_head       <= '0;
        queue_tail       <= '0;
        queue_count      <= '0;
      end else begin
        // Open a frame or drop it
        if (open[c]) begin
          if (open_ok[c]) begin
            active[c]     <= 1'b1;
            words_left[c] <= open_words[c];
          end else if (drops[c] != 8'hFF) begin
            drops[c] <= 8'(increment(16'(drops[c])));
          end
        end

        // Hold one word until the RAM port is free
        if (write[c] && active[c] && words_left[c] != 0 && !close_pending[c]) begin
          hold_valid[c] <= 1'b1;
          hold_data[c]  <= write_data[c];
          words_left[c] <= 6'(decrement(16'(words_left[c])));
        end else if (drain[c]) begin
          hold_valid[c] <= 1'b0;
        end

        // Publish the write pointer after each word
        if (drain[c]) wr_ptr[c] <= 9'(increment(16'(wr_ptr[c])));
        wr_gray_cdc_src[c] <= to_gray(wr_ptr[c]);

        // Close once the last word is in the RAM
        if (close[c] && active[c]) begin
          close_pending[c]      <= 1'b1;
          close_pending_desc[c] <= close_desc[c];
          active[c]             <= 1'b0;
        end else if (desc_push[c]) begin
          close_pending[c] <= 1'b0;
        end

        // Queue descriptors for the handshake
        if (desc_push[c]) queue_tail <= DESC_INDEX_W'(increment(16'(queue_tail)));
        if (desc_pop) queue_head <= DESC_INDEX_W'(increment(16'(queue_head)));
        queue_count <= queue_count + (DESC_INDEX_W+1)'(desc_push[c]) - (DESC_INDEX_W+1)'(desc_pop);
      end

    always_ff @(posedge proto_clk)
      if (desc_push[c]) queue[queue_tail] <= close_pending_desc[c];

    assign src_valid[c] = proto_up && queue_count != 0;
    assign src_data[c]  = queue[queue_head];

    gw_cdc_handshake #(.WIDTH(DESC_W)) desc_crossing (
      .src_clk(proto_clk), .src_rst_n(proto_rst_n), .src_valid(src_valid[c]), .src_ready(src_ready[c]),
      .src_data(src_data[c]),
      .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_valid(desc_valid[c]), .dst_ready(desc_ready[c]),
      .dst_data(desc[c]));
  end

  // Core side, one RAM read every other cycle per channel, channels alternate
  logic [1:0]       out_valid;
  logic [1:0][63:0] out_data;
  logic [1:0]       in_flight;
  logic [1:0]       can_read;
  logic [1:0]       issue;
  logic             last_channel;

  // Compare the pointers in Gray code. The read pointer's Gray copy lags it by one cycle, and that cycle is always
  // one with a read in flight.
  for (genvar c = 0; c < 2; c++) begin : g_read_ready
    assign can_read[c] = core_up && !out_valid[c] && !in_flight[c] && wr_gray_in_core[c] != rd_gray_cdc_src[c];
  end

  always_comb begin
    issue = 2'b00;
    if (can_read[0] && (!can_read[1] || last_channel)) issue[0] = 1'b1;
    else if (can_read[1]) issue[1] = 1'b1;
  end

  assign ram_rd_en   = |issue;
  assign ram_rd_addr = issue[1] ? {1'b1, rd_ptr[1][7:0]} : {1'b0, rd_ptr[0][7:0]};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      rd_ptr       <= '0;
      rd_gray_cdc_src      <= '0;
      out_valid    <= '0;
      out_data     <= '0;
      in_flight    <= '0;
      last_channel <= 1'b0;
    end else if (!core_open) begin
      rd_ptr    <= '0;
      rd_gray_cdc_src   <= '0;
      out_valid <= '0;
      in_flight <= '0;
    end else begin
      if (|issue) last_channel <= issue[1];
      for (int c = 0; c < 2; c++) begin
        if (issue[c]) rd_ptr[c] <= 9'(increment(16'(rd_ptr[c])));
        rd_gray_cdc_src[c]   <= to_gray(rd_ptr[c]);
        in_flight[c] <= issue[c];
        if (in_flight[c]) begin
          out_valid[c] <= 1'b1;
          out_data[c]  <= ram_rd_data[63:0];
        end else if (stg_ready[c]) begin
          out_valid[c] <= 1'b0;
        end
      end
    end

  for (genvar c = 0; c < 2; c++) begin : g_outputs
    assign stg_valid[c] = out_valid[c];
    assign stg_data[c]  = out_data[c];
  end

  logic unused_ram_bits;
  assign unused_ram_bits = ^ram_rd_data[71:64];

endmodule
