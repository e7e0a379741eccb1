// FlexRay protocol engine for one cluster

module fr_engine
  import gw_pkg::fr_descriptor_t;
  import gw_pkg::fr_header_word_t;
  import fr_engine_regs_pkg::*;
(
  // Protocol side
  input  logic              proto_clk,
  input  logic              proto_rst_n,
  input  logic              microtick_en,
  input  logic [1:0]        rxd,
  output logic [1:0]        txd,
  output logic [1:0]        txen_n,
  output logic [1:0]        bden,

  // Core side, configuration and control
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  fr_engine_cfg_t    cfg,
  input  logic              filter_write,
  input  logic              filter_channel,
  input  logic [3:0]        filter_address,
  input  fr_filter_t        filter_data,
  input  logic              slot_write,
  input  logic [2:0]        slot_address,
  input  fr_tx_slot_t       slot_data,
  input  logic              static_write,
  input  logic [2:0]        static_address,
  input  logic [15:0]       static_data,
  input  logic              run,
  output logic              halted,
  output fr_engine_status_t status,

  // Receive staging
  output logic              stg_valid [2],
  input  logic              stg_ready [2],
  output logic [63:0]       stg_data [2],
  output logic              desc_valid [2],
  input  logic              desc_ready [2],
  output fr_descriptor_t    desc [2],
  output logic              staging_up,

  // Transmit staging
  input  logic              txs_valid [2],
  output logic              txs_ready [2],
  input  logic [63:0]       txs_data [2],
  input  logic              txs_last [2],

  // Slot events
  output logic              slot_event_valid,
  input  logic              slot_event_ready,
  output logic [5:0]        slot_event_cycle,
  output logic [10:0]       slot_event_slot
);

  // Run command into proto_clk
  logic run_proto;

  gw_cdc_sync #(.WIDTH(1)) run_sync (.clk(proto_clk), .rst_n(proto_rst_n), .d(run), .q(run_proto));

  // Timing
  logic               stop, load;
  logic [5:0]         load_cycle;
  logic [13:0]        load_macrotick;
  logic [10:0]        load_slot;
  logic [9:0]         load_slot_macrotick;
  logic [7:0]         load_microtick;
  logic signed [15:0] rate_correction, offset_correction;
  logic               offset_load;
  logic               timing_running;
  logic [5:0]         cycle;
  logic [13:0]        macrotick;
  logic [21:0]        cycle_microtick;
  logic [1:0]         segment;
  logic [10:0]        static_slot;
  logic [12:0]        minislot_index;
  logic               cycle_start, static_slot_start, action_point, dynamic_start;
  logic               minislot_start, minislot_action_point, symbol_start, nit_start, offset_window, static_end;

  fr_timing timing (
    .clk(proto_clk), .rst_n(proto_rst_n), .microtick(microtick_en), .cfg(cfg.cluster),
    .stop(stop), .load(load), .load_cycle(load_cycle), .load_macrotick(load_macrotick), .load_slot(load_slot),
    .load_slot_macrotick(load_slot_macrotick), .load_microtick(load_microtick),
    .rate_correction(rate_correction), .offset_load(offset_load), .offset_correction(offset_correction),
    .running(timing_running), .cycle(cycle), .macrotick(macrotick), .cycle_microtick(cycle_microtick),
    .segment(segment), .static_slot(static_slot), .minislot_index(minislot_index),
    .cycle_start(cycle_start), .static_slot_start(static_slot_start), .action_point(action_point),
    .dynamic_start(dynamic_start), .minislot_start(minislot_start), .minislot_action_point(minislot_action_point),
    .symbol_start(symbol_start), .nit_start(nit_start), .offset_window(offset_window), .static_end(static_end));

  // Codecs
  logic [1:0]        rx_idle, rx_activity, rx_symbol, rx_strp, rx_header_valid, rx_header_crc_ok;
  logic [1:0][39:0]  rx_header;
  logic [1:0]        rx_byte_valid, rx_frame_end, rx_frame_crc_ok, rx_coding_error, rx_dts;
  logic [1:0][7:0]   rx_byte, rx_byte_count;
  logic [1:0]        tx_start, tx_byte_request, tx_byte_valid, tx_abort, tx_busy, tx_done, tx_underrun;
  logic [1:0][39:0]  tx_header;
  logic [1:0][7:0]   tx_byte;
  logic [1:0]        codec_txen_n;

  for (genvar c = 0; c < 2; c++) begin : g_codec
    fr_codec codec (
      .proto_clk(proto_clk), .proto_rst_n(proto_rst_n),
      .cfg_tss_length(cfg.cluster.tss_length), .cfg_channel(1'(c)),
      .rxd(rxd[c]), .txd(txd[c]), .txen_n(codec_txen_n[c]),
      .rx_idle(rx_idle[c]), .rx_activity(rx_activity[c]), .rx_symbol(rx_symbol[c]), .rx_strp(rx_strp[c]),
      .rx_header_valid(rx_header_valid[c]), .rx_header(rx_header[c]), .rx_header_crc_ok(rx_header_crc_ok[c]),
      .rx_byte_valid(rx_byte_valid[c]), .rx_byte(rx_byte[c]), .rx_frame_end(rx_frame_end[c]),
      .rx_frame_crc_ok(rx_frame_crc_ok[c]), .rx_coding_error(rx_coding_error[c]), .rx_dts(rx_dts[c]),
      .rx_byte_count(rx_byte_count[c]),
      .tx_start(tx_start[c]), .tx_symbol(1'b0), .tx_dynamic(1'b0), .tx_header(tx_header[c]),
      .tx_byte_request(tx_byte_request[c]), .tx_byte_valid(tx_byte_valid[c]), .tx_byte(tx_byte[c]),
      .tx_dts_end(1'b0), .tx_abort(tx_abort[c]), .tx_busy(tx_busy[c]), .tx_done(tx_done[c]),
      .tx_underrun(tx_underrun[c]));
  end

  // Clock synchronization and integration
  logic [1:0]        sync_frame, startup_bit, own_sync;
  logic [1:0][10:0]  frame_id;
  logic [1:0][5:0]   frame_cycle;
  logic [1:0][21:0]  strp_time;
  fr_poc_state_e     poc_state;
  logic [3:0]        sync_frames_even, sync_frames_odd;
  logic [7:0]        sync_losses, correction_failures;

  fr_clock_sync clock_sync (
    .clk(proto_clk), .rst_n(proto_rst_n), .microtick(microtick_en), .cfg(cfg.cluster), .run(run_proto),
    .timing_running(timing_running), .cycle(cycle), .static_slot(static_slot), .cycle_microtick(cycle_microtick),
    .cycle_start(cycle_start), .static_slot_start(static_slot_start), .action_point(action_point),
    .static_end(static_end),
    .rx_strp(rx_strp), .sync_frame(sync_frame), .startup_bit(startup_bit), .frame_id(frame_id),
    .frame_cycle(frame_cycle), .strp_time(strp_time), .own_sync(|own_sync),
    .stop(stop), .load(load), .load_cycle(load_cycle), .load_macrotick(load_macrotick), .load_slot(load_slot),
    .load_slot_macrotick(load_slot_macrotick), .load_microtick(load_microtick),
    .rate_correction(rate_correction), .offset_load(offset_load), .offset_correction(offset_correction),
    .poc_state(poc_state), .sync_frames_even(sync_frames_even), .sync_frames_odd(sync_frames_odd),
    .sync_losses(sync_losses), .correction_failures(correction_failures));

  // Staging crossings
  logic [1:0]           stg_open, stg_open_ok, stg_write, stg_close;
  logic [1:0][5:0]      stg_open_words;
  logic [1:0][63:0]     stg_write_data;
  fr_descriptor_t [1:0] stg_close_desc;
  logic [1:0][7:0]      staging_drops;
  logic                 staging_proto_up;
  logic [1:0]           head_valid, head_last, head_pop;
  logic [1:0][63:0]     head_data;
  logic                 head_up;

  fr_staging staging (
    .proto_clk(proto_clk), .proto_rst_n(proto_rst_n), .open(stg_open), .open_words(stg_open_words),
    .open_ok(stg_open_ok), .write(stg_write), .write_data(stg_write_data), .close(stg_close),
    .close_desc(stg_close_desc), .drops(staging_drops), .proto_up(staging_proto_up),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .stg_valid(stg_valid), .stg_ready(stg_ready),
    .stg_data(stg_data), .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc), .core_up(staging_up));

  fr_tx_staging tx_staging (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .txs_valid(txs_valid), .txs_ready(txs_ready),
    .txs_data(txs_data), .txs_last(txs_last),
    .proto_clk(proto_clk), .proto_rst_n(proto_rst_n), .proto_up(head_up), .head_valid(head_valid),
    .head_data(head_data), .head_last(head_last), .pop(head_pop));

  // First dynamic slot, gNumberOfStaticSlots + 1, shared by both channels and the slot events
  logic [10:0] dynamic_first_slot;

  assign dynamic_first_slot = 11'(increment(16'(cfg.cluster.static_slots)));

  // Owned static slots, the same table for both channels. The table is LUT RAM written from core_clk while the
  // engine is halted and read in proto_clk, like the filter table.
  fr_tx_slot_t slot_storage_cdc_src [FR_TX_SLOTS];
  fr_tx_slot_t slot_entry;

  always_ff @(posedge core_clk)
    if (slot_write) slot_storage_cdc_src[slot_address] <= slot_data;

  // Scan the table one entry a cycle for the static slot that starts next, so that the result is ready at its
  // start. After the last static slot that is slot 1 of the next cycle. The scan begins again whenever the slot
  // ahead changes and while the timing stands, which takes the table fresh after every schedule load.
  logic [10:0] slot_ahead;
  logic [5:0]  cycle_ahead;
  logic        last_static;
  logic [10:0] scan_slot;
  logic [5:0]  scan_cycle;
  logic [3:0]  scan_index;
  logic [1:0]  scan_owned;
  logic        scan_sync;
  logic        scan_restart;
  logic        entry_match;
  logic [1:0]  slot_owned;
  logic        slot_sync;

  assign last_static  = static_slot >= cfg.cluster.static_slots;
  assign slot_ahead   = last_static ? 11'd1 : static_slot + 11'd1;
  assign cycle_ahead  = last_static ? 6'(increment(16'(cycle))) : cycle;
  assign scan_restart = !timing_running || slot_ahead != scan_slot || cycle_ahead != scan_cycle;
  assign slot_entry   = slot_storage_cdc_src[scan_index[2:0]];
  assign entry_match  = slot_entry.enable && slot_entry.slot == scan_slot
                        && ((scan_cycle ^ slot_entry.cycle_base) & slot_entry.cycle_mask) == '0;

  always_ff @(posedge proto_clk or negedge proto_rst_n)
    if (!proto_rst_n) begin
      scan_slot  <= '0;
      scan_cycle <= '0;
      scan_index <= '0;
      scan_owned <= '0;
      scan_sync  <= 1'b0;
      slot_owned <= '0;
      slot_sync  <= 1'b0;
    end else if (scan_restart) begin
      scan_slot  <= slot_ahead;
      scan_cycle <= cycle_ahead;
      scan_index <= '0;
      scan_owned <= '0;
      scan_sync  <= 1'b0;
    end else if (!scan_index[3]) begin
      scan_index <= 4'(increment(16'(scan_index)));
      if (entry_match) begin
        scan_owned <= scan_owned | slot_entry.channels;
        scan_sync  <= scan_sync | slot_entry.sync;
      end

      // Publish the result with the last entry. It stays until the next scan ends, past the slot start.
      if (scan_index[2:0] == 3'(FR_TX_SLOTS - 1)) begin
        slot_owned <= scan_owned | (entry_match ? slot_entry.channels : 2'b00);
        slot_sync  <= scan_sync | (entry_match && slot_entry.sync);
      end
    end

  // Media access per channel
  logic [1:0]      transmit_enable;
  logic [1:0][10:0] channel_slot;
  logic [1:0][7:0] tx_discards, null_frames, slot_mismatches, frame_errors;

  // Receive filters, one scanner for both channels
  logic [1:0]       filter_start, filter_dynamic, filter_message_id_valid;
  logic [1:0][15:0] filter_message_id;
  logic [1:0][10:0] filter_frame_id;
  logic [1:0]       filter_done, filter_accepted;
  logic [1:0][3:0]  filter_index;

  fr_filter filter (
    .core_clk(core_clk), .table_write(filter_write), .table_channel(filter_channel), .table_address(filter_address),
    .table_data(filter_data), .static_write(static_write), .static_address(static_address),
    .static_data(static_data),
    .clk(proto_clk), .rst_n(proto_rst_n), .start(filter_start),
    .frame_id(filter_frame_id), .dynamic_segment(filter_dynamic), .message_id_valid(filter_message_id_valid),
    .message_id(filter_message_id), .done(filter_done), .accepted(filter_accepted), .filter_index(filter_index));

  for (genvar c = 0; c < 2; c++) begin : g_mac
    assign transmit_enable[c] = poc_state == POC_NORMAL_ACTIVE && cfg.cluster.channels[c];

    fr_mac #(.CHANNEL(1'(c))) mac (
      .clk(proto_clk), .rst_n(proto_rst_n), .cfg(cfg.cluster), .dynamic_first_slot(dynamic_first_slot),
      .slot_owned(slot_owned[c]), .slot_sync(slot_sync), .transmit_enable(transmit_enable[c]),
      .timing_running(timing_running), .segment(segment), .cycle(cycle), .static_slot(static_slot),
      .cycle_microtick(cycle_microtick), .static_slot_start(static_slot_start), .action_point(action_point),
      .dynamic_start(dynamic_start), .minislot_start(minislot_start),
      .rx_idle(rx_idle[c]), .rx_strp(rx_strp[c]), .rx_header_valid(rx_header_valid[c]), .rx_header(rx_header[c]),
      .rx_header_crc_ok(rx_header_crc_ok[c]), .rx_byte_valid(rx_byte_valid[c]), .rx_byte(rx_byte[c]),
      .rx_frame_end(rx_frame_end[c]), .rx_frame_crc_ok(rx_frame_crc_ok[c]), .rx_coding_error(rx_coding_error[c]),
      .rx_dts(rx_dts[c]),
      .tx_start(tx_start[c]), .tx_header(tx_header[c]), .tx_byte_request(tx_byte_request[c]),
      .tx_byte_valid(tx_byte_valid[c]), .tx_byte(tx_byte[c]), .tx_abort(tx_abort[c]), .tx_busy(tx_busy[c]),
      .tx_done(tx_done[c]),
      .stg_open(stg_open[c]), .stg_open_words(stg_open_words[c]), .stg_open_ok(stg_open_ok[c]),
      .stg_write(stg_write[c]), .stg_write_data(stg_write_data[c]), .stg_close(stg_close[c]),
      .stg_close_desc(stg_close_desc[c]),
      .head_up(head_up), .head_valid(head_valid[c]), .head_data(head_data[c]), .head_last(head_last[c]),
      .head_pop(head_pop[c]),
      .filter_start(filter_start[c]), .filter_dynamic(filter_dynamic[c]),
      .filter_message_id_valid(filter_message_id_valid[c]), .filter_message_id(filter_message_id[c]),
      .filter_frame_id(filter_frame_id[c]), .filter_done(filter_done[c]), .filter_accepted(filter_accepted[c]),
      .filter_index(filter_index[c]),
      .sync_frame(sync_frame[c]), .startup_bit(startup_bit[c]), .frame_id(frame_id[c]),
      .frame_cycle(frame_cycle[c]), .strp_time(strp_time[c]), .own_sync(own_sync[c]),
      .slot(channel_slot[c]), .tx_discards(tx_discards[c]), .null_frames(null_frames[c]),
      .slot_mismatches(slot_mismatches[c]), .frame_errors(frame_errors[c]));
  end

  // Pins: bus driver enabled only while the engine runs, transmitter idle otherwise
  logic engine_active;

  assign engine_active = poc_state != POC_CONFIG && poc_state != POC_HALT;

  always_ff @(posedge proto_clk or negedge proto_rst_n)
    if (!proto_rst_n) bden <= 2'b00;
    else bden <= {2{engine_active}} & cfg.cluster.channels;

  assign txen_n = codec_txen_n | ~cfg.cluster.channels;

  // Slot events to the core
  logic        event_src_valid, event_src_ready;
  logic [16:0] event_src_data;
  logic [16:0] event_dst_data;
  logic [7:0]  slot_event_overruns;

  always_ff @(posedge proto_clk or negedge proto_rst_n)
    if (!proto_rst_n) begin
      event_src_valid     <= 1'b0;
      event_src_data      <= '0;
      slot_event_overruns <= '0;
    end else begin
      if (event_src_valid && event_src_ready) event_src_valid <= 1'b0;
      if (timing_running && (static_slot_start || dynamic_start)) begin
        if (!event_src_valid || event_src_ready) begin
          event_src_valid <= 1'b1;
          event_src_data  <= {cycle, static_slot_start ? static_slot : dynamic_first_slot};
        end else if (slot_event_overruns != 8'hFF) begin
          slot_event_overruns <= 8'(increment(16'(slot_event_overruns)));
        end
      end
    end

  gw_cdc_handshake #(.WIDTH(17)) slot_event_crossing (
    .src_clk(proto_clk), .src_rst_n(proto_rst_n), .src_valid(event_src_valid), .src_ready(event_src_ready),
    .src_data(event_src_data),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_valid(slot_event_valid), .dst_ready(slot_event_ready),
    .dst_data(event_dst_data));

  assign {slot_event_cycle, slot_event_slot} = event_dst_data;

  // Status snapshot, refreshed whenever the handshake is free
  fr_engine_status_t status_proto;
  fr_engine_status_t status_core;
  logic              status_src_ready, status_dst_valid;

  always_comb begin
    status_proto                     = '0;
    status_proto.poc_state           = poc_state;
    status_proto.cycle               = cycle;
    status_proto.offset_correction   = offset_correction;
    status_proto.rate_correction     = rate_correction;
    status_proto.sync_frames_even    = sync_frames_even;
    status_proto.sync_frames_odd     = sync_frames_odd;
    status_proto.sync_losses         = sync_losses;
    status_proto.correction_failures = correction_failures;
    status_proto.staging_drops       = staging_drops;
    status_proto.tx_discards         = tx_discards;
    status_proto.null_frames         = null_frames;
    status_proto.slot_mismatches     = slot_mismatches;
    status_proto.frame_errors        = frame_errors;
    status_proto.slot_event_overruns = slot_event_overruns;
  end

  gw_cdc_handshake #(.WIDTH($bits(fr_engine_status_t))) status_crossing (
    .src_clk(proto_clk), .src_rst_n(proto_rst_n), .src_valid(1'b1), .src_ready(status_src_ready),
    .src_data(status_proto),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_valid(status_dst_valid), .dst_ready(1'b1),
    .dst_data(status_core));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) status <= '0;
    else if (status_dst_valid) status <= status_core;

  // Halted state into core_clk. Sample it from a flop, because a decode of poc_state can pass a false value as its
  // bits change. Taking run_proto in lowers the flop on the edge at which the engine leaves halt, no later than the
  // decode did, which the configuration write guard needs.
  logic halted_cdc_src;

  always_ff @(posedge proto_clk or negedge proto_rst_n)
    if (!proto_rst_n) halted_cdc_src <= 1'b1;
    else halted_cdc_src <= !engine_active && !run_proto;

  gw_cdc_sync #(.WIDTH(1)) halted_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(halted_cdc_src), .q(halted));

`ifndef SYNTHESIS
  // Configuration may change only while the engine is halted and told to stay so
  fr_engine_cfg_t cfg_previous;
  logic           cfg_checked;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cfg_checked <= 1'b0;
    end else begin
      cfg_previous <= cfg;
      cfg_checked  <= 1'b1;
      if (cfg_checked && (cfg != cfg_previous || filter_write || slot_write || static_write) && !(halted && !run))
        $error("fr_engine: configuration changed while the engine runs");
    end
`endif

  logic unused;
  assign unused = ^{rx_activity, rx_symbol, rx_byte_count, tx_underrun, macrotick, minislot_index,
                    minislot_action_point, symbol_start, nit_start, offset_window, status_src_ready,
                    staging_proto_up, channel_slot, cfg.tx_slots, cfg.static_receive};

endmodule
