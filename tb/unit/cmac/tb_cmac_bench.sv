// CMAC engines with the shared key store

module tb_cmac_bench #(
  parameter int ENGINES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         word_write,
  input  logic [3:0]   word_index,
  input  logic [1:0]   word_column,
  input  logic [31:0]  word_data,
  input  logic         activate,
  input  logic [3:0]   activate_index,
  output logic         busy,
  output logic [15:0]  ready,
  output logic [15:0]  standby,
  output logic [15:0]  deriving,
  output logic [15:0]  active,
  output logic [ENGINES-1:0] key_request,
  output logic [ENGINES-1:0] key_grant,

  input  logic         rx_start_valid     [ENGINES],
  output logic         rx_start_ready     [ENGINES],
  input  logic [3:0]   rx_key_index       [ENGINES],
  input  logic [15:0]  rx_data_id         [ENGINES],
  input  logic [7:0]   rx_length          [ENGINES],
  input  logic         rx_word_valid      [ENGINES],
  output logic         rx_word_ready      [ENGINES],
  input  logic [63:0]  rx_word            [ENGINES],
  input  logic         rx_freshness_valid [ENGINES],
  output logic         rx_freshness_ready [ENGINES],
  input  logic [63:0]  rx_freshness       [ENGINES],
  input  logic         rx_abort           [ENGINES],
  output logic         rx_tag_valid       [ENGINES],
  output logic [127:0] rx_tag             [ENGINES],
  output logic         rx_key_changed     [ENGINES],

  input  logic         tx_start_valid     [ENGINES],
  output logic         tx_start_ready     [ENGINES],
  input  logic [3:0]   tx_key_index       [ENGINES],
  input  logic [15:0]  tx_data_id         [ENGINES],
  input  logic [7:0]   tx_length          [ENGINES],
  input  logic         tx_word_valid      [ENGINES],
  output logic         tx_word_ready      [ENGINES],
  input  logic [63:0]  tx_word            [ENGINES],
  input  logic         tx_freshness_valid [ENGINES],
  output logic         tx_freshness_ready [ENGINES],
  input  logic [63:0]  tx_freshness       [ENGINES],
  input  logic         tx_abort           [ENGINES],
  output logic         tx_tag_valid       [ENGINES],
  output logic [127:0] tx_tag             [ENGINES],
  output logic         tx_key_changed     [ENGINES]
);

  logic [3:0]  request_index [ENGINES];
  logic [1:0]  grant_copy;
  logic        notice;
  logic [3:0]  notice_index;
  logic        notice_copy;
  logic [1:0]  request_select [ENGINES];
  logic [31:0] key_word [2];
  logic [32:0] subkey_word [2];
  logic        derive_request;
  logic [3:0]  derive_index;
  // Only engine 0 derives, so the derivation outputs of the others stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic        derive_valid [ENGINES];
  logic [31:0] derive_result [ENGINES];
  logic        derive_done [ENGINES];
  /* verilator lint_on UNUSEDSIGNAL */

  gw_cmac_key_store #(.ENGINES(ENGINES)) key_store (
    .core_clk, .core_rst_n,
    .word_write, .word_index, .word_column, .word_data, .activate, .activate_index,
    .busy, .ready, .standby, .deriving, .active,
    .request(key_request), .request_index, .request_select, .grant(key_grant), .grant_copy,
    .key_word, .subkey_word, .notice, .notice_index, .notice_copy,
    .derive_request, .derive_index,
    .derive_result_valid(derive_valid[0]), .derive_result(derive_result[0]), .derive_done(derive_done[0])
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int PORT = e / (ENGINES / 2);

    gw_cmac #(.DERIVE(e == 0)) cmac (
      .core_clk, .core_rst_n,
      .key_ready(ready), .key_request(key_request[e]), .key_request_index(request_index[e]),
      .key_request_select(request_select[e]), .key_grant(key_grant[e]), .key_grant_copy(grant_copy[PORT]),
      .key_word(key_word[PORT]), .subkey_word(subkey_word[PORT]),
      .key_notice(notice), .key_notice_index(notice_index), .key_notice_copy(notice_copy),
      .derive_request, .derive_index,
      .derive_result_valid(derive_valid[e]), .derive_result(derive_result[e]), .derive_done(derive_done[e]),
      .rx_start_valid(rx_start_valid[e]), .rx_start_ready(rx_start_ready[e]), .rx_key_index(rx_key_index[e]),
      .rx_data_id(rx_data_id[e]), .rx_length(rx_length[e]), .rx_word_valid(rx_word_valid[e]),
      .rx_word_ready(rx_word_ready[e]), .rx_word(rx_word[e]), .rx_freshness_valid(rx_freshness_valid[e]),
      .rx_freshness_ready(rx_freshness_ready[e]), .rx_freshness(rx_freshness[e]), .rx_abort(rx_abort[e]),
      .rx_tag_valid(rx_tag_valid[e]), .rx_tag(rx_tag[e]), .rx_key_changed(rx_key_changed[e]),
      .tx_start_valid(tx_start_valid[e]), .tx_start_ready(tx_start_ready[e]), .tx_key_index(tx_key_index[e]),
      .tx_data_id(tx_data_id[e]), .tx_length(tx_length[e]), .tx_word_valid(tx_word_valid[e]),
      .tx_word_ready(tx_word_ready[e]), .tx_word(tx_word[e]), .tx_freshness_valid(tx_freshness_valid[e]),
      .tx_freshness_ready(tx_freshness_ready[e]), .tx_freshness(tx_freshness[e]), .tx_abort(tx_abort[e]),
      .tx_tag_valid(tx_tag_valid[e]), .tx_tag(tx_tag[e]), .tx_key_changed(tx_key_changed[e])
    );
  end

endmodule
