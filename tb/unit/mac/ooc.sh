#!/usr/bin/env bash
# Time the MAC transmitter alone, out of context
#
# Usage: tb/unit/mac/ooc.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/mac/ooc/seed$seed
mkdir -p "$out"

echo "ooc: yosys synth_ecp5 on gw_mac_tx"
yosys -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS --top gw_mac_tx rtl/common/gw_pkg.sv rtl/common/gw_fifo.sv rtl/wrap/gw_sram_1r1w.sv \
    rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv rtl/common/gw_cdc_handshake.sv rtl/mac/gw_mac_queue.sv \
    rtl/mac/gw_mac_bridge.sv rtl/mac/gw_mac_tx_gtx.sv rtl/mac/gw_mac_tx.sv
  synth_ecp5 -top gw_mac_tx -nowidelut -json $out/gw_mac_tx.json
  tee -o $out/stat.txt stat
" > /dev/null
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | tail -6

# Aim a third above the core clock, and higher for gtx because the full device gives back about a third
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clk", 67.0)
ctx.addClock("gtx_clk", 190.0)
PY

# Allow a miss of the aim here, then judge the result against the clocks themselves below
echo "ooc: nextpnr-ecp5 out of context, seed $seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
  --json "$out/gw_mac_tx.json" --pre-pack "$out/clocks.py" --timing-allow-fail \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" -q || {
  echo "ooc: nextpnr failed"; tail -20 "$out/nextpnr.log"; exit 1; }

python3 - "$out/report.json" <<'PY'
import json, sys
fmax = json.load(open(sys.argv[1]))["fmax"]
required = {"core_clk": 50.0, "gtx_clk": 125.0}
failed = False
for clock, need in required.items():
    achieved = fmax[clock]["achieved"]
    aim = fmax[clock]["constraint"]
    verdict = "meets aim" if achieved >= aim else ("meets clock, misses aim" if achieved >= need else "FAILS clock")
    failed |= achieved < need
    print(f"ooc: {clock} {achieved:.1f} MHz, clock {need:.0f} MHz, aim {aim:.0f} MHz: {verdict}")
sys.exit(1 if failed else 0)
PY

# Check the crossings and show the slowest one
status=0
python3 tb/unit/cdc/cdc_paths.py "$out/report.json" --fast-period-ns 8.0 > "$out/cdc_paths.txt" || status=$?
sed -n '2p;$p' "$out/cdc_paths.txt"
exit $status
