#!/usr/bin/env bash
# Self-test of the unit table against the area plan
set -u
cases=tests/cases/unit_table
out=build/unit_table_selftest
mkdir -p $out
passed=0
failed=0

# Run the step and check its outcome and, for a failure, its reason
expect() {
  local want=$1 reason=$2; shift 2
  if python3 scripts/unit_table.py "$@" > $out/last.txt 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ] && grep -qF -- "$reason" $out/last.txt; then
    passed=$((passed + 1)); echo "unit_table self-test: ok ($want, $reason) $*"
  else
    failed=$((failed + 1)); echo "unit_table self-test: WRONG, expected $want with '$reason': $*"; tail -2 $out/last.txt
  fi
}

# Count a small packed netlist and compare the table with the one worked out by hand
expect pass "over budget: FlexRay" $cases/good.json --budgets $cases/budgets.rst --markdown $out/good.md
if cmp -s $out/good.md $cases/good.md; then passed=$((passed + 1)); echo "unit_table self-test: ok, table as expected"
else failed=$((failed + 1)); echo "unit_table self-test: WRONG table"; diff $cases/good.md $out/good.md; fi

# Read the budgets of the specification
expect pass "every unit within its budget" $cases/good.json

# Refuse netlists that cannot give a row
expect fail "cannot read the netlist" $cases/absent.json --budgets $cases/budgets.rst
expect fail "not a nextpnr JSON netlist" $cases/truncated.json --budgets $cases/budgets.rst
expect fail "LUT4 (1), MULT18X18D (1)" $cases/unpacked.json --budgets $cases/budgets.rst
expect fail "TRELLIS_COMB in mode WIDEFN9" $cases/comb_mode.json --budgets $cases/budgets.rst

# Refuse budget tables that cannot give a row
expect fail "cannot read the budget table" $cases/good.json --budgets $cases/absent.rst
expect fail "no 'Area plan' section" $cases/good.json --budgets $cases/budgets_no_section.rst
expect fail "is not a number" $cases/good.json --budgets $cases/budgets_broken.rst
expect fail "budget rows without a cell pattern" $cases/good.json --budgets $cases/budgets_extra_row.rst
expect fail "cell patterns without a budget row" $cases/good.json --budgets $cases/budgets_missing_row.rst
expect fail "the Total row says 29" $cases/good.json --budgets $cases/budgets_total.rst

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
