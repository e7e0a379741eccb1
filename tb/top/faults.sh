#!/bin/sh
# Plant faults in a copy of the RTL and require the top-level cases named for them to fail
set -eu
cd "$(dirname "$0")"
root=$(cd ../.. && pwd)
build=$root/build/tb/top-faults
rm -rf "$build"
mkdir -p "$build/rtl"
cp "$root/rtl/files.f" "$build/files.f"

# RTL file, text, replacement
plant() {
  file=$1 text=$2 replacement=$3
  name=$(basename "$file")
  echo "faults: planting in $file"
  python3 - "$root/$file" "$build/rtl/$name" "$text" "$replacement" <<'PY'
import sys
source_path, target_path, text, replacement = sys.argv[1:5]
source = open(source_path).read()
if source.count(text) != 1:
    sys.exit(f"fault text found {source.count(text)} times in {source_path}")
open(target_path, "w").write(source.replace(text, replacement))
PY
  sed -i "s|^$file\$|build/tb/top-faults/rtl/$name|" "$build/files.f"
  grep -q "build/tb/top-faults/rtl/$name" "$build/files.f" || { echo "faults: $file is not in rtl/files.f"; exit 1; }
}

# Take the active key copy at every block instead of the first, and look up one entry in two cycles per uplink
plant rtl/cmac/gw_cmac.sv "{pick_first, !pick_first && context_copy[pick_context]}" "2'b10"
plant rtl/router/gw_downstream_lane.sv "assign in_ready = enable &&" "assign in_ready = enable && !lookup_valid &&"

echo "faults: building the testbench on the planted copy"
make BUILD="$build/tb" RTL_FILES=build/tb/top-faults/files.f JOBS="${JOBS:-2}" > "$build/build.log" 2>&1 || {
  echo "faults: the planted copy does not build, see $build/build.log"; exit 1; }

# case and its options, text that the failure must show
expect_failure() {
  log=$build/$1.log
  echo "faults: running $1, it must fail"
  if "$build/tb/obj/gw_tb" --test "$@" --quiet > "$log" 2>&1; then
    echo "faults: $1 passed on the planted copy"; exit 1
  fi
  if ! grep -q "$pattern" "$log"; then
    echo "faults: $1 failed, but not with '$pattern'"; tail -5 "$log"; exit 1
  fi
  echo "faults: $1 caught its fault: $(grep -m1 "$pattern" "$log")"
}

pattern="OVERFLOWS counted"
expect_failure dr5_downstream_line_rate --seed 40 --rxc0-ppm 100 --rxc1-ppm 100 --osc-ppm -50
pattern="payload of frame 7"
expect_failure dr16_key_switch --seed 43 --osc-ppm 30
echo "faults: every planted fault was caught"
