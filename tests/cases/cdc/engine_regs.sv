// Cluster registers and protocol engine together

module engine_regs
  import gw_pkg::fr_descriptor_t;
  import fr_engine_regs_pkg::*;
(
  input  logic                  proto_clk,
  input  logic                  proto_rst_n,
  input  logic                  microtick_en,
  input  logic [1:0]            rxd,
  output logic [1:0]            txd,
  output logic [1:0]            txen_n,
  output logic [1:0]            bden,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,

  output logic [1:0]            stg_valid,
  input  logic [1:0]            stg_ready,
  output logic [1:0][63:0]      stg_data,
  output logic [1:0]            desc_valid,
  input  logic [1:0]            desc_ready,
  output fr_descriptor_t [1:0]  desc,
  output logic                  staging_up,
  input  logic [1:0]            txs_valid,
  output logic [1:0]            txs_ready,
  input  logic [1:0][63:0]      txs_data,
  input  logic [1:0]            txs_last,

  output logic                  slot_event_valid,
  input  logic                  slot_event_ready,
  output logic [5:0]            slot_event_cycle,
  output logic [10:0]           slot_event_slot
);

  fr_engine_cfg_t    cfg;
  logic              filter_write, filter_channel;
  logic [3:0]        filter_address;
  fr_filter_t        filter_data;
  logic              slot_write;
  logic [2:0]        slot_address;
  fr_tx_slot_t       slot_data;
  logic              static_write;
  logic [2:0]        static_address;
  logic [15:0]       static_data;
  logic              run, halted;
  fr_engine_status_t status;
  logic              bm_reg_req;

  // Register block, without a buffer manager behind its window
  fr_cluster_regs regs (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .bm_reg_req(bm_reg_req), .bm_reg_ack(bm_reg_req), .bm_reg_rdata('0), .bm_reg_error(1'b1),
    .cfg(cfg), .filter_write(filter_write), .filter_channel(filter_channel), .filter_address(filter_address),
    .filter_data(filter_data), .slot_write(slot_write), .slot_address(slot_address), .slot_data(slot_data),
    .static_write(static_write), .static_address(static_address), .static_data(static_data),
    .run(run), .halted(halted), .status(status));

  // Engine, with its unpacked ports packed at the boundary
  logic           stg_valid_port [2], stg_ready_port [2], desc_valid_port [2], desc_ready_port [2];
  logic [63:0]    stg_data_port [2], txs_data_port [2];
  fr_descriptor_t desc_port [2];
  logic           txs_valid_port [2], txs_ready_port [2], txs_last_port [2];

  for (genvar c = 0; c < 2; c++) begin : g_port
    assign stg_valid[c]          = stg_valid_port[c];
    assign stg_ready_port[c]     = stg_ready[c];
    assign stg_data[c]           = stg_data_port[c];
    assign desc_valid[c]         = desc_valid_port[c];
    assign desc_ready_port[c]    = desc_ready[c];
    assign desc[c]               = desc_port[c];
    assign txs_valid_port[c]     = txs_valid[c];
    assign txs_ready[c]          = txs_ready_port[c];
    assign txs_data_port[c]      = txs_data[c];
    assign txs_last_port[c]      = txs_last[c];
  end

  fr_engine engine (
    .proto_clk(proto_clk), .proto_rst_n(proto_rst_n), .microtick_en(microtick_en), .rxd(rxd), .txd(txd),
    .txen_n(txen_n), .bden(bden),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg(cfg), .filter_write(filter_write),
    .filter_channel(filter_channel), .filter_address(filter_address), .filter_data(filter_data),
    .slot_write(slot_write), .slot_address(slot_address), .slot_data(slot_data),
    .static_write(static_write), .static_address(static_address), .static_data(static_data), .run(run),
    .halted(halted), .status(status),
    .stg_valid(stg_valid_port), .stg_ready(stg_ready_port), .stg_data(stg_data_port), .desc_valid(desc_valid_port),
    .desc_ready(desc_ready_port), .desc(desc_port), .staging_up(staging_up),
    .txs_valid(txs_valid_port), .txs_ready(txs_ready_port), .txs_data(txs_data_port), .txs_last(txs_last_port),
    .slot_event_valid(slot_event_valid), .slot_event_ready(slot_event_ready), .slot_event_cycle(slot_event_cycle),
    .slot_event_slot(slot_event_slot));

endmodule
