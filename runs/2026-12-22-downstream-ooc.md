# Downstream path area and timing out of context

The first complete `gw_downstream` (two unpackers, the two-port table and the shared output) met 67 MHz out of
context but took 2,633 logic cells, against about 1,500 that the router row of the area plan leaves for it. Each
choice array was three 1024x18 blocks (valid bit, 38 key bits, 8 result bits), an overflow store of two entries was
compared on both ports, and each unpacker buffered entries as 64-bit words in a 16-word LUT RAM FIFO with the header
already translated.

    Info: 	        TRELLIS_COMB:    2633/  83640     3%
    Info: Max frequency for clock 'core_clk': 69.28 MHz (PASS at 67.00 MHz)

The index of a choice is an affine function of the key, and ten key bits of each array form an invertible 10x10
matrix with the index bits (bits 9:0 for the first array, bits 11:9 and 6:0 for the second). A bucket therefore
needs only the other 28 key bits, and with the kind taken from the destination bus a word fits 36 bits, two blocks.
The two blocks saved now hold each unpacker's data FIFO as 512 words of 32 bits, written as the stream arrives, and
the output translates headers and pairs payload words once for both uplinks. The overflow store went, the FlexRay
room became a query for one buffer instead of a choice among 128 flags, the output decision got a register stage,
the bucket compares were written as kept two-bit compares, which synthesis had mapped into about twice the LUTs, and
per-entry cut flags gave way to a one-bit completion FIFO.

| Version | Logic cells | FF | DP16KD | core_clk |
|---|---|---|---|---|
| first complete version, default synth_ecp5 | 2,633 | 940 | 6 | 69.3 MHz |
| project synthesis settings, 64-bit LUT RAM FIFOs | 2,337 | 940 | 6 | 62.1 MHz |
| 28-bit stored keys, block RAM FIFOs, shared translation | 2,173 | 903 | 6 | 94.5 MHz |
| FlexRay room query, single translator | 2,028 | 902 | 6 | 87.1 MHz |
| clear through port A only | 1,980 | 893 | 6 | 92.8 MHz |
| kept compares, FlexRay header beside the CAN fields | 1,899 | 893 | 6 | 94.7 MHz |
| completion FIFO, seed 1 | 1,775 | 863 | 6 | 96.7 MHz |
| completion FIFO, seed 2 | 1,775 | 863 | 6 | 97.0 MHz |
| completion FIFO, seed 3 | 1,775 | 863 | 6 | 103.1 MHz |

The run at 62.1 MHz ended in the output decision, from the record FIFO through the room flag choice into the output
data, which the register stage removed. The final runs end at an unpacker's block RAM output, which comes 4.1 ns after
the clock, through the output's word choice into the block's read address. Every row after the second used
`tb/unit/downstream/ooc.sh` with `--placer static` on one core.

The unit stays about 275 cells above its share of the row, and it is listed so. The counters (about 200 cells) and
the header translation (about 105 LUTs) are what remain to look at. The unit was not placed inside the whole design.
