#!/usr/bin/env bash
# Time the uplink receiver and the PHY management master alone, out of context
#
# Usage: tb/unit/mac_rx/ooc.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/mac_rx/ooc/seed$seed
mkdir -p "$out"
sources="rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv rtl/wrap/gw_sram_1r1w.sv rtl/mac/gw_mac_rx_pkg.sv"
sources="$sources rtl/mac/gw_mac_rx_line.sv rtl/mac/gw_mac_rx_bridge.sv rtl/mac/gw_mac_rx_core.sv"
sources="$sources rtl/mac/gw_mac_rx.sv rtl/mac/gw_mdio.sv"

status=0
# Synthesize as scripts/synth.sh does for the whole design, with adders of up to 8 bits in LUTs
for top in gw_mac_rx gw_mdio; do
  echo "ooc: yosys synth_ecp5 on $top"
  yosys -l "$out/$top.yosys.log" -p "
    read_slang -D SYNTHESIS --top $top $sources
    synth_ecp5 -top $top -nowidelut -cmp2softlogic -run begin:map_gates
    techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=8 %i
    synth_ecp5 -top $top -nowidelut -cmp2softlogic -run map_gates: -json $out/$top.json
    tee -o $out/$top.stat.txt stat
  " > /dev/null
  grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$out/$top.stat.txt" | tail -5

  # Aim a third above each clock
  if [ $top = gw_mac_rx ]; then
    printf 'ctx.addClock("core_clk", 67.0)\nctx.addClock("rx_clk", 167.0)\n' > "$out/$top.clocks.py"
  else
    printf 'ctx.addClock("clk", 67.0)\n' > "$out/$top.clocks.py"
  fi

  # Allow a miss of the aim here, then judge the result against the aims below
  echo "ooc: nextpnr-ecp5 out of context on $top, seed $seed"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/$top.json" --pre-pack "$out/$top.clocks.py" --timing-allow-fail \
    --report "$out/$top.report.json" --detailed-timing-report --log "$out/$top.nextpnr.log" -q || {
    echo "ooc: nextpnr failed on $top"; tail -20 "$out/$top.nextpnr.log"; exit 1; }

  python3 - "$out/$top.report.json" <<'PY' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
used = report["utilization"]
print("ooc: logic cells {}, flip-flops {}, DP16KD {}".format(
    used["TRELLIS_COMB"]["used"], used["TRELLIS_FF"]["used"], used["DP16KD"]["used"]))
failed = False
for clock, result in report["fmax"].items():
    achieved, aim = result["achieved"], result["constraint"]
    failed |= achieved < aim
    print(f"ooc: {clock} {achieved:.1f} MHz, aim {aim:.0f} MHz: {'meets aim' if achieved >= aim else 'MISSES aim'}")
sys.exit(1 if failed else 0)
PY
done

# Check the crossings of the receiver and show the slowest one
python3 tb/unit/cdc/cdc_paths.py "$out/gw_mac_rx.report.json" --fast-period-ns 8.0 > "$out/cdc_paths.txt" || status=1
sed -n '2p;$p' "$out/cdc_paths.txt"
exit $status
