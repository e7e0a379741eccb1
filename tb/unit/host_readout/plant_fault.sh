#!/usr/bin/env bash
# Plant one fault in a copy of the host bridge and check that its check fails
set -euo pipefail
cd "$(dirname "$0")"
fault=${1:?usage: plant_fault.sh FAULT OUTPUT_DIR}
out=${2:?usage: plant_fault.sh FAULT OUTPUT_DIR}
root=$(cd ../../.. && pwd)
rm -rf "$out"
mkdir -p "$out/rtl"
for file in clkrst/gw_reset_sync common/gw_cdc_sync common/gw_cdc_flush common/gw_cdc_fifo common/gw_fifo \
            wrap/gw_sram_1r1w host/gw_usb_fifo host/gw_host_command host/gw_readout_bridge \
            host/gw_readout_framer host/gw_host_bridge; do
  cp "$root/rtl/$file.sv" "$out/rtl/"
done

# Plant the fault
case "$fault" in
  replay_skip)
    target=gw_usb_fifo.sv
    sed -i "s/offer_pointer <= confirm_pointer;/offer_pointer <= confirm_pointer + 4'd1;/" "$out/rtl/$target"
    test=full_rate_readout check=replay_order ;;
  wait_for_fate)
    target=gw_usb_fifo.sv
    sed -i "s/assign strobe        = state == WRITE \&\& have_byte \&\& !usb_txe_n \&\& !write_stop;/assign strobe        = state == WRITE \&\& have_byte \&\& !usb_txe_n \&\& !write_stop \&\& in_flight == '0;/" "$out/rtl/$target"
    test=full_rate_readout check=write_rate ;;
  old_port)
    # The one-in-four port of commit 2d97429
    target=gw_usb_fifo.sv
    git -C "$root" show 2d97429:rtl/host/gw_usb_fifo.sv > "$out/rtl/$target"
    test=full_rate_readout check=write_rate ;;
  no_filler)
    target=gw_readout_framer.sv
    sed -i "s/(state == DATA \&\& (lost || word_loaded));/(state == DATA \&\& word_loaded);/" "$out/rtl/$target"
    test=dr17_sdram_reset_readout check=dr17_framing ;;
  no_cut_status)
    target=gw_readout_framer.sv
    sed -i "s/if (lost) status <= STATUS_CUT;/if (lost) status <= status;/" "$out/rtl/$target"
    test=dr17_sdram_reset_readout check=dr17_truncated ;;
  no_discard)
    target=gw_readout_bridge.sv
    sed -i "s/if (!sdram_open) discard <= 1'b1;/if (!sdram_open) discard <= 1'b0;/" "$out/rtl/$target"
    test=host_reset_readout check=host_reset_data ;;
  reply_kept)
    target=gw_host_command.sv
    sed -i "/REPLY_WORD: begin/,/end else if (reply_ready) begin/s/if (host_in_reset) begin/if (1'b0) begin/" "$out/rtl/$target"
    test=host_reset_readout check=host_reset_first_access ;;
  no_give_up)
    target=gw_readout_bridge.sv
    sed -i "s/assign give_up         = serve_state == ASK \&\& !page_read_ready \&\& \&ask_timer;/assign give_up         = 1'b0;/" "$out/rtl/$target"
    test=sdram_idle_timeout check=timeout_framing ;;
  *) echo "plant_fault: unknown fault $fault" >&2; exit 2 ;;
esac
if cmp -s "$root/rtl/host/$target" "$out/rtl/$target"; then
  echo "plant_fault: $fault changed nothing" >&2
  exit 1
fi
diff "$root/rtl/host/$target" "$out/rtl/$target" | head -20 || true

# Build the faulty copy and run its case, the check named must fail
echo "plant_fault: building $fault"
./build_sim.sh "$out/sim" "$out"/rtl/gw_reset_sync.sv "$out"/rtl/gw_cdc_sync.sv "$out"/rtl/gw_cdc_flush.sv \
  "$out"/rtl/gw_cdc_fifo.sv "$out"/rtl/gw_fifo.sv "$out"/rtl/gw_sram_1r1w.sv "$out"/rtl/gw_usb_fifo.sv \
  "$out"/rtl/gw_host_command.sv "$out"/rtl/gw_readout_bridge.sv "$out"/rtl/gw_readout_framer.sv \
  "$out"/rtl/gw_host_bridge.sv > /dev/null
"$out/sim/tb_host_readout" "$test" --seed 3 > "$out/sim.log" 2>&1 || true
if grep -q "^CHECK $check FAIL" "$out/sim.log"; then
  echo "plant_fault: $fault caught by $check: $(grep -m 1 "^ERROR $check" "$out/sim.log" || true)"
else
  echo "plant_fault: $fault not caught by $check"
  grep "^CHECK" "$out/sim.log" || tail -3 "$out/sim.log"
  exit 1
fi
