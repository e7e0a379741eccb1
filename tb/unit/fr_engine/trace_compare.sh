#!/usr/bin/env bash
# Compare the engine outputs of the working tree with those of a reference commit, cycle for cycle
set -euo pipefail
cd "$(dirname "$0")"
ref=${1:?usage: trace_compare.sh REF OUTPUT_DIR [FAULT]}
out=${2:?usage: trace_compare.sh REF OUTPUT_DIR [FAULT]}
fault=${3:-}
root=$(cd ../../.. && pwd)
files="rtl/common/gw_pkg.sv rtl/flexray/fr_engine_regs_pkg.sv rtl/common/gw_cdc_sync.sv rtl/common/gw_cdc_flush.sv
  rtl/common/gw_cdc_handshake.sv rtl/wrap/gw_sram_1r1w.sv rtl/flexray/fr_crc.sv rtl/flexray/fr_codec_rx.sv
  rtl/flexray/fr_codec_tx.sv rtl/flexray/fr_codec.sv rtl/flexray/fr_timing.sv rtl/flexray/fr_clock_sync.sv
  rtl/flexray/fr_filter.sv rtl/flexray/fr_mac.sv rtl/flexray/fr_staging.sv rtl/flexray/fr_tx_staging.sv
  rtl/flexray/fr_engine.sv"
rm -rf "$out"
mkdir -p "$out/ref/rtl" "$out/new/rtl"

# Take the reference RTL from git and the new RTL from the working tree
for file in $files; do
  git -C "$root" show "$ref:$file" > "$out/ref/rtl/$(basename $file)"
  cp "$root/$file" "$out/new/rtl/"
done

# Plant a fault in the new copy, to see the comparison fail
case "$fault" in
  "") ;;
  late_strobe)
    sed -i "s/STROBE_SAMPLE    = 4;/STROBE_SAMPLE    = 5;/" "$out/new/rtl/fr_codec_rx.sv"
    if cmp -s "$root/rtl/flexray/fr_codec_rx.sv" "$out/new/rtl/fr_codec_rx.sv"; then
      echo "trace_compare: $fault changed nothing" >&2
      exit 1
    fi
    ;;
  *) echo "trace_compare: unknown fault $fault" >&2; exit 2 ;;
esac

# Build both
for side in ref new; do
  echo "trace_compare: building $side"
  rtl=""
  for file in $files; do rtl="$rtl $out/$side/rtl/$(basename $file)"; done
  verilator --binary --timing --timescale 1ns/1fs --sched-zero-delay -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_fr_engine -Mdir "$out/$side/sim" $rtl "$PWD/tb_fr_engine.sv" > "$out/$side/build.log" 2>&1 ||
    { tail -20 "$out/$side/build.log"; exit 1; }
done

# Run every testbench mode on both and compare the traces
modes=("+cycles=24" "+tight +cycles=12" "+cycles=30 +stall_cycles=24" "+cycles=30 +reset_cycle=14 +reset_domain=0"
       "+cycles=30 +reset_cycle=14 +reset_domain=1" "+cycles=24 +sync_nodes=5" "+cycles=24 +check_ftm"
       "+cycles=20 +bad=1" "+cycles=20 +bad=2")
differ=0
for index in "${!modes[@]}"; do
  mode=${modes[$index]}
  for side in ref new; do
    "$out/$side/sim/Vtb_fr_engine" $mode +trace="$out/$side/trace_$index.txt" > "$out/$side/sim_$index.log" 2>&1 || true
  done
  lines=$(wc -l < "$out/new/trace_$index.txt")
  # Drop the source line of an assertion, which moves with any edit above it
  verdict_ref=$(grep -m 1 -E "^(PASS|FAIL) tb_fr_engine|Assertion failed" "$out/ref/sim_$index.log" |
                sed -E 's/\.sv:[0-9]+:/.sv:/' || true)
  verdict_new=$(grep -m 1 -E "^(PASS|FAIL) tb_fr_engine|Assertion failed" "$out/new/sim_$index.log" |
                sed -E 's/\.sv:[0-9]+:/.sv:/' || true)
  if [ "$lines" -eq 0 ] || [ -z "$verdict_ref" ] || [ -z "$verdict_new" ]; then
    echo "trace_compare: $mode: empty trace or no testbench verdict"
    differ=$((differ + 1))
  elif [ "$verdict_ref" != "$verdict_new" ]; then
    echo "trace_compare: $mode: DIFFERENT verdicts, $verdict_ref against $verdict_new"
    differ=$((differ + 1))
  elif cmp -s "$out/ref/trace_$index.txt" "$out/new/trace_$index.txt"; then
    echo "trace_compare: $mode: identical, $lines changes, $verdict_new"
  else
    first=$(cmp "$out/ref/trace_$index.txt" "$out/new/trace_$index.txt" | head -1 || true)
    echo "trace_compare: $mode: DIFFERENT, $first"
    differ=$((differ + 1))
  fi
done
if [ $differ -ne 0 ]; then
  echo "trace_compare: $differ of ${#modes[@]} runs differ from $ref"
  exit 1
fi
echo "trace_compare: all ${#modes[@]} runs match $ref"
