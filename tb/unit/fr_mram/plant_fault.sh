#!/usr/bin/env bash
# Plant one fault in a copy of the message RAM and check that the testbench fails
set -euo pipefail
cd "$(dirname "$0")"
fault=${1:?usage: plant_fault.sh FAULT OUTPUT_DIR}
out=${2:?usage: plant_fault.sh FAULT OUTPUT_DIR}
root=../../..
files="rtl/common/gw_pkg.sv rtl/common/gw_secded_pkg.sv rtl/common/gw_secded_encode.sv rtl/common/gw_secded_decode.sv
  rtl/wrap/gw_sram_1r1w.sv rtl/wrap/gw_sram_1r1w_clear.sv rtl/flexray/fr_mram_banks.sv rtl/flexray/fr_mram_init.sv
  rtl/flexray/fr_mram_arbiter.sv rtl/flexray/fr_mram_host.sv rtl/flexray/fr_mram.sv"
mkdir -p "$out/rtl"
rtl=""
for file in $files; do
  cp $root/$file "$out/rtl/"
  rtl="$rtl $out/rtl/$(basename $file)"
done
mram=$out/rtl/fr_mram.sv

# Plant the fault
case "$fault" in
  no_compare)
    sed -i 's/!blocked(read_addr\[k\])/1'"'"'b1/; s/!blocked(write_addr\[j\])/1'"'"'b1/' "$mram"
    sed -i 's/read_eligible\[j\]\[k\] = free && write_addr\[j\] != read_addr\[k\];/read_eligible[j][k] = free;/' "$mram"
    tests="host_pairs increment_race stall_window random" ;;
  read_compare_rmw_only)
    sed -i 's/= free && write_addr\[j\] != read_addr\[k\];/= free \&\& (!read_rmw[k] || write_addr[j] != read_addr[k]);/' \
      "$mram"
    tests="stall_window random" ;;
  short_window)
    sed -i 's/stage3.addr == addr ||$/stage3.addr == addr;/; /stage4_valid && stage4_addr == addr;/d' "$mram"
    tests="host_pairs increment_race stall_window random" ;;
  no_pending_compare)
    sed -i 's/!(pending_write \&\& pending_addr == read_addr\[k\]);/1'"'"'b1;/' "$mram"
    tests="host_pairs increment_race stall_window random" ;;
  write_over_double)
    sed -i 's/stage4_valid <= stage3_valid && stage3.rmw && !double_error;/stage4_valid <= stage3_valid \&\& stage3.rmw;/'\
      "$mram"
    tests="double_abort random" ;;
  skip_init)
    sed -i 's/init_done <= 1.b0;/init_done <= 1'"'"'b1;/' "$out/rtl/fr_mram_init.sv"
    tests="init" ;;
  no_correction)
    sed -i 's/data <= code\[DATA_W-1:0\] ^ flip;/data <= code[DATA_W-1:0];/' "$out/rtl/gw_secded_decode.sv"
    tests="double_abort random" ;;
  no_pause)
    sed -i 's/read_eligible\[WRITERS\]\[k\] = free && !any_write;/read_eligible[WRITERS][k] = free;/' "$mram"
    tests="bound" ;;
  *) echo "plant_fault: unknown fault $fault" >&2; exit 2 ;;
esac
changed=0
for file in $files; do
  cmp -s $root/$file "$out/rtl/$(basename $file)" || changed=1
done
if [ $changed = 0 ]; then
  echo "plant_fault: $fault changed nothing" >&2
  exit 1
fi

# Build the faulty copy
echo "plant_fault: building $fault"
verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal --x-assign unique --x-initial unique -I. \
  --top-module tb_fr_mram -Mdir "$out/sim" $rtl tb_fr_mram.sv > "$out/build.log" 2>&1 ||
  { cat "$out/build.log"; exit 1; }

# Run the tests that must notice it
caught=0
for test in $tests; do
  "$out/sim/Vtb_fr_mram" +test=$test +seed=1 +cycles=4000 +verilator+seed+1 +verilator+rand+reset+2 \
    > "$out/$test.log" 2>&1 || true
  if grep -q "^PASS" "$out/$test.log"; then
    echo "plant_fault: $fault passed $test"
  elif grep -q "^FAIL" "$out/$test.log"; then
    echo "plant_fault: $fault caught by $test: $(grep -m 1 '^ERROR' "$out/$test.log" || true)"
    caught=1
  else
    echo "plant_fault: $fault crashed $test"
    tail -3 "$out/$test.log"
    caught=1
  fi
done
# Check the SECDED test as well when the decoder was changed
if [ "$fault" = no_correction ]; then
  verilator --binary -j 2 -O2 -Wno-fatal --top-module tb_secded -Mdir "$out/secded" $out/rtl/gw_secded_pkg.sv \
    $out/rtl/gw_secded_encode.sv $out/rtl/gw_secded_decode.sv tb_secded.sv > "$out/secded_build.log" 2>&1
  "$out/secded/Vtb_secded" > "$out/secded.log" 2>&1 || true
  if grep -q "^FAIL" "$out/secded.log"; then
    echo "plant_fault: $fault caught by tb_secded: $(grep -m 1 '^ERROR' "$out/secded.log" || true)"
  else
    echo "plant_fault: $fault passed tb_secded"
    caught=0
  fi
fi
if [ $caught = 0 ]; then
  echo "plant_fault: $fault was not caught"
  exit 1
fi
