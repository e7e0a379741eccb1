#!/usr/bin/env bash
# Plant one fault in a copy of the trace RTL and check that its case fails
#
# Usage: plant_fault.sh FAULT OUTPUT_DIR, or plant_fault.sh --list
set -euo pipefail
cd "$(dirname "$0")"
faults="refresh_late write_recovery read_latency first_offset no_rewind stop_ignores_after no_init_wait
  drop_uncounted ring_no_wrap trigger_edge"
if [ "${1:-}" = "--list" ]; then echo $faults; exit 0; fi
fault=${1:?usage: plant_fault.sh FAULT OUTPUT_DIR}
out=${2:?usage: plant_fault.sh FAULT OUTPUT_DIR}
root=$(cd ../../.. && pwd)

# Copy the sources
rm -rf "$out"
mkdir -p "$out/rtl"
rtl=""
for file in rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv rtl/common/gw_cdc_handshake.sv \
    rtl/wrap/gw_sram_1r1w.sv $(grep -v '^#' "$root/rtl/trace/files.f"); do
  cp "$root/$file" "$out/rtl/"
  rtl="$rtl $out/rtl/$(basename "$file")"
done

# Plant the fault
plant() {
  local file=$out/rtl/$1 pattern=$2 replacement=$3
  sed -i "s/$pattern/$replacement/" "$file"
  if cmp -s "$root/rtl/trace/$1" "$file"; then
    echo "plant_fault: $fault changed nothing" >&2
    exit 1
  fi
  diff "$root/rtl/trace/$1" "$file" || true
}
case "$fault" in
  refresh_late)
    plant gw_sdram_ctrl.sv "REFRESH_PERIOD   = REFI - LONGEST_TRANSFER;" "REFRESH_PERIOD   = REFI - LONGEST_TRANSFER + 40;"
    case=full_rate ;;
  write_recovery)
    plant gw_sdram_ctrl.sv "wait_count <= 15'(WR - 1);" "wait_count <= 15'(WR - 2);"
    case=full_rate ;;
  read_latency)
    plant gw_sdram_ctrl.sv "READ_LATENCY     = CAS_LATENCY + READ_PIPELINE;" "READ_LATENCY     = CAS_LATENCY + READ_PIPELINE + 1;"
    case=full_rate ;;
  first_offset)
    plant gw_trace_writer.sv "first_offset <= {6'd0, position, 3'd0};" "first_offset <= {6'd0, position, 3'd0} + 16'd8;"
    case=trigger_pin ;;
  no_rewind)
    plant gw_trace_capture.sv "write_pointer <= commit_pointer;" "write_pointer <= write_pointer;"
    case=overflow ;;
  stop_ignores_after)
    plant gw_trace_capture.sv "triggered \&\& bytes_since_trigger >= bytes_after_trigger;" "triggered;"
    case=full_rate ;;
  no_init_wait)
    plant gw_sdram_ctrl.sv "      state             <= INIT_POWER_UP;" "      state             <= IDLE;"
    case=sdram_reset ;;
  drop_uncounted)
    plant gw_trace_capture.sv "records_dropped <= records_dropped + 1'b1;" "records_dropped <= records_dropped;"
    case=overflow ;;
  ring_no_wrap)
    plant gw_trace_writer.sv "return current == last ? first : current + 1'b1;" "return current + 1'b1;"
    case=full_rate ;;
  trigger_edge)
    plant gw_trace_capture.sv "2'd2:    trigger_edge = !trigger_pin \&\& trigger_pin_last;" \
      "2'd2:    trigger_edge = trigger_pin \&\& !trigger_pin_last;"
    case=trigger_pin ;;
  *) echo "plant_fault: unknown fault $fault" >&2; exit 2 ;;
esac

# Build the faulty copy and run its case
echo "plant_fault: building $fault"
verilator --cc --exe --build -j 2 -Wall -Wno-fatal -O2 -GT_POWER_UP_NS=20000 \
  -CFLAGS "-O2 -std=c++17 -I$root/model/include -I$root/tb/common" "$PWD/lint.vlt" --top-module gw_trace \
  -Mdir "$out/sim" $rtl "$PWD/tb_trace.cpp" "$root/tb/common/sdram_model.cpp" "$root/model/src/trace.cpp" \
  "$root/model/src/types.cpp" -o Vgw_trace > "$out/build.log" 2>&1 || { echo "plant_fault: $fault does not build"; exit 1; }
if timeout 600 "$out/sim/Vgw_trace" --case "$case" > "$out/run.log" 2>&1; then
  echo "plant_fault: $fault NOT caught by $case"
  exit 1
fi
grep -m 3 "^ERROR" "$out/run.log" | sed "s/^/plant_fault: $fault: /"
echo "plant_fault: $fault caught by $case"
