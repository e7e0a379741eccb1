# Packing after the units were reworked for area

Commit: f5cf045 for the RTL (later commits change documents and scripts only). Commands: `scripts/synth.sh`
(971 s) and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only`.

Neither 96.6 % nor 92.7 % of the logic cells routed (`runs/2026-12-21-pnr-carry-mapping.md`). A hierarchical
synthesis of the whole design (`synth_ecp5 -nowidelut -noflatten`) showed where the cells sat: the FlexRay clusters
held about 58,600 of the 82,100 cells of that run (receive rings and SecOC verifiers 12,000, clock synchronization
and timing 8,600, message RAMs 9,400, cluster registers 3,500), the CMAC engines 11,000 and the router 6,400. Each
unit was then reworked without a change at its ports, register map or formats, and each passed its own testbench,
the top-level short run and lint before it was installed. The sections of the specification describe each change.

| Unit, out of context | Before | After | Change |
|---|---|---|---|
| receive ring and SecOC verifier, per channel | 1,684 | 1,099 | -35 % |
| CMAC engine, each | 1,743 | 1,411 | -19 % |
| router, table and packers | 6,615 | 5,430 | -18 % |
| clock synchronization and timing, per cluster | 2,420 | 1,911 | -21 % |
| engine datapath and cluster registers, per cluster | 4,247 | 3,536 | -17 % |
| message RAM, snapshot, trace and counters, per cluster | 4,951 | 4,264 | -14 % |
| buffer manager with message RAM (unit flow) | 8,321 | 6,346 | -24 % |

The whole design:

```
LUT4                55434
TRELLIS_FF          39760
CCU2C                2430
DP16KD                172
TRELLIS_DPR16X4       494
Info: 	        TRELLIS_COMB:   64712/  83640    77%
```

| Figure | Carry mapping only (5bdc965) | Units reworked |
|---|---|---|
| LUT4 | 64,743 | 55,434 |
| CCU2C | 3,630 | 2,430 |
| TRELLIS_DPR16X4 | 546 | 494 |
| flip-flops | 39,549 | 39,760 |
| DP16KD | 180 | 172 |
| packed logic cells | 77,553 (92.7 %) | 64,712 (77.4 %) |

The filters of both channels of a cluster now share one table, which saves two DP16KD per cluster. Several units
gained flip-flops where registers replaced selects (the router by about 500 in the full design, the CMAC engines by
about 250 each), which the device has room for.

The units' own targets of 15 to 35 % were missed by the engine datapath (17 % of 20), clock synchronization and
timing (21 % of 35) and the message RAM group (14 % of 20). What is left there is listed in their sections.
