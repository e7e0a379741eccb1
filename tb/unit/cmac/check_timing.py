#!/usr/bin/env python3
"""Out-of-context timing check"""

import json
import sys

BLOCK_RAMS = 4


def main():
    if len(sys.argv) != 4:
        print("usage: check_timing.py REPORT CLOCK REQUIRED_MHZ")
        return 2
    path, clock, required = sys.argv[1], sys.argv[2], float(sys.argv[3])

    # Read the report
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"timing: FAIL, cannot read {path}: {error}")
        return 1

    # Print utilisation
    utilization = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        if cell not in utilization:
            print(f"timing: FAIL, no {cell} entry in the report")
            return 1
        print(f"timing: {cell} {utilization[cell]['used']}")

    # Require the key store in block RAM and refuse multipliers
    # The key words and the K1 rows take two blocks each, so any other count means that a store memory
    # went to distributed RAM or that another memory was mapped to block RAM.
    if utilization["DP16KD"]["used"] != BLOCK_RAMS:
        print(f"timing: FAIL, the design uses {utilization['DP16KD']['used']} DP16KD, expected {BLOCK_RAMS}")
        return 1
    if utilization["MULT18X18D"]["used"] != 0:
        print("timing: FAIL, the design uses MULT18X18D")
        return 1

    # Compare the achieved frequency with the requirement
    achieved = report.get("fmax", {}).get(clock, {}).get("achieved")
    if achieved is None:
        print(f"timing: FAIL, no Fmax for {clock} in the report")
        return 1
    verdict = "PASS" if achieved >= required else "FAIL"
    print(f"timing: {verdict}, {clock} {achieved:.2f} MHz against {required:.2f} MHz")
    return 0 if achieved >= required else 1


if __name__ == "__main__":
    sys.exit(main())
