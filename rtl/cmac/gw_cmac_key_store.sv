// CMAC key store

module gw_cmac_key_store #(
  parameter int ENGINES     = 8,
  parameter int KEY_COUNT   = 16,
  parameter int KEY_INDEX_W = $clog2(KEY_COUNT)
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   word_write,
  input  logic [KEY_INDEX_W-1:0] word_index,
  input  logic [1:0]             word_column,
  input  logic [31:0]            word_data,
  input  logic                   activate,
  input  logic [KEY_INDEX_W-1:0] activate_index,
  output logic                   busy,
  output logic [KEY_COUNT-1:0]   ready,
  output logic [KEY_COUNT-1:0]   standby,
  output logic [KEY_COUNT-1:0]   deriving,
  output logic [KEY_COUNT-1:0]   active,

  input  logic [ENGINES-1:0]     request,
  input  logic [KEY_INDEX_W-1:0] request_index [ENGINES],
  input  logic [1:0]             request_select [ENGINES],
  output logic [ENGINES-1:0]     grant,
  output logic [1:0]             grant_copy,
  output logic [31:0]            key_word [2],
  output logic [32:0]            subkey_word [2],
  output logic                   notice,
  output logic [KEY_INDEX_W-1:0] notice_index,
  output logic                   notice_copy,

  output logic                   derive_request,
  output logic [KEY_INDEX_W-1:0] derive_index,
  input  logic                   derive_result_valid,
  input  logic [31:0]            derive_result,
  input  logic                   derive_done
);

  localparam int GROUP    = ENGINES / 2;
  localparam int LANES    = GROUP + 1;
  localparam int LANE_W   = $clog2(LANES);
  localparam int ADDR_W   = 10;
  localparam int STREAM   = 4;

  // Copy flags
  // A copy is ready when its four words are written and its K1 is derived. Only the inactive copy is
  // ever written, and activation swaps the two flags with the copies, so the active copy of a ready slot
  // stays ready.
  logic [KEY_COUNT-1:0] pending;

  assign deriving = pending;

  // Write arbitration inputs
  logic word_waiting;
  logic word_granted;
  logic subkey_waiting;
  logic subkey_granted;
  logic subkey_writing;
  logic [1:0] subkey_column;

  assign busy = word_waiting;

  // Derivation state
  typedef enum logic [1:0] {DERIVE_IDLE, DERIVE_RUN, DERIVE_WRITE} derive_state_e;

  derive_state_e          derive_state;
  logic                   stale;
  logic [127:0]           encrypted;
  logic [KEY_INDEX_W-1:0] lowest_pending;

  always_comb begin
    lowest_pending = '0;
    for (int k = KEY_COUNT - 1; k >= 0; k--)
      if (pending[k])
        lowest_pending = KEY_INDEX_W'(k);
  end

  assign derive_request = derive_state == DERIVE_RUN;
  assign subkey_waiting = derive_state == DERIVE_WRITE && !subkey_writing;

  // Ports
  // Port 0 serves the first half of the engines and every write, port 1 the second half. A grant opens
  // a stream of four reads, one per column, or one write cycle for a host word, or four cycles of K1
  // writes. The engine starts its block in the grant cycle and stages column c from the read data of
  // cycle c + 1.
  logic [ADDR_W-1:0] address [2];
  logic              key_write_enable;
  logic              subkey_write_enable;
  logic [32:0]       subkey_write_data;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [LANES-1:0]       lane_request;
    logic [LANES-1:0]       lane_grant;
    logic [LANES-1:0]       above;
    logic [LANE_W-1:0]      winner;
    logic                   winner_valid;
    logic [2:0]             count;
    logic [KEY_INDEX_W-1:0] start_index;
    logic [1:0]             start_select;
    logic                   start_copy;
    logic [1:0]             start_column;
    logic [KEY_INDEX_W-1:0] held_index;
    logic                   held_copy;
    logic [1:0]             held_column;

    assign lane_request[GROUP-1:0] = request[port*GROUP +: GROUP];
    assign lane_request[GROUP]     = port == 0 && (word_waiting || subkey_waiting) && !word_granted &&
                                     !subkey_granted;
    assign grant[port*GROUP +: GROUP] = lane_grant[GROUP-1:0];

    // Pick the next lane in round-robin order
    // The lowest requesting lane above the last winner goes first, otherwise the lowest requesting lane.
    always_comb begin
      winner_valid = |lane_request;
      winner       = '0;
      for (int lane = LANES - 1; lane >= 0; lane--)
        if (lane_request[lane])
          winner = LANE_W'(lane);
      for (int lane = LANES - 1; lane >= 0; lane--)
        if (lane_request[lane] && above[lane])
          winner = LANE_W'(lane);
    end

    // Grant when the port is free in the next cycle
    wire may_grant = count <= 3'd1;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_grant <= '0;
        above      <= '0;
        count      <= '0;
      end else if (may_grant && winner_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_grant[lane] <= winner == LANE_W'(lane);
          above[lane]      <= LANE_W'(lane) > winner;
        end
        count <= (winner == LANE_W'(GROUP) && word_waiting) ? 3'd1 : 3'(STREAM);
      end else begin
        lane_grant <= '0;
        count      <= count - 3'(count != 3'd0);
      end
    end

    // Resolve the row of the granted lane
    // An engine asks for a fixed copy, the active copy for the first block of a message or the inactive
    // copy for a derivation. The writer always writes the inactive copy.
    always_comb begin
      start_index  = '0;
      start_select = 2'b11;
      start_column = 2'd0;
      for (int lane = 0; lane < GROUP; lane++) begin
        start_index  = start_index | (request_index[port*GROUP + lane] & {KEY_INDEX_W{lane_grant[lane]}});
        start_select = start_select & (request_select[port*GROUP + lane] | {2{!lane_grant[lane]}});
      end
      if (lane_grant[GROUP]) begin
        start_index  = word_granted ? word_index : derive_index;
        start_column = word_granted ? word_column : 2'd0;
      end
      start_copy = start_select[1] ? active[start_index] ^ start_select[0] : start_select[0];
    end

    always_ff @(posedge core_clk) begin
      if (|lane_grant) begin
        held_index  <= start_index;
        held_copy   <= start_copy;
        held_column <= start_column + 2'd1;
      end else begin
        held_column <= held_column + 2'd1;
      end
      grant_copy[port] <= start_copy;
    end

    assign address[port] = |lane_grant ? ADDR_W'({start_index, start_copy, start_column})
                                       : ADDR_W'({held_index, held_copy, held_column});
  end

  // Note which write the writer lane was granted
  // Both writer requests hold until granted, so the lane's grant answers the request that was pending in
  // the decision cycle, a host word first.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_granted   <= 1'b0;
      subkey_granted <= 1'b0;
    end else begin
      word_granted   <= g_port[0].may_grant && g_port[0].winner_valid && g_port[0].winner == LANE_W'(GROUP) &&
                        word_waiting;
      subkey_granted <= g_port[0].may_grant && g_port[0].winner_valid && g_port[0].winner == LANE_W'(GROUP) &&
                        !word_waiting;
    end
  end

  assign key_write_enable    = word_granted;
  assign subkey_write_enable = subkey_granted || subkey_writing;

  // Key words and subkey rows, two ports each
  gw_sram_2rw #(.ADDR_W(ADDR_W), .DATA_W(32)) key_memory (
    .a_clk    (core_clk),
    .a_en     (1'b1),
    .a_wr_en  (key_write_enable),
    .a_addr   (address[0]),
    .a_wr_data(word_data),
    .a_rd_data(key_word[0]),
    .b_clk    (core_clk),
    .b_en     (1'b1),
    .b_wr_en  (1'b0),
    .b_addr   (address[1]),
    .b_wr_data(32'h0),
    .b_rd_data(key_word[1])
  );

  gw_sram_2rw #(.ADDR_W(ADDR_W), .DATA_W(33)) subkey_memory (
    .a_clk    (core_clk),
    .a_en     (1'b1),
    .a_wr_en  (subkey_write_enable),
    .a_addr   (address[0]),
    .a_wr_data(subkey_write_data),
    .a_rd_data(subkey_word[0]),
    .b_clk    (core_clk),
    .b_en     (1'b1),
    .b_wr_en  (1'b0),
    .b_addr   (address[1]),
    .b_wr_data(33'h0),
    .b_rd_data(subkey_word[1])
  );

  // Form K1 rows from the encrypted zero block
  // The register rotates by one word per row, so row j takes its word from the top and the top bit of
  // the next word from bit 95. Row 3 shifts in a zero and reduces by 0x87 when the block's top bit is
  // set, which leaves bit 0 equal to bit 95 in every row. Bit 32 of a row is the top bit of the next K1 word.
  wire reduce = subkey_column == 2'd3 && encrypted[95];

  assign subkey_write_data = {encrypted[94], {encrypted[126:96], encrypted[95]} ^ (reduce ? 32'h86 : 32'h0)};

  always_ff @(posedge core_clk) begin
    if (derive_state == DERIVE_RUN && derive_result_valid)
      encrypted <= {encrypted[95:0], derive_result};
    else if (subkey_write_enable)
      encrypted <= {encrypted[95:0], encrypted[127:96]};
  end

  // Host writes, activation and derivation
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready          <= '0;
      standby        <= '0;
      pending        <= '0;
      active         <= '0;
      word_waiting   <= 1'b0;
      notice         <= 1'b0;
      notice_index   <= '0;
      notice_copy    <= 1'b0;
      derive_state   <= DERIVE_IDLE;
      derive_index   <= '0;
      stale          <= 1'b0;
      subkey_writing <= 1'b0;
      subkey_column  <= 2'd0;
    end else begin
      notice <= 1'b0;

      // Take a host word for the inactive copy and flag the messages that still use that copy
      if (word_write) begin
        word_waiting                            <= 1'b1;
        standby[word_index]                     <= 1'b0;
        notice                                  <= 1'b1;
        notice_index                            <= word_index;
        notice_copy                             <= !active[word_index];
      end

      // Write it, and derive K1 once the last word is in
      if (word_granted) begin
        word_waiting <= 1'b0;
        if (word_column == 2'd3)
          pending[word_index] <= 1'b1;
        if (derive_state != DERIVE_IDLE && word_index == derive_index)
          stale <= 1'b1;
      end

      // Swap the copies when the inactive one is ready
      if (activate && standby[activate_index]) begin
        active[activate_index]  <= !active[activate_index];
        ready[activate_index]   <= 1'b1;
        standby[activate_index] <= ready[activate_index];
      end

      // Derive one key at a time, lowest index first
      case (derive_state)
        DERIVE_IDLE:
          if (|pending) begin
            derive_state <= DERIVE_RUN;
            derive_index <= lowest_pending;
            stale        <= 1'b0;
          end
        DERIVE_RUN:
          if (derive_done)
            derive_state <= DERIVE_WRITE;
        default: begin
          if (subkey_write_enable) begin
            subkey_column  <= subkey_column + 2'd1;
            subkey_writing <= subkey_column != 2'd3;
          end
          if (subkey_write_enable && subkey_column == 2'd3) begin
            derive_state <= DERIVE_IDLE;
            if (!stale && !(word_granted && word_index == derive_index)) begin
              pending[derive_index]                        <= 1'b0;
              standby[derive_index]                        <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
