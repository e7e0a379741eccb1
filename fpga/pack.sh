#!/bin/sh
# Prototype shell synthesis and packing

set -eu
cd "$(dirname "$0")/.."

out=build/fpga
mkdir -p "$out"

# Build around the stand-in subsystem unless sources are named
if [ "$#" -eq 0 ]; then
  set -- fpga/stub/gw_subsystem.sv
fi

echo "pack: checking pin constraints"
python3 scripts/check_lpf.py

# Elaborate the primitives against their simulation models, then keep them as cells
primitives="EHXPLLL ODDRX1F IDDRX1F BB OFS1P3DX OFS1P3BX IFS1P3DX"
blackboxes=""
for cell in $primitives; do
  blackboxes="$blackboxes --blackboxed-module $cell fpga/sim/$cell.sv"
done
blackboxes="$blackboxes fpga/sim/gw_pll_model.sv fpga/sim/gw_pll_output_model.sv"

echo "pack: synthesizing gw_top"
yosys -q -l "$out/synth.log" -p "read_slang $blackboxes $* -f fpga/shell.f; synth_ecp5 -top gw_top -json $out/gw_top.json; tee -o $out/synth_stat.txt stat"

echo "pack: packing for LFE5U-85F-8 CABGA756"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf fpga/gw_top.lpf --json "$out/gw_top.json" \
  --pack-only --report "$out/report.json" --log "$out/pack.log"

# Check the utilization and the clock constraints against the PLL dividers
python3 scripts/pnr_report.py --pack "$out/report.json" --log "$out/pack.log"

echo "pack: done, reports in $out"
