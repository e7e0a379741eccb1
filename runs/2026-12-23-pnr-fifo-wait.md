# Place and route after the SDRAM read pipeline and the FIFO bank's first-word wait: it still does not route

The shell's read pipeline went from 4 stages to 3 and the CAN FIFO bank got its first-word wait and a registered Gray
decode (`runs/2026-12-23-sdram-cas-latency-and-fifo-wait.md`), so the design was laid out again. `make synth` and
`make pnr-seeds` ran on commit 94ed79e, whose RTL and flow scripts are those of every later commit of this record.
`make pnr-seeds` runs `scripts/pnr.sh route SEED` on seeds 1 to 4 side by side with the static placer, router2 and
the floorplan of `fpga/floorplan.py`.

```
Info: 	        TRELLIS_COMB:   75732/  83640    90%
Info: 	              DP16KD:     200/    208    96%
Info: SA placement time 483.97s                                                   (seed 2)
Info:     iter=8 wires=1594518 overused=29212 overuse=29682 archfail=NA           (seed 2, lowest)
Info:     iter=14 wires=1650684 overused=39420 overuse=40253 archfail=NA          (seed 2)
```

Each seed placed in about 8 minutes. Router2's overuse fell to its lowest at iteration 8 and grew on every iteration
after it, and the runs were stopped at iteration 13 to 16. No seed has a routed timing report, hold figures, a
crossing check or a bitstream, and the make target fails.

| Seed | Lowest overuse (iteration) | Overuse when stopped (iteration) | core_clk | proto_clk | sdram_clk | gtx_clk | rx0_clk | rx1_clk | host_clk |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 32,448 (8) | 40,948 (13) | 40.14 | 73.42 | 79.46 | 145.43 | 122.28 | 94.38 | 89.92 |
| 2 | 29,212 (8) | 42,335 (15) | 49.68 | 72.32 | 82.30 | 136.80 | 125.13 | 111.31 | 86.08 |
| 3 | 30,762 (8) | 47,389 (16) | 47.55 | 71.46 | 62.77 | 129.13 | 126.10 | 105.49 | 56.18 |
| 4 | 31,493 (8) | 42,503 (14) | 46.11 | 75.83 | 73.66 | 144.13 | 96.64 | 106.18 | 63.50 |

The clock figures are the placer's estimates in MHz before routing, against 50, 80, 100, 125, 125, 125 and 60 MHz.
core_clk, proto_clk and sdram_clk miss on every seed.

![placement of seed 2, 94ed79e](img/2026-12-23-pnr-94ed79e-seed2-placement.png)

| Build | Logic cells | DP16KD | Lowest overuse | Routed |
|---|---|---|---|---|
| 872bffc (`runs/2026-12-21-pnr-timing-fixes.md`) | 66,315 (79.3 %) | 140 | 0 | every seed |
| c425a7c (`runs/2026-12-23-pnr-share-fit-sdram-phase.md`) | 75,620 (90.4 %) | 200 | 31,371 | no seed |
| 94ed79e | 75,732 (90.5 %) | 200 | 29,212 | no seed |

The lowest overuse moved by less than the spread between seeds, and the cause is the one recorded since a610924: at
90 % of the logic cells the band between the message RAM rows and the area of the CAN unit need more wires than the
device has. No heat map was drawn for this build.

Not run, for want of a routed design: the routed crossing check, the hold check and ecppack. The release checks that
need no layout are in `doc/release_checks.rst`.
