#!/bin/bash
# Engine mutant runs: each broken copy of the RTL must fail the testbench

set -u
root=$1
out=$2
cases=$3
sources="gw_can_pkg.sv gw_can_front_end.sv gw_can_frame_proc.sv gw_can_engine.sv"

# Break one copy of the RTL per entry: name|channels|file|sed expression. A bit handed over late occurs only with
# nine channels and a data bit shortened by its whole jump width.
mutants=(
  "no_resync|8|gw_can_front_end.sv|s/assign resync    = sync_edge .*/assign resync    = 1'b0;/"
  "no_tdc|8|gw_can_front_end.sv|s/assign ssp_mode  = data_phase .*/assign ssp_mode  = 1'b0;/"
  "no_late_bit|9|gw_can_front_end.sv|s/held           <= !flag_now \&\& !take_now;/held           <= 1'b0;/"
  "no_stuff_check|8|gw_can_frame_proc.sv|s/spec.check        = CAN_CHECK_STUFF;/spec.check        = CAN_CHECK_NONE;/"
  "crc17_poly|8|gw_can_frame_proc.sv|s/CRC17_POLY = 17'h3685B/CRC17_POLY = 17'h3685A/"
  "no_ack|8|gw_can_frame_proc.sv|s/end else if ((sending || c.crc_ok) \&\& !settings.listen_only) begin/end else if (1'b0) begin/"
  "no_stamp|8|gw_can_frame_proc.sv|s/        write_word         = 1'b1;/        write_word         = 1'b0;/"
  "tec_step|8|gw_can_frame_proc.sv|s/next.tec = ctx.tec + 9'd8;/next.tec = ctx.tec + 9'd4;/"
  "ssp_late|8|gw_can_front_end.sv|s/echo_time <= cycle_time_next - 8'(channel_config.tdc_offset);/echo_time <= cycle_time_next - 8'(channel_config.tdc_offset) - 8'd24;/"
  "jump_short|8|gw_can_front_end.sv|s/{{8{phase2 .. !quantum_end}}, !quantum_end}/{{8{phase2 \\&\\& !quantum_end}}, !quantum_end}/"
)

missed=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r name channels file expression <<< "$entry"
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for source in $sources; do cp "$root/rtl/can/$source" "$dir/rtl/"; done

  # Apply the change and make sure it landed
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$root/rtl/can/$file" "$dir/rtl/$file"; then
    echo "mutant $name: the change did not apply to $file"
    exit 1
  fi

  echo "mutant $name: building"
  if ! verilator --cc --exe --build -j 2 -O2 --assert -Wno-fatal --top-module gw_can_engine -GCHANNELS=$channels \
      -Mdir "$dir/obj" -CFLAGS "-std=c++17 -O2 -DCHANNELS=$channels -I$root/model/include" \
      $(for s in $sources; do echo "$dir/rtl/$s"; done) "$root/tb/unit/can_engine/tb_can_engine.cpp" \
      $root/model/src/{canfd,crc,types}.cpp > "$dir/build.log" 2>&1; then
    echo "mutant $name: build failed, see $dir/build.log"
    exit 1
  fi

  "$dir/obj/Vgw_can_engine" "$cases" > "$dir/sim.log" 2>&1
  status=$?
  failed=$(grep -c "^FAIL" "$dir/sim.log")
  if [ $status -ne 0 ]; then
    echo "mutant $name: caught, exit $status, $failed failed checks, first: $(grep -m1 -E '^FAIL|Error' "$dir/sim.log")"
  else
    echo "mutant $name: MISSED"
    missed=$((missed + 1))
  fi
done

echo "mutants: $missed missed of ${#mutants[@]}"
[ $missed -eq 0 ]
