// FlexRay cluster controller

module gw_fr_cluster
  import gw_pkg::*;
  import fr_engine_regs_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         proto_clk,
  input  logic         proto_rst_n,
  input  logic         microtick_en,

  // Bus driver pins, bit 0 channel A
  input  logic [1:0]   rxd,
  output logic [1:0]   txd,
  output logic [1:0]   txen_n,
  output logic [1:0]   bden,

  input  logic [63:0]  time_base,

  // Key store, one request per channel, derivation on channel 0 of cluster 0
  input  logic [15:0]     key_ready,
  output logic [1:0]      key_request,
  output logic [1:0][3:0] key_request_index,
  output logic [1:0][1:0] key_request_select,
  input  logic [1:0]      key_grant,
  input  logic            key_grant_copy,
  input  logic [31:0]     key_word,
  input  logic [32:0]     subkey_word,
  input  logic            key_notice,
  input  logic [3:0]      key_notice_index,
  input  logic            key_notice_copy,
  input  logic            derive_request,
  input  logic [3:0]      derive_index,
  output logic            derive_result_valid,
  output logic [31:0]     derive_result,
  output logic            derive_done,

  // Register bus, registers or message RAM window
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic         reg_window_mram,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // Ring entries to the router
  output logic         entry_valid   [2],
  input  logic         entry_ready   [2],
  output logic [63:0]  entry_data    [2],
  output logic         entry_last    [2],
  input  logic         entry_release [2],

  // Trace records
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [63:0]  trace_data,
  output logic         trace_last
);

  // Register windows
  logic        regs_req;
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        regs_error;
  logic        bm_reg_req;
  logic        bm_reg_ack;
  logic [31:0] bm_reg_rdata;
  logic        bm_reg_error;
  logic        mram_reg_req;
  logic        mram_reg_ack;
  logic [31:0] mram_reg_rdata;
  logic        mram_reg_error;

  assign regs_req     = reg_req && !reg_window_mram;
  assign mram_reg_req = reg_req && reg_window_mram;
  assign reg_ack      = regs_ack || mram_reg_ack;
  assign reg_rdata    = mram_reg_ack ? mram_reg_rdata : regs_rdata;
  assign reg_error    = mram_reg_ack ? mram_reg_error : regs_error;

  fr_engine_cfg_t    cfg;
  logic              filter_write;
  logic              filter_channel;
  logic [3:0]        filter_address;
  fr_filter_t        filter_data;
  logic              slot_write;
  logic [2:0]        slot_address;
  fr_tx_slot_t       slot_data;
  logic              static_write;
  logic [2:0]        static_address;
  logic [15:0]       static_data;
  logic              run;
  logic              halted;
  fr_engine_status_t status;

  fr_cluster_regs regs (
    .core_clk, .core_rst_n,
    .reg_req(regs_req), .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(regs_ack), .reg_rdata(regs_rdata), .reg_error(regs_error),
    .bm_reg_req, .bm_reg_ack, .bm_reg_rdata, .bm_reg_error,
    .cfg, .filter_write, .filter_channel, .filter_address, .filter_data, .slot_write, .slot_address, .slot_data,
    .static_write, .static_address, .static_data, .run, .halted, .status
  );

  // Protocol engine
  logic           stg_valid [2];
  logic           stg_ready [2];
  logic [63:0]    stg_data [2];
  logic           desc_valid [2];
  logic           desc_ready [2];
  fr_descriptor_t desc [2];
  logic           staging_up;
  logic           txs_valid [2];
  logic           txs_ready [2];
  logic [63:0]    txs_data [2];
  logic           txs_last [2];
  logic           slot_event_valid;
  logic           slot_event_ready;
  logic [5:0]     slot_event_cycle;
  logic [10:0]    slot_event_slot;

  fr_engine engine (
    .proto_clk, .proto_rst_n, .microtick_en, .rxd, .txd, .txen_n, .bden,
    .core_clk, .core_rst_n, .cfg, .filter_write, .filter_channel, .filter_address, .filter_data,
    .slot_write, .slot_address, .slot_data, .static_write, .static_address, .static_data, .run, .halted, .status,
    .stg_valid, .stg_ready, .stg_data, .desc_valid, .desc_ready, .desc, .staging_up,
    .txs_valid, .txs_ready, .txs_data, .txs_last,
    .slot_event_valid, .slot_event_ready, .slot_event_cycle, .slot_event_slot
  );

  // CMAC engines, one per channel
  logic         cmac_rx_start_valid [2];
  logic         cmac_rx_start_ready [2];
  logic [3:0]   cmac_rx_key_index [2];
  logic [15:0]  cmac_rx_data_id [2];
  logic [7:0]   cmac_rx_length [2];
  logic         cmac_rx_word_valid [2];
  logic         cmac_rx_word_ready [2];
  logic [63:0]  cmac_rx_word [2];
  logic         cmac_rx_freshness_valid [2];
  logic         cmac_rx_freshness_ready [2];
  logic [63:0]  cmac_rx_freshness [2];
  logic         cmac_rx_abort [2];
  logic         cmac_rx_tag_valid [2];
  logic [127:0] cmac_rx_tag [2];
  logic         cmac_rx_key_changed [2];
  logic         cmac_tx_start_valid [2];
  logic         cmac_tx_start_ready [2];
  logic [3:0]   cmac_tx_key_index [2];
  logic [15:0]  cmac_tx_data_id [2];
  logic [7:0]   cmac_tx_length [2];
  logic         cmac_tx_word_valid [2];
  logic         cmac_tx_word_ready [2];
  logic [63:0]  cmac_tx_word [2];
  logic         cmac_tx_freshness_valid [2];
  logic         cmac_tx_freshness_ready [2];
  logic [63:0]  cmac_tx_freshness [2];
  logic         cmac_tx_abort [2];
  logic         cmac_tx_tag_valid [2];
  logic [127:0] cmac_tx_tag [2];
  logic         cmac_tx_key_changed [2];

  // Only channel 0 can derive, so the derivation outputs of channel 1 stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  derive_valid_channel;
  logic [31:0] derive_result_channel [2];
  logic [1:0]  derive_done_channel;
  /* verilator lint_on UNUSEDSIGNAL */

  assign derive_result_valid = derive_valid_channel[0];
  assign derive_result       = derive_result_channel[0];
  assign derive_done         = derive_done_channel[0];

  for (genvar channel = 0; channel < 2; channel++) begin : g_cmac
    gw_cmac #(.DERIVE(CLUSTER == 0 && channel == 0)) cmac (
      .core_clk, .core_rst_n,
      .key_ready, .key_request(key_request[channel]), .key_request_index(key_request_index[channel]),
      .key_request_select(key_request_select[channel]), .key_grant(key_grant[channel]), .key_grant_copy,
      .key_word, .subkey_word, .key_notice, .key_notice_index, .key_notice_copy,
      .derive_request, .derive_index,
      .derive_result_valid(derive_valid_channel[channel]), .derive_result(derive_result_channel[channel]),
      .derive_done(derive_done_channel[channel]),
      .rx_start_valid(cmac_rx_start_valid[channel]), .rx_start_ready(cmac_rx_start_ready[channel]),
      .rx_key_index(cmac_rx_key_index[channel]), .rx_data_id(cmac_rx_data_id[channel]),
      .rx_length(cmac_rx_length[channel]),
      .rx_word_valid(cmac_rx_word_valid[channel]), .rx_word_ready(cmac_rx_word_ready[channel]),
      .rx_word(cmac_rx_word[channel]),
      .rx_freshness_valid(cmac_rx_freshness_valid[channel]), .rx_freshness_ready(cmac_rx_freshness_ready[channel]),
      .rx_freshness(cmac_rx_freshness[channel]), .rx_abort(cmac_rx_abort[channel]),
      .rx_tag_valid(cmac_rx_tag_valid[channel]), .rx_tag(cmac_rx_tag[channel]),
      .rx_key_changed(cmac_rx_key_changed[channel]),
      .tx_start_valid(cmac_tx_start_valid[channel]), .tx_start_ready(cmac_tx_start_ready[channel]),
      .tx_key_index(cmac_tx_key_index[channel]), .tx_data_id(cmac_tx_data_id[channel]),
      .tx_length(cmac_tx_length[channel]),
      .tx_word_valid(cmac_tx_word_valid[channel]), .tx_word_ready(cmac_tx_word_ready[channel]),
      .tx_word(cmac_tx_word[channel]),
      .tx_freshness_valid(cmac_tx_freshness_valid[channel]), .tx_freshness_ready(cmac_tx_freshness_ready[channel]),
      .tx_freshness(cmac_tx_freshness[channel]), .tx_abort(cmac_tx_abort[channel]),
      .tx_tag_valid(cmac_tx_tag_valid[channel]), .tx_tag(cmac_tx_tag[channel]),
      .tx_key_changed(cmac_tx_key_changed[channel])
    );
  end

  // Buffer manager with the message RAM
  fr_buffer_manager #(.CLUSTER(CLUSTER)) buffer_manager (
    .core_clk, .core_rst_n, .time_base, .key_ready,
    .static_slots(cfg.cluster.static_slots),
    .stg_valid, .stg_ready, .stg_data, .desc_valid, .desc_ready, .desc, .staging_up,
    .txs_valid, .txs_ready, .txs_data, .txs_last,
    .slot_event_valid, .slot_event_ready, .slot_event_cycle, .slot_event_slot,
    .cmac_rx_start_valid, .cmac_rx_start_ready, .cmac_rx_key_index, .cmac_rx_data_id, .cmac_rx_length,
    .cmac_rx_word_valid, .cmac_rx_word_ready, .cmac_rx_word,
    .cmac_rx_freshness_valid, .cmac_rx_freshness_ready, .cmac_rx_freshness,
    .cmac_rx_abort, .cmac_rx_tag_valid, .cmac_rx_tag, .cmac_rx_key_changed,
    .cmac_tx_start_valid, .cmac_tx_start_ready, .cmac_tx_key_index, .cmac_tx_data_id, .cmac_tx_length,
    .cmac_tx_word_valid, .cmac_tx_word_ready, .cmac_tx_word,
    .cmac_tx_freshness_valid, .cmac_tx_freshness_ready, .cmac_tx_freshness,
    .cmac_tx_abort, .cmac_tx_tag_valid, .cmac_tx_tag, .cmac_tx_key_changed,
    .bm_reg_req, .mram_reg_req, .reg_write, .reg_addr, .reg_wdata,
    .bm_reg_ack, .bm_reg_rdata, .bm_reg_error,
    .mram_reg_ack, .mram_reg_rdata, .mram_reg_error,
    .entry_valid, .entry_ready, .entry_data, .entry_last, .entry_release,
    .trace_valid, .trace_ready, .trace_data, .trace_last
  );

endmodule
