#!/usr/bin/env bash
# Pack, or place and route, the whole design
set -euo pipefail
mode=${1:?usage: pnr.sh pack|route [SEED]}
seed=${2:-1}
device="--85k --package CABGA756 --speed 8"

if [ "$mode" = pack ]; then
  out=build/pack
  mkdir -p $out
  echo "pnr: nextpnr-ecp5 --pack-only"
  nextpnr-ecp5 $device --json build/synth/gw_top.json --lpf fpga/gw_top.lpf --pack-only \
    --write $out/packed.json --report $out/report.json --log $out/nextpnr.log -q
  python3 scripts/pnr_report.py --pack $out/report.json --log $out/nextpnr.log \
    --known-misses tests/cases/flow_known_misses.txt

  # Count each unit against the area plan
  python3 scripts/unit_table.py $out/packed.json --markdown $out/unit_table.md
  exit 0
fi

out=${PNR_OUT:-build/pnr/seed$seed}
router=${PNR_ROUTER:-router2}
netlist=${PNR_NETLIST:-build/synth/gw_top.json}
mkdir -p $out
echo "pnr: nextpnr-ecp5 place and route, seed $seed, $router"
start=$(date +%s)
status=0
nextpnr-ecp5 $device --json $netlist --lpf fpga/gw_top.lpf --pre-place fpga/floorplan.py \
  --placer static --router $router --seed "$seed" ${PNR_EXTRA:-} \
  --textcfg $out/gw_top.config --write $out/routed.json \
  --report $out/report.json --detailed-timing-report \
  --placed-svg $out/placed.svg --log $out/nextpnr.log -q || status=$?
echo "pnr: nextpnr exit $status after $(( $(date +%s) - start )) s"

# Keep a small picture of the placement density for the run record
if [ -f $out/placed.svg ]; then
  python3 scripts/placement_png.py $out/placed.svg $out/placed.png
fi

if [ -f $out/gw_top.config ]; then
  echo "pnr: ecppack"
  ecppack --compress $out/gw_top.config $out/gw_top.bit
fi

report_status=0
python3 scripts/pnr_report.py $out/report.json --log $out/nextpnr.log --markdown $out/summary.md || report_status=$?
cdc_status=0
unit_status=0
if [ -f $out/routed.json ]; then
  python3 scripts/check_cdc_delays.py $out/report.json --netlist $out/routed.json > $out/cdc.txt || cdc_status=$?
  tail -3 $out/cdc.txt

  # Add the unit table of the placed design to the summary
  python3 scripts/unit_table.py $out/routed.json --markdown $out/units.md || unit_status=$?
  if [ "$unit_status" -eq 0 ]; then
    { echo; cat $out/units.md; } >> $out/summary.md
  fi
fi
[ "$status" -eq 0 ] && [ "$report_status" -eq 0 ] && [ "$cdc_status" -eq 0 ] && [ "$unit_status" -eq 0 ]
