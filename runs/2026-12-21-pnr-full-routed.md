# Full place and route of the committed design: routed on every seed

Commit: f391d7b (RTL of 29d8be9, floorplan of f391d7b). Command: `make -j4 pnr-seeds`, which runs
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router2` on seeds 1 to 4 side by side with
`fpga/gw_top.lpf` and the `--pre-place fpga/floorplan.py` floorplan, no allow-fail or allow-unconstrained option,
then `ecppack`, the report summary (`scripts/pnr_report.py`) and the routed crossing check
(`scripts/check_cdc_delays.py`). The committed seed is 1.

Every seed placed, routed in 8 to 8.5 minutes of router2 (23 to 25 minutes in all) and packed a bitstream. No seed
met every clock: each missed one, by 0.2 to 14 MHz. nextpnr reported no hold violation on any seed, and the routed
crossing check passed on all four.

```
Info: Router2 time 506.90s
ERROR: Max frequency for clock                '$glbnet$proto_clk': 73.79 MHz (FAIL at 80.00 MHz)
check_cdc_delays: 75 groups of 45389 launch and capture pairs: 4 block RAM, 15 clear, 11 data, 10 static, 4 storage, 31 sync
check_cdc_delays: passed
```

## Clocks

| Seed | core_clk (50 MHz) | proto_clk (80 MHz) | gtx_clk (125 MHz) | host_clk (60 MHz) | Hold violations | Crossing check |
|---|---|---|---|---|---|---|
| 1 | 52.27 | 73.79, missed | 126.09 | 141.78 | 0 | passed |
| 2 | 51.15 | 82.37 | 119.23, missed | 152.14 | 0 | passed |
| 3 | 53.96 | 66.07, missed | 134.86 | 155.64 | 0 | passed |
| 4 | 49.80, missed | 81.89 | 140.77 | 160.05 | 0 | passed |

The receive clocks and sdram_clk carry only their input registers and a few crossing flops and reach more than
480 MHz. nextpnr's hold figure comes from its own analysis of the routed delays, without clock skew between
globals.

The three proto_clk and gtx_clk misses are all the domain reset. One inverted copy of `proto_rst_n` (which also
drives the reset LED) or of `gtx_rst_n` reaches the LSR pins of every flip-flop of its domain over general
routing, 10.9 to 12.7 ns for the proto reset and 7.5 ns for the gtx reset. The core_clk miss of seed 4 is the
message RAM write: from the pipeline state of cluster 0's message RAM through the write arbitration to the data
pins of a bank (2.91 ns of logic, 17.17 ns of routing), the path that commit b756cab cuts with a register before
the banks.

## Crossings

The crossing check walked 45,389 launch and capture pairs in 75 groups on every seed. All 31 synchronizer groups are
within the period of the faster clock (worst 2.73 ns, seed 2), the 15 data and storage groups within two periods of
the reading clock less setup (worst 16.14 ns of 39.71 ns into core_clk, seed 4), and the 10 groups of the
quasi-static cluster configuration within their bound (worst 12.03 ns of 44.71 ns, seed 2). The 15 asynchronous clear groups and the 4 two-clock block RAMs are
listed without a bound, as `doc/cdc.rst` explains. nextpnr's own worst cross-domain paths on seed 1 were 11.92 ns
proto to core, 9.46 ns core to proto, 3.54 ns gtx to core and 2.97 ns core to gtx.

## Utilization

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 65,946 | 83,640 (78.8 %) |
| Flip-flops | 40,802 | 83,640 |
| Distributed RAM (TRELLIS_RAMW) | 750 | 10,455 |
| DP16KD | 140 | 208 |
| Global buffers (DCCA) | 8 | 56 |
| I/O | 201 | 365 |

By unit, from the routed netlist of seed 1 (`scripts/unit_utilization.py`), against the estimates of the
requirements. Logic cells include the LUT halves of carry cells and distributed RAM, so they are an upper bound on
LUTs. The units not built (CAN-FD, trace and SDRAM) have no row, and the estimates are given for the built units
only. "Other" is logic that synthesis named after a top-level net.

| Unit | Logic cells | Flip-flops | DP16KD | Estimated LUTs | Estimated block RAMs |
|---|---|---|---|---|---|
| FlexRay cluster controllers (4) | 43,206 | 27,296 | 112 | 16,800 | 72 |
| AES-CMAC engines (8) | 12,928 | 8,688 | 8 | 7,200 | 0 |
| Priority packer and routing table | 4,218 | 2,076 | 14 | 4,500 | 12 |
| Gigabit MACs with speed bridges (2) | 2,701 | 1,513 | 6 | 4,000 | 8 |
| Host bridge, register bus and time base | 688 | 791 | 0 | 2,200 | 2 |
| Clock, reset and interface bridges | 294 | 176 | 0 | 2,000 | 8 |
| Other | 1,911 | 262 | 0 | - | - |
| Total | 65,946 | 40,802 | 140 | 36,700 | 102 |

## What follows

The domain resets go onto global networks, which nextpnr does for clocks only, and the message RAM write register
of b756cab goes in. Both are tried on all four seeds before the README changes its figures.

![Units after placement, seed 1](img/2026-12-21-pnr-floorplan-seed1-units.png)
![Placement density, seed 1](img/2026-12-21-pnr-floorplan-seed1-placement.png)
