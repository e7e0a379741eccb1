# CAN FIFO bank and register block out of context

`tb/unit/can_fifo/ooc.sh` placed the FIFO bank of one group (8 channels) and the register block (16 channels) alone
with core_clk aimed at 67 MHz and proto_clk at 107 MHz, seed 1, with the mapping of the whole-design flow.

The first bank that was placed kept every channel's pointers in flip-flops with an asynchronous reset and a
synchronous clear, and computed the room of a share and the room of a receive FIFO in the cycle of the change.
It was too large and missed both clocks.

    Warning: Max frequency for clock 'proto_clk': 84.88 MHz (FAIL at 107.01 MHz)
    Warning: Max frequency for clock  'core_clk': 61.83 MHz (FAIL at 67.00 MHz)
    TRELLIS_COMB:    1901/  83640     2%

The proto path ran from the committed pointer through the read pointer's Gray decode and the subtraction into the
room flag. The core path ran from the bus writer's channel pick through the share counter's LUT RAM and its adder
into the room flag. Both now register their inputs for one cycle, which the room rules allow because a room flag is
read several cycles after the change that it follows. The bank then met both clocks. Its logic came down further
when the state that only one channel at a time uses (write, commit and publication pointers, head pointers, read
positions) moved to LUT RAM with a valid flag per row in place of a clear, and the receive side published whole
frames with one Gray step of a frame count instead of stepping a word pointer.

    Info: Max frequency for clock  'core_clk': 93.84 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'proto_clk': 113.62 MHz (PASS at 107.01 MHz)
    TRELLIS_COMB:    1484/  83640     1%

The register block first synthesized to 3,066 LUT4, most of it a multiplexer over the whole configuration array
that the indexed struct-field writes made. Per-channel write enables, one read-modify-write of counter LUT RAM per
cycle in place of a flag per counter and one configuration copy per register brought it to 1,558 cells at 91.9 MHz
in core_clk.

| Unit | Version | TRELLIS_COMB | core_clk | proto_clk |
|---|---|---|---|---|
| gw_can_fifo_bank | pointers in flip-flops, share counters in LUT RAM | 1,901 | 61.8 MHz | 84.9 MHz |
| gw_can_fifo_bank | room updates registered | 1,877 | 91.8 MHz | 110.4 MHz |
| gw_can_fifo_bank | one-channel state in LUT RAM, frames published whole | 1,484 | 93.8 MHz | 113.6 MHz |
| gw_can_regs | counters read-modify-write | 1,623 | 98.9 MHz | 234.2 MHz |
| gw_can_regs | one configuration copy per register | 1,558 | 91.9 MHz | 253.5 MHz |

The crossing check of `tb/unit/cdc/cdc_paths.py` passed on every run with the proto period as the bound. Only seed 1
was run. Two banks and the register block, 4,526 cells, stay about 500 cells above the share of the area plan for
pointers, synchronizers, registers and the core-side ports.
