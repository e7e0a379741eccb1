# Place and route at 92.7 %, and router1 at 96.6 %

Commits: 5bdc965 for the netlist of `runs/2026-12-21-synth-carry-mapping.md` (77,553 logic cells, 92.7 %), and
daa1056 for the router1 attempt on the netlist of `runs/2026-12-21-pnr-full-first.md`. Commands:
`scripts/pnr.sh route SEED` with `PNR_NETLIST` set to the new netlist, on seeds 1 and 4 side by side, and with
`PNR_ROUTER=router1` on seed 4. Every other option is that of `make pnr`.

Both attempts were stopped without a routed design. With the short carry chains mapped to LUTs, the design placed in
about 31 minutes, and router2 again lowered the overuse for 10 to 17 iterations and then raised it. Router1 on the
full netlist had routed 92,662 of 345,239 arcs after 41 minutes, with 61,706 of those rerouted after rip-up, so it
would have needed several hours and had not shown that it converges.

| Run | Logic cells | Lowest overuse (iteration) | When stopped (iteration) |
|---|---|---|---|
| router2, seed 1 (first run) | 96.6 % | 20,094 (10) | 34,826 (19) |
| router2, seed 4 (first run) | 96.6 % | 8,972 (15) | 28,976 (36) |
| router2, seed 1 | 92.7 % | 22,329 (10) | 24,669 (13) |
| router2, seed 4 | 92.7 % | 9,823 (17) | 13,400 (24) |
| router1, seed 4 | 96.6 % | 252,577 arcs left after 2,470 s | |

The placer's estimates got worse, not better. core_clk came to 45.5 MHz (seed 1) and 43.7 MHz (seed 4) against
50 MHz, proto_clk to 72.6 and 79.9 MHz against 80 MHz. gtx_clk (135.7 and 134.6 MHz) and host_clk (199.6 and
166.4 MHz) pass.

Four points of utilization did not change the outcome, so the design has to come down by much more than the
carry mapping gives. The units have been made smaller since, each without change at its ports and with its tests
passing (the area sections of the specification). The next attempt uses that netlist, and it adds one seed run with
`--no-route` to get the placer's critical paths of core_clk, because a stopped routing run reports none.

![Seed 1 placement density](img/2026-12-21-pnr-carry-seed1-placement.png)
![Seed 4 placement density](img/2026-12-21-pnr-carry-seed4-placement.png)
