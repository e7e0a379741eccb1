# CAN-FD engine area and timing

The CAN-FD engine of the first build did not fit the area plan. Out of context one front end took 619 logic cells
against the plan's 150, and the engine of eight channels 7,219 cells at 88.1 MHz against the 107 MHz aim, so
sixteen channels needed about 14,400 cells where the plan's CAN-FD row leaves about 4,000 for them. This run
cut the front end first, because sixteen copies of it are built, and then shortened the frame processor's third
stage.

Every figure below is from Yosys `synth_ecp5 -nowidelut` and nextpnr-ecp5 for the LFE5U-85F, speed grade 8,
CABGA756, out of context, `--placer static`, seed 1, at 107 MHz. The front end and the engine come from
`make -C tb/unit/can_engine synth pnr` or the same commands run on one module. The processor alone is
`gw_can_frame_proc` with eight channels synthesized and placed as its own top. Logic cells are the placed
TRELLIS_COMB count.

## Moves

The front end's bit timing ran a quantum counter, a segment counter and a pause counter, and it compared the
segment count with both phases' limits every cycle (sync quantum, jump-width limit, jump width), each limit an
adder on the configuration. It now keeps one segment counter that counts phase 1 up from all ones (the
synchronization quantum) and phase 2 down, and it selects tseg1 and SJW of the current phase before a single
comparison. A lengthening subtracts the jump width from the count instead of pausing it. The bit held for the
current bit and the one for the next bit share one register, with copies of the hard-sync and compare flags kept
for phase 2.

The secondary sample point queue added the measured delay and the offset to a cycle count for each stamp and
shifted three stamps. Now each bit is stamped with the cycle count alone, and an echo counter that stands still
while the delay is measured runs the delay plus the offset plus one cycle behind, so a bit is due when the echo
counter equals its stamp. The stamps first sat in three register slots, each with its own comparison, and at the
end in a queue in LUT RAM (three TRELLIS_DPR16X4) of which only the oldest entry is compared.

The bit forms handed to the front end were 11 bits wide. The processor now packs each into 8 bits (drive, test and
shift codes), so a description is 17 bits instead of 23, and the front end forms the next bit with one choice for
the sample point and a late description.

The first version placed inside the engine missed timing in the front end (84.2 MHz): the jump-width comparison
fed the adder that moves the count, and the adder's sign ended the bit. The count after a jump is now taken from
the comparison's own difference, and the bit end from a compare of that difference with one.

In the processor, the received bit goes into a byte lane by shifting instead of a write at a decoded position.
The third stage steps the field sequence of the written-back context for both values of the next bit, and the
first stage of the channel's next visit stepped the same context for the same two values again. The third stage
now writes its two steps to a 16-row step RAM of 32 bits beside the context, and the first stage reads them,
which removes two copies of the field step for eight more TRELLIS_DPR16X4.

Three more processor moves were tried and taken back. Comparing the counts that the field step acts on in the
second stage, and registering the flags beside the described context, saved 56 LUT4 but moved the worst path into
the second stage, from the context through the next count into the flags (engine 90.2 MHz). Registering the three
configuration bits that the third stage reads gave more LUT4 and a lower Fmax. After the step RAM, the same count
flags taken from the stored steps and selected in the second stage like the count itself gave 1,829 LUT4 and
91.8 MHz for the processor alone, against 1,766 LUT4 and 97.6 MHz without them.

| Step | Front end | Front end Fmax | Processor alone | Engine, 8 channels |
|---|---|---|---|---|
| first build | 371 LUT4, 83 CCU2C, 149 FF, 619 cells | 134.1 MHz | not run | 7,219 cells, 88.1 MHz |
| one segment counter, one bit register, stamps and echo counter | 282 LUT4, 33 CCU2C, 135 FF, 382 cells | 108.5 MHz | not run | 5,457 cells, 84.2 MHz |
| packed bit forms, one choice | 272 LUT4, 33 CCU2C, 126 FF, 372 cells | 112.9 MHz | not run | not run |
| jump taken from the difference | 279 LUT4, 35 CCU2C, 126 FF, 383 cells | 131.5 MHz | 1,959 LUT4, 719 FF, 2,553 cells, 95.2 MHz | 5,351 cells, 95.2 MHz |
| byte lanes | same | same | 1,951 LUT4, 719 FF, 2,545 cells, 95.1 MHz | not run |
| count flags one stage ahead, taken back | same | same | 1,895 LUT4, 730 FF, 2,489 cells, 93.4 MHz | 4,037 LUT4, 1,739 FF, 5,447 cells, 90.2 MHz |
| registered configuration bits as well, taken back | same | same | 1,972 LUT4, 733 FF, 2,566 cells, 90.0 MHz | not run |
| step RAM, after byte lanes | 279 LUT4, 35 CCU2C, 126 FF, 383 cells | 131.5 MHz | 1,766 LUT4, 72 CCU2C, 69 DPR16X4, 719 FF, 2,402 cells, 97.6 MHz | 3,860 LUT4, 352 CCU2C, 69 DPR16X4, 1,727 FF, 5,312 cells, 86.3 MHz |
| count flags from the stored steps, taken back | same | same | 1,829 LUT4, 767 FF, 2,465 cells, 91.8 MHz | not run |
| stamp queue in LUT RAM (final) | 246 LUT4, 35 CCU2C, 3 DPR16X4, 102 FF, 368 cells | 120.7 MHz | as step RAM | 3,698 LUT4, 352 CCU2C, 93 DPR16X4, 1,535 FF, 5,294 cells, 89.9 MHz |

The processor alone holds 73 CCU2C and 61 TRELLIS_DPR16X4 in every row before the step RAM. The final engine
netlist placed with seeds 2 and 3 gave 88.8 and 88.3 MHz, against 95.4 and 87.8 MHz for the first build. A
TRELLIS_DPR16X4 is placed as six logic cells, so the stamp queue in LUT RAM saves 33 LUT4 and 24 flip-flops in a
front end but only 15 logic cells, and the engine's count falls by 18. Single-seed results of the processor move
by several MHz between versions that differ in a few LUTs, so a small timing change cannot be told from
placement noise.

After every move the 27 harness cases passed with cycle counts equal to those of the first build, once the first
build's reset state of the segment counter was aligned with the new one (a bit starts with its synchronization
quantum after reset, where the first build sampled in the first cycle). That comparison was run on a copy of the
first build with the reset value changed, and it was not kept.

## What limits further cuts

The front end ends at 368 cells against the aim of 250. About 100 of them are the secondary sample point (the
stamp queue, the cycle and echo counters and the comparison) and the delay measurement. Synthesized with both
turned off, the front end is 192 LUT4, 23 CCU2C and 79 flip-flops with no LUT RAM, against 246 LUT4, 35 CCU2C,
3 TRELLIS_DPR16X4 and 102 flip-flops. The stamps need
8 bits because the point can lie up to 255 cycles after the bit start. A scheme that follows the data-phase bit
period instead of stamps was weighed and dropped, because the last CRC bits are compared after the timing has
returned to the nominal phase. The rest is the bit timing with its two 8-bit counters and the selection of the
phase's configuration, and the description register with the late-description path, which nine channels need.

The processor is about 1,770 LUT4 and 2,400 cells against an aim of about 1,300 cells with its context RAM. The third stage steps the
field sequence and forms the spec for both values of the next bit (about 350 LUT4, measured by replacing the
descriptions with constants), and the second stage assembles the context, the receive word and its three
sources (time stamp, header, data). Its worst path is
still the third stage, about 14 LUT levels from the described field through the next field step to the
description register, and the second stage is close behind, so the engine misses 107 MHz. A shorter third stage needs a different field encoding (one-hot fields in the context, or
the spec of each field stepped ahead in the second stage), which was not tried.

Eight channels make an engine of 5,294 cells, so sixteen channels take about 10,600 against the plan's 4,000,
and the subsystem keeps its stand-in engine.

Tests after the final RTL: `make -C tb/unit/can_engine lint sim sim9 mutants`, `make -C tb/unit/can sim` and
`make lint`, with the results in the engine chapter of the CAN-FD document. Not run: seeds other than 1 for the
intermediate versions, the engine with nine channels through nextpnr, and the whole design.
