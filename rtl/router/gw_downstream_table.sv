// Downstream table

module gw_downstream_table
  import gw_downstream_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    lookup_valid [2],
  input  logic [DOWN_KEY_W-1:0]   lookup_key   [2],
  output logic                    result_valid [2],
  output logic                    result_hit   [2],
  output down_result_t            result       [2],

  input  logic                    write_request,
  input  logic                    write_target,
  input  logic [DOWN_INDEX_W-1:0] write_index,
  input  logic                    write_entry_valid,
  input  logic [DOWN_KEY_W-1:0]   write_key,
  input  down_result_t            write_result,
  output logic                    write_done,
  output logic                    hold_lookups,
  output logic                    ready
);

  localparam int INDEX_W  = DOWN_INDEX_W;
  localparam int KEY_W    = DOWN_KEY_W;
  localparam int STORED_W = DOWN_STORED_KEY_W;
  localparam int WORD_W   = 36;

  // CRC-32 of {2'b00, key}, most significant bit first, no reflection and no final inversion
  function automatic logic [31:0] key_crc(input logic [KEY_W-1:0] key);
    logic [39:0] value;
    logic [31:0] crc;
    value = {2'b00, key};
    crc   = 32'hFFFF_FFFF;
    for (int i = 39; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ value[i]}} & 32'h04C1_1DB7);
    end
    return crc;
  endfunction

  // The CRC is affine in the key, so each index bit is a constant XOR the key bits under its mask
  function automatic logic [32*KEY_W-1:0] crc_masks();
    logic [32*KEY_W-1:0] masks;
    logic [31:0]         column;
    for (int i = 0; i < KEY_W; i++) begin
      column = key_crc(KEY_W'(1) << i) ^ key_crc('0);
      for (int j = 0; j < 32; j++) masks[j*KEY_W + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [31:0]         CRC_BASE  = key_crc('0);
  localparam logic [32*KEY_W-1:0] CRC_MASKS = crc_masks();

  // Keep the key bits that the bucket index does not determine
  // Two keys that hash to one bucket and agree in these bits are equal, because the index bits restricted to the
  // implied key bits form an invertible 10x10 matrix over GF(2).
  function automatic logic [STORED_W-1:0] stored_key(input logic [KEY_W-1:0] key, input logic [KEY_W-1:0] implied);
    logic [STORED_W-1:0] kept;
    int                  n;
    kept = '0;
    n    = 0;
    for (int i = 0; i < KEY_W; i++) begin
      if (!implied[i]) begin
        kept[n] = key[i];
        n++;
      end
    end
    return kept;
  endfunction

  // Clear both arrays after reset through port A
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

  // Hash stage
  logic               hash_valid  [2];
  logic [KEY_W-1:0]   hash_key    [2];
  logic [INDEX_W-1:0] hash_first  [2];
  logic [INDEX_W-1:0] hash_second [2];

  for (genvar p = 0; p < 2; p++) begin : g_hash
    logic [INDEX_W-1:0] first;
    logic [INDEX_W-1:0] second;

    always_comb begin
      for (int j = 0; j < INDEX_W; j++) begin
        first[j]  = CRC_BASE[j] ^ (^(lookup_key[p] & CRC_MASKS[j*KEY_W +: KEY_W]));
        second[j] = CRC_BASE[16 + j] ^ (^(lookup_key[p] & CRC_MASKS[(16 + j)*KEY_W +: KEY_W]));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hash_valid[p]  <= 1'b0;
        hash_key[p]    <= '0;
        hash_first[p]  <= '0;
        hash_second[p] <= '0;
      end else begin
        hash_valid[p] <= lookup_valid[p];
        if (lookup_valid[p]) begin
          hash_key[p]    <= lookup_key[p];
          hash_first[p]  <= first;
          hash_second[p] <= second;
        end
      end
    end
  end

  // Host writes
  // A write needs a cycle in which neither port reads the arrays, because a read on one port of the address that
  // the other port writes returns undefined data. After 16 cycles without one, the lookups are held off.
  logic       write_now;
  logic [3:0] write_wait;

  assign write_now = write_request && !clearing && !write_done && !hash_valid[0] && !hash_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done   <= 1'b0;
      write_wait   <= '0;
      hold_lookups <= 1'b0;
    end else begin
      write_done <= write_now;
      if (!write_request || write_now || write_done) begin
        write_wait   <= '0;
        hold_lookups <= 1'b0;
      end else if (!clearing) begin
        if (!(&write_wait)) write_wait <= write_wait + 1'b1;
        else                hold_lookups <= 1'b1;
      end
    end
  end

  // Choice arrays
  // Each array is two true dual-port blocks, port A for uplink 0, the clear and the host, port B for uplink 1. A
  // word is the valid bit, the kept key bits and the result. Only the valid bit is cleared.
  logic [WORD_W-1:0]  bucket       [2][2];
  logic [STORED_W-1:0] compare_kept [2][2];
  logic               compare_valid [2];
  logic [KEY_W-1:0]   compare_key   [2];

  logic [INDEX_W-1:0] host_index;

  assign host_index = clearing ? clear_index : write_index;

  for (genvar a = 0; a < 2; a++) begin : g_array
    localparam logic [KEY_W-1:0] IMPLIED = a == 0 ? DOWN_IMPLIED_FIRST : DOWN_IMPLIED_SECOND;

    logic               a_write;
    logic [INDEX_W-1:0] a_address;
    logic [INDEX_W-1:0] b_address;
    logic [WORD_W-1:0]  word;

    // Choose the addresses outside the port list, where Icarus does not take a generate constant in an expression
    assign b_address = a == 0 ? hash_first[1] : hash_second[1];

    assign word      = {write_entry_valid && !clearing, stored_key(write_key, IMPLIED), write_result};
    assign a_write   = clearing || (write_now && write_target == 1'(a));
    assign a_address = clearing || write_now ? host_index : (a == 0 ? hash_first[0] : hash_second[0]);

    for (genvar s = 0; s < WORD_W / 18; s++) begin : g_slice
      gw_sram_2rw #(.ADDR_W(INDEX_W), .DATA_W(18)) u_sram (
        .a_clk     (clk),
        .a_en      (hash_valid[0] || a_write),
        .a_wr_en   (a_write),
        .a_addr    (a_address),
        .a_wr_data (word[18*s +: 18]),
        .a_rd_data (bucket[a][0][18*s +: 18]),
        .b_clk     (clk),
        .b_en      (hash_valid[1]),
        .b_wr_en   (1'b0),
        .b_addr    (b_address),
        .b_wr_data (word[18*s +: 18]),
        .b_rd_data (bucket[a][1][18*s +: 18])
      );
    end

    for (genvar p = 0; p < 2; p++) begin : g_kept
      assign compare_kept[a][p] = stored_key(compare_key[p], IMPLIED);
    end
  end

  // Compare and select
  for (genvar p = 0; p < 2; p++) begin : g_compare
    logic first_hit;
    logic second_hit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        compare_valid[p] <= 1'b0;
        compare_key[p]   <= '0;
      end else begin
        compare_valid[p] <= hash_valid[p];
        if (hash_valid[p]) compare_key[p] <= hash_key[p];
      end
    end

    // Compare two key bits a LUT and keep those results, which maps the compare into about half the LUTs that
    // synthesis finds on its own
    (* keep *) logic [STORED_W/2-1:0] first_pairs;
    (* keep *) logic [STORED_W/2-1:0] second_pairs;

    always_comb begin
      for (int i = 0; i < STORED_W / 2; i++) begin
        first_pairs[i]  = bucket[0][p][7 + 2*i +: 2] == compare_kept[0][p][2*i +: 2];
        second_pairs[i] = bucket[1][p][7 + 2*i +: 2] == compare_kept[1][p][2*i +: 2];
      end
    end

    assign first_hit  = bucket[0][p][WORD_W-1] && &first_pairs;
    assign second_hit = bucket[1][p][WORD_W-1] && &second_pairs;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid[p] <= 1'b0;
        result_hit[p]   <= 1'b0;
        result[p]       <= '0;
      end else begin
        result_valid[p] <= compare_valid[p];
        if (compare_valid[p]) begin
          result_hit[p] <= first_hit || second_hit;
          result[p]     <= first_hit ? bucket[0][p][6:0] : bucket[1][p][6:0];
        end
      end
    end
  end

endmodule
