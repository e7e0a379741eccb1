#!/usr/bin/env python3
"""Run top-level test cases from a list file and summarize them."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time


def read_list(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = shlex.split(line)
            cases.append((number, words[0], words[1:]))
    return cases


def run_case(binary, logs, name, arguments, timeout):
    seed = "1"
    if "--seed" in arguments:
        seed = arguments[arguments.index("--seed") + 1]
    log_path = os.path.join(logs, f"{name}-seed{seed}.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary, "--test", name] + arguments, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    elapsed = time.monotonic() - start

    # Take the outcome and the speed from the log
    with open(log_path, errors="replace") as log:
        text = log.read()
    speed = re.findall(r"tb: ([0-9.]+) us simulated, ([0-9.]+) us/s", text)
    not_run = re.search(r"NOT RUN: (.*)", text)
    errors = re.findall(r"tb: ERROR .*", text)
    if code == 0 and re.search(r"test \S+ PASSED", text):
        outcome = "passed"
    elif code == 2 and not_run:
        outcome = "not run"
    else:
        outcome = "failed"

    # Name the failed checks only when the bench ended on its own FAILED line
    checks = None
    if code == 1 and re.search(r"test \S+ FAILED", text):
        checks = re.findall(r"^tb: ERROR at [0-9.]+ us: (.*)$", text, re.MULTILINE)
    detail = ""
    if outcome == "not run":
        detail = not_run.group(1)
    elif outcome == "failed":
        if code == "timeout":
            detail = f"killed after {timeout} s"
        elif errors:
            detail = errors[0][4:]
        else:
            detail = f"exit code {code}, no result line"
    return name, seed, outcome, detail, checks, elapsed, speed[-1] if speed else None, log_path


NUMBER = re.compile(r"(?<!\w)(?:0x[0-9A-Fa-f]+|\d+(?:\.\d+)?)(?!\w)")


def check_name(error):
    """Return the text of a failed check with each number written {n}."""
    return NUMBER.sub("{n}", error)


def read_misses(path):
    """Return {case: (checks, reason)} from 'case: reason' lines, each followed by its '  check: TEXT' lines."""
    misses = {}
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if line[0].isspace() and text.startswith("check:") and name:
                misses[name][0].append(text[len("check:"):].strip())
            elif not line[0].isspace() and ":" in text:
                name, reason = (part.strip() for part in text.split(":", 1))
                misses[name] = ([], reason)
            else:
                raise ValueError(f"unparsed line {number} in {path}: {text}")
    for name, (checks, reason) in misses.items():
        if not checks or not reason:
            raise ValueError(f"{path}: {name} needs a reason and at least one check line")
    return misses


def judge_miss(outcome, detail, failed_checks, listed):
    """Return None when a listed case failed with exactly its listed checks, else what went wrong."""
    if outcome == "passed":
        return "passed, but it is listed as a known miss"
    if failed_checks is None:
        return f"{outcome}" + (f" ({detail})" if detail else "") + ", but it is listed as failing a check"
    names = [check_name(check) for check in failed_checks]
    other = [check for check, name in zip(failed_checks, names) if name not in listed]
    if other:
        return f"failed a check that is not listed: {other[0]}"
    absent = [name for name in listed if name not in names]
    if absent:
        return f"did not fail the listed check '{absent[0]}'"
    return None


FAKE_BENCH = """#!/bin/sh
case "$2" in
  crash) kill -SEGV $$ ;;
  hangs) exec sleep 60 ;;
  passes) echo "tb: test $2 PASSED, 3 checks"; exit 0 ;;
  listed|absent) echo "tb: ERROR at 1.000 us: the listed check, 1 of 2" ;;
  other) echo "tb: ERROR at 1.000 us: another check, 1 of 2" ;;
  both) echo "tb: ERROR at 1.000 us: the listed check, 2 of 2"; echo "tb: ERROR at 2.000 us: the listed checks" ;;
esac
echo "tb: test $2 FAILED, 1 errors in 3 checks"
exit 1
"""

# Case, options of the run, the exit status the run must end with and a line that it must print
SELF_TESTS = [
    ("listed", [], 0, "KNOWN MISS, failed its 1 listed checks (self-test)"),
    ("crash", [], 1, "failed (exit code -11, no result line), but it is listed as failing a check"),
    ("other", [], 1, "failed a check that is not listed: another check, 1 of 2"),
    ("both", [], 1, "failed a check that is not listed: the listed checks"),
    ("absent", [], 1, "did not fail the listed check 'a second check'"),
    ("passes", [], 1, "passed, but it is listed as a known miss"),
    ("hangs", ["--timeout", "2"], 1, "failed (killed after 2 s), but it is listed as failing a check"),
    ("listed", ["--expect-fail"], 0, "failed as expected"),
    ("crash", ["--expect-fail"], 1, "failed, expected to fail a check"),
    ("listed", ["--known-misses", "UNCHECKED"], 1, "listed needs a reason and at least one check line"),
]
SELF_TEST_MISSES = "".join(f"{name}: self-test\n    check: the listed check, {{n}} of {{n}}\n"
                           for name in ("listed", "crash", "other", "both", "passes", "hangs", "absent"))
SELF_TEST_MISSES += "    check: a second check\n"
SELF_TEST_MISSES += "unlisted_in_run: self-test\n    check: never run\n"


def self_test(folder):
    """Run the runner on a fake bench that crashes, hangs, passes or fails various checks."""
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "fake_bench")
    with open(binary, "w") as handle:
        handle.write(FAKE_BENCH)
    os.chmod(binary, 0o755)
    misses = os.path.join(folder, "known_misses.txt")
    with open(misses, "w") as handle:
        handle.write(SELF_TEST_MISSES)

    unchecked = os.path.join(folder, "unchecked.txt")
    with open(unchecked, "w") as handle:
        handle.write("listed: a listed miss without its checks\n")

    wrong = 0
    for name, extra, want_status, want_line in SELF_TESTS:
        extra = [unchecked if word == "UNCHECKED" else word for word in extra]
        case_list = os.path.join(folder, f"{name}.txt")
        with open(case_list, "w") as handle:
            handle.write(f"{name} --seed 1\n")
        command = [sys.executable, os.path.abspath(__file__), case_list, "--binary", binary, "--logs",
                   os.path.join(folder, "logs"), "--known-misses", misses] + extra
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        good = result.returncode == want_status and want_line in result.stdout
        wrong += not good
        print(f"tb self-test: {'ok' if good else 'WRONG'}, {' '.join([name] + extra)} exits {result.returncode}, "
              f"expected {want_status} and '{want_line}'", flush=True)
        if not good:
            print(result.stdout)
    print(f"{len(SELF_TESTS) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", nargs="?")
    parser.add_argument("--binary")
    parser.add_argument("--logs")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-fail", action="store_true", help="count a failed test as the expected result")
    parser.add_argument("--known-misses", help="file of listed misses, each case with its reason and failed checks")
    parser.add_argument("--self-test", metavar="FOLDER", help="check the runner on a fake bench in this folder")
    options = parser.parse_args()
    if options.self_test:
        return self_test(options.self_test)
    if not (options.list and options.binary and options.logs):
        parser.error("a list, --binary and --logs are required")

    if not os.access(options.binary, os.X_OK):
        print(f"tb: no testbench program at {options.binary}")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(options.logs, exist_ok=True)
    cases = read_list(options.list)

    # Read the listed misses, each with its checks and reason
    misses = {}
    if options.known_misses:
        try:
            misses = read_misses(options.known_misses)
        except ValueError as error:
            print(f"tb: {error}")
            print("0 passed, 1 failed")
            return 1
    print(f"tb: running {len(cases)} test cases from {os.path.basename(options.list)}, {options.jobs} at a time",
          flush=True)

    passed = failed = missed = 0
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, options.binary, options.logs, name, arguments, options.timeout)
                   for _, name, arguments in cases]
        for future in concurrent.futures.as_completed(futures):
            name, seed, outcome, detail, failed_checks, elapsed, speed, log_path = future.result()
            rate = f", {speed[1]} us/s over {speed[0]} us" if speed else ""
            if options.expect_fail:
                good = bool(failed_checks)
                label = "failed as expected" if good else f"{outcome}, expected to fail a check"
            elif name in misses:
                listed, reason = misses[name]
                wrong = judge_miss(outcome, detail, failed_checks, listed)
                if wrong is None:
                    missed += 1
                    print(f"tb: {name} seed {seed}: KNOWN MISS, failed its {len(listed)} listed checks ({reason})",
                          flush=True)
                    continue
                good = False
                label = wrong
                detail = ""
            else:
                good = outcome == "passed"
                label = outcome
            print(f"tb: {name} seed {seed}: {label} in {elapsed:.1f} s{rate}" + (f" ({detail})" if detail else ""),
                  flush=True)
            if not good:
                print(f"tb:   log {log_path}", flush=True)
            passed += good
            failed += not good

    print(f"tb: wall time {time.monotonic() - start:.1f} s")
    if missed:
        print(f"tb: {missed} known misses ran and failed as listed in {options.known_misses}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
