#!/usr/bin/env python3
# Logic cells, flip-flops and block RAMs of each unit in a placed netlist, against the estimates
import argparse
import collections
import json
import re
import sys

# Unit, pattern of its cell names, estimated LUTs and block RAMs for all its instances (requirements, unit table)
UNITS = [
    ("FlexRay cluster controllers (4)", r"subsystem\.g_cluster\[\d\]\.fr_cluster\.(?!g_cmac)", 16800, 72),
    ("AES-CMAC engines (8)", r"subsystem\.g_cluster\[\d\]\.fr_cluster\.g_cmac", 7200, 0),
    ("Priority packer and routing table", r"subsystem\.(router|entry_)", 4500, 12),
    ("Gigabit MACs with speed bridges (2)", r"subsystem\.g_mac", 4000, 8),
    ("Host bridge, register bus and time base", r"subsystem\.(host_bridge|global_regs|system_regs|microtick)",
     2200, 2),
    ("Clock, reset and interface bridges", r"(subsystem\.clkrst|pll_|.*_cells\.)", 2000, 8),
]
COUNTED = {"TRELLIS_COMB": "logic", "TRELLIS_FF": "ff", "DP16KD": "bram"}


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit of a nextpnr netlist.")
    parser.add_argument("netlist", help="nextpnr JSON written after placement or routing")
    args = parser.parse_args()

    try:
        with open(args.netlist) as file:
            cells = next(iter(json.load(file)["modules"].values()))["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"unit_utilization: FAILED, cannot read {args.netlist}: {error}")

    # Sort every cell into the first unit whose pattern matches
    patterns = [(name, re.compile(pattern)) for name, pattern, _, _ in UNITS]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = COUNTED.get(cell.get("type"))
        if kind is None:
            continue
        unit = next((unit for unit, pattern in patterns if pattern.match(name)), "other")
        counts[unit][kind] += 1
    if not counts:
        sys.exit("unit_utilization: FAILED, no logic cell in the netlist")

    print("| Unit | Logic cells | Flip-flops | DP16KD | Estimated LUTs | Estimated block RAMs |")
    print("|---|---|---|---|---|---|")
    total = collections.Counter()
    for name, _, luts, brams in UNITS + [("other", None, 0, 0)]:
        count = counts.get(name, collections.Counter())
        total.update(count)
        estimate = f"{luts:,} | {brams}" if name != "other" else "- | -"
        print(f"| {name} | {count['logic']:,} | {count['ff']:,} | {count['bram']} | {estimate} |")
    print(f"| Total | {total['logic']:,} | {total['ff']:,} | {total['bram']} | "
          f"{sum(unit[2] for unit in UNITS):,} of 54,400 | {sum(unit[3] for unit in UNITS)} of 142 |")


if __name__ == "__main__":
    main()
