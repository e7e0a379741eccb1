#!/bin/bash
# Run the cases of a list, a few at a time, and summarize

binary=${1:?usage: run_cases.sh BINARY LIST LOGS JOBS [--flip]}
list=${2:?}
logs=${3:?}
jobs=${4:-2}
mode=${5:-}
misses=$(dirname "$list")/known_misses.txt
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

if [ ! -x "$binary" ]; then
    echo "tb: $binary is missing"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run one line of the list: case name and its options
run_one() {
    line=$1
    name=$(echo "$line" | tr ' ' '_' | tr -d -c 'A-Za-z0-9_.+-')
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout 600 "$binary" --test $line $mode >"$logs/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    if [ -n "$mode" ]; then
        if [ "$code" -eq 1 ]; then verdict=PASS; else verdict=FAIL; fi
    else
        if [ "$code" -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi
        # Count a listed miss that fails as a miss, and one that passes as a failure
        case_name=${line%% *}
        if [ -f "$misses" ] && grep -q "^$case_name:" "$misses"; then
            if [ "$verdict" = FAIL ]; then verdict=MISS; else verdict=FAIL; fi
        fi
    fi
    echo "$verdict" >"$logs/$name.result"
    echo "  $verdict  $line (${seconds} s, exit $code)"
}

echo "tb: running $(grep -cv '^\s*\(#\|$\)' "$list") cases from $(basename "$list") with $jobs jobs ${mode:+($mode, each must fail)}"
grep -v '^\s*\(#\|$\)' "$list" | {
    while read -r line; do
        while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
        run_one "$line" &
    done
    wait
}

passed=$(grep -l PASS "$logs"/*.result 2>/dev/null | wc -l)
failed=$(grep -l FAIL "$logs"/*.result 2>/dev/null | wc -l)
missed=$(grep -l MISS "$logs"/*.result 2>/dev/null | wc -l)
for result in "$logs"/*.result; do
    if grep -q FAIL "$result"; then
        echo "  failed: $(basename "$result" .result), log $logs/$(basename "$result" .result).log"
    fi
done
[ "$missed" -eq 0 ] || echo "  $missed listed misses failed as listed in $misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
