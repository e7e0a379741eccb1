#!/usr/bin/env python3
"""Compare the out-of-context Fmax of the host bridge with its targets."""
import json
import sys

TARGETS = {"host_clk": 80.0, "core_clk": 67.0, "sdram_clk": 133.0}


def main():
    if len(sys.argv) != 3:
        print("usage: check_fmax.py REPORT_JSON NEXTPNR_LOG")
        return 2
    try:
        report = json.load(open(sys.argv[1]))
        log = open(sys.argv[2]).read()
    except (OSError, ValueError) as error:
        print(f"check_fmax: cannot read the run: {error}")
        return 1
    fmax = report.get("fmax", {})
    failed = 0
    for clock, target in TARGETS.items():
        if clock not in fmax:
            print(f"check_fmax: {clock} missing from the report")
            failed = 1
            continue
        achieved = fmax[clock]["achieved"]
        verdict = "meets" if achieved >= target else "misses"
        print(f"check_fmax: {clock} {achieved:.1f} MHz {verdict} {target:.0f} MHz")
        failed |= achieved < target
    for line in log.splitlines():
        if "TRELLIS_COMB" in line or "DP16KD" in line or "TRELLIS_FF" in line:
            print("check_fmax:", line.strip())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
