#!/bin/bash
# Run the cases of a list, a few at a time, and summarize

usage="usage: run_cases.sh BINARY LIST LOGS JOBS [--flip] | run_cases.sh --self-test FOLDER"

# Check the runner on a fake bench that crashes, passes or fails various checks
if [ "${1:-}" = --self-test ]; then
    folder=${2:?$usage}
    mkdir -p "$folder"
    cat > "$folder/fake_bench" <<'EOF'
#!/bin/sh
case "$2" in
  crash) kill -SEGV $$ ;;
  passes|clean) echo "tb: $2 PASSED, 3 checks, 0 errors"; exit 0 ;;
  listed|absent) echo "tb: ERROR at 1.000 us: the listed check, 1 of 2" ;;
  other) echo "tb: ERROR at 1.000 us: another check, 1 of 2" ;;
esac
echo "tb: $2 FAILED, 3 checks, 1 errors"
exit 1
EOF
    chmod +x "$folder/fake_bench"
    for name in listed crash other passes absent; do
        printf '%s: self-test\n    check: the listed check, {n} of {n}\n' "$name"
    done > "$folder/known_misses.txt"
    echo "    check: a second check" >> "$folder/known_misses.txt"
    wrong=0
    while read -r name want note; do
        printf '%s --seed 1\nclean --seed 2\n' "$name" > "$folder/$name.txt"
        status=0
        bash "$0" "$folder/fake_bench" "$folder/$name.txt" "$folder/logs" 1 > "$folder/$name.out" 2>&1 || status=$?
        result=$(grep -m1 "^  [A-Z]*  $name" "$folder/$name.out")
        if [ "$status" -eq "$want" ] && [[ "$result" == *"$note"* ]]; then
            echo "can self-test: ok, $name exits $status:$result"
        else
            wrong=$((wrong + 1))
            echo "can self-test: WRONG, $name exits $status, expected $want and '$note'"
            cat "$folder/$name.out"
        fi
    done <<'EOF'
listed 0 failed the listed checks
crash 1 exit 139, listed miss without its FAILED line
other 1 failed checks: another check, {n} of {n})
passes 1 passed, but it is listed as a known miss
absent 1 failed checks: the listed check, {n} of {n})
EOF

    # Refuse a listed miss without its checks
    mkdir -p "$folder/unchecked"
    echo "listed: a listed miss without its checks" > "$folder/unchecked/known_misses.txt"
    echo "listed --seed 1" > "$folder/unchecked/list.txt"
    status=0
    output=$(bash "$0" "$folder/fake_bench" "$folder/unchecked/list.txt" "$folder/logs" 1 2>&1) || status=$?
    if [ "$status" -eq 1 ] && [[ "$output" == *"listed has no check line"* ]]; then
        echo "can self-test: ok, a listed miss without a check line exits $status"
    else
        wrong=$((wrong + 1))
        echo "can self-test: WRONG, a listed miss without a check line exits $status, expected 1"
        echo "$output"
    fi
    echo "$((6 - wrong)) passed, $wrong failed"
    [ "$wrong" -eq 0 ]
    exit
fi

binary=${1:?$usage}
list=${2:?$usage}
logs=${3:?$usage}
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

# Require a reason and at least one check line for every listed miss
if [ -f "$misses" ]; then
    unparsed=$(awk '
        /^[ \t]*(#|$)/ { next }
        /^[ \t]+check:[ \t]*[^ \t]/ && name != "" { checks[name]++; next }
        /^[^ \t:]+:[ \t]*[^ \t]/ { name = substr($0, 1, index($0, ":") - 1); checks[name] += 0; next }
        { print "unparsed line " NR ": " $0 }
        END { for (name in checks) if (checks[name] == 0) print name " has no check line" }
    ' "$misses")
    if [ -n "$unparsed" ]; then
        echo "tb: $misses: $unparsed"
        echo "0 passed, 1 failed"
        exit 1
    fi
fi

# Print the checks listed for a case, one a line
listed_checks() {
    awk -v name="$1:" '
        /^[^ \t#]/ { current = index($0, name) == 1 }
        current && /^[ \t]+check:/ { sub(/^[ \t]+check:[ \t]*/, ""); print }
    ' "$misses" | sort -u
}

# Print the checks that a log failed, each number written {n}
failed_checks() {
    sed -n 's/^tb: ERROR at [0-9.]* us: //p' "$1" |
        perl -pe 's/(?<!\w)(?:0x[0-9A-Fa-f]+|\d+(?:\.\d+)?)(?!\w)/{n}/g' | sort -u
}

# Run one line of the list: case name and its options
run_one() {
    line=$1
    name=$(echo "$line" | tr ' ' '_' | tr -d -c 'A-Za-z0-9_.+-')
    note=""
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout 600 "$binary" --test $line $mode >"$logs/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    if [ -n "$mode" ]; then
        if [ "$code" -eq 1 ]; then verdict=PASS; else verdict=FAIL; fi
    else
        if [ "$code" -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi
        # Count a listed miss as a miss only when it ends on its FAILED line with exactly the listed checks
        case_name=${line%% *}
        if [ -f "$misses" ] && grep -q "^$case_name:" "$misses"; then
            verdict=FAIL
            if [ "$code" -eq 0 ]; then
                note="passed, but it is listed as a known miss"
            elif [ "$code" -ne 1 ] || ! grep -q "^tb: $case_name FAILED," "$logs/$name.log"; then
                note="listed miss without its FAILED line"
            elif [ "$(failed_checks "$logs/$name.log")" = "$(listed_checks "$case_name")" ]; then
                verdict=MISS
                note="failed the listed checks"
            else
                note="listed miss, failed checks: $(failed_checks "$logs/$name.log" | paste -sd '|')"
            fi
        fi
    fi
    echo "$verdict" >"$logs/$name.result"
    echo "  $verdict  $line (${seconds} s, exit $code${note:+, $note})"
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
