// Stand-in page server

module tb_page_server #(
  parameter int INIT_CYCLES = 300
) (
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic        refuse,

  input  logic        page_read_valid,
  output logic        page_read_ready,
  input  logic [14:0] page_read_page,
  output logic        page_word_valid,
  output logic [63:0] page_word,
  output logic        page_word_last,
  output logic [31:0] pages_served
);

  // Byte i of page p, the C++ side computes the same
  function automatic logic [7:0] page_byte(input logic [14:0] page, input logic [9:0] index);
    return 8'(32'(index) * 7 + 32'(page) * 29 + 32'(page >> 8) * 3 + 32'(index >> 8));
  endfunction

  logic [15:0] init_count;
  logic [3:0]  delay;
  logic [7:0]  lfsr;
  logic        busy;
  logic [14:0] page;
  logic [7:0]  word_index;
  logic [1:0]  column;

  // Take a request after the initialization time and a varying delay, as the controller does
  assign page_read_ready = page_read_valid && !busy && !refuse && init_count == INIT_CYCLES[15:0] && delay == '0;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      init_count      <= '0;
      delay           <= 4'd3;
      lfsr            <= 8'h5A;
      busy            <= 1'b0;
      page            <= '0;
      word_index      <= '0;
      column          <= '0;
      page_word_valid <= 1'b0;
      page_word_last  <= 1'b0;
      page_word       <= '0;
      pages_served    <= '0;
    end else begin
      page_word_valid <= 1'b0;
      page_word_last  <= 1'b0;
      lfsr            <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
      if (init_count != INIT_CYCLES[15:0]) init_count <= init_count + 16'd1;
      if (page_read_valid && delay != '0) delay <= delay - 4'd1;

      if (page_read_ready) begin
        busy       <= 1'b1;
        page       <= page_read_page;
        word_index <= '0;
        column     <= '0;
        delay      <= lfsr[3:0];
      end

      // Return a word every fourth cycle, as sixteen-bit columns would
      if (busy) begin
        column <= column + 2'd1;
        if (column == 2'd3) begin
          page_word_valid <= 1'b1;
          page_word_last  <= word_index == 8'd127;
          for (int b = 0; b < 8; b++) begin
            page_word[8*b +: 8] <= page_byte(page, {word_index[6:0], 3'(b)});
          end
          word_index <= word_index + 8'd1;
          if (word_index == 8'd127) begin
            busy         <= 1'b0;
            pages_served <= pages_served + 32'd1;
          end
        end
      end
    end
  end

endmodule
