#!/usr/bin/env bash
# Build the readout testbench from the given RTL files
set -euo pipefail
cd "$(dirname "$0")"
out=${1:?usage: build_sim.sh OUTPUT_DIR RTL...}
shift
mkdir -p "$out"
echo "build_sim: verilating into $out"
verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host_readout \
  -CFLAGS "-O2 -std=c++17" -Mdir "$out" -o tb_host_readout "$@" "$PWD/tb_page_server.sv" "$PWD/tb_host_readout.sv" \
  "$PWD/tb_host_readout.cpp" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "build_sim: done"
