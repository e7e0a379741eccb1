#!/usr/bin/env bash
# Synthesize the whole design for the LFE5U-85F
set -euo pipefail
out=${SYNTH_OUT:-build/synth}
mkdir -p $out

rtl=$(grep -v '^\s*#' rtl/files.f | grep '\.sv$' | tr '\n' ' ')
extra=${EXTRA_RTL:-}

# Keep the vendor primitives as cells, elaborated against their simulation models for their ports
primitives="EHXPLLL ODDRX1F IDDRX1F BB OFS1P3DX OFS1P3BX IFS1P3DX"
blackboxes=""
for cell in $primitives; do
  blackboxes="$blackboxes --blackboxed-module $cell fpga/sim/$cell.sv"
done
blackboxes="$blackboxes fpga/sim/gw_pll_model.sv fpga/sim/gw_pll_output_model.sv"

# Map adders and compares of up to this many bits to LUTs
# nextpnr adds about two CCU2C to every carry chain, so a short chain costs more logic cells than its LUT form.
narrow=${SYNTH_NARROW_ALU:-8}

echo "synth: yosys synth_ecp5 on gw_top, carry chains above $narrow bits"
start=$(date +%s)
yosys -l $out/yosys.log -p "
  read_slang -D SYNTHESIS $blackboxes $rtl $extra -f fpga/shell.f --top gw_top
  synth_ecp5 -top gw_top -nowidelut -cmp2softlogic ${SYNTH_FLAGS:-} -run begin:map_gates
  techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=$narrow %i
  synth_ecp5 -top gw_top -nowidelut -cmp2softlogic ${SYNTH_FLAGS:-} -run map_gates: -json $out/gw_top.json
  tee -o $out/stat.txt stat -top gw_top
" > /dev/null
echo "synth: done in $(( $(date +%s) - start )) s"
python3 scripts/util_report.py $out/stat.txt
