# PLL divider guard in the pack and route flow

The LPF constrains every PLL output with a `FREQUENCY NET` line, and nextpnr 0.11 also derives each output's frequency
from the EHXPLLL dividers. When the two disagree, nextpnr keeps the LPF figure, prints "Overriding derived constraint"
and times the clock at the LPF figure. Only `fpga/pack.sh`, which no make target called, looked for that warning, so
`make pack` and `make pnr` would have timed a clock at a frequency that the PLL does not make.

`scripts/pnr_report.py` now reads the nextpnr log in both modes (`--log` is required) and fails on "Overriding derived
constraint", on "ignoring clock constraint" and on a log without nextpnr's "Generating derived timing constraints"
line. `scripts/pnr.sh pack` passes the log, as the route mode already did, and `fpga/pack.sh` calls the same report
instead of its own greps. `scripts/pnr_report_selftest.sh`, part of `make flow-check` in CI, runs fixture logs for a
changed divider in pack and route mode, a removed net and a log without derived constraints. The report before this
change passed six of those fixtures that must fail.

The guard was run once on a real wrong divider: CLKOP_DIV of PLL A changed from 10 to 8 in a scratch copy of the
shell, built around the stub subsystem with `sh fpga/pack.sh` (exit 1):

```
Warning:     Overriding derived constraint of 125.0 MHz on net gtx_clk with user-specified constraint of 100.0 MHz.
Warning:     Overriding derived constraint of 100.0 MHz on net sdram_clk with user-specified constraint of 80.0 MHz.
Warning:     Overriding derived constraint of 100.0 MHz on net sdram_ck_clk with user-specified constraint of 80.0 MHz.
pnr_report: clock constraint: Overriding derived constraint of 125.0 MHz on net gtx_clk with user-specified constraint of 100.0 MHz
```

`scripts/pnr.sh pack` on the same netlist also exits 1 with these lines, and the unchanged copy ends with
"pnr_report: passed". PLL A feeds back from CLKOP (`FEEDBK_PATH INT_OP`), so a smaller CLKOP divider lowers the VCO
from 500 to 400 MHz and leaves core_clk at 50 MHz. The clocks that move are the other outputs of PLL A: gtx_clk to
100 MHz and both SDRAM clocks to 80 MHz. nextpnr's message gives the LPF figure as the derived one and the derived
figure as the user's, so the lines read the wrong way round.

| Run | Report before | Report after |
|---|---|---|
| pack of the stub shell, CLKOP_DIV 8 | passed (guard only in `fpga/pack.sh`) | failed, three clock constraint lines |
| pack of the stub shell, CLKOP_DIV 10 | passed | passed |
| self-test fixtures of a wrong divider (pack, route), removed net, no derived constraints | 6 of 6 passed wrongly | 6 of 6 fail as required |

Not run: a full place and route with a wrong divider. The route mode is shown by a fixture log only, because the stub
shell lacks the cells that the floorplan places.
