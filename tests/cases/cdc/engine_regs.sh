#!/usr/bin/env bash
# Routed crossing check on the cluster registers and protocol engine, out of context
#
# Usage: tests/cases/cdc/engine_regs.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/cdc_delays/engine_regs
mkdir -p $out
rtl="rtl/common/gw_pkg.sv rtl/flexray/fr_engine_regs_pkg.sv rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv
  rtl/common/gw_cdc_handshake.sv rtl/wrap/gw_sram_1r1w.sv rtl/flexray/fr_crc.sv rtl/flexray/fr_codec_rx.sv
  rtl/flexray/fr_codec_tx.sv rtl/flexray/fr_codec.sv rtl/flexray/fr_timing.sv rtl/flexray/fr_clock_sync.sv
  rtl/flexray/fr_filter.sv rtl/flexray/fr_mac.sv rtl/flexray/fr_staging.sv rtl/flexray/fr_tx_staging.sv
  rtl/flexray/fr_engine.sv rtl/flexray/fr_cluster_regs.sv tests/cases/cdc/engine_regs.sv"
rtl=$(echo $rtl)

echo "engine_regs: yosys synth_ecp5"
start=$(date +%s)
yosys -q -l $out/yosys.log -p "read_slang -D SYNTHESIS --top engine_regs $rtl; synth_ecp5 -top engine_regs -nowidelut -json $out/engine_regs.json"
echo "engine_regs: synthesis took $(( $(date +%s) - start )) s"

# Time at the operating clocks, which set the crossing bounds
cat > $out/clocks.py <<'PY'
ctx.addClock("proto_clk", 80.0)
ctx.addClock("core_clk", 50.0)
PY

echo "engine_regs: nextpnr-ecp5 out of context, seed $seed"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" --timing-allow-fail \
  --json $out/engine_regs.json --pre-pack $out/clocks.py --report $out/report.json --detailed-timing-report \
  --write $out/routed.json --log $out/nextpnr.log -q
echo "engine_regs: place and route took $(( $(date +%s) - start )) s"

# Check the crossings and show every group that is not a plain synchronizer or clear
status=0
python3 scripts/check_cdc_delays.py $out/report.json --netlist $out/routed.json --paths $out/pairs.tsv > $out/cdc.txt ||
  status=$?
grep -v "^sync \|^clear \|error:" $out/cdc.txt
grep "error:" $out/cdc.txt | head -5 || true
exit $status
