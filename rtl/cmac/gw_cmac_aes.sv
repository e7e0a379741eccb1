// AES-128 core

module gw_cmac_aes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [127:0] load_block,
  input  logic [127:0] load_key,
  input  logic         cancel,
  output logic         busy,
  output logic         done,
  output logic [127:0] result
);

  logic [127:0] block;
  logic [127:0] key;
  logic [95:0]  finished;
  logic [1:0]   column;
  logic         result_valid;
  logic [31:0]  result_word;
  logic [31:0]  key_word;

  // Hold the block and key for the column load
  // The engine drives the column core directly, and this block interface serves the AES testbench.
  always_ff @(posedge clk)
    if (load) begin
      block <= load_block;
      key   <= load_key;
    end

  assign key_word = key[127 - 32*column -: 32];

  gw_cmac_cipher u_cipher (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (load),
    .cancel      (cancel),
    .key_word    (key_word),
    .block_word  (block[127 - 32*column -: 32]),
    .chain_write (1'b0),
    .chain_slot  (1'b0),
    .busy        (busy),
    .column      (column),
    /* verilator lint_off PINCONNECTEMPTY */
    .fetching    (),
    .loading     (),
    .chain_word  (),
    .final_round (),
    /* verilator lint_on PINCONNECTEMPTY */
    .result_valid(result_valid),
    .result      (result_word),
    .done        (done)
  );

  // Collect the result columns
  always_ff @(posedge clk)
    if (result_valid)
      finished <= {finished[63:0], result_word};

  assign result = {finished, result_word};

endmodule

// The column core shares this file with its block interface, so the AES testbench builds from it alone.
/* verilator lint_off DECLFILENAME */
module gw_cmac_cipher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        cancel,
  input  logic [31:0] key_word,
  input  logic [31:0] block_word,
  input  logic        chain_write,
  input  logic        chain_slot,
  output logic        busy,
  output logic [1:0]  column,
  output logic        fetching,
  output logic        loading,
  output logic [31:0] chain_word,
  output logic        final_round,
  output logic        result_valid,
  output logic [31:0] result,
  output logic        done
);

  localparam int ROUNDS = 10;

  logic [3:0]   round;
  logic [2:0]   step;
  logic         running;
  logic [7:0]   round_constant;
  logic [31:0]  substitute;
  logic [127:0] round_key;
  logic         keep_chain;
  logic         slot;
  logic [1:0]   read_upper;
  logic [1:0]   read_column [4];

  logic [31:0]  diagonal;
  logic [31:0]  sbox_in;
  logic [31:0]  sbox_out;
  logic [31:0]  mixed;
  logic [31:0]  next_key;
  logic [31:0]  write_column;
  logic         write_enable;

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Decode the step
  // Step 4 is the key step that opens every round.
  wire key_step  = running && step == 3'd4;
  wire data_step = running && round != 4'd0 && step != 3'd4;

  assign loading     = running && round == 4'd0 && !fetching;
  assign column      = step[1:0];
  assign final_round = round == 4'(ROUNDS);
  assign busy        = running;

  // Hold the state and the two chaining values in one memory per row
  // Rounds alternate between two state banks, so a column is never overwritten before its diagonal is
  // read. The last round writes its result to the chaining slot of the caller, and the fetch and load
  // cycles read the slot one column ahead, so the caller can stage it with the block word.
  wire [3:0] write_address = final_round ? {1'b1, slot, step[1:0]} : {1'b0, round[0], step[1:0]};

  assign write_enable = loading || (data_step && (!final_round || keep_chain));

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [7:0] memory [16];

    always_ff @(posedge clk)
      if (write_enable)
        memory[write_address] <= write_column[31 - 8*r -: 8];

    assign diagonal[31 - 8*r -: 8] = memory[{read_upper, read_column[r]}];
  end

  assign chain_word = diagonal;

  // Substitute the diagonal or the rotated last key word
  assign sbox_in = key_step ? {round_key[23:0], round_key[31:24]} : diagonal;

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    gw_cmac_sbox u_sbox (
      .in_byte (sbox_in[31 - 8*i -: 8]),
      .out_byte(sbox_out[31 - 8*i -: 8])
    );
  end

  // Mix one column
  always_comb begin
    logic [7:0] a0, a1, a2, a3;
    a0 = sbox_out[31:24];
    a1 = sbox_out[23:16];
    a2 = sbox_out[15:8];
    a3 = sbox_out[7:0];
    mixed[31:24] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    mixed[23:16] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
    mixed[15:8]  = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
    mixed[7:0]   = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
  end

  // Add the round key word, without the column mix in the last round
  // The key register shifts one word per data step, so its head and tail give the next word.
  assign next_key     = round_key[127:96] ^ ((step == 3'd0) ? substitute ^ {round_constant, 24'h000000}
                                                               : round_key[31:0]);
  assign write_column = loading ? block_word ^ key_word : (final_round ? sbox_out : mixed) ^ next_key;

  assign result       = write_column;
  assign result_valid = data_step && final_round && !cancel;
  assign done         = result_valid && step == 3'd3;

  // Sequence fetch, load, rounds and steps
  // The fetch cycle after a start gives the caller one cycle to stage the first key and block words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      fetching       <= 1'b0;
      keep_chain     <= 1'b0;
      slot           <= 1'b0;
      round          <= 4'd0;
      step           <= 3'd0;
      round_constant <= 8'h01;
    end else if (start) begin
      running        <= 1'b1;
      fetching       <= 1'b1;
      keep_chain     <= chain_write;
      slot           <= chain_slot;
      round          <= 4'd0;
      step           <= 3'd0;
      round_constant <= 8'h01;
    end else if (running) begin
      fetching <= 1'b0;
      if (cancel)
        running <= 1'b0;
      if (data_step && step == 3'd0)
        round_constant <= xtime(round_constant);
      if (fetching || step == 3'd4) begin
        step <= 3'd0;
      end else if (step == 3'd3) begin
        if (final_round) begin
          running <= 1'b0;
        end else begin
          round <= round + 4'd1;
          step  <= 3'd4;
        end
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  // Keep the read addresses in registers
  // Every row reads chaining column c + 1 in load cycle c, and row r reads state column step + r in a
  // round. The addresses are counted ahead so that no logic sits before the memories.
  always_ff @(posedge clk) begin
    if (start) begin
      read_upper <= {1'b1, chain_slot};
      for (int r = 0; r < 4; r++)
        read_column[r] <= 2'd0;
    end else if (fetching || (loading && step != 3'd3) || data_step) begin
      for (int r = 0; r < 4; r++)
        read_column[r] <= read_column[r] + 2'd1;
      if (data_step && step == 3'd3)
        read_upper <= {1'b0, round[0]};
    end else if (loading) begin
      read_upper <= 2'b00;
      for (int r = 0; r < 4; r++)
        read_column[r] <= 2'(r);
    end
  end

  // Shift the key words in
  // Key word c arrives in load cycle c, after the fetch cycle, so the caller can stage it from a synchronous read.
  always_ff @(posedge clk) begin
    if (loading)
      round_key <= {round_key[95:0], key_word};
    else if (data_step)
      round_key <= {round_key[95:0], next_key};
    if (key_step)
      substitute <= sbox_out;
  end

endmodule
/* verilator lint_on DECLFILENAME */
