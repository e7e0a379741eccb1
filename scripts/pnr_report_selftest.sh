#!/usr/bin/env bash
# Self-test of the place-and-route report check
set -u
cases=tests/cases/pnr_report
passed=0
failed=0

# Run one case and require its outcome and a line of its output
expect() {
  local want=$1 message=$2; shift 2
  local output
  if output=$(python3 scripts/pnr_report.py "$@" 2>&1); then got=pass; else got=fail; fi
  if [ "$got" = "$want" ] && grep -qF -- "$message" <<< "$output"; then
    passed=$((passed + 1)); echo "pnr_report self-test: ok ($want, $message) $*"
  else
    failed=$((failed + 1)); echo "pnr_report self-test: WRONG, expected $want with '$message': $*"
    sed 's/^/    /' <<< "$output" | tail -5
  fi
}

expect pass "pnr_report: passed" $cases/good.json --log $cases/good.log
expect fail "core_clk at 45.00 MHz" $cases/slow.json --log $cases/good.log
expect fail "no fmax section" $cases/no_fmax.json --log $cases/good.log
expect fail "3 hold violations" $cases/good.json --log $cases/hold.log
expect fail "no timing analysis" $cases/good.json --log $cases/no_timing.log
expect fail "over capacity" $cases/over.json --pack --log $cases/pack.log
expect pass "passed with listed misses" $cases/over.json --pack --log $cases/pack.log \
  --known-misses $cases/over_listed.txt
expect fail "must leave the list" $cases/good.json --pack --log $cases/pack.log --known-misses $cases/over_listed.txt
expect fail "required: --log" $cases/good.json --pack

# Clock constraints that disagree with the PLL dividers, in both modes
expect pass "pnr_report: passed" $cases/good.json --pack --log $cases/pack.log
expect fail "constraint of 125.0 MHz on net gtx_clk" $cases/good.json --pack --log $cases/pack_divider.log
expect fail "constraint of 100.0 MHz on net sdram_clk" $cases/good.json --pack --log $cases/pack_divider.log
expect fail "'no_such_net' does not exist" $cases/good.json --pack --log $cases/pack_missing_net.log
expect fail "no derived clock constraints" $cases/good.json --pack --log $cases/pack_no_derived.log
expect fail "constraint of 125.0 MHz on net gtx_clk" $cases/good.json --log $cases/route_divider.log
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
