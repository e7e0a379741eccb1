// AES-128 CMAC engine

module gw_cmac #(
  parameter int KEY_COUNT   = 16,
  parameter int KEY_INDEX_W = $clog2(KEY_COUNT),
  parameter bit DERIVE      = 1'b0
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [KEY_COUNT-1:0]   key_ready,
  output logic                   key_request,
  output logic [KEY_INDEX_W-1:0] key_request_index,
  output logic [1:0]             key_request_select,
  input  logic                   key_grant,
  input  logic                   key_grant_copy,
  input  logic [31:0]            key_word,
  input  logic [32:0]            subkey_word,
  input  logic                   key_notice,
  input  logic [KEY_INDEX_W-1:0] key_notice_index,
  input  logic                   key_notice_copy,

  input  logic                   derive_request,
  input  logic [KEY_INDEX_W-1:0] derive_index,
  output logic                   derive_result_valid,
  output logic [31:0]            derive_result,
  output logic                   derive_done,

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
  logic [1:0]             context_copy;
  logic [1:0]             copy_write;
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

  assign abort = {tx_abort, rx_abort};

  // Receive and transmit contexts
  gw_cmac_context #(.KEY_INDEX_W(KEY_INDEX_W)) u_rx (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start_valid     (rx_start_valid),
    .start_ready     (rx_start_ready),
    .start_key_index (rx_key_index),
    .start_data_id   (rx_data_id),
    .start_length    (rx_length),
    .word_valid      (rx_word_valid),
    .word_ready      (rx_word_ready),
    .word            (rx_word),
    .freshness_valid (rx_freshness_valid),
    .freshness_ready (rx_freshness_ready),
    .freshness       (rx_freshness),
    .drop            (rx_abort),
    .key_notice      (key_notice),
    .key_notice_index(key_notice_index),
    .key_notice_copy (key_notice_copy),
    .copy_write      (copy_write[RX]),
    .copy_value      (key_grant_copy),
    .block_ready     (context_ready[RX]),
    .block_first     (context_first[RX]),
    .block_last      (context_last[RX]),
    .block_complete  (context_complete[RX]),
    .key_index       (context_key[RX]),
    .key_copy        (context_copy[RX]),
    .block_parity    (context_parity[RX]),
    .write_request   (write_request[RX]),
    .write_grant     (write_grant[RX]),
    .write_address   (write_address[RX]),
    .write_byte      (write_byte[RX]),
    .result_valid    (context_result[RX]),
    .result          (cipher_result),
    .finish          (context_finish[RX]),
    .tag_valid       (rx_tag_valid),
    .tag             (rx_tag),
    .key_changed     (rx_key_changed)
  );

  gw_cmac_context #(.KEY_INDEX_W(KEY_INDEX_W)) u_tx (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start_valid     (tx_start_valid),
    .start_ready     (tx_start_ready),
    .start_key_index (tx_key_index),
    .start_data_id   (tx_data_id),
    .start_length    (tx_length),
    .word_valid      (tx_word_valid),
    .word_ready      (tx_word_ready),
    .word            (tx_word),
    .freshness_valid (tx_freshness_valid),
    .freshness_ready (tx_freshness_ready),
    .freshness       (tx_freshness),
    .drop            (tx_abort),
    .key_notice      (key_notice),
    .key_notice_index(key_notice_index),
    .key_notice_copy (key_notice_copy),
    .copy_write      (copy_write[TX]),
    .copy_value      (key_grant_copy),
    .block_ready     (context_ready[TX]),
    .block_first     (context_first[TX]),
    .block_last      (context_last[TX]),
    .block_complete  (context_complete[TX]),
    .key_index       (context_key[TX]),
    .key_copy        (context_copy[TX]),
    .block_parity    (context_parity[TX]),
    .write_request   (write_request[TX]),
    .write_grant     (write_grant[TX]),
    .write_address   (write_address[TX]),
    .write_byte      (write_byte[TX]),
    .result_valid    (context_result[TX]),
    .result          (cipher_result),
    .finish          (context_finish[TX]),
    .tag_valid       (tx_tag_valid),
    .tag             (tx_tag),
    .key_changed     (tx_key_changed)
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

  // Pick the next block when the core is free, receive first
  // A receive block also displaces a transmit block or a derivation before its last round, which then
  // runs again. The first block of a message waits for its key to be ready, and the later blocks use the
  // copy that the first one took. Ready flags clear one cycle late, so a block that finishes this cycle
  // is masked.
  logic       free;
  logic       displace;
  logic [1:0] eligible;
  logic       pick_receive;
  logic       pick_derive;
  logic       pick_transmit;

  assign free     = !cipher_busy || cipher_done || cipher_cancel;
  assign displace = cipher_busy && !cipher_final && (run_derive || run_context == 1'(TX));

  always_comb
    for (int c = 0; c < 2; c++)
      eligible[c] = context_ready[c] && !abort[c] && !context_finish[c] &&
                    (!context_first[c] || key_ready[context_key[c]]);

  assign pick_receive  = eligible[RX] && (free || displace);
  assign pick_derive   = DERIVE && !pick_receive && derive_request && free && !(cipher_done && run_derive);
  assign pick_transmit = !pick_receive && !pick_derive && eligible[TX] && free;

  // Offer the picked block to the key store
  // The request is the pick of the previous cycle. The store reads the key of that request in the cycle
  // of its grant, so the block starts only if the pick of the grant cycle is still the same block.
  logic next_receive;
  logic next_derive;

  wire pick_context = pick_transmit;
  wire pick_first   = context_first[pick_context];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      key_request        <= 1'b0;
      key_request_index  <= '0;
      key_request_select <= 2'b00;
      next_receive       <= 1'b0;
      next_derive        <= 1'b0;
    end else begin
      key_request        <= pick_receive || pick_derive || pick_transmit;
      key_request_index  <= pick_derive ? derive_index : context_key[pick_context];
      key_request_select <= pick_derive ? 2'b11 : {pick_first, !pick_first && context_copy[pick_context]};
      next_receive       <= pick_receive;
      next_derive        <= pick_derive;
    end
  end

  wire start_receive  = key_grant && next_receive && pick_receive;
  wire start_derive   = key_grant && next_derive && pick_derive;
  wire start_transmit = key_grant && key_request && !next_receive && !next_derive && pick_transmit;

  assign cipher_start = start_receive || start_derive || start_transmit;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_context  <= 1'b0;
      run_derive   <= 1'b0;
      run_first    <= 1'b0;
      run_last     <= 1'b0;
      run_complete <= 1'b0;
    end else if (cipher_start) begin
      run_context  <= start_transmit;
      run_derive   <= start_derive;
      run_first    <= start_transmit ? context_first[TX] : context_first[RX];
      run_last     <= !start_derive && (start_transmit ? context_last[TX] : context_last[RX]);
      run_complete <= start_transmit ? context_complete[TX] : context_complete[RX];
    end
  end

  // Note the key copy of a first block
  // The store answers with the copy one cycle after the grant. A displaced first block takes the copy
  // again when it runs again, which is safe because no block of its message has finished.
  logic copy_pending;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      copy_pending <= 1'b0;
    else
      copy_pending <= cipher_start && !start_derive &&
                      (start_transmit ? context_first[TX] : context_first[RX]);

  assign copy_write = {copy_pending && run_context, copy_pending && !run_context};

  // Stage the key and subkey words from the store
  // The store streams column c of the granted key in the cycle after staging cycle c - 1, so the words
  // land in one register each and the core takes them in the following load cycle.
  logic [31:0] key_stage;
  logic [31:0] chain_word;
  logic [31:0] message_word;
  logic [31:0] subkey;
  logic [31:0] subkey_stage;
  logic [31:0] doubled;

  always_ff @(posedge core_clk)
    if (staging)
      key_stage <= key_word;

  assign cipher_key = key_stage;

  // Double K1 into K2 for a padded last block
  // Each subkey row carries the top bit of the next K1 word, and row 3 the top bit of K1.
  wire [31:0] subkey_column = subkey_word[31:0];
  wire        carry_bit     = stage_column != 2'd3 && subkey_word[32];
  wire        reduce        = stage_column == 2'd3 && subkey_word[32];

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
    .chain_write (!start_derive),
    .chain_slot  (start_transmit),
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

  // Hand the encrypted zero block to the store, which forms K1
  assign derive_result_valid = DERIVE && run_derive && cipher_result_valid;
  assign derive_result       = cipher_result;
  assign derive_done         = DERIVE && run_derive && cipher_done;

endmodule
