# SDRAM read columns at the part's CAS latency, and the CAN FIFO bank back at its clock aim

Two defects. The SDRAM one ran in the top-level testbench (`gw_tb --test sdram_read_window --seed 21`) and in the
SDRAM model's own checks (`make -C tb/unit/trace model-test`). The CAN one ran with `tb/unit/can_fifo/ooc.sh` on
seeds 1 to 3 and in `tb_can_fifo`.

## SDRAM page reads one column late

An SDR SDRAM that registers a READ at CK edge *n* with CAS latency *m* drives the first column from tAC after edge
*n* + *m* - 1 and holds it until tOH after edge *n* + *m*. The project's device model queued the column for edge
*n* + *m* and drove it tAC after that edge, one CK cycle late. The shell's read pipeline of 4 stages had been chosen
against that model, so on a real part every column would have been taken when the next one was on the bus. The
case also read pages that had never been written, all zero, so a shifted capture differed only in the last column.

The model now drives a column after edge *n* + *m* - 1, with DQM masking at its read latency of two cycles, and the
case fills its two pages with bytes that differ from column to column.

```
check read_latency: column 0 driven after edge n + 1 of a READ at edge n, CAS latency 2
ERROR read_latency: column 0 driven after edge n + 2 of a READ at edge n, CAS latency 2      (old model)
tb: ERROR at 270.267 us: data valid from 3.0 ns after CK: page 0x0123 differs from the SDRAM contents at byte 0
```

| Build of `sdram_read_window` | Old model, zero pages | Corrected model, patterned pages |
|---|---|---|
| 270°, 4 stages (shell before the mend) | pass | fail at byte 0 of both pages, both windows |
| 270°, 3 stages (shell after the mend) | not run | pass |
| 180°, 3 stages | not run | fail at byte 0 |
| 270°, 2 stages | not run | fail at byte 0 |

With 3 stages, column *k* is valid from *P* + 22.9 + 10 *k* to *P* + 30.5 + 10 *k* ns after the command edge *P*
(tAC 5.4 ns, tOH 3.0 ns) and is taken at *P* + 30 + 10 *k* ns, 0.5 ns before the window closes, before pad and
board delays. The trace unit testbench now delays DQ by one cycle to stand for the 270° clock, and its cases, bad
input and planted faults pass with the default pipeline of 3. The 180° and 2-stage builds were temporary edits of
`fpga/gw_pll_a.sv` and `fpga/gw_top.sv` and were not committed. The short top-level list passed (32, 4 listed
misses) on the build with 3 stages.

## CAN FIFO bank core_clk

Since the share room mends, a first word right after the last word of a frame into the same share took its free
words from the count of that cycle. That put the count's LUT RAM read, add and subtract in front of the fit check,
the writer's choice and the write pointer. The bank now holds such a first word for one cycle, in which the stored
free words of the row catch up, and checks it then. A sweep step changes no count and makes no wait. The downstream
path never offers a first word to a channel in the cycle after the last word of a frame to it, and the router
spends about 13 cycles on an entry, so their own frames meet no wait; a credit in the cycle of a first word costs
one.

The first build of the wait passed core_clk on all three seeds but missed proto_clk on seed 2, on a path that the
change did not touch: the swept receive read pointer went through its Gray decode, an 8-bit subtract mapped to LUTs
and the room compare in one cycle, 12 LUT levels. The decode now sits before the register.

```
ooc: gw_can_fifo_bank core_clk 57.6 MHz, target 67 MHz          (before, seed 1)
ooc: gw_can_fifo_bank proto_clk 103.0 MHz, target 107 MHz       (wait only, seed 2)
ooc: gw_can_fifo_bank core_clk 72.7 MHz, target 67 MHz          (final, seed 3)
```

| `ooc.sh` seed | Before (core / proto, MHz) | Wait only | Wait and Gray decode registered |
|---|---|---|---|
| 1 | 57.6 / 121.6 | 73.0 / 116.7 | 76.9 / 133.3 |
| 2 | 57.3 / 115.1 | 72.9 / 103.0 | 80.2 / 135.1 |
| 3 | 57.3 / not recorded | 82.1 / 111.6 | 72.7 / 132.2 |

Logic cells went from 1,642 to 1,625. The worst core path now runs from the bus writer's skipped channels through
the channel choice, the stored free words and the fit check into the write pointer and its increment (13.8 ns on
seed 3).

New checks in `tb_can_fifo`: `uplink_back_to_back` and `bus_back_to_back` fill a share exactly with back-to-back
frames and drop the next one, and `first_word_spacing` measures w + 1 cycles between first words into one share and
w cycles across channels. With the wait removed, `uplink_back_to_back` fails (TX_LEVEL 0x158 against 0x148, a frame
stored beyond the share), and with a two-cycle wait `first_word_spacing` fails. The CAN unit's cases with 16 and 17
channels and the short top-level list, whose `dr5_downstream_line_rate` sends both uplinks at line rate into the CAN
channels, pass.

After the change the planted fault `no_finish_hold` of `tb/unit/can_fifo/plant_fault.sh` was no longer caught. Its
catch in `proto_reset_flush` had rested on the random traffic putting one proto reset on a frame in delivery, which
the one-cycle shift of the first words no longer did. A directed check, `flush_during_delivery`, now resets the
proto side while the reader holds a 10-word frame at the start of its FIFO and catches the fault (the bus writer took
49 frames while the frame was held, and the frame came back changed). `make faults` now runs every fault and names
the ones not caught, where it used to stop at the first.

```
plant_fault: no_finish_hold caught by flush_during_delivery: ERROR flush_during_delivery: frames taken by the bus writer while held is 0x31, expected 0x0
```
