// One CMAC engine with the key store

module cmac_timing_top #(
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

  input  logic [ENGINES-1:1] other_request,
  input  logic [3:0]         other_index [ENGINES],
  input  logic [1:0]         other_select [ENGINES],
  output logic [ENGINES-1:1] other_grant,
  output logic [1:0]         grant_copy,
  output logic [31:0]        port_key_word,
  output logic [32:0]        port_subkey_word,

  input  logic         rx_start_valid,
  output logic         rx_start_ready,
  input  logic [3:0]   rx_key_index,
  input  logic [15:0]  rx_data_id,
  input  logic [7:0]   rx_length,
  input  logic         rx_word_valid,
  output logic         rx_word_ready,
  input  logic [63:0]  rx_word,
  input  logic         rx_freshness_valid,
  output logic         rx_freshness_ready,
  input  logic [63:0]  rx_freshness,
  input  logic         rx_abort,
  output logic         rx_tag_valid,
  output logic [127:0] rx_tag,
  output logic         rx_key_changed,

  input  logic         tx_start_valid,
  output logic         tx_start_ready,
  input  logic [3:0]   tx_key_index,
  input  logic [15:0]  tx_data_id,
  input  logic [7:0]   tx_length,
  input  logic         tx_word_valid,
  output logic         tx_word_ready,
  input  logic [63:0]  tx_word,
  input  logic         tx_freshness_valid,
  output logic         tx_freshness_ready,
  input  logic [63:0]  tx_freshness,
  input  logic         tx_abort,
  output logic         tx_tag_valid,
  output logic [127:0] tx_tag,
  output logic         tx_key_changed
);

  logic [ENGINES-1:0] request;
  logic [3:0]         request_index [ENGINES];
  logic [1:0]         request_select [ENGINES];
  logic [ENGINES-1:0] grant;
  logic [31:0]        key_word [2];
  logic [32:0]        subkey_word [2];
  logic               notice;
  logic [3:0]         notice_index;
  logic               notice_copy;
  logic               derive_request;
  logic [3:0]         derive_index;
  logic               derive_valid;
  logic [31:0]        derive_result;
  logic               derive_done;
  logic [3:0]         engine_index;
  logic [1:0]         engine_select;

  // Drive the other engines' requests from the ports
  assign request[ENGINES-1:1] = other_request;
  assign other_grant          = grant[ENGINES-1:1];
  assign port_key_word        = key_word[1];
  assign port_subkey_word     = subkey_word[1];

  always_comb begin
    request_index  = other_index;
    request_select = other_select;
    request_index[0]  = engine_index;
    request_select[0] = engine_select;
  end

  gw_cmac_key_store #(.ENGINES(ENGINES)) key_store (
    .core_clk, .core_rst_n,
    .word_write, .word_index, .word_column, .word_data, .activate, .activate_index,
    .busy, .ready, .standby, .deriving, .active,
    .request, .request_index, .request_select, .grant, .grant_copy,
    .key_word, .subkey_word, .notice, .notice_index, .notice_copy,
    .derive_request, .derive_index, .derive_result_valid(derive_valid), .derive_result, .derive_done
  );

  gw_cmac #(.DERIVE(1'b1)) cmac (
    .core_clk, .core_rst_n,
    .key_ready(ready), .key_request(request[0]), .key_request_index(engine_index),
    .key_request_select(engine_select), .key_grant(grant[0]), .key_grant_copy(grant_copy[0]),
    .key_word(key_word[0]), .subkey_word(subkey_word[0]),
    .key_notice(notice), .key_notice_index(notice_index), .key_notice_copy(notice_copy),
    .derive_request, .derive_index, .derive_result_valid(derive_valid), .derive_result, .derive_done,
    .rx_start_valid, .rx_start_ready, .rx_key_index, .rx_data_id, .rx_length,
    .rx_word_valid, .rx_word_ready, .rx_word, .rx_freshness_valid, .rx_freshness_ready, .rx_freshness,
    .rx_abort, .rx_tag_valid, .rx_tag, .rx_key_changed,
    .tx_start_valid, .tx_start_ready, .tx_key_index, .tx_data_id, .tx_length,
    .tx_word_valid, .tx_word_ready, .tx_word, .tx_freshness_valid, .tx_freshness_ready, .tx_freshness,
    .tx_abort, .tx_tag_valid, .tx_tag, .tx_key_changed
  );

endmodule
