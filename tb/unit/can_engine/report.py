#!/usr/bin/env python3
# Out-of-context summary of the front end and the engine

import json
import re
import sys

build = sys.argv[1]
failed = False

for unit in ("front_end", "engine"):
    synth_log = f"{build}/synth_{unit}.log"
    pnr_report = f"{build}/pnr_{unit}.json"
    print(f"report: {unit}, reading {synth_log} and {pnr_report}")
    with open(synth_log) as f:
        text = f.read()
    # Take the counts of the top module, the last statistics block of the log
    block = text[text.rfind("Printing statistics"):]
    cells = {}
    for name in ("LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21", "DP16KD"):
        found = re.findall(r"^\s+(\d+)\s+" + name + r"\s*$", block, re.M)
        if found:
            cells[name] = int(found[-1])
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        sys.exit(f"report: no LUT4 or TRELLIS_FF count in {synth_log}")
    with open(pnr_report) as f:
        report = json.load(f)
    clocks = report.get("fmax", {})
    if not clocks:
        sys.exit(f"report: no clock in {pnr_report}")
    comb = report.get("utilization", {}).get("TRELLIS_COMB", {}).get("used")
    for name, count in cells.items():
        print(f"  {name:16s} {count}")
    if comb is not None:
        print(f"  {'TRELLIS_COMB':16s} {comb} (logic cells placed)")
    for clock, figures in clocks.items():
        achieved, constraint = figures["achieved"], figures["constraint"]
        status = "met" if achieved >= constraint else "MISSED"
        failed |= achieved < constraint
        print(f"  {clock:16s} {achieved:.1f} MHz against {constraint:.1f} MHz, {status}")

sys.exit(1 if failed else 0)
