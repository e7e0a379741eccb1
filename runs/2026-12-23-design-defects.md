# Design defects found against the specification: tests before and after the mends

Each defect below was turned into a named test from the specification, the unit chapters and ISO 11898-1, and each
test was run on the RTL before its mend and on the RTL after it. The top-level cases ran in the Verilator testbench
(`tb/top/run_tests.py`), the CAN cases in the CAN unit testbench with the frame processors (`make -C tb/unit/can sim
sim17`), and the snapshot sweep in the buffer manager testbench (`make -C tb/unit/fr_buffer_manager cases`).

| Defect | Test | Before the mend | After the mend |
|---|---|---|---|
| A secured transmit buffer whose key slot holds no ready key held the single snapshot unit, so every owned slot of the cluster carried null frames | `secured_key_missing` (top) | slots 4 to 6 carried 0 data frames in 11 cycles, TAGS_LATE +0, SNAPSHOTS_MISSED +66 | passed: slot 3 null and counted late, slots 4 to 6 data, slot 6 tag |
| A secured receive frame under a key slot with no ready key held its ring for the verifier's 8191-cycle time-out | `secured_rx_key_missing` (top) | following frames of slots 5, 6 and 8 reached the packers about 130 µs late | passed: slowest following frame 4.5 µs after its end on the bus |
| A late slot event between the two channels' header handshakes left one channel a header without its words | `snapshot_late_header` (buffer manager) | header left with 0 of its 3 payload words, frame on channel A only, next frame malformed | passed on all four passes of the sweep |
| The timing unit applied R − sign(R) microticks of a rate correction R per cycle | `rate_correction_applied` (top) | cycle spacing nominal +3.00 with R 4, sync losses and clipped terms, one cluster never reached normal active | passed: spacing nominal + R, no sync loss, no clipped term |
| FILTER_FRAME read back its reserved bits | `filter_frame_reserved` (top) | 0xFFFFFFFF read back, expected 0x87FF07FF | passed |
| LOSS_COUNT counted a PLL B loss at power-up | `loss_count_power_up` (top) | 0x01000000 after power-up | passed: 0 |
| An FD transmitter answered a dominant ACK delimiter with an error flag | `fd_ack_delimiter_dominant` (CAN unit) | 2 attempts, BUS_ERRORS 1, TEC 7 | passed: one attempt, TEC 0 |
| The dominant-bit count after an error flag wrapped at the ninth bit and added 8 again | `error_flag_dominant_run` (CAN unit) | REC +24 a round, error passive in round 6 | passed: REC +16 a round, 112 after seven rounds |
| A downstream burst within the uplink share was cut by a room test for a longest frame | `downstream_burst_within_share` (CAN unit) | 104 of 108 frames taken, UPLINK_DROPPED 4 | passed: 108 taken, 1728 bytes held |
| Drop counts of high channels were lost at the router's pace | `drop_counts_all_channels` (CAN unit, 16 and 17 channels) | channel 13 BUS_DROPPED 3 after 8 drops, design assertion "drop count full" | passed on both builds |

## A share charged beyond its size at the fastest writer pace

The room rule of the mend checks a frame's first word against the free words of its share, which the bank keeps as
a copy in LUT RAM. A probe of the mended RTL, the case `downstream_burst_within_share` changed in a scratch copy to
offer 124 frames back to back instead of 108 at one every three cycles, showed that the copy lags by a cycle: a first
word in the cycle after the previous frame's last word was checked against the free words from before that frame was
charged, and one frame more than fits was taken.

| RTL | Pace | Frames stored | TX_LEVEL (uplink share 1728 bytes) |
|---|---|---|---|
| before the mends | back to back | 105 | 0x690 (1680 bytes) |
| the mends | one every three cycles | 108 | 0x6C0 (1728 bytes) |
| the mends | back to back | 109 | 0x6D0 (1744 bytes), beyond the share |
| the mends and the bypass | back to back | 108 | 0x6C0 (1728 bytes), 16 drops counted |

The bank now takes the free words of the row that is counted in the current cycle from the count itself. The case
`downstream_burst_beyond_share` was then written from the chapter's rule: 124 frames back to back through each writer
into shares of 1728 bytes and two frames' worth of 48 bytes. Before the bypass it failed with 1744 bytes (109 frames)
held in the uplink and the bus share of 1728 bytes and 64 bytes in the 48-byte shares, after it passed (505 checks).

The CAN case `shares` was changed with the room rule. It filled the bus share until the room flag fell after 32
frames of 72 bytes, which the old rule gave. It now fills 2304 bytes with those frames, sees a 33rd frame of 72 bytes
dropped by the FIFO bank and counted, and fills the last 64 bytes with four frames of 16 bytes. The case
`drop_counts_all_channels` fills its 72-byte bus shares with one frame of 64 bytes, since a frame of 8 bytes no
longer lowers the room flag.

The rate mend changes the engine's unit traces, as expected: the rate term of the engine testbench settles at −24
microticks instead of −25 (`sim`), and at −150 instead of −151 (`sim-tight`), which is the drift that those runs
apply. Every verdict and check count of the nine engine modes is unchanged.

Area, each unit synthesized alone with `synth_ecp5 -nowidelut`: the snapshot rose from 709 to 733 LUT4 and each
verifier from 530 to 549, about 62 LUT4 a cluster for the key-ready selects. The CAN unit with sixteen channels rose
from 10,823 to 11,050 LUT4 and from 7,537 to 7,658 flip-flops, mostly for the wider drop counts in the register
block. The full design's figures are in the place and route record of the same day.

Not run: the top-level cases of the CAN path, because the subsystem still holds the CAN stand-in engine; the long
top-level list.
