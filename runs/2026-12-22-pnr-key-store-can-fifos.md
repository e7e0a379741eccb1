# Place and route at 87 %: key store, CAN FIFO banks, receivers and trace

Commit bff4ec3, synthesized with `make synth` and placed and routed with `scripts/pnr.sh route SEED` and every
option of `make pnr` (static placer, router2, the floorplan of `fpga/floorplan.py`). Seeds 1 and 2 ran with the
committed floorplan, seeds 3 and 4 with the CMAC engines of each cluster held in its strip's columns (two columns of
margin, `GW_CMAC_REGION=2`). The run was stopped in router2, so no seed has a routed timing report, a hold figure
or a crossing check.

This commit adds to the design that routed on every seed at 79 % (872bffc): the shared CMAC key store in place of
the engines' key tables and K1 blocks, the CAN-FD unit with its FIFO banks and registers and a stand-in engine, the
two uplink receivers, the trace unit and the trace payload buffers of the clusters, which synthesis had removed
while their record ports were open.

```
Info: 	        TRELLIS_COMB:   72855/  83640    87%
Info: 	              DP16KD:     192/    208    92%
Info: 	          TRELLIS_FF:   47382/  83640    56%
Info: SA placement time 615.03s
```

## Router2

Overuse fell for nine iterations and then grew on every seed, the pattern of the 96.6 % build that never routed
(`runs/2026-12-21-pnr-full-first.md`). The region for the CMAC engines gave the same figures at iteration 10.

| Seed | Floorplan | Lowest overuse (iteration) | Overuse when stopped (iteration) |
|---|---|---|---|
| 1 | committed | 24,805 (9) | 27,824 (13) |
| 2 | committed | 23,680 (9) | 27,421 (13) |
| 3 | CMAC region | 24,746 (10) | 26,043 (11) |
| 4 | CMAC region | 26,317 (11) | 26,317 (11) |

The placer's estimates on seed 1 miss core_clk (48.92 MHz), proto_clk (76.19), sdram_clk (89.66) and rx1_clk
(90.66). Seed 3 with the region reaches 54.35 MHz on core_clk but misses gtx_clk (120.45).

![placement of seed 1](img/2026-12-22-pnr-bff4ec3-seed1-placement.png)

## Cause and what follows

The logic is spread evenly at this density, so no single region stands out in the placement. The last routed
build had 79 % of the logic cells and each CMAC engine was held in its cluster's strip by its own K1 block RAM. The
key store took those anchors away, and the CMAC engine runs of the key store alone already diverged at 76 %
(`runs/2026-12-22-cmac-key-store.md`). Holding the engines in a region did not help at this density. The fix that
follows is to bring the logic back towards 80 %, which the area plan requires anyway: the FlexRay clusters are
7,337 cells over their budget. The region option stays in `fpga/floorplan.py`, off unless `GW_CMAC_REGION` is set.
