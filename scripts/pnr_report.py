#!/usr/bin/env python3
# Summarize a nextpnr-ecp5 report

import argparse
import json
import re
import sys

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "DCCA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--pack", action="store_true", help="packing only, no timing expected")
    parser.add_argument("--markdown", help="write the summary table here")
    parser.add_argument("--known-misses", help="file of 'failure: reason' lines that are listed misses")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if "utilization" not in report:
        sys.exit("pnr_report: the report has no utilization section")
    lines = []
    failures = []

    # Utilization
    lines.append("| Resource | Used | Available |")
    lines.append("|---|---|---|")
    for name in CELLS:
        entry = report["utilization"].get(name)
        if entry is None:
            failures.append(f"utilization lacks {name}")
            continue
        lines.append(f"| {name} | {entry['used']} | {entry['available']} |")
        if entry["used"] > entry["available"]:
            failures.append(f"{name} over capacity")

    # Timing per clock
    if not args.pack:
        fmax = report.get("fmax")
        if not fmax:
            failures.append("the report has no fmax section")
            fmax = {}
        lines.append("")
        lines.append("| Clock | Achieved MHz | Constraint MHz | Result |")
        lines.append("|---|---|---|---|")
        for clock, entry in sorted(fmax.items()):
            result = "met" if entry["achieved"] >= entry["constraint"] else "missed"
            if result == "missed":
                failures.append(f"{clock} at {entry['achieved']:.2f} MHz against {entry['constraint']:.2f}")
            lines.append(f"| {clock} | {entry['achieved']:.2f} | {entry['constraint']:.2f} | {result} |")

    # Check the clock constraints against the PLL dividers
    # nextpnr keeps the LPF frequency of a PLL output that disagrees with its dividers and times the net at that
    # frequency, and it drops a constraint on a net that synthesis removed, so both warnings fail the run.
    text = open(args.log, errors="replace").read()
    if "Generating derived timing constraints" not in text:
        failures.append("the log has no derived clock constraints")
    warnings = re.findall(r"Overriding derived constraint of [0-9.]+ MHz on net \S+ with user-specified constraint "
                          r"of [0-9.]+ MHz|net '[^']*' does not exist in design, ignoring clock constraint", text)
    for warning in dict.fromkeys(warnings):
        failures.append(f"clock constraint: {warning}")

    # Hold and cross-domain lines from the log
    if not args.pack:
        if "Max frequency for clock" not in text:
            failures.append("the log has no timing analysis")
        hold = re.findall(r"(\d+) Hold/min time violations", text)
        hold_count = int(hold[-1]) if hold else 0
        lines.append("")
        lines.append(f"Hold violations reported by nextpnr: {hold_count}")
        if hold_count:
            failures.append(f"{hold_count} hold violations")
        cross = sorted(set(re.findall(r"Max delay (.+? -> .+?)\s*:\s*([0-9.]+) ns", text)))
        if cross:
            lines.append("")
            lines.append("| Cross-domain path | Max delay ns |")
            lines.append("|---|---|")
            for path, delay in cross:
                lines.append(f"| {path} | {delay} |")

    summary = "\n".join(lines)
    print(summary)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(summary + "\n")
    # Separate the listed misses from new failures
    listed = {}
    if args.known_misses:
        for line in open(args.known_misses):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if ":" not in line:
                sys.exit(f"pnr_report: unparsed line in {args.known_misses}: {line}")
            name, reason = line.split(":", 1)
            listed[name.strip()] = reason.strip()
    unexpected = []
    for failure in failures:
        if failure in listed:
            print(f"pnr_report: KNOWN MISS, {failure} ({listed[failure]})")
        else:
            unexpected.append(failure)
    for name in listed:
        if name not in failures:
            unexpected.append(f"'{name}' is listed as a known miss but did not occur, so it must leave the list")
    if unexpected:
        for failure in unexpected:
            print(f"pnr_report: {failure}")
        sys.exit(1)
    print("pnr_report: passed" + (" with listed misses" if failures else ""))


if __name__ == "__main__":
    main()
