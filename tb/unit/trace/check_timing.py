#!/usr/bin/env python3
"""Out-of-context figures of the trace unit against its aims"""

import json
import sys

AIMS = {"core_clk": 67.0, "sdram_clk": 133.0}


def main():
    if len(sys.argv) != 2:
        print("usage: check_timing.py REPORT")
        return 2

    # Read the report
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"timing: FAIL, cannot read {sys.argv[1]}: {error}")
        return 1

    # Print the cells
    utilization = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        if cell not in utilization:
            print(f"timing: FAIL, no {cell} entry in the report")
            return 1
        print(f"timing: {cell} {utilization[cell]['used']}")

    # Compare each clock with its aim
    failed = False
    for clock, aim in AIMS.items():
        achieved = report.get("fmax", {}).get(clock, {}).get("achieved")
        if achieved is None:
            print(f"timing: FAIL, no Fmax for {clock} in the report")
            failed = True
            continue
        verdict = "PASS" if achieved >= aim else "FAIL"
        failed |= achieved < aim
        print(f"timing: {verdict}, {clock} {achieved:.1f} MHz, aim {aim:.0f} MHz")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
