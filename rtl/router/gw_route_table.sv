// Upstream routing table

module gw_route_table
  import gw_pkg::*;
  import gw_router_pkg::*;
#(
  parameter int INDEX_W  = ROUTE_INDEX_W,
  parameter int OVERFLOW = ROUTE_OVERFLOW
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lookup_valid,
  input  logic [ROUTE_KEY_W-1:0] lookup_key,
  output logic                   result_valid,
  output logic                   result_hit,
  output table_target_e          result_where,
  output route_result_t          result,

  input  logic                   write_request,
  input  table_target_e          write_target,
  input  logic [INDEX_W-1:0]     write_index,
  input  logic [71:0]            write_entry,
  output logic                   write_done,
  output logic                   ready
);

  localparam int ENTRY_W = 72;

  function automatic logic [31:0] key_crc(input logic [ROUTE_KEY_W-1:0] key);
    logic [39:0] value;
    logic [31:0] crc;
    logic        feedback;
    value = {2'b00, key};
    crc   = 32'hFFFF_FFFF;
    for (int i = 39; i >= 0; i--) begin
      feedback = crc[31] ^ value[i];
      crc      = {crc[30:0], 1'b0} ^ ({32{feedback}} & 32'h04C1_1DB7);
    end
    return crc;
  endfunction

  function automatic logic [ROUTE_KEY_W-1:0][31:0] crc_columns();
    logic [ROUTE_KEY_W-1:0][31:0] columns;
    for (int i = 0; i < ROUTE_KEY_W; i++) columns[i] = key_crc(ROUTE_KEY_W'(1) << i) ^ key_crc('0);
    return columns;
  endfunction

  // Hash stage
  logic                   hash_valid;
  logic [ROUTE_KEY_W-1:0] hash_key;
  logic [INDEX_W-1:0]     hash_first;
  logic [INDEX_W-1:0]     hash_second;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            lookup_crc;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hash as a sum of precomputed columns, which maps to fewer LUTs than the bit-serial form
  localparam logic [31:0] CRC_BASE = key_crc('0);
  localparam logic [ROUTE_KEY_W*32-1:0] CRC_COLUMNS = crc_columns();

  always_comb begin
    lookup_crc = CRC_BASE;
    for (int i = 0; i < ROUTE_KEY_W; i++) begin
      if (lookup_key[i]) lookup_crc = lookup_crc ^ CRC_COLUMNS[i*32 +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid  <= 1'b0;
      hash_key    <= '0;
      hash_first  <= '0;
      hash_second <= '0;
    end else begin
      hash_valid  <= lookup_valid;
      if (lookup_valid) begin
        hash_key    <= lookup_key;
        hash_first  <= lookup_crc[INDEX_W-1:0];
        hash_second <= lookup_crc[16 +: INDEX_W];
      end
    end
  end

  // Clear both arrays after reset
  // Only the valid bit is cleared. A bucket without it never hits, so the rest of its word is never used.
  logic               clearing;
  logic [INDEX_W-1:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index) clearing <= 1'b0;
    end
  end

  assign ready = !clearing;

  // Host write port
  // Write only in a cycle without a new lookup. The lookup presented one cycle earlier reads the arrays and the
  // overflow store in the write cycle, so it sees the old entry.
  logic write_now;
  logic array_write [2];
  logic [INDEX_W-1:0] array_write_index;
  logic [ENTRY_W-1:0] array_write_entry;

  assign write_now = write_request && !clearing && !lookup_valid && !write_done;

  always_comb begin
    array_write[0] = clearing || (write_now && write_target == TABLE_ARRAY0);
    array_write[1] = clearing || (write_now && write_target == TABLE_ARRAY1);
    array_write_index = clearing ? clear_index : write_index;
    array_write_entry = {write_entry[ENTRY_W-1] && !clearing, write_entry[ENTRY_W-2:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_done <= 1'b0;
    else        write_done <= write_now;
  end

  // Choice arrays
  logic [ENTRY_W-1:0] bucket [2];

  for (genvar a = 0; a < 2; a++) begin : g_array
    logic [INDEX_W-1:0] read_index;

    // Choose the address outside the port list, where Icarus does not take a generate constant in an expression
    assign read_index = a == 0 ? hash_first : hash_second;

    gw_sram_1r1w #(.ADDR_W(INDEX_W), .DATA_W(ENTRY_W)) u_sram (
      .wr_clk (clk),
      .wr_en  (array_write[a]),
      .wr_addr(array_write_index),
      .wr_data(array_write_entry),
      .rd_clk (clk),
      .rd_en  (hash_valid),
      .rd_addr(read_index),
      .rd_data(bucket[a])
    );
  end

  // Overflow store
  // The keys are registers, compared all at once. The results are read from LUT RAM with the index of the matching
  // key, which is encoded with an OR because a key stands in one place only. The result is read in the cycle of the
  // compare, so a write in that cycle is not seen, as for the arrays.
  localparam int SLOT_W = $clog2(OVERFLOW);

  logic [ENTRY_W-1:ENTRY_W-1-ROUTE_KEY_W] overflow_key     [OVERFLOW];
  logic [ROUTE_RESULT_W-1:0]              overflow_results [OVERFLOW];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < OVERFLOW; i++) overflow_key[i] <= '0;
    end else if (write_now && write_target == TABLE_OVERFLOW) begin
      overflow_key[write_index[SLOT_W-1:0]] <= write_entry[ENTRY_W-1:ENTRY_W-1-ROUTE_KEY_W];
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && write_target == TABLE_OVERFLOW) begin
      overflow_results[write_index[SLOT_W-1:0]] <= write_entry[ROUTE_RESULT_W-1:0];
    end
  end

  // Compare overflow entries
  logic [OVERFLOW-1:0] overflow_match;
  logic [SLOT_W-1:0]   overflow_slot;

  always_comb begin
    overflow_slot = '0;
    for (int i = 0; i < OVERFLOW; i++) begin
      overflow_match[i] = overflow_key[i][71] && overflow_key[i][70:33] == hash_key;
      if (overflow_match[i]) overflow_slot = overflow_slot | SLOT_W'(i);
    end
  end

  logic                   compare_valid;
  logic [ROUTE_KEY_W-1:0] compare_key;
  logic                   overflow_hit;
  route_result_t          overflow_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid   <= 1'b0;
      compare_key     <= '0;
      overflow_hit    <= 1'b0;
      overflow_result <= '0;
    end else begin
      compare_valid <= hash_valid;
      if (hash_valid) begin
        compare_key     <= hash_key;
        overflow_hit    <= |overflow_match;
        overflow_result <= overflow_results[overflow_slot];
      end
    end
  end

  // Select the result
  logic bucket_hit [2];

  always_comb begin
    for (int a = 0; a < 2; a++) bucket_hit[a] = bucket[a][71] && bucket[a][70:33] == compare_key;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_where <= TABLE_ARRAY0;
      result       <= '0;
    end else begin
      result_valid <= compare_valid;
      if (compare_valid) begin
        result_hit <= bucket_hit[0] || bucket_hit[1] || overflow_hit;
        if (bucket_hit[0]) begin
          result_where <= TABLE_ARRAY0;
          result       <= bucket[0][31:0];
        end else if (bucket_hit[1]) begin
          result_where <= TABLE_ARRAY1;
          result       <= bucket[1][31:0];
        end else begin
          result_where <= TABLE_OVERFLOW;
          result       <= overflow_hit ? overflow_result : '0;
        end
      end
    end
  end

endmodule
