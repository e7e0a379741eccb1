// CMAC message context

module gw_cmac_context #(
  parameter int KEY_INDEX_W = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start_valid,
  output logic                   start_ready,
  input  logic [KEY_INDEX_W-1:0] start_key_index,
  input  logic [15:0]            start_data_id,
  input  logic [7:0]             start_length,

  input  logic                   word_valid,
  output logic                   word_ready,
  input  logic [63:0]            word,

  input  logic                   freshness_valid,
  output logic                   freshness_ready,
  input  logic [63:0]            freshness,

  input  logic                   drop,

  input  logic                   key_notice,
  input  logic [KEY_INDEX_W-1:0] key_notice_index,
  input  logic                   key_notice_copy,
  input  logic                   copy_write,
  input  logic                   copy_value,

  output logic                   block_ready,
  output logic                   block_first,
  output logic                   block_last,
  output logic                   block_complete,
  output logic [KEY_INDEX_W-1:0] key_index,
  output logic                   key_copy,
  output logic                   block_parity,

  output logic                   write_request,
  input  logic                   write_grant,
  output logic [4:0]             write_address,
  output logic [7:0]             write_byte,

  input  logic                   result_valid,
  input  logic [31:0]            result,
  input  logic                   finish,

  output logic                   tag_valid,
  output logic [127:0]           tag,
  output logic                   key_changed
);

  logic        active;
  logic [7:0]  pdu_left;
  logic [5:0]  position;
  logic [1:0]  oldest;
  logic        ended;
  logic        end_parity;
  logic        end_complete;
  logic        marked;
  logic        copy_known;
  logic [15:0] data_id;
  logic [1:0]  id_lane;
  logic [7:0]  word_lane;
  logic [7:0]  freshness_lane;

  // Decide this cycle's byte
  // The message goes to the shared memory one byte a cycle: the data ID, the PDU bytes, the freshness
  // value, then the padding up to the end of the block.
  wire start_accept = start_valid && start_ready;
  wire identifying  = |id_lane;
  wire words_done   = pdu_left == 8'd0;
  wire padding      = words_done && !identifying && freshness_lane == 8'd0;
  wire tail_done    = padding && position[3:0] == 4'd0;
  wire byte_step    = write_request && write_grant;

  // Count the blocks held beyond the oldest unfinished one
  // At most two blocks are held, so two bits of the byte position less the count of finished blocks
  // give the fill in whole blocks.
  wire [1:0] held   = position[5:4] - oldest;
  wire       full   = held == 2'd2;

  assign write_address   = position[4:0];
  assign block_parity    = oldest[0];
  assign write_request   = active && !full && !tail_done &&
                           (identifying || padding || (words_done ? freshness_valid : word_valid));
  assign start_ready     = !active && !drop;
  assign word_ready      = byte_step && !identifying && !words_done && (word_lane[7] || pdu_left == 8'd1);
  assign freshness_ready = byte_step && freshness_lane[7];

  // Select the byte with one-hot lanes
  // Each lane register is zero outside its phase, so the byte is a plain OR of the enabled lanes.
  always_comb begin
    write_byte = {padding && !marked, 7'b0000000} | (data_id[15:8] & {8{id_lane[0]}}) |
                 (data_id[7:0] & {8{id_lane[1]}});
    for (int i = 0; i < 8; i++)
      write_byte = write_byte | (word[8*i +: 8] & {8{word_lane[i]}}) |
                   (freshness[63 - 8*i -: 8] & {8{freshness_lane[i]}});
  end

  // Hold the data ID for its two byte cycles
  always_ff @(posedge clk)
    if (start_accept)
      data_id <= start_data_id;

  // Track message progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      key_index       <= '0;
      key_copy        <= 1'b0;
      copy_known      <= 1'b0;
      pdu_left        <= 8'd0;
      position        <= 6'd0;
      oldest          <= 2'd0;
      ended           <= 1'b0;
      end_parity      <= 1'b0;
      end_complete    <= 1'b0;
      marked          <= 1'b0;
      id_lane         <= 2'b00;
      word_lane       <= 8'd0;
      freshness_lane  <= 8'd0;
      block_first     <= 1'b0;
      block_ready     <= 1'b0;
      tag_valid       <= 1'b0;
      key_changed     <= 1'b0;
    end else begin
      tag_valid <= 1'b0;
      if (drop) begin
        active      <= 1'b0;
        block_ready <= 1'b0;
      end else if (start_accept) begin
        active          <= 1'b1;
        key_index       <= start_key_index;
        copy_known      <= 1'b0;
        pdu_left        <= start_length;
        position        <= 6'd0;
        oldest          <= 2'd0;
        ended           <= 1'b0;
        marked          <= 1'b0;
        id_lane         <= 2'b01;
        word_lane       <= 8'd0;
        freshness_lane  <= 8'd0;
        block_first     <= 1'b1;
        block_ready     <= 1'b0;
        key_changed     <= 1'b0;
      end else begin
        if (byte_step) begin
          position <= position + 6'd1;
          if (padding)
            marked <= 1'b1;
          if (!words_done && !identifying)
            pdu_left <= pdu_left - 8'd1;
          id_lane <= {id_lane[0], 1'b0};
          if (identifying) begin
            word_lane      <= {7'd0, id_lane[1] && !words_done};
            freshness_lane <= {7'd0, id_lane[1] && words_done};
          end else if (pdu_left == 8'd1) begin
            word_lane      <= 8'd0;
            freshness_lane <= 8'd1;
          end else begin
            word_lane      <= {word_lane[6:0], word_lane[7]};
            freshness_lane <= {freshness_lane[6:0], 1'b0};
          end
        end

        // Note the block that holds the last freshness byte
        if (freshness_ready) begin
          ended        <= 1'b1;
          end_parity   <= position[4];
          end_complete <= position[3:0] == 4'd15;
        end

        if (finish) begin
          oldest      <= oldest + 2'd1;
          block_first <= 1'b0;
        end
        // Flag a write to the key copy in use
        if (copy_write) begin
          key_copy   <= copy_value;
          copy_known <= 1'b1;
        end
        if (active && copy_known && key_notice && key_notice_index == key_index && key_notice_copy == key_copy)
          key_changed <= 1'b1;

        // Flag a ready block one cycle late, and never in the cycle after it finishes
        block_ready <= active && !finish && held != 2'd0;

        if (finish && block_last) begin
          active    <= 1'b0;
          tag_valid <= 1'b1;
        end
      end
    end
  end

  assign block_last     = ended && end_parity == oldest[0];
  assign block_complete = end_complete;

  // Shift the result words into the tag
  always_ff @(posedge clk)
    if (result_valid)
      tag <= {tag[95:0], result};

endmodule
