#!/bin/sh
# Plant one fault at a time in a copy of the RTL and require the check named for it to fail
set -eu
cd "$(dirname "$0")"
root=$(cd ../../.. && pwd)
build=$root/build/downstream/faults
model="$root/model/src/downstream.cpp $root/model/src/packing.cpp $root/model/src/routing.cpp"
model="$model $root/model/src/crc.cpp $root/model/src/types.cpp"

# fault name, file, text, replacement, scenario, check that must fail
plant() {
  name=$1 file=$2 text=$3 replacement=$4 scenario=$5 check=$6
  echo "fault $name: expect $check to fail in scenario $scenario"
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for source in can/gw_can_pkg.sv router/gw_downstream_pkg.sv wrap/gw_sram_1r1w.sv wrap/gw_sram_2rw.sv \
                router/gw_downstream_table.sv router/gw_downstream_lane.sv router/gw_downstream.sv; do
    cp "$root/rtl/$source" "$dir/rtl/"
  done
  python3 - "$dir/rtl/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"fault text found {source.count(text)} times in {path}")
open(path, "w").write(source.replace(text, replacement))
PY
  rtl="$dir/rtl/gw_can_pkg.sv $dir/rtl/gw_downstream_pkg.sv $dir/rtl/gw_sram_1r1w.sv $dir/rtl/gw_sram_2rw.sv"
  rtl="$rtl $dir/rtl/gw_downstream_table.sv $dir/rtl/gw_downstream_lane.sv $dir/rtl/gw_downstream.sv"
  verilator --cc --exe --build -j 2 -O2 --public-flat-rw -Wno-fatal -CFLAGS "-O2 -std=c++17 -I$root/model/include" \
    --top-module gw_downstream -Mdir "$dir/obj" $rtl "$PWD/tb_downstream.cpp" $model -o tb_downstream \
    > "$dir/build.log" 2>&1
  if "$dir/obj/tb_downstream" "$scenario" 1 > "$dir/run.log" 2>&1; then
    echo "fault $name was not caught"; exit 1
  fi
  if ! grep -q "check $check .*FAILED" "$dir/run.log"; then
    echo "fault $name failed the run, but not in $check"; tail -5 "$dir/run.log"; exit 1
  fi
  echo "fault $name caught by $check"
}

plant one_lookup_in_two_cycles gw_downstream_lane.sv \
  "assign in_ready = enable &&" "assign in_ready = enable && !lookup_valid &&" \
  dr5_line_rate dr5_downstream_line_rate_unit
plant can_room_ignored gw_downstream.sv \
  ": can_room[decision_destination[4:0]];" ": 1'b1;" \
  can_room can_room_respected
plant cut_can_entry_sent gw_downstream_lane.sv \
  "assign head_cut         = completion_ram[completion_read[RECORD_W-1:0]];" "assign head_cut         = 1'b0;" \
  mixed accepted_entries_delivered
plant miss_not_counted gw_downstream_lane.sv \
  "assign event_miss = result_valid && !record_ok;" "assign event_miss = 1'b0;" \
  mixed counters_match_model
plant padding_unchecked gw_downstream_lane.sv \
  "P_PADDING: malformed_now = word != '0;" "P_PADDING: malformed_now = 1'b0;" \
  mixed counters_match_model
plant write_never_forced gw_downstream_table.sv \
  "else                hold_lookups <= 1'b1;" "else                hold_lookups <= 1'b0;" \
  table_writes_saturated table_writes_during_traffic
echo "every fault caught"
