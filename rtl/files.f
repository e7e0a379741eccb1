# Subsystem sources, packages first
rtl/lint.vlt
rtl/common/gw_pkg.sv
rtl/common/gw_secded_pkg.sv
rtl/flexray/fr_engine_regs_pkg.sv
rtl/router/gw_router_pkg.sv
rtl/can/gw_can_pkg.sv
rtl/mac/gw_mac_rx_pkg.sv
rtl/router/gw_downstream_pkg.sv
rtl/clkrst/gw_clkrst.sv
rtl/clkrst/gw_clock_monitor.sv
rtl/clkrst/gw_reset_sync.sv
rtl/cmac/gw_cmac.sv
rtl/cmac/gw_cmac_aes.sv
rtl/cmac/gw_cmac_context.sv
rtl/cmac/gw_cmac_key_store.sv
rtl/cmac/gw_cmac_sbox.sv
rtl/common/gw_cdc_fifo.sv
rtl/common/gw_cdc_flush.sv
rtl/common/gw_cdc_handshake.sv
rtl/common/gw_cdc_sync.sv
rtl/common/gw_fifo.sv
rtl/common/gw_secded_decode.sv
rtl/common/gw_secded_encode.sv
rtl/flexray/fr_clock_sync.sv
rtl/flexray/fr_cluster_regs.sv
rtl/flexray/fr_codec.sv
rtl/flexray/fr_codec_rx.sv
rtl/flexray/fr_codec_tx.sv
rtl/flexray/fr_crc.sv
rtl/flexray/fr_engine.sv
rtl/flexray/fr_filter.sv
rtl/flexray/fr_mac.sv
rtl/flexray/fr_mram_banks.sv
rtl/flexray/fr_mram_init.sv
rtl/flexray/fr_staging.sv
rtl/flexray/fr_timing.sv
rtl/flexray/fr_tx_staging.sv
rtl/host/gw_global_regs.sv
rtl/host/gw_host_bridge.sv
rtl/host/gw_host_command.sv
rtl/host/gw_readout_bridge.sv
rtl/host/gw_readout_framer.sv
rtl/host/gw_regbus_decoder.sv
rtl/host/gw_usb_fifo.sv
rtl/mac/gw_mac_bridge.sv
rtl/mac/gw_mac_queue.sv
rtl/mac/gw_mac_tx.sv
rtl/mac/gw_mac_tx_gtx.sv
rtl/mac/gw_mac_rx.sv
rtl/mac/gw_mac_rx_bridge.sv
rtl/mac/gw_mac_rx_core.sv
rtl/mac/gw_mac_rx_line.sv
rtl/mac/gw_mdio.sv
rtl/router/gw_packer.sv
rtl/router/gw_packer_regs.sv
rtl/router/gw_route_table.sv
rtl/router/gw_router.sv
rtl/router/gw_router_top.sv
rtl/router/gw_downstream_table.sv
rtl/router/gw_downstream_lane.sv
rtl/router/gw_downstream.sv
rtl/subsystem/gw_subsystem.sv
rtl/subsystem/gw_system_regs.sv
rtl/wrap/gw_clock_div.sv
rtl/wrap/gw_clock_gate.sv
rtl/wrap/gw_sram_1r1w.sv
rtl/wrap/gw_sram_1r1w_clear.sv
rtl/wrap/gw_sram_2rw.sv
rtl/trace/gw_sdram_ctrl.sv
rtl/trace/gw_trace_capture.sv
rtl/trace/gw_trace_writer.sv
rtl/trace/gw_trace_regs.sv
rtl/trace/gw_trace.sv
rtl/trace/gw_trace_merge.sv
rtl/flexray/gw_fr_cluster.sv
rtl/flexray/fr_mram.sv
rtl/flexray/fr_mram_arbiter.sv
rtl/flexray/fr_mram_host.sv
rtl/flexray/fr_buffer_manager.sv
rtl/flexray/fr_ring.sv
rtl/flexray/fr_secoc_verify.sv
rtl/flexray/fr_snapshot.sv
rtl/flexray/fr_bm_host_gate.sv
rtl/flexray/fr_bm_read_mux.sv
rtl/flexray/fr_bm_write_mux.sv
rtl/flexray/fr_bm_trace.sv
rtl/flexray/fr_bm_regs.sv
rtl/can/gw_can.sv
rtl/can/gw_can_fifo_bank.sv
rtl/can/gw_can_regs.sv
rtl/can/gw_can_engine_standin.sv
rtl/can/gw_can_front_end.sv
rtl/can/gw_can_frame_proc.sv
rtl/can/gw_can_engine.sv
