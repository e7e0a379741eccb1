#!/usr/bin/env bash
# Place and route the CAN FIFO bank and register block alone, out of context
#
# Usage: tb/unit/can_fifo/ooc.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
files="rtl/common/gw_pkg.sv rtl/can/gw_can_pkg.sv rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv
  rtl/common/gw_cdc_fifo.sv rtl/common/gw_cdc_handshake.sv rtl/wrap/gw_sram_1r1w.sv rtl/can/gw_can_fifo_bank.sv
  rtl/can/gw_can_regs.sv"
files=$(echo $files)
failed=0

for top in gw_can_fifo_bank gw_can_regs; do
  out=build/can_fifo/ooc/seed$seed/$top
  mkdir -p "$out"

  # Aim each clock a third above its operating frequency
  cat > "$out/clocks.py" <<EOF
ctx.addClock("core_clk", 67.0)
ctx.addClock("proto_clk", 107.0)
EOF

  # Map as the whole-design flow does, short adders and compares in LUTs
  echo "ooc: yosys synth_ecp5 on $top"
  yosys -q -l "$out/yosys.log" -p "
    read_slang -D SYNTHESIS --top $top $files
    synth_ecp5 -top $top -nowidelut -cmp2softlogic -run begin:map_gates
    techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=8 %i
    synth_ecp5 -top $top -nowidelut -cmp2softlogic -run map_gates: -json $out/$top.json
    tee -q -o $out/stat.txt stat
  "
  grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|DP16KD)$" "$out/stat.txt" | tr -s ' ' | tr '\n' ',' \
    | sed 's/,$/\n/'

  echo "ooc: nextpnr-ecp5 on $top, seed $seed"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" --placer static \
    --timing-allow-fail --json "$out/$top.json" --pre-pack "$out/clocks.py" --report "$out/report.json" \
    --detailed-timing-report --log "$out/nextpnr.log" -q || { echo "ooc: nextpnr failed on $top"; failed=1; continue; }
  grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" "$out/nextpnr.log" | head -4 | sed 's/^Info: */ooc: /'
  python3 - "$out/report.json" "$top" <<'EOF' || failed=1
import json
import sys

targets = {"core_clk": 67.0, "proto_clk": 107.0}
report = json.load(open(sys.argv[1]))
low = False
for clock, figures in sorted(report["fmax"].items()):
    achieved = figures["achieved"]
    print(f"ooc: {sys.argv[2]} {clock} {achieved:.1f} MHz, target {targets.get(clock, 0):.0f} MHz")
    low = low or achieved < targets.get(clock, 0)
sys.exit(1 if low else 0)
EOF
  python3 tb/unit/cdc/cdc_paths.py "$out/report.json" --fast-period-ns 12.5 | sed -n '1p;$p' || failed=1
done
exit $failed
