#!/usr/bin/env bash
# Plant one fault in a copy of the CAN unit and check that the named check fails
set -euo pipefail
cd "$(dirname "$0")"
fault=${1:?usage: plant_fault.sh FAULT OUTPUT_DIR}
out=${2:?usage: plant_fault.sh FAULT OUTPUT_DIR}
root=$(cd ../../.. && pwd)
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root/rtl/can/gw_can_fifo_bank.sv" "$root/rtl/can/gw_can_regs.sv" "$root/rtl/router/gw_router.sv" "$out/rtl/"
bank=$out/rtl/gw_can_fifo_bank.sv
regs=$out/rtl/gw_can_regs.sv
router=$out/rtl/gw_router.sv
bench=tb_can_fifo

# Plant the fault
case "$fault" in
  only_halted)
    # Refuse a configuration write on the synchronized halted flag alone
    sed -i 's/assign locked = run_cdc_src\[row\] || settle_first\[row\] || settle_second\[row\] || !halted_seen\[row\];/assign locked = !halted_seen[row];/' "$regs"
    target=$regs; check=run_write_refusal ;;
  binary_pointer)
    # Cross the receive frame count in binary
    sed -i 's/rx_frames_gray_cdc_src\[c\] <= rx_state_next.frames ^ (rx_state_next.frames >> 1);/rx_frames_gray_cdc_src[c] <= rx_state_next.frames;/' "$bank"
    target=$bank; check=frame_order ;;
  no_finish_hold)
    # Let a flush cut the frame that is being delivered
    sed -i 's/else if (rx_active \&\& !core_open) finish_hold <= 1.b1;/else if (1'"'"'b0) finish_hold <= 1'"'"'b1;/' "$bank"
    target=$bank; check=flush_during_delivery ;;
  timing_limit)
    # Accept a data bit of nine cycles
    sed -i "s/6'd1:    limit = 4'd9;/6'd1:    limit = 4'd8;/" "$regs"
    target=$regs; check=data_timing_refusal ;;
  release_share)
    # Credit every release to the bus share
    sed -i "s/assign release_bus     = release_entry\[4\];/assign release_bus     = 1'b1;/" "$bank"
    target=$bank; check=uplink_share_room ;;
  oversize_limit)
    # Send FlexRay frames of up to 72 bytes to CAN
    sed -i "s/assign bus_oversize = !from_can \&\& entry_length > 8'd64;/assign bus_oversize = !from_can \&\& entry_length > 8'd72;/;s/bus_oversize = !from_can \&\& entry_length > 8'd64;/bus_oversize = !from_can \&\& entry_length > 8'd72;/" "$router"
    target=$router; check=flexray_oversize; bench=tb_router_bus ;;
  no_byte_mask)
    # Send the bytes past the payload length as they came
    sed -i "s/for (int i = 0; i < 8; i++) if (!bus_last_bytes\[i\]) bus_data\[8 \* i +: 8\] = 8'h00;/bus_data = bus_data;/" "$router"
    target=$router; check=flexray_to_can; bench=tb_router_bus ;;
  no_refusal)
    # Let the bus writer start a frame while the bank is flushed
    sed -i "s/assign bus_refused = !writer_open \&\& !bus_in_frame \&\& !bus_granted;/assign bus_refused = 1'b0;/" "$bank"
    target=$bank; check=writer_refusal ;;
  no_grant)
    # Hold a started bus frame until the bank reopens
    sed -i "s/assign bus_granted    = bus_granted_held || (bus_mask \& ~bus_room_shown) == '0;/assign bus_granted    = 1'b0;/" "$bank"
    target=$bank; check=started_frame_drop ;;
  no_first_word_wait)
    # Check a first word at once against the stored free words, which lag the count by a cycle
    sed -i "s/assign bus_wait     = count_change \&\& bus_set != '0 \&\& count_row == {bus_pick, 1'b1};/assign bus_wait     = 1'b0;/;s/assign uplink_wait  = count_change \&\& count_row == {uplink_index, 1'b0};/assign uplink_wait  = 1'b0;/" "$bank"
    [ "$(grep -c "_wait *= 1'b0;" "$bank")" = 2 ] || { echo "plant_fault: $fault missed a writer" >&2; exit 1; }
    target=$bank; check=uplink_back_to_back ;;
  long_first_word_wait)
    # Hold a first word for two cycles after its share row changes
    sed -i "s/assign count_change = count_words != 4'd0;/&\n  logic count_change_late;\n  logic [CHANNEL_BITS:0] count_row_late;\n  always_ff @(posedge core_clk) begin\n    count_change_late <= count_change;\n    count_row_late    <= count_row;\n  end/" "$bank"
    sed -i "s/assign bus_wait     = count_change \&\& bus_set != '0 \&\& count_row == {bus_pick, 1'b1};/assign bus_wait     = bus_set != '0 \&\& ((count_change \&\& count_row == {bus_pick, 1'b1}) || (count_change_late \&\& count_row_late == {bus_pick, 1'b1}));/;s/assign uplink_wait  = count_change \&\& count_row == {uplink_index, 1'b0};/assign uplink_wait  = (count_change \&\& count_row == {uplink_index, 1'b0}) || (count_change_late \&\& count_row_late == {uplink_index, 1'b0});/" "$bank"
    [ "$(grep -c "count_change_late && count_row_late" "$bank")" = 2 ] || { echo "plant_fault: $fault missed a writer" >&2; exit 1; }
    target=$bank; check=first_word_spacing ;;
  *) echo "plant_fault: unknown fault $fault" >&2; exit 2 ;;
esac
original=$(find "$root/rtl" -name "$(basename "$target")")
if cmp -s "$original" "$target"; then
  echo "plant_fault: $fault changed nothing" >&2
  exit 1
fi
diff "$original" "$target" || true

# Build the faulty copy
echo "plant_fault: building $fault"
rtl="$root/rtl/common/gw_pkg.sv $root/rtl/can/gw_can_pkg.sv $root/rtl/common/gw_cdc_sync.sv
  $root/rtl/common/gw_cdc_flush.sv $root/rtl/common/gw_cdc_fifo.sv $root/rtl/common/gw_cdc_handshake.sv
  $root/rtl/wrap/gw_sram_1r1w.sv $bank $regs $root/rtl/can/gw_can.sv $root/rtl/can/gw_can_engine_standin.sv
  $root/rtl/can/gw_can_front_end.sv $root/rtl/can/gw_can_frame_proc.sv $root/rtl/can/gw_can_engine.sv"
if [ "$bench" = tb_router_bus ]; then
  rtl="$rtl $root/rtl/router/gw_router_pkg.sv $root/rtl/router/gw_route_table.sv $router
    $root/rtl/router/gw_packer.sv $root/rtl/router/gw_packer_regs.sv $root/rtl/router/gw_router_top.sv"
fi
rtl="$rtl $PWD/$bench.sv"
verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module $bench \
  -Mdir "$out/sim" $rtl > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Run the testbench, the check named must fail
"$out/sim/V$bench" +verilator+seed+1 > "$out/sim.log" 2>&1 || true
if grep -q "^CHECK $check FAIL" "$out/sim.log"; then
  echo "plant_fault: $fault caught by $check: $(grep -m 1 "^ERROR $check" "$out/sim.log" || true)"
else
  echo "plant_fault: $fault not caught by $check"
  grep "^CHECK\|FAIL" "$out/sim.log" || tail -3 "$out/sim.log"
  exit 1
fi
