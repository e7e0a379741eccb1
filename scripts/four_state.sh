#!/usr/bin/env bash
# Four-state run after reset
set -euo pipefail
cd "$(dirname "$0")/.."

plusargs=""
while [ $# -gt 0 ]; do
  case $1 in
    --force-x) plusargs="+force_x"; shift ;;
    *) echo "usage: scripts/four_state.sh [--force-x]"; exit 1 ;;
  esac
done

out=build/four_state
mkdir -p $out
bench=tb/icarus/gw_subsystem_four_state_tb.sv
# Leave out the CAN front ends and frame processors, which the subsystem does not build (it holds the stand-in
# engine) and whose inside expressions Icarus refuses
rtl=$(grep -v '^\s*#' rtl/files.f | grep '\.sv$' | grep -v 'gw_can_front_end\|gw_can_frame_proc\|gw_can_engine\.sv' |
  tr '\n' ' ')
packages=$(echo $rtl | tr ' ' '\n' | grep '_pkg\.sv$' | tr '\n' ' ')

# Compile the RTL with Icarus
echo "four_state: compiling gw_subsystem with iverilog -g2012"
if ! iverilog -g2012 -o $out/rtl.vvp -s gw_subsystem_four_state_tb $bench $rtl > $out/iverilog_rtl.log 2>&1; then
  # List every construct that Icarus refuses, one file at a time
  # Compiling each file alone with the packages gets past the error limit of one run. Missing submodules are
  # expected there and are left out.
  echo "four_state: Icarus cannot compile the RTL, it refuses these lines:"
  modules=$(echo $rtl | tr ' ' '\n' | grep -v '_pkg\.sv$' | tr '\n' ' ')
  {
    grep -v "constant selects in always" $out/iverilog_rtl.log || true
    iverilog -g2012 -o /dev/null $packages 2>&1 || true
    for file in $modules; do
      iverilog -g2012 -o /dev/null $packages $file 2>&1 || true
    done
  } | grep -v "Unknown module type\|were missing\|referenced .* times\|^\*\*\*\|There are .* modules" |
    grep -v "I give up\|No top level\|constant selects in always\|error(s) during elaboration" |
    sort -u | sed 's/^/  /' | tee $out/refused.txt
  echo "four_state: FAILED, Icarus cannot compile the RTL ($out/refused.txt)"
  exit 1
fi
echo "four_state: compiled, $(grep -c "constant selects in always" $out/iverilog_rtl.log || true) notes on" \
  "always_* sensitivity in $out/iverilog_rtl.log"

# Run the RTL
echo "four_state: running the RTL"
vvp -n $out/rtl.vvp $plusargs | tee $out/rtl.log
if ! grep -q "four_state: PASSED" $out/rtl.log; then
  echo "four_state: FAILED, unknown outputs after reset in the RTL"
  exit 1
fi

# Elaborate with Yosys and run the same testbench on the result
# Yosys writes processes as multiplexers and registers, so an unknown select makes an unknown result where an
# if statement would take its else branch. This pass therefore finds an unknown that the RTL run hides.
# Keep the compiled design while no source is newer than the start of its elaboration
if [ -f $out/elaborated.vvp ] && [ -z "$(find $rtl $bench rtl/files.f -newer $out/elaborated.stamp)" ]; then
  echo "four_state: elaborated design unchanged since its last compile, kept"
else
  echo "four_state: elaborating gw_subsystem with yosys read_slang, proc and flatten"
  rm -f $out/elaborated.vvp
  touch $out/elaborated.stamp
  yosys -q -l $out/yosys.log -p "
    read_slang $rtl --top gw_subsystem
    proc
    flatten
    bwmuxmap
    opt_clean
    write_verilog -noattr $out/gw_subsystem_elaborated.v
  " > /dev/null
  echo "four_state: compiling the elaborated design with iverilog -g2012 (about six minutes)"
  iverilog -g2012 -DELABORATED -o $out/elaborated.vvp -s gw_subsystem_four_state_tb $bench \
    $out/gw_subsystem_elaborated.v > $out/iverilog_elaborated.log 2>&1 || {
    rm -f $out/elaborated.vvp
    tail -20 $out/iverilog_elaborated.log
    echo "four_state: FAILED, iverilog cannot compile the elaborated design"
    exit 1
  }
fi
echo "four_state: running the elaborated design"
vvp -n $out/elaborated.vvp $plusargs | tee $out/elaborated.log
if ! grep -q "four_state: PASSED" $out/elaborated.log; then
  echo "four_state: FAILED, unknown outputs after reset in the elaborated design"
  exit 1
fi
echo "four_state: passed on the RTL and on the elaborated design"
