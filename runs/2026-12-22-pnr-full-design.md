# Place and route of the whole design at 90 %: it does not route

Commit d667897, the design as it then stood: every unit of the subsystem with the CAN-FD unit's stand-in engine
(the frame processors do not fit). `make synth` (18 minutes 20 seconds), then on seeds 1 to 4 side by side the
command that `make pnr-seeds` runs for each seed, `scripts/pnr.sh route SEED`, with every option of `make pnr`
(static placer, router2, the floorplan of `fpga/floorplan.py`). The netlist and the outputs were kept outside `build/`
(`PNR_NETLIST`, `PNR_OUT`) so that later synthesis runs did not overwrite them, and seed 2 also wrote router2's heat
map (`--router2-heatmap`). The runs were stopped in router2 after 10 to 13 iterations, when the overuse had grown for
three to five iterations on every seed. No seed has a routed timing report, hold figures, a crossing check or a
bitstream.

```
unit_table: over budget: FlexRay cluster controllers (4) (+6,433 cells and +8 DP16KD); AES-CMAC engines (8) and
shared key store (+187 cells); Router, tables, packers, unpacker, downstream lookups (+1,198 cells); Gigabit MACs
transmit and receive (2) (+751 cells); Host bridge, register bus, time base (+552 cells and +2 DP16KD)
| Total | 75,494 | 63,818 | 7,590 | 4,086 | 48,648 | 200 | 73,000 | 196 | no |
Info: SA placement time 612.03s
```

## Results

| Seed | Lowest overuse (iteration) | Overuse when stopped (iteration) | core_clk | proto_clk | sdram_clk | rx1_clk | host_clk |
|---|---|---|---|---|---|---|---|
| 1 | 33,505 (8) | 41,544 (13) | 48.23 | 78.11 | 65.87 | 100.87 | 58.65 |
| 2 | 34,208 (8) | 41,081 (12) | 49.33 | 78.50 | 87.25 | 97.81 | 86.72 |
| 3 | 33,669 (8) | 36,850 (11) | 41.88 | 74.60 | 74.38 | 99.01 | 61.10 |
| 4 | 34,426 (7) | 35,954 (10) | 47.65 | 78.12 | 72.37 | 108.32 | 61.56 |

The clock figures are the placer's estimates in MHz before routing. gtx_clk reaches 144 to 161 MHz on every seed,
where the single gtx reset net limited it to 126.69 MHz on the committed seed of 872bffc, so the reset flop that each
transmitter now has did its job. rx0_clk is estimated at 103 to 129 MHz.

| Build | Logic cells | DP16KD | Lowest overuse | Routed |
|---|---|---|---|---|
| 872bffc (`runs/2026-12-21-pnr-timing-fixes.md`) | 66,315 (79.3 %) | 140 | 0 | every seed |
| bff4ec3 (`runs/2026-12-22-pnr-key-store-can-fifos.md`) | 72,855 (87.1 %) | 192 | 23,680 | no seed |
| d667897 (this run) | 75,494 (90.3 %) | 200 | 33,505 | no seed |

![placement of seed 2](img/2026-12-22-pnr-d667897-seed2-placement.png)

## Where it is congested

Router2's heat map of seed 2 at iteration 6 puts most of the overuse in a band across the middle of the die, between
the two block RAM rows that hold the message RAM halves (y = 46 and 70), and in the upper left, where the CAN unit's
FIFO blocks and registers lie. Sorted by the units whose nets are overused, the buffer managers of the four clusters
lead (9,538, 6,699, 6,630 and 6,067 overused wires), followed by the CAN unit (6,999) and the router (5,956).

![congestion of seed 2, iteration 6](img/2026-12-22-pnr-d667897-seed2-congestion.png)

## What follows

The design is 17,500 cells larger than the one that routed, and the area plan's ceiling of 73,000 cells is not met.
Two changes follow from this run. The logic has to come down towards the plan, first in the FlexRay clusters, whose
buffer managers lead the overuse. The floorplan has to spread the band between the message RAM rows: the buffer
managers of all four clusters are placed there, each between its own message RAM halves, together with the CMAC
engines, which no block RAM holds in their strips since the key store replaced their K1 blocks. The CAN FIFO blocks,
which now take the free sites from the left edge up to column 64, should stay beside the CAN pins.
