#!/usr/bin/env bash
# Smoke test on the synthesized netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=build/synth/gw_top.json
out=$PWD/build/netlist
invert=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --invert-bit) invert=1; out=$out/inverted; shift ;;
    *) echo "usage: scripts/netlist_smoke.sh [--netlist FILE.json] [--invert-bit]"; exit 1 ;;
  esac
done

case_name=host_registers
case_options="--seed 1 --usb-ppm 80 --osc-ppm -40"
cells=$(yosys-config --datdir)/ecp5/cells_sim.v
mkdir -p $out
start=$(date +%s)
for file in $netlist $cells; do
  if [ ! -f $file ]; then
    echo "netlist: FAILED, $file is missing (make synth writes the netlist)"
    exit 1
  fi
done

# Name the reset nets whose names synthesis dropped
python3 scripts/netlist_names.py $netlist $out/gw_top_named.json

# Write the netlist as Verilog
# Renaming the top lets a shell of the same name carry the signals that the harness reads inside the design.
echo "netlist: writing $netlist as Verilog"
yosys -q -l $out/yosys.log -p "
  read_json $out/gw_top_named.json
  cd gw_top
  rename core_clk probe_core_clk
  rename proto_clk probe_proto_clk
  rename host_clk probe_host_clk
  rename subsystem.core_rst_n probe_core_rst_n
  rename subsystem.proto_rst_n probe_proto_rst_n
  rename subsystem.gtx_rst_n probe_gtx_rst_n
  rename subsystem.rx_rst_n probe_rx_rst_n
  rename subsystem.sdram_rst_n probe_sdram_rst_n
  rename subsystem.host_rst_n probe_host_rst_n
  cd
  chtype -map TRELLIS_IO gw_netlist_io
  rename gw_top gw_top_netlist
  write_verilog -noattr $out/gw_top_netlist.v
"

# Refuse I/O cells that the model below does not cover
if grep -A1 "gw_netlist_io #(" $out/gw_top_netlist.v | grep DIR | grep -qv BIDIR; then
  echo "netlist: FAILED, the netlist has I/O cells that are not bidirectional, which the shell does not model"
  exit 1
fi

# Plant a fault for the self-test
if [ $invert -eq 1 ]; then
  echo "netlist: inverting the D input of the output register of usb_data bit 0"
  awk '
    /^  TRELLIS_FF #\(/ { block = 1; text = "" }
    block {
      text = text $0 "\n"
      if ($0 ~ /^  \);$/) {
        if (text ~ /\.Q\(usb_data_out\[0\]\)/) { sub(/\.DI\(/, ".DI(~", text); inverted++ }
        printf "%s", text
        block = 0
      }
      next
    }
    { print }
    END { if (inverted != 1) exit 1 }' $out/gw_top_netlist.v > $out/gw_top_netlist.inverted.v || {
    echo "netlist: FAILED, the output register of usb_data bit 0 was not found exactly once"
    exit 1
  }
  mv $out/gw_top_netlist.inverted.v $out/gw_top_netlist.v
fi

# Wrap the netlist in the ports of gw_top
# The harness reads the domain resets and the router's arrival strobe by name. The resets come from the netlist.
# The arrival strobe is held low, because the flattened netlist keeps no usable copy of it, so host_registers
# is the only case that can run here.
cat > $out/gw_top.sv <<'EOF'
// The Yosys model of TRELLIS_IO tests T against z, which Verilator rejects, so the bidirectional cells of the
// netlist use this one, which behaves as fpga/sim/BB.sv.
module gw_netlist_io #(
  parameter DIR = "BIDIR"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module gw_router_top (
  output logic       arrival_valid    [2],
  output logic       arrival_priority [2],
  output logic [4:0] arrival_source   [2],
  output logic [8:0] arrival_size     [2]
);
  assign arrival_valid = '{default: 1'b0};
  assign arrival_priority = '{default: 1'b0};
  assign arrival_source = '{default: 5'd0};
  assign arrival_size = '{default: 9'd0};
endmodule

module gw_subsystem (
  input logic       core_rst_n,
  input logic       proto_rst_n,
  input logic       gtx_rst_n,
  input logic [1:0] rx_rst_n,
  input logic       sdram_rst_n,
  input logic       host_rst_n
);
  gw_router_top router ();
endmodule

module gw_top (
  input  logic        osc_clk, reset_n, trigger_in,
  output logic        trigger_out,
  output logic [3:0]  led,
  input  logic [7:0]  fr_rxd, fr_rxen_n,
  output logic [7:0]  fr_txd, fr_txen_n, fr_bden, fr_stbn,
  input  logic [7:0]  fr_errn,
  input  logic [16:0] can_rxd,
  output logic [16:0] can_txd, can_stb,
  output logic        rgmii0_txc,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii0_tx_ctl,
  input  logic        rgmii0_rxc,
  input  logic [3:0]  rgmii0_rxd,
  input  logic        rgmii0_rx_ctl,
  output logic        phy0_mdc,
  inout  wire         phy0_mdio,
  output logic        phy0_reset_n,
  input  logic        phy0_int_n,
  output logic        rgmii1_txc,
  output logic [3:0]  rgmii1_txd,
  output logic        rgmii1_tx_ctl,
  input  logic        rgmii1_rxc,
  input  logic [3:0]  rgmii1_rxd,
  input  logic        rgmii1_rx_ctl,
  output logic        phy1_mdc,
  inout  wire         phy1_mdio,
  output logic        phy1_reset_n,
  input  logic        phy1_int_n,
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n, usb_txe_n,
  output logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,
  output logic        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);
  gw_top_netlist netlist (.*);

  logic core_clk, proto_clk, host_clk;
  assign core_clk = netlist.probe_core_clk;
  assign proto_clk = netlist.probe_proto_clk;
  assign host_clk = netlist.probe_host_clk;

  gw_subsystem subsystem (
    .core_rst_n  (netlist.probe_core_rst_n),
    .proto_rst_n (netlist.probe_proto_rst_n),
    .gtx_rst_n   (netlist.probe_gtx_rst_n),
    .rx_rst_n    (netlist.probe_rx_rst_n),
    .sdram_rst_n (netlist.probe_sdram_rst_n),
    .host_rst_n  (netlist.probe_host_rst_n)
  );
endmodule
EOF

# Keep the netlist out of the root class
# Inlined, every net of the netlist lands in the root header (25 MB), which each harness file includes, so one
# harness file took minutes to compile. As its own class, the netlist stays out of the headers the harness reads.
cat > $out/netlist.vlt <<'EOF'
`verilator_config
no_inline -module "gw_top_netlist"
EOF

# Verilate the netlist with the flags of the top-level testbench
# The C++ of the netlist is compiled without optimization, which takes about 4 minutes instead of more than 30.
# Yosys provides every cell except the PLL and the DDR registers, which it has only as black boxes, so those
# come from the project's models.
echo "netlist: verilating the netlist into $out/obj/design"
design=$out/obj/design
rm -rf $out/obj
mkdir -p $design
verilator --cc --build -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --timing --timescale 1ps/1ps --pins-inout-enables --top-module gw_top -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -Mdir $design \
  +incdir+$(dirname $cells) $cells fpga/sim/gw_pll_model.sv fpga/sim/gw_pll_output_model.sv \
  fpga/sim/EHXPLLL.sv fpga/sim/ODDRX1F.sv fpga/sim/IDDRX1F.sv $out/gw_top_netlist.v $out/gw_top.sv \
  tb/top/gw_top.vlt $out/netlist.vlt > $out/build.log 2>&1 || {
  tail -20 $out/build.log
  echo "netlist: FAILED, the netlist does not verilate ($out/build.log)"
  exit 1
}

header_kb=$(( $(stat -c %s $design/Vgw_top___024root.h) / 1024 ))
echo "netlist: verilated in $(( $(date +%s) - start )) s, root class header $header_kb KB"

# Link the harness against it
# Marking the design library as old keeps make from verilating the RTL over it. It also keeps make from
# recompiling old harness objects against a new netlist, so the whole object folder was removed above.
echo "netlist: compiling the harness of tb/top against the netlist"
make -j 2 -C tb/top BUILD=$out JOBS=2 -o $design/Vgw_top__ALL.a >> $out/build.log 2>&1 || {
  tail -20 $out/build.log
  echo "netlist: FAILED, the harness does not link against the netlist ($out/build.log)"
  exit 1
}
echo "netlist: built in $(( $(date +%s) - start )) s"

# Run the case
echo "netlist: running $case_name $case_options"
run_start=$(date +%s)
result=0
$out/obj/gw_tb --test $case_name $case_options --wall-limit 3000 > $out/$case_name.log 2>&1 || result=$?
grep '^tb:' $out/$case_name.log | tail -8
echo "netlist: case ran for $(( $(date +%s) - run_start )) s"
if [ $result -ne 0 ] || ! grep -q "test $case_name PASSED" $out/$case_name.log; then
  echo "netlist: FAILED, $case_name on the netlist (exit code $result, log $out/$case_name.log)"
  exit 1
fi
echo "netlist: passed, $case_name on $netlist"
