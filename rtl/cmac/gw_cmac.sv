// AES-128 CMAC engine

module gw_cmac #(
  parameter int KEY_COUNT   = 16,
  parameter int KEY_INDEX_W = $clog2(KEY_COUNT)
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   key_write,
  input  logic [KEY_INDEX_W-1:0] key_write_index,
  input  logic [127:0]           key_write_data,
  output logic [KEY_COUNT-1:0]   key_ready,

  input  logic                   rx_start_valid,
  output logic                   rx_start_ready,
  input  logic [KEY_INDEX_W-1:0] rx_key_index,
  input  logic [15:0]            rx_data_id,
  input  logic [7:0]             rx_length,
  input  logic                   rx_word_valid,
  output logic                   rx_word_ready,
  input  logic [63:0]            rx_word,
  input  logic                   rx_freshness_valid,
  output logic                   rx_freshness_ready,
  input  logic [63:0]            rx_freshness,
  input  logic                   rx_abort,
  output logic                   rx_tag_valid,
  output logic [127:0]           rx_tag,
  output logic                   rx_key_changed,

  input  logic                   tx_start_valid,
  output logic                   tx_start_ready,
  input  logic [KEY_INDEX_W-1:0] tx_key_index,
  input  logic [15:0]            tx_data_id,
  input  logic [7:0]             tx_length,
  input  logic                   tx_word_valid,
  output logic                   tx_word_ready,
  input  logic [63:0]            tx_word,
  input  logic                   tx_freshness_valid,
  output logic                   tx_freshness_ready,
  input  logic [63:0]            tx_freshness,
  input  logic                   tx_abort,
  output logic                   tx_tag_valid,
  output logic [127:0]           tx_tag,
  output logic                   tx_key_changed
);

  localparam int RX = 0;
  localparam int TX = 1;

  logic [1:0]             context_ready;
  logic [1:0]             context_first;
  logic [1:0]             context_last;
  logic [1:0]             context_complete;
  logic [1:0]             context_parity;
  logic [1:0]             write_request;
  logic [1:0]             write_grant;
  logic [4:0]             write_address [2];
  logic [7:0]             write_byte [2];
  logic [KEY_INDEX_W-1:0] context_key [2];
  logic [1:0]             context_result;
  logic [1:0]             context_finish;
  logic [1:0]             abort;

  logic                   cipher_start;
  logic                   cipher_cancel;
  logic [31:0]            cipher_key;
  logic [31:0]            cipher_block;
  logic                   cipher_busy;
  logic [1:0]             cipher_column;
  logic                   cipher_fetching;
  logic                   cipher_loading;
  logic [31:0]            cipher_chain;
  logic                   cipher_final;
  logic                   cipher_result_valid;
  logic [31:0]            cipher_result;
  logic                   cipher_done;

  logic                   run_context;
  logic                   run_derive;
  logic                   run_first;
  logic                   run_last;
  logic                   run_complete;
  logic                   run_stale;
  logic [KEY_INDEX_W-1:0] run_key;

  assign abort = {tx_abort, rx_abort};

  // Receive and transmit contexts
  gw_cmac_context #(.KEY_INDEX_W(KEY_INDEX_W)) u_rx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start_valid    (rx_start_valid),
    .start_ready    (rx_start_ready),
    .start_key_index(rx_key_index),
    .start_data_id  (rx_data_id),
    .start_length   (rx_length),
    .word_valid     (rx_word_valid),
    .word_ready     (rx_word_ready),
    .word           (rx_word),
    .freshness_valid(rx_freshness_valid),
    .freshness_ready(rx_freshness_ready),
    .freshness      (rx_freshness),
    .drop           (rx_abort),
    .key_write      (key_write),
    .key_write_index(key_write_index),
    .block_ready    (context_ready[RX]),
    .block_first    (context_first[RX]),
    .block_last     (context_last[RX]),
    .block_complete (context_complete[RX]),
    .key_index      (context_key[RX]),
    .block_parity   (context_parity[RX]),
    .write_request  (write_request[RX]),
    .write_grant    (write_grant[RX]),
    .write_address  (write_address[RX]),
    .write_byte     (write_byte[RX]),
    .result_valid   (context_result[RX]),
    .result         (cipher_result),
    .finish         (context_finish[RX]),
    .tag_valid      (rx_tag_valid),
    .tag            (rx_tag),
    .key_changed    (rx_key_changed)
  );

  gw_cmac_context #(.KEY_INDEX_W(KEY_INDEX_W)) u_tx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start_valid    (tx_start_valid),
    .start_ready    (tx_start_ready),
    .start_key_index(tx_key_index),
    .start_data_id  (tx_data_id),
    .start_length   (tx_length),
    .word_valid     (tx_word_valid),
    .word_ready     (tx_word_ready),
    .word           (tx_word),
    .freshness_valid(tx_freshness_valid),
    .freshness_ready(tx_freshness_ready),
    .freshness      (tx_freshness),
    .drop           (tx_abort),
    .key_write      (key_write),
    .key_write_index(key_write_index),
    .block_ready    (context_ready[TX]),
    .block_first    (context_first[TX]),
    .block_last     (context_last[TX]),
    .block_complete (context_complete[TX]),
    .key_index      (context_key[TX]),
    .block_parity   (context_parity[TX]),
    .write_request  (write_request[TX]),
    .write_grant    (write_grant[TX]),
    .write_address  (write_address[TX]),
    .write_byte     (write_byte[TX]),
    .result_valid   (context_result[TX]),
    .result         (cipher_result),
    .finish         (context_finish[TX]),
    .tag_valid      (tx_tag_valid),
    .tag            (tx_tag),
    .key_changed    (tx_key_changed)
  );

  // Stage the column of the next load cycle
  wire       staging      = !cipher_start && (cipher_fetching || (cipher_loading && cipher_column != 2'd3));
  wire [1:0] stage_column = cipher_fetching ? 2'd0 : cipher_column + 2'd1;

  // Write one context byte a cycle, receive first
  // Both contexts share one memory with a single write port, so the transmit context waits while the
  // receive context writes.
  assign write_grant = {!write_request[RX], 1'b1};

  wire       write_context = !write_request[RX];
  wire [4:0] write_offset  = write_address[write_context];
  wire [7:0] write_data    = write_byte[write_context];
  wire       write_any     = |write_request;

  // Hold both messages in one memory per column row
  // Message byte m of a context goes to row m mod 4 at address m[4:2] of its half, so a block column
  // is one read.
  logic [31:0] block_word;

  wire [3:0] read_address = {run_context, context_parity[run_context], stage_column};

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [7:0] memory [16];

    always_ff @(posedge core_clk)
      if (write_any && write_offset[1:0] == 2'(r))
        memory[{write_context, write_offset[4:2]}] <= write_data;

    assign block_word[31 - 8*r -: 8] = memory[read_address];
  end

  // Route the core's column cycles to the running context
  for (genvar c = 0; c < 2; c++) begin : g_route
    wire running_here = !run_derive && run_context == 1'(c);
    assign context_result[c] = running_here && cipher_result_valid;
    assign context_finish[c] = running_here && cipher_done;
  end

  assign cipher_cancel = !run_derive && abort[run_context];

  // Key flags
  logic [KEY_COUNT-1:0] key_written;
  logic [KEY_COUNT-1:0] key_pending;

  assign key_ready = key_written & ~key_pending;

  // Pick the next block when the core is free, receive first
  // A receive block also displaces a transmit block or a derivation before its last round, which then
  // runs again. Ready and pending flags clear one cycle late, so a block that finishes this cycle is masked
  // and no derivation is picked in the cycle in which one finishes.
  logic                   free;
  logic                   displace;
  logic [1:0]             eligible;
  logic [KEY_INDEX_W-1:0] derive_index;
  logic                   pick_receive;
  logic                   pick_derive;
  logic                   pick_transmit;
  logic [KEY_INDEX_W-1:0] pick_key;

  assign free     = !cipher_busy || cipher_done || cipher_cancel;
  assign displace = cipher_busy && !cipher_final && (run_derive || run_context == 1'(TX));

  always_comb begin
    for (int c = 0; c < 2; c++)
      eligible[c] = context_ready[c] && !abort[c] && key_ready[context_key[c]] && !context_finish[c];

    derive_index = '0;
    for (int k = KEY_COUNT - 1; k >= 0; k--)
      if (key_pending[k])
        derive_index = KEY_INDEX_W'(k);
  end

  assign pick_receive  = eligible[RX] && (free || displace);
  assign pick_derive   = !pick_receive && |key_pending && free && !(cipher_done && run_derive);
  assign pick_transmit = !pick_receive && !pick_derive && eligible[TX] && free;
  assign pick_key      = pick_receive ? context_key[RX] : pick_derive ? derive_index : context_key[TX];
  assign cipher_start  = pick_receive || pick_derive || pick_transmit;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_context  <= 1'b0;
      run_derive   <= 1'b0;
      run_first    <= 1'b0;
      run_last     <= 1'b0;
      run_complete <= 1'b0;
      run_stale    <= 1'b0;
      run_key      <= '0;
    end else if (cipher_start) begin
      run_context  <= pick_transmit;
      run_derive   <= pick_derive;
      run_first    <= pick_transmit ? context_first[TX] : context_first[RX];
      run_last     <= !pick_derive && (pick_transmit ? context_last[TX] : context_last[RX]);
      run_complete <= pick_transmit ? context_complete[TX] : context_complete[RX];
      run_key      <= pick_key;
      run_stale    <= key_write && key_write_index == pick_key;
    end else if (key_write && key_write_index == run_key) begin
      run_stale <= 1'b1;
    end
  end

  // Read the key of the picked block
  // The row is read in the start cycle and held until the next start, and the core takes key word c in
  // load cycle c. A key written in the start cycle gives an undefined row, so the message is flagged by
  // key_changed or the derivation is repeated. The table has exactly the rows it uses, so the FPGA keeps it in
  // distributed RAM. Four block RAMs of 16 used rows each crowded the block RAM rows, where routing congests.
  localparam int KEY_TABLE_ADDR_W = KEY_INDEX_W;

  logic [127:0] key_row;

  gw_sram_1r1w #(.ADDR_W(KEY_TABLE_ADDR_W), .DATA_W(128)) u_key_table (
    .wr_clk (core_clk),
    .wr_en  (key_write),
    .wr_addr(KEY_TABLE_ADDR_W'(key_write_index)),
    .wr_data(key_write_data),
    .rd_clk (core_clk),
    .rd_en  (cipher_start),
    .rd_addr(KEY_TABLE_ADDR_W'(pick_key)),
    .rd_data(key_row)
  );

  // Stage each key word in a register that is zero outside its load cycle
  // Word c is loaded in the cycle before load cycle c, so the core's key word is an XOR of terms that are
  // zero when unused and needs no column multiplexer. A start clears the registers, because a displaced
  // block may leave a load in progress.
  logic [31:0] key_stage [4];

  for (genvar c = 0; c < 4; c++) begin : g_key_stage
    always_ff @(posedge core_clk)
      key_stage[c] <= (staging && stage_column == 2'(c)) ? key_row[127 - 32*c -: 32] : 32'h0;
  end

  assign cipher_key = key_stage[0] ^ key_stage[1] ^ key_stage[2] ^ key_stage[3];

  // Store K1 as four rows of one word and the top bit of the next
  // K1 word j needs the top bit of result word j + 1, so row j is formed one cycle late and row 3 in
  // the cycle after the derivation. Each write is registered once more, so the block RAM input comes
  // from a flip-flop, and row 3 lands two cycles after the pending bit clears. That is still before a
  // block of the key reads it, in its second load cycle. Neither write can meet a read of the same row,
  // because a block of that key waits for its pending bit. A stale derivation still writes, but the
  // pending bit keeps the key from being used.
  logic [KEY_INDEX_W+1:0] subkey_read_address;
  logic [KEY_INDEX_W+1:0] subkey_write_address;
  logic [KEY_INDEX_W-1:0] finished_key;
  logic                   finish_write;
  logic [32:0]            subkey_write_data;
  logic [32:0]            subkey_row;
  logic                   subkey_write;
  logic [30:0]            previous_word;
  logic [1:0]             leading_bits;
  logic [31:0]            chain_word;
  logic [31:0]            message_word;
  logic [31:0]            subkey;
  logic [31:0]            subkey_stage;
  logic [31:0]            doubled;

  always_ff @(posedge core_clk) begin
    if (cipher_result_valid)
      previous_word <= cipher_result[30:0];
    if (cipher_result_valid && cipher_column == 2'd0)
      leading_bits <= cipher_result[31:30];
    finish_write <= cipher_done && run_derive;
    finished_key <= run_key;

    subkey_write_address <= finish_write ? {finished_key, 2'd3} : {run_key, cipher_column - 2'd1};
    subkey_write_data    <= finish_write ? {leading_bits[0], {previous_word, 1'b0} ^
                                            (leading_bits[1] ? 32'h87 : 32'h0)}
                                         : {cipher_result[30], previous_word, cipher_result[31]};
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      subkey_write <= 1'b0;
    else
      subkey_write <= finish_write || (cipher_result_valid && run_derive && cipher_column != 2'd0);

  // Fetch K1 rows one cycle ahead of the staging
  assign subkey_read_address = cipher_start ? {pick_key, 2'd0} : {run_key, stage_column + 2'd1};

  gw_sram_1r1w #(.ADDR_W(KEY_INDEX_W + 2), .DATA_W(33)) u_subkey_table (
    .wr_clk (core_clk),
    .wr_en  (subkey_write),
    .wr_addr(subkey_write_address),
    .wr_data(subkey_write_data),
    .rd_clk (core_clk),
    .rd_en  (1'b1),
    .rd_addr(subkey_read_address),
    .rd_data(subkey_row)
  );

  // Double K1 into K2 for a padded last block
  wire [31:0] subkey_column = subkey_row[31:0];
  wire        carry_bit     = stage_column != 2'd3 && subkey_row[32];
  wire        reduce        = stage_column == 2'd3 && subkey_row[32];

  assign doubled = {subkey_column[30:0], carry_bit} ^ (reduce ? 32'h87 : 32'h0);
  assign subkey  = run_complete ? subkey_column : doubled;

  // Stage the block terms in registers cleared when unused
  // Clearing a register costs no logic, so the terms are gated here rather than in the XOR.
  always_ff @(posedge core_clk) begin
    message_word <= (staging && !run_derive) ? block_word : 32'h0;
    chain_word   <= (staging && !run_derive && !run_first) ? cipher_chain : 32'h0;
    subkey_stage <= (staging && run_last) ? subkey : 32'h0;
  end

  assign cipher_block = message_word ^ chain_word ^ subkey_stage;

  gw_cmac_cipher u_cipher (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (cipher_start),
    .cancel      (cipher_cancel),
    .key_word    (cipher_key),
    .block_word  (cipher_block),
    .chain_write (!pick_derive),
    .chain_slot  (pick_transmit),
    .busy        (cipher_busy),
    .column      (cipher_column),
    .fetching    (cipher_fetching),
    .loading     (cipher_loading),
    .chain_word  (cipher_chain),
    .final_round (cipher_final),
    .result_valid(cipher_result_valid),
    .result      (cipher_result),
    .done        (cipher_done)
  );

  // Store keys and derived subkeys
  // A key rewritten while its derivation runs keeps its pending bit, so the derivation is repeated.
  wire derive_done = cipher_done && run_derive && !run_stale &&
                     !(key_write && key_write_index == run_key);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      key_written <= '0;
      key_pending <= '0;
    end else begin
      if (derive_done)
        key_pending[run_key] <= 1'b0;
      if (key_write) begin
        key_written[key_write_index] <= 1'b1;
        key_pending[key_write_index] <= 1'b1;
      end
    end
  end

endmodule
