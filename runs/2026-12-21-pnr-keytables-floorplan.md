# Place and route with the key tables in distributed RAM, and two floorplans

Commit: 9f4bedd for the netlist (66,236 logic cells, 79.2 %, 140 DP16KD). Command: `scripts/pnr.sh route SEED` with
`PNR_NETLIST` set to that netlist and `--router2-heatmap` in `PNR_EXTRA`, and for the floorplans a `--pre-place`
script in `PNR_EXTRA` as well. Every other option is that of `make pnr`.

With 32 fewer block RAMs and no floorplan, seed 1 brought the overuse lower than any earlier run, to 3,151 at
iteration 24, but it then rose to 9,230 by iteration 50, when the run was stopped. Seed 4 stalled at 6,716. The heat
map of seed 1 again shows a band along the centre block RAM row, now around the message RAM of cluster 0.

| Run | Placed | core_clk, proto_clk, gtx_clk estimates | Lowest overuse (iteration) | When stopped (iteration) |
|---|---|---|---|---|
| seed 1, no floorplan | 14 min | 53.10, 80.04, 114.47 MHz | 3,151 (24) | 9,230 (50) |
| seed 4, no floorplan | 15 min | 50.34, 73.35, 134.52 MHz | 6,716 (15) | 7,207 (19) |
| seeds 1 and 4, each cluster's buffer manager and CMAC engines in a quarter of the die | not placed | | | |
| seed 1, buffer managers kept off the centre block RAM row | 17 min | 51.48, 79.26, 102.15 MHz | 22,586 (8) | 22,586 (8) |
| seed 4, the same | 16 min | 48.83, 70.28, 124.16 MHz | 31,941 (5) | 31,941 (5) |

The quarter floorplan constrained about 12,500 cells of each cluster with `ctx.constrainCellToRegion`. The static
placer spent more than 20 minutes in strict legalization without finishing, and both runs were stopped after 51
minutes. The second floorplan put every buffer manager cell into one region made of every site except the
DP16KD sites at y = 46 (the block RAM rows are at y = 22, 46, 70 and 82). It placed, but at iteration 8 its
overuse was 22,586 against 9,028 without it, and the heat map shows why: the four message RAMs then crowd the rows
at y = 22, 70 and 82, and the overuse spreads over the upper half of the die.

```
congestion_png: 128 x 97 tiles, overuse 44791 at iteration 8
congestion_png:    8475  subsystem.g_cluster[1].fr_cluster.buffer_manager
congestion_png:    5669  subsystem.g_cluster[0].fr_cluster.buffer_manager
congestion_png:    5662  subsystem.g_cluster[2].fr_cluster.buffer_manager
congestion_png:    3807  subsystem.g_cluster[3].fr_cluster.buffer_manager
```

Router1 was run on the same netlist without a floorplan, on seed 1 (the placement of the best router2 run) and on
seed 2, to see whether its rip-up finds a route where router2's does not. Seed 2 placed with estimates of 57.62 MHz
for core_clk, 80.04 MHz for proto_clk and 142.86 MHz for gtx_clk. Neither came near the end, and both were stopped.

| Router1 | Arcs | Left after about 11 minutes | Left after about 21 minutes | Left when stopped |
|---|---|---|---|---|
| seed 1 | 315,267 | 232,996 (657 s) | 190,164 (1,230 s) | 190,434 after 2,111 s |
| seed 2 | 315,210 | 293,374 (704 s) | 286,082 (1,282 s) | 243,778 after 2,189 s |

On seed 1 the count of arcs left stopped falling after about 20 minutes, with batches of 1,000 arcs taking up to
125 s, which is router1's rip-up cycling in the same congested region.

So the centre row is not worse than the others. The overuse follows the message RAMs to whichever row holds
them, and it is the wiring of a message RAM, 72 bits written into any of sixteen DP16KD and eight 72-bit outputs
gathered, that a block RAM row cannot carry beside the other users of that row. Neither floorplan is kept. The
key tables stay in distributed RAM, because that run came closest.

What comes next is in the message RAM itself. A registered copy of the write word and address for each bank pair
and a registered read word for each bank, placed next to its blocks, would cut every long net of the message RAM
into short hops along the row. That adds a cycle to the message RAM pipeline, so the pipeline model must check the
changed pipeline before the RTL changes.

![Seed 1 placement density](img/2026-12-21-pnr-keytables-seed1-placement.png)
![Seed 1 overuse at iteration 24](img/2026-12-21-pnr-keytables-seed1-congestion.png)
![Seed 4 placement density](img/2026-12-21-pnr-keytables-seed4-placement.png)
![Seed 1 placement density, buffer managers off the centre row](img/2026-12-21-pnr-floorplan-seed1-placement.png)
![Seed 1 overuse at iteration 8, buffer managers off the centre row](img/2026-12-21-pnr-floorplan-seed1-congestion.png)
![Seed 4 placement density, buffer managers off the centre row](img/2026-12-21-pnr-floorplan-seed4-placement.png)
![Seed 2 placement density, router1 run](img/2026-12-21-pnr-router1-seed2-placement.png)
