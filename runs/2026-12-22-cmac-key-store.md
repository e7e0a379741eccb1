# CMAC key store and engine area

The eight CMAC engines held a 16-key table each in distributed RAM and a K1 table each in one DP16KD, and the full
design at 872bffc gave them 12,928 logic cells against a budget of 10,700 for the engines with a shared key store.
The keys now live in one store with two copies per slot (`rtl/cmac/gw_cmac_key_store.sv`), the engines stream each
block's key and K1 from it, and engine 0 derives K1 for the store.

Every unit was synthesized alone with `yosys read_slang; synth_ecp5 -nowidelut` and packed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only` (`make -C tb/unit/cmac area`).

| Unit | Logic cells | Flip-flops | DP16KD |
|---|---|---|---|
| engine at 872bffc | 1,611 | 1,042 | 1 |
| engine now, `DERIVE` 0 | 1,206 | 715 | 0 |
| engine 0 now, `DERIVE` 1 | 1,236 | 717 | 0 |
| key store, first version | 818 | 249 | 4 |
| key store now | 414 | 249 | 4 |
| eight engines at 872bffc | 12,888 | 8,336 | 8 |
| eight engines and the store now | 10,092 | 5,971 | 4 |

The first store took 818 logic cells, 70 of them CCU2C. Its round-robin pick added a 32-bit pointer and offset and
took the result modulo five, which Yosys built as adders and a divider. The pick now looks for the lowest requester
above the last winner, then for the lowest requester, with a registered mask, which gave 474 cells. Keeping a ready
and a standby flag per slot, which an activation swaps, in place of a ready flag per copy indexed through the active
bit, and selecting the granted request with an AND-OR gave 414.

Engine 0 with the full store and the other engines' requests on ports was placed and routed out of context at
67 MHz (`make -C tb/unit/cmac timing`, default seed):

    Info: Max frequency for clock 'core_clk': 72.65 MHz (PASS at 67.00 MHz)
    timing: TRELLIS_COMB 1631
    timing: TRELLIS_FF 966
    timing: DP16KD 4

The critical path stays inside the engine, from the state memory read address through an S-box and the column mix.
The same run with the default mapping (without `-nowidelut`) reached 72.32 MHz. Other seeds were not run out of
context.

## Full design

`make synth` (988 s) and a pack of its netlist with `--write` gave the unit table of `scripts/unit_utilization.py`:

| Unit | Logic cells | Flip-flops | DP16KD |
|---|---|---|---|
| AES-CMAC engines (8) and key store, 872bffc | 12,928 | 8,688 | 8 |
| AES-CMAC engines (8) and key store, now | 10,574 | 6,239 | 4 |
| Whole design, now | 63,701 | 38,624 | 136 |

The engines and the store meet their budget of 10,700 cells with 126 to spare. The full flow maps narrow adders and
compares to LUTs and flattens the design, which gives about 480 cells more than the units packed alone. The
floorplan script fixed all 136 DP16KD, including the store on row 82, when it was run before placement.

The design did not route. `scripts/pnr.sh route` on seeds 2, 3 and 4 (static placer, router2) placed, and router2
brought the overuse down to 209, 265 and 171 wires and then lost it again:

| Seed | Lowest overuse (iteration) | Overuse when stopped (iteration) |
|---|---|---|
| 2 | 209 (42) | 1,434 (84) |
| 3 | 265 (36) | 1,196 (80) |
| 4 | 171 (72) | 1,321 (106) |

At 872bffc every seed routed in 8 to 8.5 minutes of router2. The wiring between the engines and the store is
smaller than the 128-bit key write bus that reached all eight engines before, so the likely cause is placement. The
engines no longer hold a block RAM in their strip, and the placer is free to draw about 10,000 cells towards the store
and the router in the centre columns, where routing was already the tightest. A region per cluster for its two
engines (rows 71 to 95 of its strip, `ctx.constrainCellToRegion`) was tried on seeds 2 and 3, and the static placer
stayed in strict legalisation for more than 15 minutes on both, so those runs were stopped. The same region with
`--placer heap` on seed 2 stopped at once:

    ERROR: Unable to find legal placement for cell 'subsystem.g_cluster[3].fr_cluster.g_cmac[1].cmac.pick_receive_TRELLIS_FF_DI_Q_...

The region was therefore left out of the floorplan. The congestion map of a failed run was not taken, so the cause
of the divergence is not shown, and the design with the key store remains unrouted.
