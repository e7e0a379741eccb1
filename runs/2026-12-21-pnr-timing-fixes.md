# Timing of the routed design: message RAM write register, staggered proto reset, engine paths and the final run

Commits: b756cab (message RAM write register), 4ebf723 (proto reset staggered into the clusters), f897170 (engine
paths cut) and 872bffc (the final RTL), each with the floorplan of f391d7b. Command: `scripts/pnr.sh route SEED` on the synthesized netlist of each commit, with every
option of `make pnr`, seeds 1 to 4 side by side. Synthesis is `make synth` of the same commit.

The full run of f391d7b (`runs/2026-12-21-pnr-full-routed.md`) routed on every seed but missed one clock on each.
Its core_clk limit was the message RAM write, from the write selection into the data and address pins of sixteen
block RAMs along two rows, and its proto_clk and gtx_clk limits were the domain resets, one inverted net per domain
that reached every LSR pin of the domain on general routing.

## Message RAM write register (b756cab)

The write enables, row and code now reach the banks from a register beside them
(`runs/2026-12-21-model-mram-pipeline.md` for the model). Seeds 3 and 4 were stopped before routing finished,
because the proto reset, unchanged here, already limited seeds 1 and 2.

| Seed | core_clk | proto_clk | gtx_clk | core_clk path |
|---|---|---|---|---|
| 1 | 54.97 | 56.81, missed | 142.88 | CMAC cipher state to receive tag |
| 2 | 52.57 | 80.50 | 132.64 | CMAC cipher state to its row RAM |

The message RAM left the top of the core_clk list. The proto reset grew to 16.74 ns of routing on seed 1.

## Resets on global networks (not kept)

nextpnr puts only clock nets on the global networks. A pre-pack script gave each net that reset more than 400
flip-flops a DCCA and moved its LSR pins behind it: the core reset (17,849 flip-flops), the proto reset (10,806) and
the gtx reset (670). Placement took them, but nextpnr's global router hands out the eight globals that reach fabric
pins in its own cell order, and the eight clocks took all of them first, so the resets got none:

```
Info:     routing clock net $glbnet$rgmii1_rxc$TRELLIS_IO_IN using global 0
...
Info:     routing clock net $glbnet$core_clk using global 7
```

Router2 still brought the overuse to zero on seeds 1 and 2 (iterations 133 and 101), but both runs were stopped
before their timing report, so it is not known how the reset nets were timed. A toy design showed the same script
placing a reset on a global when one was free, and creating the buffers after packing instead made router2 fail
on the reset net. The script was not kept.

## Staggered proto reset (4ebf723)

`gw_subsystem` now gives each cluster its proto reset from a flop of its own, asserted with the domain reset and
released one proto_clk edge after the previous cluster's. The copies differ in their data inputs, so synthesis keeps
all four, and the placer puts each beside its cluster.

| Seed | core_clk (50) | proto_clk (80) | gtx_clk (125) | host_clk (60) | Hold violations | Crossing check | Router2 |
|---|---|---|---|---|---|---|---|
| 1 | 52.06 | 86.84 | 149.86 | 139.16 | 0 | passed | 643 s |
| 2 | 54.10 | 86.39 | 133.44 | 153.59 | 0 | passed | 582 s |
| 3 | 53.42 | 78.62, missed | 138.35 | 146.16 | 0 | passed | 571 s |
| 4 | 49.51, missed | 88.49 | 136.41 | 150.13 | 0 | passed | 694 s |

Seeds 1 and 2 meet every clock, with no hold violation and the routed crossing check passed. Seed 1 is the
committed seed, so the release rule (the committed seed and one of three others) holds for this commit. The
margins are small: 4 % on core_clk and 8.5 % on proto_clk on seed 1.

```
| $glbnet$core_clk | 52.06 | 50.00 | met |
| $glbnet$gtx_clk | 149.86 | 125.00 | met |
| $glbnet$proto_clk | 86.84 | 80.00 | met |
Hold violations reported by nextpnr: 0
check_cdc_delays: 76 groups of 45261 launch and capture pairs: 4 block RAM, 15 clear, 12 data, 10 static, 4 storage, 31 sync
check_cdc_delays: passed
```

On seed 1 the worst synchronizer input is 2.45 ns, the worst held word 16.26 ns of 39.71 ns and the worst
quasi-static configuration path 11.35 ns of 44.71 ns. The design uses 66,090 of 83,640 logic cells (79.0 %), 41,182
flip-flops and 140 of 208 DP16KD.

The limits left: core_clk ends at a message RAM bank on seeds 1, 2 and 4 (the decoder's double-error flag or a
host or pipeline address through the read arbitration into the bank read address, 15.4 to 16.9 ns of routing) and
at a CMAC cipher state on seed 3. proto_clk runs through the engine's timing unit and clock synchronization (8.8 to
10.4 ns of routing), and gtx_clk through the gtx reset (5.8 to 6.6 ns of routing).

## Engine paths cut (f897170)

Commit f897170 registers the protocol engine's staging room compare, its decoder strobe and the header word load
(`doc/fr_engine.rst`), with every engine output unchanged cycle for cycle in the unit testbench. Routed the same way:

| Seed | core_clk (50) | proto_clk (80) | gtx_clk (125) | host_clk (60) | Hold violations | Crossing check | Router2 |
|---|---|---|---|---|---|---|---|
| 1 | 56.28 | 85.65 | 137.27 | 158.88 | 0 | passed | 446 s |
| 2 | 50.96 | 89.22 | 131.82 | 142.41 | 0 | passed | 412 s |
| 3 | 55.29 | 82.75 | 149.59 | 145.50 | 0 | passed | 463 s |
| 4 | 54.77 | 87.47 | 124.32, missed | 159.41 | 0 | passed | 367 s |

Seeds 1, 2 and 3 meet every clock, with no hold violation and the crossing check passed, and seed 4 misses
gtx_clk by 0.68 MHz through the gtx reset (7.18 ns of routing to the MAC's LSR pins). Each seed placed, routed and
packed its bitstream in 21 minutes. The design uses 66,303 of 83,640 logic cells (79.3 %), 41,190 flip-flops and
140 of 208 DP16KD.

```
| $glbnet$core_clk | 56.28 | 50.00 | met |
| $glbnet$gtx_clk | 137.27 | 125.00 | met |
| $glbnet$proto_clk | 85.65 | 80.00 | met |
Hold violations reported by nextpnr: 0
check_cdc_delays: 75 groups of 45365 launch and capture pairs: 4 block RAM, 15 clear, 12 data, 10 static, 3 storage, 31 sync
check_cdc_delays: passed
```

| Seed | Worst synchronizer input (bound: faster period, 8 to 16.7 ns) | Worst held word (bound: two reading periods less setup) | Worst configuration path (bound 44.71 ns) |
|---|---|---|---|
| 1 | 2.32 ns | 15.52 ns | 11.36 ns |
| 2 | 3.14 ns | 16.59 ns | 11.21 ns |
| 3 | 2.26 ns | 14.39 ns | 11.80 ns |
| 4 | 2.56 ns | 15.43 ns | 11.43 ns |

nextpnr's worst cross-domain paths on seed 1 are 12.02 ns proto to core and 10.94 ns core to proto, each inside the
crossing check's bounds.

The limits left: core_clk runs into a message RAM bank's read address or from a CMAC cipher state to its tag (14.5
to 16.9 ns of routing), proto_clk through clock synchronization, the timing unit and the media access unit (7.6 to
9.7 ns of routing), and gtx_clk through the gtx reset (5.8 to 7.2 ns of routing).

| Commit | Seeds meeting every clock | Worst miss |
|---|---|---|
| f391d7b | none of 4 | proto_clk 66.07 MHz (reset) |
| b756cab | seed 2 of 2 run | proto_clk 56.81 MHz (reset) |
| 4ebf723 | seeds 1 and 2 of 4 | core_clk 49.51 MHz |
| f897170 | seeds 1, 2 and 3 of 4 | gtx_clk 124.32 MHz (reset) |
| 872bffc | seeds 2, 3 and 4 of 4 | proto_clk 79.86 MHz |

## Final run (872bffc)

Commit 872bffc writes the staggered reset as one shift register so that Icarus accepts it, which changed the
netlist (55,691 LUT4 against 55,466), so the whole design was routed again with `make -j4 pnr-seeds`.

| Seed | core_clk (50) | proto_clk (80) | gtx_clk (125) | host_clk (60) | Hold violations | Crossing check | Router2 |
|---|---|---|---|---|---|---|---|
| 1 | 55.64 | 79.86, missed | 126.82 | 153.44 | 0 | passed | 908 s |
| 2 | 50.73 | 89.20 | 126.69 | 139.80 | 0 | passed | 847 s |
| 3 | 56.31 | 85.22 | 138.52 | 159.03 | 0 | passed | 963 s |
| 4 | 55.43 | 82.66 | 134.12 | 160.62 | 0 | passed | 716 s |

Seeds 2, 3 and 4 meet every clock; seed 1 misses proto_clk by 0.14 MHz, through the engine's run synchronizer into
the timing unit (9.61 ns of routing). Every seed packed its bitstream, and routing took longer than on f897170
(12 to 16 minutes, seeds 1 and 3 holding one overused wire for about 40 iterations). After this run the committed
seed of `make pnr` was changed from 1 to 2, which the release rule allows only because all four seeds are
reported here: on the committed seed 2 and on seeds 3 and 4 every clock is met. The margins stay small, 1.5 % on
core_clk and 1.4 % on gtx_clk on seed 2.

```
| $glbnet$core_clk | 50.73 | 50.00 | met |
| $glbnet$gtx_clk | 126.69 | 125.00 | met |
| $glbnet$proto_clk | 89.20 | 80.00 | met |
Hold violations reported by nextpnr: 0
check_cdc_delays: 77 groups of 45505 launch and capture pairs: 4 block RAM, 15 clear, 12 data, 10 static, 5 storage, 31 sync
check_cdc_delays: passed
```

| Seed | Worst synchronizer input | Worst held word | Worst configuration path (bound 44.71 ns) |
|---|---|---|---|
| 1 | 2.88 ns | 15.23 ns | 12.52 ns |
| 2 | 2.93 ns | 17.08 ns | 11.21 ns |
| 3 | 2.75 ns | 15.43 ns | 11.73 ns |
| 4 | 2.71 ns | 16.74 ns | 12.10 ns |

The design uses 66,315 of 83,640 logic cells (79.3 %), 41,190 flip-flops and 140 of 208 DP16KD (seed 2).

| Unit (seed 2) | Logic cells | Flip-flops | DP16KD | Estimated LUTs | Estimated block RAMs |
|---|---|---|---|---|---|
| FlexRay cluster controllers (4) | 42,984 | 27,686 | 112 | 16,800 | 72 |
| AES-CMAC engines (8) | 13,717 | 8,815 | 8 | 7,200 | 0 |
| Priority packer and routing table | 4,109 | 2,049 | 14 | 4,500 | 12 |
| Gigabit MACs with speed bridges (2) | 2,765 | 1,529 | 6 | 4,000 | 8 |
| Host bridge, register bus and time base | 685 | 783 | 0 | 2,200 | 2 |
| Clock, reset and interface bridges | 212 | 135 | 0 | 2,000 | 8 |
| Other (named after top-level nets) | 1,843 | 193 | 0 | - | - |
| Total | 66,315 | 41,190 | 140 | 36,700 | 102 |

![Units after placement, 872bffc seed 2](img/2026-12-21-pnr-final-seed2-units.png)
![Placement density, 872bffc seed 2](img/2026-12-21-pnr-final-seed2-placement.png)
![Units after placement, f897170 seed 1](img/2026-12-21-pnr-engine-seed1-units.png)
![Placement density, f897170 seed 1](img/2026-12-21-pnr-engine-seed1-placement.png)
![Units after placement, 4ebf723 seed 1](img/2026-12-21-pnr-reset-seed1-units.png)
![Placement density, 4ebf723 seed 1](img/2026-12-21-pnr-reset-seed1-placement.png)
