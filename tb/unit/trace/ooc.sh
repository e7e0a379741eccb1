#!/usr/bin/env bash
# Time the trace unit alone, out of context
#
# Usage: tb/unit/trace/ooc.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/trace/ooc/seed$seed
mkdir -p "$out"
rtl="rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv rtl/common/gw_cdc_handshake.sv rtl/wrap/gw_sram_1r1w.sv"
rtl="$rtl $(grep -v '^#' rtl/trace/files.f | tr '\n' ' ')"

echo "ooc: yosys synth_ecp5 on gw_trace"
yosys -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS --top gw_trace $rtl
  synth_ecp5 -top gw_trace -nowidelut -json $out/gw_trace.json
  tee -o $out/stat.txt stat
" > /dev/null
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | tail -6

# Aim a third above each clock
cat > "$out/clocks.py" <<'PY'
ctx.addClock("core_clk", 67.0)
ctx.addClock("sdram_clk", 133.0)
PY

echo "ooc: nextpnr-ecp5 out of context, seed $seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" --placer static \
  --json "$out/gw_trace.json" --pre-pack "$out/clocks.py" --timing-allow-fail \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" -q || {
  echo "ooc: nextpnr failed"; tail -20 "$out/nextpnr.log"; exit 1; }

status=0
python3 tb/unit/trace/check_timing.py "$out/report.json" || status=1

# Check the crossings against the SDRAM clock period
python3 tb/unit/cdc/cdc_paths.py "$out/report.json" --fast-period-ns 10.0 > "$out/cdc_paths.txt" || status=1
sed -n '1p;$p' "$out/cdc_paths.txt"
exit $status
