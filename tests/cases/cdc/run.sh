#!/usr/bin/env bash
# Routed crossing delays on the test pair
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/cdc_delays
mkdir -p $out
cdc="rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv rtl/common/gw_cdc_fifo.sv rtl/common/gw_cdc_handshake.sv"

# Place and route one case
route() {
  local top=$1 sources=$2
  echo "cdc_delays: yosys synth_ecp5 on $top"
  yosys -q -l $out/$top.yosys.log -p "read_slang --top $top $sources; synth_ecp5 -top $top -json $out/$top.json"
  echo "cdc_delays: nextpnr-ecp5 out of context on $top"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 --json $out/$top.json \
    --pre-pack tests/cases/cdc/clocks.py --report $out/$top.report.json --detailed-timing-report \
    --write $out/$top.routed.json --log $out/$top.nextpnr.log -q
}

# Expect a check to fail
refuse() {
  local name=$1
  shift
  echo "cdc_delays: bad input '$name' must fail"
  if "$@" > $out/$name.log 2>&1; then
    echo "cdc_delays: FAILED, the check passed on '$name'"
    exit 1
  fi
  grep "error:" $out/$name.log | head -3
}

route cdc_pair "$cdc tests/cases/cdc/cdc_pair.sv"
route raw_crossing "rtl/common/gw_cdc_sync.sv tests/cases/cdc/raw_crossing.sv"
route static_pair tests/cases/cdc/static_pair.sv
route static_mixed tests/cases/cdc/static_pair.sv

# Check the pair, with and without the netlist
python3 scripts/check_cdc_delays.py $out/cdc_pair.report.json --netlist $out/cdc_pair.routed.json
python3 scripts/check_cdc_delays.py $out/cdc_pair.report.json > $out/report_only.log
tail -n 2 $out/report_only.log

# Check that a quasi-static register is listed as such, with its bound
python3 scripts/check_cdc_delays.py $out/static_pair.report.json --netlist $out/static_pair.routed.json \
  --clock slow_clk=50 --clock fast_clk=125 > $out/static_pair.log
grep -q "^static .*slow_clk>fast_clk" $out/static_pair.log || {
  echo "cdc_delays: FAILED, no static crossing listed for static_pair"; exit 1; }
grep "^static \|passed" $out/static_pair.log

# Build the bad reports
python3 - $out <<'PY'
import json, sys
out = sys.argv[1]
report = json.load(open(f"{out}/cdc_pair.report.json"))
without = {key: value for key, value in report.items() if key != "detailed_net_timings"}
json.dump(without, open(f"{out}/no_detail.report.json", "w"))
single = dict(report)
single["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                  if all(e["event"] == net["event"] for e in net["endpoints"])
                                  and "storage_cdc_src" not in net["driver"]]
json.dump(single, open(f"{out}/no_crossing.report.json", "w"))
untimed = dict(report)
untimed["detailed_net_timings"] = [dict(net, endpoints=[e for e in net["endpoints"] if "_cdc_meta" not in e["cell"]])
                                   for net in report["detailed_net_timings"]]
json.dump(untimed, open(f"{out}/no_arrival.report.json", "w"))
PY

refuse tight_bound python3 scripts/check_cdc_delays.py $out/cdc_pair.report.json --netlist $out/cdc_pair.routed.json \
  --bound-ns 0.1
refuse no_detail python3 scripts/check_cdc_delays.py $out/no_detail.report.json
refuse no_crossing python3 scripts/check_cdc_delays.py $out/no_crossing.report.json
refuse no_arrival python3 scripts/check_cdc_delays.py $out/no_arrival.report.json --netlist $out/cdc_pair.routed.json
refuse raw_crossing python3 scripts/check_cdc_delays.py $out/raw_crossing.report.json \
  --netlist $out/raw_crossing.routed.json --clock slow_clk=50 --clock fast_clk=125
refuse missing_report python3 scripts/check_cdc_delays.py $out/none.report.json
refuse static_mixed python3 scripts/check_cdc_delays.py $out/static_mixed.report.json \
  --netlist $out/static_mixed.routed.json --clock slow_clk=50 --clock fast_clk=125
refuse static_tight python3 scripts/check_cdc_delays.py $out/static_pair.report.json \
  --netlist $out/static_pair.routed.json --clock slow_clk=50 --clock fast_clk=125 --bound-ns 0.9
refuse no_rtl python3 scripts/check_cdc_delays.py $out/static_pair.report.json \
  --netlist $out/static_pair.routed.json --clock slow_clk=50 --clock fast_clk=125 --rtl-root $out
echo "cdc_delays: passed, and every bad input was refused"
