# Place and route at 77.4 %: congestion at the message RAM

Commit: f5cf045 for the netlist of `runs/2026-12-21-pack-unit-rework.md` (64,712 logic cells, 172 DP16KD).
Command: `scripts/pnr.sh route SEED` with `PNR_NETLIST` set to that netlist, seeds 1 to 4 side by side, seed 1 with
`--router2-heatmap`. Every other option is that of `make pnr`.

The design placed in about 20 minutes on every seed, but router2 still did not converge. The overuse fell further
than at 92.7 % (to about 5,000 against 9,800), stayed flat for a few iterations and then rose again. The runs were
stopped at the iterations below, with no routed design.

| Seed | core_clk estimate | proto_clk estimate | gtx_clk estimate | Lowest overuse (iteration) | When stopped (iteration) |
|---|---|---|---|---|---|
| 1 | 57.95 MHz | 82.75 MHz | 114.47 MHz | 6,226 (21) | 7,989 (28) |
| 2 | 53.05 MHz | 81.50 MHz | 132.31 MHz | 5,037 (18) | 10,134 (32) |
| 3 | 52.03 MHz | 84.05 MHz | 100.87 MHz | 16,330 (10) | 16,330 (10) |
| 4 | 58.01 MHz | 76.48 MHz | 134.52 MHz | 5,479 (20) | 7,483 (30) |

The placer now estimates core_clk above 50 MHz on every seed. gtx_clk misses 125 MHz on seeds 1 and 3.

The heat map shows where the overuse stays. At iteration 17 of seed 1 it sits in a band across the middle of the
die, along a block RAM row, and `scripts/congestion_png.py` sums the overused nets by unit:

```
congestion_png: 128 x 97 tiles, overuse 12549 at iteration 17
congestion_png:    3088  subsystem.g_cluster[1].fr_cluster.buffer_manager
congestion_png:    1189  subsystem.g_cluster[2].fr_cluster.buffer_manager
congestion_png:    1152  subsystem.g_cluster[3].fr_cluster.buffer_manager
congestion_png:    1021  subsystem.router
congestion_png:     988  subsystem.g_cluster[0].fr_cluster.buffer_manager
congestion_png:     954  subsystem.g_cluster[0].fr_cluster.g_cmac
```

Within the buffer managers the message RAM's nets lead: the bank read select, the issued request, the array code
and address that go to all eight banks. Each message RAM writes one 72-bit word into any of sixteen block RAMs and
selects one of eight 72-bit outputs, and the placer strings those block RAMs along a row, so about 150 long
signals of one cluster run in the channels beside that row. The message RAM organization (eight banks of a pair of
512x36 blocks) is the chip's and stays.

Two changes follow. The CMAC key tables, four block RAMs per engine with 16 of their 512 rows used, move into
distributed RAM, which takes 32 block RAMs out of the rows (172 to 140) for 1,524 logic cells. A floorplan,
`fpga/floorplan.py`, keeps each cluster's buffer manager, message RAM and CMAC engines in a quarter of the die, so
the sixteen block RAMs of a message RAM sit within half the die's width. Both are tried in the next run.

![Seed 1 placement density](img/2026-12-21-pnr-rework-seed1-placement.png)
![Seed 1 overuse at iteration 17](img/2026-12-21-pnr-rework-seed1-congestion.png)
![Seed 4 placement density](img/2026-12-21-pnr-rework-seed4-placement.png)

![Seed 2 placement density](img/2026-12-21-pnr-rework-seed2-placement.png)
![Seed 3 placement density](img/2026-12-21-pnr-rework-seed3-placement.png)
