#!/usr/bin/env bash
# Time the downstream path alone, out of context
#
# Usage: tb/unit/downstream/ooc.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/downstream/ooc/seed$seed
mkdir -p "$out"
sources="rtl/can/gw_can_pkg.sv rtl/router/gw_downstream_pkg.sv rtl/wrap/gw_sram_1r1w.sv rtl/wrap/gw_sram_2rw.sv"
sources="$sources rtl/router/gw_downstream_table.sv rtl/router/gw_downstream_lane.sv rtl/router/gw_downstream.sv"

# Synthesize as scripts/synth.sh does for the whole design, with adders of up to 8 bits in LUTs
echo "ooc: yosys synth_ecp5 on gw_downstream"
yosys -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS --top gw_downstream $sources
  synth_ecp5 -top gw_downstream -nowidelut -cmp2softlogic -run begin:map_gates
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=8 %i
  synth_ecp5 -top gw_downstream -nowidelut -cmp2softlogic -run map_gates: -json $out/gw_downstream.json
  tee -o $out/stat.txt stat
" > /dev/null
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | tail -5

# Aim a third above core_clk, and judge the result below
printf 'ctx.addClock("core_clk", 67.0)\n' > "$out/clocks.py"
echo "ooc: nextpnr-ecp5 out of context, seed $seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" --placer static \
  --json "$out/gw_downstream.json" --pre-pack "$out/clocks.py" --timing-allow-fail \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" -q || {
  echo "ooc: nextpnr failed"; tail -20 "$out/nextpnr.log"; exit 1; }

python3 - "$out/report.json" <<'PY'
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
