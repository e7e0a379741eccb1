#!/usr/bin/env python3
# Summary of the cluster register checks against the listed misses

import re
import sys

CHECKS = [
    "reset_values", "reset_walk_clears_copies", "run_register", "status_fields", "read_only_registers",
    "parameter_fields", "tx_slot_fields", "static_receive_words", "filter_staging_and_write",
    "config_refused_unless_halted", "filter_staging_refused_while_running", "unmapped_offsets",
    "buffer_manager_window", "write_then_read_next_access", "random_copy_against_cfg", "access_latency",
    "config_refused_from_run_write", "engine_tables_follow_words",
]
LINE = re.compile(r"^CHECK (\S+)\s+(PASS|FAIL), (\d+) comparisons, (\d+) errors$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: report.py LOG KNOWN_MISSES")
    log_path, misses_path = sys.argv[1:]

    # Read the listed misses
    misses = {}
    with open(misses_path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, separator, reason = line.partition(":")
            if not separator or not reason.strip() or name not in CHECKS:
                sys.exit(f"report: unparsed line in {misses_path}: {line}")
            misses[name] = reason.strip()

    # Read the results of the run
    results = {}
    finished = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("CHECK "):
                match = LINE.match(line)
                if match is None:
                    sys.exit(f"report: unparsed line in {log_path}: {line}")
                results[match.group(1)] = match.group(2)
            elif re.match(r"^(PASS|FAIL) tb_fr_cluster_regs", line):
                finished = True

    failed = False
    if not finished:
        print("report: the testbench did not finish")
        failed = True
    for name in CHECKS:
        result = results.get(name)
        if result is None:
            print(f"report: {name} did not run")
            failed = True
        elif name in misses:
            if result == "PASS":
                print(f"report: {name} passed, but it is listed as a known miss")
                failed = True
            else:
                print(f"report: {name} failed as listed ({misses[name]})")
        elif result == "FAIL":
            print(f"report: {name} failed")
            failed = True
    for name in results:
        if name not in CHECKS:
            print(f"report: unknown check {name}")
            failed = True
    passed = sum(1 for name in CHECKS if results.get(name) == "PASS")
    print(f"report: {passed} passed, {len(CHECKS) - passed} failed, {len(misses)} of them listed misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
