# Place and route with a block RAM floorplan: the first routed designs

Netlists: commit 9f4bedd (79.2 %, the netlist of `runs/2026-12-21-pnr-keytables-floorplan.md`) for the first
comparisons, commit 2c37a9a (66,137 logic cells) for the strips, and commit 97cb964 (the MAC rework and the cluster
register fix added) for the last comparison. Command: `scripts/pnr.sh route SEED` with `PNR_NETLIST` set, every
other option that of `make pnr`, and `--router2-heatmap` in `PNR_EXTRA`. The floorplans are versions of
`fpga/floorplan.py`, chosen by `GW_FLOORPLAN` in these runs.

## Where the overuse was

The heat map of the best run so far (seed 1 of 9f4bedd, 3,151 overused wires at iteration 24) was laid over its
placement, tile by tile. The overuse sat on the buffer manager of cluster 0 (receive rings and verifiers, then the
message RAM), whose sixteen block RAMs the placer had put fifteen in one run of columns on row 46 and one far away.
The pins per cell were the same in every unit (4.5 to 4.9), and in the quadrant run below the hot tiles were barely
fuller than the rest (6.9 against 6.4 logic cells of 8), so the cause was where the buffer manager's wiring went,
not how full its tiles were. The placer had also left the CMAC engines of clusters 0 and 3 on the far side of the
die from their buffer managers.

Two settings were tried first on the same netlist, each against one cause. Neither helped, and both were stopped.

| Run | Cause tested | Placer estimates core, proto, gtx (MHz) | Lowest overuse (iteration) |
|---|---|---|---|
| seed 1, `--no-tmdriv` | timing-driven placement packing the critical logic | 35.95, 78.91, 132.54 | 3,926 (16) |
| seed 2, `--no-tmdriv` | the same | 43.24, 65.30, 125.23 | 10,623 (9), stopped |
| seed 1 placement, `--router2-alt-weights` | router2's cost weights | not placed again | 4,325 (63) |

## Quadrants, then strips

The first floorplan gave each cluster a quadrant of the die through its 24 buffer manager and CMAC block RAMs,
with every message RAM's low halves (bits 35:0) on one row and its high halves on the next row at the same columns.
The overuse spread evenly over the four quadrants and fell to 1,946, but the two lower quadrants, which have 37
tile rows against 58 above, held their clusters in 2,000 tiles each and carried most of it (2,478 of 3,574 by tile
in the lower left).

The strip floorplan gives each cluster a quarter of the columns instead: the message RAM halves on the two centre
rows, the engine's block RAMs on the top row and the CMAC key tables on the bottom row. On 2c37a9a seed 2 routed,
the first routed design of the project, and met every clock (core_clk 51.99 MHz, proto_clk 84.67 MHz, gtx_clk
127.93 MHz, no hold violation). Seeds 1 and 3 reached 245 and 291 overused wires at iteration 45 and then rose. Their
remaining overuse lay in the strip of cluster 2, which the 576 wires from the ring FIFOs of clusters 0 and 1 to
the router crossed, because the placer had put the router there.

The last version also fixes the router's table and packer blocks in four centre columns between the strips of
clusters 1 and 2, and each MAC's three blocks at the right end of an outer row. On 97cb964 every seed routed, while
the strips without it routed none of four.

```
v2 seed 1: Info:     iter=125 wires=1359...  overused=0 overuse=0     Router2 time 680.75s
v2 seed 1: | $glbnet$core_clk | 50.49 | 50.00 | met |
v2 seed 4: | $glbnet$core_clk | 46.60 | 50.00 | missed |
v2 seed 4: Hold violations reported by nextpnr: 0
```

| Netlist, floorplan | Seed | Placer estimates core, proto, gtx (MHz) | Lowest overuse (iteration) | Routed core, proto, gtx (MHz) |
|---|---|---|---|---|
| 9f4bedd, none | 1 | 53.10, 80.04, 114.47 | 3,151 (24) | not routed |
| 9f4bedd, quadrants | 1 | 49.52, 85.84, 116.12 | 1,946 (22) | not routed |
| 9f4bedd, quadrants | 2 | 52.59, 91.17, 111.31 | 2,227 (22) | not routed |
| 9f4bedd, quadrants | 3 | 57.46, 74.37, 120.45 | 2,738 (21) | not routed |
| 2c37a9a, strips | 1 | 62.25, 95.16, 100.24 | 245 (45) | not routed |
| 2c37a9a, strips | 2 | 66.53, 90.87, 107.60 | 0 (114) | 51.99, 84.67, 127.93 |
| 2c37a9a, strips | 3 | 67.28, 97.46, 109.79 | 291 (45) | not routed |
| 97cb964, strips | 1 to 4 | 56.58 to 68.26, 84.22 to 89.86, 109.05 to 120.45 | 214 to 321 (46 to 60) | none routed |
| 97cb964, strips and centre router | 1 | 50.51, 87.04, 111.31 | 0 (125) | 50.49, 81.09, 141.36 |
| 97cb964, strips and centre router | 2 | 52.15, 80.12, 99.62 | 0 (112) | 52.00, 80.06, 128.77 |
| 97cb964, strips and centre router | 3 | 53.00, 81.75, 99.62 | 0 (113) | 48.13, 77.94, 127.57 |
| 97cb964, strips and centre router | 4 | 52.83, 94.15, 106.88 | 0 (86) | 46.60, 73.31, 126.89 |

Each of these runs placed in 11 to 15 minutes and routed in 9 to 13 minutes when it converged. The routed core_clk
came out below the placer's estimate in every routed run, by up to 14.5 MHz, while gtx_clk came out above it.

## Timing of the routed runs

On every routed seed of 97cb964 the critical core_clk path ends at a message RAM block: from a write request, the
write-back address or the host address through the blocked-word compares and the write arbiter's grant to the
granted code or address at the DP16KD pins (2.7 to 3.1 ns of logic and 16.3 to 18.8 ns of routing in 19.2 to
21.5 ns, up to 5.4 ns on the last hop to the blocks along the row). The proto_clk paths are inside the protocol engine
(the media access unit's header state, a decoder vote) with 9.6 to 10.5 ns of routing, and on seed 4 the proto
reset itself: one inverted copy of `proto_rst_n`, which also drives the reset LED, reaches the LSR pins of the
engine across the die (12.78 ns of routing). A small test showed that Yosys merges identical reset flops even when
they are marked keep, so a copy of the reset per cluster does not survive synthesis without a further change. This
is left open.

## Crossing check

`scripts/check_cdc_delays.py` had only run on small units. On the routed 2c37a9a seed 2 it first stopped at its
depth limit, because it followed the write ports of distributed RAM as logic. Reworked, it reported two real
sources of errors: the cluster configuration, read by the engine in proto_clk without a synchronizer and without
the naming that marks it quasi-static, and a decode of `poc_state` feeding `halted_sync` directly. Both were fixed in
commit 29d8be9 (`doc/cdc.rst`), which needs a routed run of its own.

## What follows

The floorplan is committed in `fpga/floorplan.py` and described in `doc/floorplan.rst`. The full run of the
committed RTL follows in its own record. The message RAM write path is the core_clk limit and gets a register
stage before the banks.

![Units after placement, strips, 2c37a9a seed 2](img/2026-12-21-pnr-strips-seed2-units.png)
![Placement density, strips, 2c37a9a seed 2](img/2026-12-21-pnr-strips-seed2-placement.png)
![Overuse at iteration 22, quadrants, 9f4bedd seed 1](img/2026-12-21-pnr-quadrants-seed1-congestion.png)
![Overuse at iteration 45, strips, 2c37a9a seed 1](img/2026-12-21-pnr-strips-seed1-congestion.png)
![Overuse at iteration 20, strips, 2c37a9a seed 2](img/2026-12-21-pnr-strips-seed2-congestion.png)
