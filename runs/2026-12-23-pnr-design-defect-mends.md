# Place and route after the design defect mends: it still does not route

The netlist of `make synth` on the RTL of commit 4ef29ef (the design with the mends of
`runs/2026-12-23-design-defects.md`, the CAN-FD unit with its stand-in engine) was placed and routed with
`make pnr-seeds`, which runs `scripts/pnr.sh route SEED` on seeds 1 to 4 side by side with the static placer,
router2 and the floorplan of `fpga/floorplan.py`. Synthesis took 11 minutes.

```
Info: 	        TRELLIS_COMB:   75620/  83640    90%
Info: 	              DP16KD:     200/    208    96%
Info: SA placement time 569.63s
Info:     iter=8 wires=1596755 overused=32354 overuse=32979 archfail=NA     (seed 2)
Info:     iter=18 wires=1696278 overused=59049 overuse=60603 archfail=NA    (seed 2)
```

Every seed placed in 9 to 12 minutes of simulated annealing. Router2's overuse fell to its lowest at iteration 8 on
every seed and then grew on every iteration, to about twice that low by iteration 18 or 19, when the runs were
stopped. No seed has a routed timing report, hold figures, a crossing check or a bitstream, and the make target
fails.

| Seed | Lowest overuse (iteration) | Overuse when stopped (iteration) | core_clk | proto_clk | sdram_clk | gtx_clk | rx0_clk | rx1_clk | host_clk |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 31,787 (8) | 62,059 (19) | 44.16 | 75.83 | 76.20 | 145.43 | 94.93 | 94.93 | 67.21 |
| 2 | 32,979 (8) | 60,603 (18) | 46.88 | 70.22 | 80.73 | 130.17 | 131.23 | 97.22 | 96.95 |
| 3 | 32,850 (8) | 58,030 (18) | 43.73 | 79.27 | 100.84 | 122.28 | 116.96 | 93.83 | 97.59 |
| 4 | 33,023 (8) | 57,729 (18) | 47.41 | 72.10 | 81.91 | 139.16 | 131.23 | 96.64 | 95.85 |

The clock figures are the placer's estimates in MHz before routing, against 50, 80, 100, 125, 125, 125 and 60 MHz.

| Build | Logic cells | DP16KD | Lowest overuse | Routed |
|---|---|---|---|---|
| 872bffc (`runs/2026-12-21-pnr-timing-fixes.md`) | 66,315 (79.3 %) | 140 | 0 | every seed |
| d667897 (`runs/2026-12-22-pnr-full-design.md`) | 75,494 (90.3 %) | 200 | 33,505 | no seed |
| 4ef29ef (first run) | 75,620 (90.4 %) | 200 | 31,787 | no seed |
| a610924 (second run) | 75,572 (90.4 %) | 200 | 31,109 | no seed |

![placement of seed 2](img/2026-12-23-pnr-4ef29ef-seed2-placement.png)


## Second run, after the share bypass

One more RTL change followed the first run: the CAN FIFO bank's check of a first word against the free words of its
share, taken from the count of the same cycle (`runs/2026-12-23-design-defects.md`). The design was synthesized
again at commit a610924 (75,572 logic cells, 90.4 %) and `make pnr-seeds` run once more, the first run's outputs
moved aside. The outcome is the same. The runs were stopped at iteration 12 to 14, when the overuse had grown for
five to seven iterations.

```
Info:     iter=7 wires=1586110 overused=31420 overuse=32063 archfail=NA     (seed 2, lowest)
Info:     iter=14 wires=1654843 overused=42636 overuse=43528 archfail=NA    (seed 2, when stopped)
```

| Seed | Lowest overuse (iteration) | Overuse when stopped (iteration) | core_clk | proto_clk | sdram_clk | gtx_clk | rx0_clk | rx1_clk | host_clk |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 31,906 (8) | 42,820 (14) | 42.77 | 77.29 | 93.84 | 129.13 | 102.80 | 93.28 | 94.67 |
| 2 | 32,063 (7) | 43,528 (14) | 42.10 | 74.43 | 68.09 | 150.88 | 121.36 | 104.12 | 65.84 |
| 3 | 31,109 (9) | 41,806 (14) | 42.77 | 74.09 | 80.29 | 144.13 | 114.47 | 97.81 | 87.01 |
| 4 | 32,010 (8) | 38,451 (12) | 42.54 | 74.09 | 84.03 | 141.60 | 99.01 | 96.64 | 73.19 |

![placement of seed 2, a610924](img/2026-12-23-pnr-a610924-seed2-placement.png)

The mends changed the logic cell count by less than 0.2 % from the build of d667897 and nothing in the outcome. The cause is the one
found in that run's heat map: at 90 % of the logic cells the band between the message RAM rows and the area beside
the CAN unit have more nets than wires. No heat map was drawn this time. The design must come down towards the area
plan's 73,000 cells before it can route, and that is outside the mends recorded here.

Not run: the routed crossing check, the hold check and ecppack, for want of a routed design.
