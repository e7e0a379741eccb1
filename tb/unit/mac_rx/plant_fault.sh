#!/usr/bin/env bash
# Plant one fault in a copy of the receiver or PHY management and check that its check fails
set -euo pipefail
cd "$(dirname "$0")"
fault=${1:?usage: plant_fault.sh FAULT OUTPUT_DIR}
out=${2:?usage: plant_fault.sh FAULT OUTPUT_DIR}
root=$(cd ../../.. && pwd)
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/mac/gw_mac_rx*.sv "$root/rtl/mac/gw_mdio.sv" "$root/rtl/subsystem/gw_system_regs.sv" "$out/rtl/"
line=$out/rtl/gw_mac_rx_line.sv
core=$out/rtl/gw_mac_rx_core.sv
package=$out/rtl/gw_mac_rx_pkg.sv
mdio=$out/rtl/gw_mdio.sv
regs=$out/rtl/gw_system_regs.sv

# Plant the fault, and name the check and the test that must catch it
case "$fault" in
  crc_residue)
    sed -i "s/32'hDEBB_20E3/32'hDEBB_20E2/" "$line"; check=good_frames; test=mixed ;;
  runt_limit)
    sed -i "s/MIN_FRAME_BYTES = 64/MIN_FRAME_BYTES = 60/" "$package"; check=discard_counts; test=mixed ;;
  length_limit)
    sed -i "s/MAX_FRAME_BYTES = 1518/MAX_FRAME_BYTES = 1522/" "$package"; check=discard_counts; test=mixed ;;
  no_address_check)
    sed -i "s/2'd0:    header_match = read_data == address_high_lanes;/2'd0:    header_match = 1'b1;/" "$core"
    check=discard_counts; test=mixed ;;
  ethertype_lanes)
    sed -i "s/assign ethertype_lanes    = {cfg_ethertype\[7:0\], cfg_ethertype\[15:8\]};/assign ethertype_lanes    = cfg_ethertype;/" "$core"
    check=good_frames; test=mixed ;;
  extra_word)
    sed -i "s/bytes_left   <= record.length\[10:0\];/bytes_left   <= record.length[10:0] + 11'd4;/" "$core"
    check=frame_length; test=mixed ;;
  received_count)
    sed -i "s/end else if (frame_passed) begin/end else if (frame_end) begin/" "$core"; check=received_count; test=mixed ;;
  slow_reader)
    sed -i "s/assign read_en   = bridge_open \&\& !cut_pending/assign read_en   = bridge_open \&\& !word_pending \&\& !cut_pending/" "$core"
    check=line_rate_no_loss; test=line_rate ;;
  no_skipped_count)
    sed -i "s/event_amount = COUNT_W'(record.skipped);/event_amount = COUNT_W'(0);/" "$core"
    check=overflow_counted; test=overflow ;;
  no_close_count)
    sed -i "s/event_amount = started - finished;/event_amount = '0;/" "$core"; check=reset_accounting; test=reset_register ;;
  no_cut_at_start)
    sed -i "s/cut      <= state == CLOSED;/cut      <= 1'b0;/" "$line"; check=first_cycle_after_reset; test=reset_clock ;;
  fast_mdc)
    sed -i "s/parameter int HALF_PERIOD = 11/parameter int HALF_PERIOD = 4/" "$mdio"; check=mdc_rate; test=mdio ;;
  late_turnaround)
    sed -i "s/mdio_oe <= !(reading \&\& bit_index >= 6'd45);/mdio_oe <= !(reading \&\& bit_index >= 6'd46);/" "$mdio"
    check=mdio_timing; test=mdio ;;
  read_order)
    sed -i "s/read_data <= {read_data\[14:0\], mdio_at_core};/read_data <= {mdio_at_core, read_data[15:1]};/" "$mdio"
    check=mdio_write_read; test=mdio ;;
  no_answer_flag)
    sed -i "s/no_answer <= mdio_at_core;/no_answer <= 1'b0;/" "$mdio"; check=mdio_no_answer; test=mdio ;;
  phy_reset_stuck)
    sed -i "s/phy_reset_n <= !phy_reset_request;/phy_reset_n <= 1'b1;/" "$mdio"; check=phy_pins; test=mdio ;;
  counter_select)
    sed -i "s/assign mac_discard_select = reg_addr\[4:2\];/assign mac_discard_select = reg_addr[5:3];/" "$regs"
    check=discard_counts; test=mixed ;;
  *) echo "plant_fault: unknown fault $fault" >&2; exit 2 ;;
esac
changed=0
for file in "$out"/rtl/*.sv; do
  original=$root/rtl/mac/$(basename "$file")
  [ -f "$original" ] || original=$root/rtl/subsystem/$(basename "$file")
  cmp -s "$file" "$original" || changed=1
done
if [ $changed -eq 0 ]; then
  echo "plant_fault: $fault changed nothing" >&2
  exit 1
fi

# Build the faulty copy
echo "plant_fault: building $fault"
make -s -C "$PWD" BUILD="$out" FAULT_RTL="$out/rtl" SYSTEM_REGS="$out/rtl/gw_system_regs.sv" "$out/sim/tb_mac_rx" > /dev/null

# Run the test, the check named must fail
timeout 300 "$out/sim/tb_mac_rx" +seed=1 +test=$test > "$out/sim.log" 2>&1 || true
if grep -q "^CHECK $check .*FAIL" "$out/sim.log"; then
  echo "plant_fault: $fault caught by $check: $(grep -m 1 "^ERROR $check" "$out/sim.log" || true)"
else
  echo "plant_fault: $fault not caught by $check"
  grep "^CHECK" "$out/sim.log" || tail -3 "$out/sim.log"
  exit 1
fi
