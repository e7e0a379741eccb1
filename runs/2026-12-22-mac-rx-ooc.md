# Uplink receiver area and timing out of context

The first complete `gw_mac_rx` kept its eight discard counters in registers, each with its own saturating adder, built
its words by writing each byte into a lane chosen by a counter, and formed the CRC share of each byte a cycle early.
Its synthesis report gave 774 LUT4 and 184 CCU2C, about 1,142 logic cells in the plain `synth_ecp5 -nowidelut` flow,
against about 570 that the MAC budget leaves for one receiver. The figures below are from `ooc.sh`, seed 1.

| Version | Logic cells | rx_clk | core_clk |
|---|---|---|---|
| counters in distributed RAM behind one adder, words shifted in, CRC formed directly | 880 | 155.8 MHz | 74.6 MHz |
| byte count compares replaced by two flags | 870 | 161.5 MHz | 76.5 MHz |
| preamble and delimiter recognized at the input register, write flag kept | 887 | 174.6 MHz | 74.4 MHz |
| two adders and a subtraction fewer on the core side | 848 | 179.3 MHz | 77.0 MHz |
| outcome registered a cycle before the record | 843 | 183.5 MHz | 77.7 MHz |

The rx misses came from the frame state decoding the input byte against 0x55 and 0xD5 and from a carry-chain compare
of the byte count, in front of the word write and the write pointer. The compares moved into the input register and
two flags.

`ooc.sh` then took the settings of `scripts/synth.sh` (`-cmp2softlogic`, adders of up to 8 bits in LUTs), which gave
824 cells, but seed 2 missed the rx aim:

    ooc: rx_clk 161.3 MHz, aim 167 MHz: MISSES aim

The outcome of a frame was decided in the cycle of its last padding write, with the overflow of that write folded in.
The state now stays in FINISH for one more cycle after that write and decides the outcome from registered flags.

| Seed | core_clk | rx_clk | `gw_mdio` | Worst crossing, bound 8 ns |
|---|---|---|---|---|
| 1 | 75.0 MHz | 197.1 MHz | 306.9 MHz | 1.78 ns |
| 2 | 74.8 MHz | 177.2 MHz | 307.2 MHz | 1.53 ns |
| 3 | 72.0 MHz | 193.9 MHz | 319.0 MHz | 1.52 ns |

The receiver takes 830 logic cells, 490 flip-flops, 8 LUT RAM cells and 2 DP16KD, and `gw_mdio` 66 logic cells. Both
uplinks' receive side takes 1,792 cells where the MAC budget has 1,299 left after the transmitters, so the budget is
missed by 493 cells. The unit testbench passed on seeds 1 to 40 after the last change.

`make synth` and `make pack` then passed on the whole design (synthesis in 920 s, 68,357 logic cells and 144 DP16KD
packed). `scripts/unit_utilization.py` on a netlist written by `nextpnr-ecp5 --pack-only --write` gives:

    | Gigabit MACs with speed bridges (2) | 4,389 | 2,572 | 10 | 4,000 | 8 |

so the MAC unit misses its budget of 4,000 cells by 389 and meets its 10 block RAMs. No placement or routing of the
whole design with the receivers was run.
