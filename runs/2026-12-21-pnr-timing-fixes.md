# Timing of the routed design: message RAM write register and staggered proto reset

Commits: b756cab (message RAM write register) and 4ebf723 (proto reset staggered into the clusters), each with the
floorplan of f391d7b. Command: `scripts/pnr.sh route SEED` on the synthesized netlist of each commit, with every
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

## What follows

Commit f897170 cuts two engine paths (the staging room compare and the decoder strobe) and is routed next. The
core_clk read path and the engine's timing unit are the next limits.

![Units after placement, seed 1](img/2026-12-21-pnr-reset-seed1-units.png)
![Placement density, seed 1](img/2026-12-21-pnr-reset-seed1-placement.png)
