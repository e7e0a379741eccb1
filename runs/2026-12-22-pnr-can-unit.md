# First place and route with the CAN-FD unit

The subsystem was synthesized with the CAN-FD unit (FIFO banks, register block, time base copy), the router's bus
port and the small stand-in for the two frame processors (`tb/unit/can_fifo/gw_can_engine.sv`), and
placed and routed with `scripts/pnr.sh route 2` and the floorplan. The run decided nothing about the CAN logic
itself, whose timing was taken out of context (`runs/2026-12-22-can-fifo-ooc.md`), but it shows where the die stands.

The floorplan script fixed all 180 block RAMs, the 40 of the CAN banks in the free sites nearest the left edge.

    floorplan: CAN FIFO banks in sites 0 to 28 of the rows, columns 4 to 69
    floorplan: 180 block RAMs fixed

| Figure | Final run of 872bffc | This run |
|---|---|---|
| LUT4 after synthesis | not recorded here | 60,164 |
| Logic cells (TRELLIS_COMB) | 66,315 (79.3 %) | 71,958 (86.0 %) |
| Flip-flops | 41,190 | 46,143 |
| DP16KD | 140 | 180 |

The CAN unit and the bus port added 5,643 logic cells, against 4,526 for the two banks and the register block out
of context. The difference holds the time base copy, the stand-in, the router's bus port and the wider register
decoder, which were not measured apart.

Placement took 593 s. Its estimates were core_clk 51.4 MHz, proto_clk 74.4 MHz and gtx_clk 102.8 MHz, before
routing and so without a path report. Router2 did not converge. The overused wires fell to 16,740 at iteration 10
and then rose for seven iterations, the pattern of the earlier runs that did not route, so the run was stopped at
iteration 17.

    Info:     iter=10 wires=1523254 overused=16740 overuse=16977 archfail=NA
    Info:     iter=17 ... overused=22986

The die is 6.7 points fuller than the last routed design, and the frame processors are not in it yet. The area plan
keeps the whole design at 73,000 cells only with the reductions of the FlexRay clusters and CMAC engines that it
lists, which are not in this netlist. No other seed was run, the routed timing and the crossing check were not
reached, and the final synthesis of the same RTL (60,191 LUT4) was packed (71,991 cells) but not placed.
