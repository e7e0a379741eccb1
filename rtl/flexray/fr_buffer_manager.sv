// FlexRay buffer manager

module fr_buffer_manager
  import gw_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic [63:0]    time_base,
  input  logic [10:0]    static_slots,
  input  logic [15:0]    key_ready,

  // Engine staging and slot events
  input  logic           stg_valid [2],
  output logic           stg_ready [2],
  input  logic [63:0]    stg_data [2],
  input  logic           desc_valid [2],
  output logic           desc_ready [2],
  input  fr_descriptor_t desc [2],
  input  logic           staging_up,
  output logic           txs_valid [2],
  input  logic           txs_ready [2],
  output logic [63:0]    txs_data [2],
  output logic           txs_last [2],
  input  logic           slot_event_valid,
  output logic           slot_event_ready,
  input  logic [5:0]     slot_event_cycle,
  input  logic [10:0]    slot_event_slot,

  // CMAC engines, one per channel
  output logic           cmac_rx_start_valid [2],
  input  logic           cmac_rx_start_ready [2],
  output logic [3:0]     cmac_rx_key_index [2],
  output logic [15:0]    cmac_rx_data_id [2],
  output logic [7:0]     cmac_rx_length [2],
  output logic           cmac_rx_word_valid [2],
  input  logic           cmac_rx_word_ready [2],
  output logic [63:0]    cmac_rx_word [2],
  output logic           cmac_rx_freshness_valid [2],
  input  logic           cmac_rx_freshness_ready [2],
  output logic [63:0]    cmac_rx_freshness [2],
  output logic           cmac_rx_abort [2],
  input  logic           cmac_rx_tag_valid [2],
  input  logic [127:0]   cmac_rx_tag [2],
  input  logic           cmac_rx_key_changed [2],
  output logic           cmac_tx_start_valid [2],
  input  logic           cmac_tx_start_ready [2],
  output logic [3:0]     cmac_tx_key_index [2],
  output logic [15:0]    cmac_tx_data_id [2],
  output logic [7:0]     cmac_tx_length [2],
  output logic           cmac_tx_word_valid [2],
  input  logic           cmac_tx_word_ready [2],
  output logic [63:0]    cmac_tx_word [2],
  output logic           cmac_tx_freshness_valid [2],
  input  logic           cmac_tx_freshness_ready [2],
  output logic [63:0]    cmac_tx_freshness [2],
  output logic           cmac_tx_abort [2],
  input  logic           cmac_tx_tag_valid [2],
  input  logic [127:0]   cmac_tx_tag [2],
  input  logic           cmac_tx_key_changed [2],

  // Register bus, own window and message RAM window
  input  logic           bm_reg_req,
  input  logic           mram_reg_req,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           bm_reg_ack,
  output logic [31:0]    bm_reg_rdata,
  output logic           bm_reg_error,
  output logic           mram_reg_ack,
  output logic [31:0]    mram_reg_rdata,
  output logic           mram_reg_error,

  // Router
  output logic           entry_valid [2],
  input  logic           entry_ready [2],
  output logic [63:0]    entry_data [2],
  output logic           entry_last [2],
  input  logic           entry_release [2],

  // Trace records
  output logic           trace_valid,
  input  logic           trace_ready,
  output logic [63:0]    trace_data,
  output logic           trace_last
);

  localparam int READ_PORTS  = 5;
  localparam int WRITE_PORTS = 5;
  localparam int SNAPSHOT    = 4;
  localparam int COUNTERS    = 16;

  // Message RAM clients: 0 and 1 ring, 2 and 3 verification, 4 snapshot
  logic        rd_req          [READ_PORTS];
  logic [11:0] rd_addr         [READ_PORTS];
  logic        rd_grant        [READ_PORTS];
  logic        rd_valid        [READ_PORTS];
  logic [63:0] rd_data         [READ_PORTS];
  logic        rd_single_error [READ_PORTS];
  logic        rd_double_error [READ_PORTS];
  logic        wr_req          [WRITE_PORTS];
  logic [11:0] wr_addr         [WRITE_PORTS];
  logic [2:0]  wr_source       [WRITE_PORTS];
  logic [191:0] wr_sources     [WRITE_PORTS];
  logic [63:0] verify_wr_data  [2];
  logic [7:0]  wr_byte_enable  [WRITE_PORTS];
  logic        wr_increment    [WRITE_PORTS];
  logic        wr_grant        [WRITE_PORTS];
  logic        wr_done         [WRITE_PORTS];
  logic        wr_aborted      [WRITE_PORTS];

  logic        port_rd_req          [1];
  logic [11:0] port_rd_addr         [1];
  logic        port_rd_grant        [1];
  logic        port_rd_valid        [1];
  logic [63:0] port_rd_data         [1];
  logic        port_rd_single_error [1];
  logic        port_rd_double_error [1];
  logic        port_wr_req          [1];
  logic [11:0] port_wr_addr         [1];
  logic [63:0] port_wr_data         [1];
  logic [7:0]  port_wr_byte_enable  [1];
  logic        port_wr_increment    [1];
  logic        port_wr_grant        [1];
  logic        port_wr_done         [1];
  logic        port_wr_aborted      [1];

  logic        ram_req;
  logic        ram_write;
  logic [15:0] ram_addr;
  logic [31:0] ram_wdata;
  logic        ram_ack;
  logic [31:0] ram_rdata;
  logic        ram_error;
  logic        init_done;

  logic        receive_enable;
  logic        verify_enable;
  logic        transmit_enable;
  logic [10:0] lead;
  logic        lock_request;
  logic [4:0]  lock_buffer;
  logic        lock_granted;

  // Per-channel links
  logic        verify_start [2];
  logic [10:0] verify_frame_id [2];
  logic [6:0]  verify_payload_words [2];
  logic [7:0]  verify_entry_start [2];
  logic [5:0]  verify_words_done [2];
  logic        verify_commit [2];
  logic [7:0]  verify_status [2];
  logic        verify_abandon [2];
  logic        verifier_idle [2];
  logic        verifier_scanning [2];
  logic        verifier_secured [2];
  logic        verdict_valid [2];
  logic        verdict_pass [2];
  logic        trace_header [2];
  logic        trace_word [2];
  logic        trace_end [2];
  logic        trace_abandon [2];
  logic        trace_room [2];
  logic        committed_event [2];
  logic        dropped_event [2];
  logic        pass_event [2];
  logic        fail_event [2];
  logic [8:0]  used_words [2];
  logic [1:0]  ring_single;
  logic [1:0]  ring_double;
  logic [1:0]  verify_single;
  logic [1:0]  verify_double;
  logic        snapshot_single;
  logic        snapshot_double;
  logic        staged_event;
  logic        tag_event;
  logic        late_event;
  logic        missed_event;
  logic        trace_drop;
  logic [COUNTERS-1:0] events;
  logic [31:0] status;

  // Message RAM with one read and one write port shared by the clients
  // Registering the shared requests keeps the client logic out of the RAM's one-cycle arbitration path.
  fr_mram #(.READ_PORTS(1), .WRITE_PORTS(1)) mram (
    .core_clk, .core_rst_n,
    .rd_req(port_rd_req), .rd_addr(port_rd_addr), .rd_grant(port_rd_grant), .rd_valid(port_rd_valid),
    .rd_data(port_rd_data), .rd_single_error(port_rd_single_error), .rd_double_error(port_rd_double_error),
    .wr_req(port_wr_req), .wr_addr(port_wr_addr), .wr_data(port_wr_data), .wr_byte_enable(port_wr_byte_enable),
    .wr_increment(port_wr_increment), .wr_grant(port_wr_grant), .wr_done(port_wr_done),
    .wr_aborted(port_wr_aborted),
    .reg_req(ram_req), .reg_write(ram_write), .reg_addr(ram_addr), .reg_wdata(ram_wdata),
    .reg_ack(ram_ack), .reg_rdata(ram_rdata), .reg_error(ram_error),
    .init_done
  );

  fr_bm_read_mux #(.CLIENTS(READ_PORTS)) read_mux (
    .core_clk, .core_rst_n,
    .client_req(rd_req), .client_addr(rd_addr), .client_grant(rd_grant), .client_valid(rd_valid),
    .rd_req(port_rd_req[0]), .rd_addr(port_rd_addr[0]), .rd_grant(port_rd_grant[0]), .rd_valid(port_rd_valid[0])
  );

  fr_bm_write_mux #(.CLIENTS(WRITE_PORTS)) write_mux (
    .core_clk, .core_rst_n,
    .client_req(wr_req), .client_addr(wr_addr), .client_source(wr_source), .client_data(wr_sources),
    .client_byte_enable(wr_byte_enable),
    .client_increment(wr_increment), .client_grant(wr_grant), .client_done(wr_done),
    .wr_req(port_wr_req[0]), .wr_addr(port_wr_addr[0]), .wr_data(port_wr_data[0]),
    .wr_byte_enable(port_wr_byte_enable[0]), .wr_increment(port_wr_increment[0]), .wr_grant(port_wr_grant[0]),
    .wr_done(port_wr_done[0])
  );

  always_comb begin
    for (int i = 0; i < READ_PORTS; i++) begin
      rd_data[i]         = port_rd_data[0];
      rd_single_error[i] = port_rd_single_error[0];
      rd_double_error[i] = port_rd_double_error[0];
    end
    for (int j = 0; j < WRITE_PORTS; j++) begin
      wr_aborted[j] = port_wr_aborted[0];
    end
  end

  fr_bm_host_gate host_gate (
    .core_clk, .core_rst_n,
    .reg_req(mram_reg_req), .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(mram_reg_ack), .reg_rdata(mram_reg_rdata), .reg_error(mram_reg_error),
    .ram_req, .ram_write, .ram_addr, .ram_wdata, .ram_ack, .ram_rdata, .ram_error,
    .lock_request, .lock_buffer, .lock_granted
  );

  // Receive rings and verification
  for (genvar c = 0; c < 2; c++) begin : g_channel
    fr_ring #(.CHANNEL(c)) ring (
      .core_clk, .core_rst_n, .time_base, .enable(receive_enable),
      .stg_valid(stg_valid[c]), .stg_ready(stg_ready[c]), .stg_data(stg_data[c]),
      .desc_valid(desc_valid[c]), .desc_ready(desc_ready[c]), .desc(desc[c]), .staging_up,
      .wr_req(wr_req[c]), .wr_addr(wr_addr[c]), .wr_source(wr_source[c]), .wr_stamp(wr_sources[c][63:0]),
      .wr_word(wr_sources[c][127:64]), .wr_entry(wr_sources[c][191:128]), .wr_grant(wr_grant[c]),
      .wr_done(wr_done[c]),
      .rd_req(rd_req[c]), .rd_addr(rd_addr[c]), .rd_grant(rd_grant[c]), .rd_valid(rd_valid[c]),
      .rd_data(rd_data[c]), .rd_single_error(rd_single_error[c]), .rd_double_error(rd_double_error[c]),
      .entry_valid(entry_valid[c]), .entry_ready(entry_ready[c]), .entry_data(entry_data[c]),
      .entry_last(entry_last[c]), .entry_release(entry_release[c]),
      .verify_start(verify_start[c]), .verify_frame_id(verify_frame_id[c]),
      .verify_payload_words(verify_payload_words[c]), .verify_entry_start(verify_entry_start[c]),
      .verify_words_done(verify_words_done[c]), .verify_commit(verify_commit[c]),
      .verify_status(verify_status[c]), .verify_abandon(verify_abandon[c]),
      .verifier_idle(verifier_idle[c]), .verifier_scanning(verifier_scanning[c]),
      .verifier_secured(verifier_secured[c]), .verdict_valid(verdict_valid[c]), .verdict_pass(verdict_pass[c]),
      .trace_header(trace_header[c]), .trace_word(trace_word[c]), .trace_end(trace_end[c]),
      .trace_abandon(trace_abandon[c]), .trace_room(trace_room[c]),
      .committed_event(committed_event[c]), .dropped_event(dropped_event[c]),
      .single_error_event(ring_single[c]), .double_error_event(ring_double[c]),
      .used_words(used_words[c])
    );

    assign wr_byte_enable[c] = 8'hFF;
    assign wr_increment[c]   = 1'b0;

    fr_secoc_verify #(.CHANNEL(c)) verify (
      .core_clk, .core_rst_n, .enable(verify_enable), .key_ready,
      .frame_start(verify_start[c]), .frame_id(verify_frame_id[c]), .payload_words(verify_payload_words[c]),
      .entry_start(verify_entry_start[c]), .words_done(verify_words_done[c]),
      .frame_commit(verify_commit[c]), .commit_status(verify_status[c]), .frame_abandon(verify_abandon[c]),
      .idle(verifier_idle[c]), .scanning(verifier_scanning[c]), .secured(verifier_secured[c]),
      .verdict_valid(verdict_valid[c]), .verdict_pass(verdict_pass[c]),
      .rd_req(rd_req[2 + c]), .rd_addr(rd_addr[2 + c]), .rd_grant(rd_grant[2 + c]), .rd_valid(rd_valid[2 + c]),
      .rd_data(rd_data[2 + c]), .rd_single_error(rd_single_error[2 + c]),
      .rd_double_error(rd_double_error[2 + c]),
      .wr_req(wr_req[2 + c]), .wr_addr(wr_addr[2 + c]), .wr_data(verify_wr_data[c]),
      .wr_byte_enable(wr_byte_enable[2 + c]), .wr_grant(wr_grant[2 + c]), .wr_done(wr_done[2 + c]),
      .cmac_start_valid(cmac_rx_start_valid[c]), .cmac_start_ready(cmac_rx_start_ready[c]),
      .cmac_key_index(cmac_rx_key_index[c]), .cmac_data_id(cmac_rx_data_id[c]), .cmac_length(cmac_rx_length[c]),
      .cmac_word_valid(cmac_rx_word_valid[c]), .cmac_word_ready(cmac_rx_word_ready[c]),
      .cmac_word(cmac_rx_word[c]),
      .cmac_freshness_valid(cmac_rx_freshness_valid[c]), .cmac_freshness_ready(cmac_rx_freshness_ready[c]),
      .cmac_freshness(cmac_rx_freshness[c]), .cmac_abort(cmac_rx_abort[c]),
      .cmac_tag_valid(cmac_rx_tag_valid[c]), .cmac_tag(cmac_rx_tag[c]), .cmac_key_changed(cmac_rx_key_changed[c]),
      .pass_event(pass_event[c]), .fail_event(fail_event[c]),
      .single_error_event(verify_single[c]), .double_error_event(verify_double[c])
    );

    assign wr_increment[2 + c] = 1'b0;
    assign wr_source[2 + c]    = 3'b001;
    assign wr_sources[2 + c]   = {128'd0, verify_wr_data[c]};
  end

  // Transmit snapshots
  fr_snapshot snapshot (
    .core_clk, .core_rst_n, .enable(transmit_enable), .lead, .static_slots, .key_ready,
    .slot_event_valid, .slot_event_ready, .slot_event_cycle, .slot_event_slot,
    .lock_request, .lock_buffer, .lock_granted,
    .rd_req(rd_req[SNAPSHOT]), .rd_addr(rd_addr[SNAPSHOT]), .rd_grant(rd_grant[SNAPSHOT]),
    .rd_valid(rd_valid[SNAPSHOT]), .rd_data(rd_data[SNAPSHOT]), .rd_single_error(rd_single_error[SNAPSHOT]),
    .rd_double_error(rd_double_error[SNAPSHOT]),
    .wr_req(wr_req[SNAPSHOT]), .wr_addr(wr_addr[SNAPSHOT]), .wr_grant(wr_grant[SNAPSHOT]),
    .wr_done(wr_done[SNAPSHOT]), .wr_aborted(wr_aborted[SNAPSHOT]),
    .cmac_start_valid(cmac_tx_start_valid), .cmac_start_ready(cmac_tx_start_ready),
    .cmac_key_index(cmac_tx_key_index), .cmac_data_id(cmac_tx_data_id), .cmac_length(cmac_tx_length),
    .cmac_word_valid(cmac_tx_word_valid), .cmac_word_ready(cmac_tx_word_ready), .cmac_word(cmac_tx_word),
    .cmac_freshness_valid(cmac_tx_freshness_valid), .cmac_freshness_ready(cmac_tx_freshness_ready),
    .cmac_freshness(cmac_tx_freshness), .cmac_abort(cmac_tx_abort),
    .cmac_tag_valid(cmac_tx_tag_valid), .cmac_tag(cmac_tx_tag), .cmac_key_changed(cmac_tx_key_changed),
    .txs_valid, .txs_ready, .txs_data, .txs_last,
    .staged_event, .tag_event, .late_event, .missed_event,
    .single_error_event(snapshot_single), .double_error_event(snapshot_double)
  );

  assign wr_source[SNAPSHOT]      = 3'b001;
  assign wr_sources[SNAPSHOT]     = '0;
  assign wr_byte_enable[SNAPSHOT] = 8'h00;
  assign wr_increment[SNAPSHOT]   = 1'b1;

  // Trace records
  fr_bm_trace #(.CLUSTER(CLUSTER)) trace (
    .core_clk, .core_rst_n, .time_base,
    .header(trace_header), .word(trace_word), .finish(trace_end), .abandon(trace_abandon),
    .data(stg_data), .desc, .word_room(trace_room),
    .trace_valid, .trace_ready, .trace_data, .trace_last,
    .drop_event(trace_drop)
  );

  // Registers and counters
  assign events = {
    trace_valid && trace_ready && trace_last,
    trace_drop,
    |{ring_double, verify_double, snapshot_double},
    |{ring_single, verify_single, snapshot_single},
    missed_event, late_event, tag_event, staged_event,
    fail_event[1], fail_event[0], pass_event[1], pass_event[0],
    dropped_event[1], dropped_event[0], committed_event[1], committed_event[0]
  };

  assign status = {init_done, lock_request, 5'd0, used_words[1], 7'd0, used_words[0]};

  fr_bm_regs #(.COUNTERS(COUNTERS)) regs (
    .core_clk, .core_rst_n,
    .reg_req(bm_reg_req), .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(bm_reg_ack), .reg_rdata(bm_reg_rdata), .reg_error(bm_reg_error),
    .receive_enable, .verify_enable, .transmit_enable, .lead, .status, .events
  );

endmodule
