# FlexRay cluster area, third round

The area plan gives the four FlexRay clusters 37,000 logic cells, about 9,250 a cluster, against 43,206 in the
routed run of 872bffc (`runs/2026-12-21-pnr-full-routed.md`). This round gave back 403 cells a cluster, about 1,610
over the four, so the budget is not met. The moves below were measured on one cluster alone, synthesized as the whole
design is and packed:

    yosys: read_slang -D SYNTHESIS <rtl/files.f> --top gw_fr_cluster
           synth_ecp5 -top gw_fr_cluster -nowidelut -cmp2softlogic, $alu up to 8 bits mapped to LUTs
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only

The count includes the two CMAC engines of the cluster, which were not changed. The CMAC share cannot be read from
the names of the packed cells, because a LUT takes the name of whatever net it is attached to, so the figures are
compared as cluster totals. Two runs of logically identical RTL differed by 8 cells, so a change of a few cells is
noise. Units marked alone were synthesized by themselves with the same settings.

| Move | Unit | TRELLIS_COMB before | after | Change | Kept |
|---|---|---|---|---|---|
| bank outputs cleared instead of selected | `fr_mram_banks` | 14,449 | 14,284 | -165 | yes |
| ring write data offered by source | `fr_ring`, `fr_bm_write_mux` | 14,284 | 14,052 | -232 | yes |
| flush keeps the old high half of the host data | `fr_mram_host` | 14,052 | 14,046 | -6 (-22 LUT4 in `fr_mram` alone) | yes |
| header word loaded into the assembly register | `fr_snapshot` | 14,284 | 14,279 | -5 | no, too small |
| one-hot AND-OR in place of the indexed select | `fr_bm_write_mux` alone | 472 LUT4 | 475 LUT4 | +3 | no |
| one-hot walk for the tag byte | `fr_snapshot` alone | 833 | 830 | -3 | no |
| flip mask built one byte a cycle | `fr_mram` alone, 1 and 1 ports | 1,953 | 1,923 | -30 | no, delays the INJECT_BITS acknowledge by 9 cycles |

The flip-flops of the cluster went from 9,087 to 9,221, because each ring keeps its time stamp and payload word in
registers of their own.

## Bank outputs

A message RAM read went through an AND-OR of the 8 bank outputs under the one-hot bank of T1, about five LUTs for
each of the 72 code bits. Every bank that the issued read does not address now clears its output register at the
read edge, which the PDPW16KD does with its synchronous output reset (`gw_sram_1r1w_clear`). The select in T1 is
then an OR of the outputs, and no cycle of the RAM changes. Alone with 1 read and 1 write port, the RAM went from
1,935 LUT4 to 1,787 LUT4.

The clear is decoded from the granted address, so the read grant now also reaches the reset pins of the blocks.
The buffer manager out of context (`make -C tb/unit/fr_buffer_manager pnr`, seed 1) has its critical path there:

    Info:                          Sink mram.banks.g_bank[0].sram.memory.0.1.RSTB
    Info: 3.20 ns logic, 8.48 ns routing
    timing: PASS, core_clk 85.6 MHz, 67.0 MHz required

| Buffer manager out of context, seed 1 | 872bffc | bank outputs cleared |
|---|---|---|
| logic cells (TRELLIS_COMB) | 6,482 | 6,343 |
| flip-flops | 3,067 | 3,067 |
| core_clk Fmax | 90.5 MHz | 85.6 MHz |

The default message RAM (4 read and 4 write ports, `make -C tb/unit/fr_mram pnr`, seed 1) went from 3,908 to 3,697
logic cells and still meets 67 MHz:

    Info: Max frequency for clock 'core_clk': 68.00 MHz (PASS at 67.00 MHz)

## Ring write data

Each ring wrote through one data register loaded from the time stamp, the payload word or word 0 of the entry, a
three-way multiplexer of about 100 cells, and the write port then chose among four clients with a second one. The
ring now keeps the stamp and the payload word in registers of their own, forms word 0 from the registers that already
held its fields, and offers all three with a one-hot select. The write port takes every source of every client into
one AND-OR. No grant, address or cycle changes, and the buffer manager testbench printed the same figures before and
after. Flattened alone, the buffer manager went from 5,985 to 5,700 cells.

The buffer manager out of context (`make -C tb/unit/fr_buffer_manager pnr`, seed 1) then took 6,100 logic cells and
3,201 flip-flops and reached 87.3 MHz. Its critical path still ends at the output reset of a bank:

    Info:                          Sink mram.banks.g_bank[7].sram.memory.0.0.RSTB
    Info: 3.21 ns logic, 8.24 ns routing
    timing: PASS, core_clk 87.3 MHz, 67.0 MHz required

After the host flush change the same flow gave 6,288 logic cells, 3,201 flip-flops and 95.3 MHz, with the critical
path at a bank read address. The unit flow synthesizes with wide multiplexers, unlike the whole design, so its cell
count moves by about 200 between runs of nearly the same RTL.

## Where the cells are

Synthesized with the hierarchy kept (`read_slang --best-effort-hierarchy`, `synth_ecp5 -noflatten`), one cluster
of 872bffc holds these units, as LUT4 plus two cells for each CCU2C and each TRELLIS_DPR16X4. Constants do not cross the
boundaries here, so the sum is higher than the flat count.

| Unit | Cells | | Unit | Cells |
|---|---|---|---|---|
| `fr_clock_sync` | 1,128 | | `fr_bm_write_mux` | 478 |
| `fr_mram` own logic | 909 | | `fr_bm_regs` | 405 |
| `fr_snapshot` | 833 | | `fr_staging` | 402 |
| `fr_timing` | 605 | | `fr_mram_host` | 380 |
| `fr_secoc_verify`, each | 545, 555 | | `fr_mram_banks` | 373 |
| `fr_ring`, each | 484 | | `fr_cluster_regs` | 371 |
| `fr_mac`, each | 460, 463 | | `gw_secded_decode` | 260 |
| `fr_codec` with its CRCs, each | 502 | | `fr_tx_staging` | 252 |

The 485 cells that the routed run lists under `engine.halted_sync` are not in the synchronizer, which holds two
flip-flops and one LUT in this run. A packed cell is named after a net attached to it, and `halted` enters the
configuration store decode of the cluster registers, so those cells most likely belong there. The two media access
controls and codecs come out equal here (460 and 463, 502 each), so the difference between the two copies in the
routed run is also one of names. Both run at bit rate in proto_clk, and both channels receive and transmit in the
same slot, so they cannot be shared.

The plan names a receive ring writer and SecOC verifier shared by both channels as the first move. Each channel's
ring and verifier hold 650 flip-flops of state (228 and 422) and take about 1,030 cells. A shared datapath must read
the state of the channel it serves, which costs a 2:1 multiplexer per bit (about 650 cells) or distributed RAM, where
a TRELLIS_DPR16X4 packs into 6 logic cells for 4 bits whatever its depth (about 975 cells). The MAC compare (128
cells of each verifier) takes the channel's own CMAC tag and received MAC, so it cannot be shared without a
multiplexer of its own. Both channels carry frames in the same slot, so the shared unit must also interleave them.
The saving is therefore at most about 380 cells a cluster before the interleaving is paid for, and it needs a
rewrite of both units. It was not built in this round.

## Structures measured

Each structure below was removed from a copy of its unit, the unit synthesized alone, and the difference taken. None
of them can go without a change to a format or to specified behavior, and none has a cheaper equivalent that was
found in this round.

| Structure | Unit | Cells |
|---|---|---|
| tag byte picked from either CMAC transmit context | `fr_snapshot` | 234 |
| saturating error counters | `fr_mram`, 1 and 1 ports | 181 |
| flip mask decode and its XOR into the array code | `fr_mram`, 1 and 1 ports | 172 |
| masked compare of the truncated MAC | `fr_secoc_verify` | 128 |
| payload byte and freshness byte selects | `fr_snapshot` | 68 and 61 |
| 64-bit increment of the merge | `fr_mram`, 1 and 1 ports | 57 |

The snapshot computes a tag on the transmit context of channel A, or of channel B when the buffer does not use
channel A, which the buffer manager section of the documents specifies. With every tag on channel A's context the
cluster packed into 13,919 cells instead of 14,284 (both with the bank outputs cleared), because the tag select
narrows and the transmit context of channel B's engine is removed by synthesis. That move changes specified
behavior and moves CMAC load between the engines, so it was not taken.

## Checks

After the last change these passed: `make -C tb/unit/fr_mram` (56 runs, every planted fault caught),
`make -C tb/unit/fr_buffer_manager lint sim bad cases cases-bad faults`, `make lint`, `make tb-short` (18 passed,
the 4 known misses as listed) and `scripts/four_state.sh` (no unknown value on the RTL or the elaborated design).
`make -C tb/unit/fr_engine sim sim-ftm`, `make -C tb/unit/fr_cluster_regs` and `scripts/mutants.py run --jobs 2`
(11 passed) ran after the second change. None of the files they read changed after that.

## Not run

The cluster was not placed and routed as a whole, and the whole design was not synthesized again. The engine was not
changed, so its trace comparison and out-of-context flow were not run. Hold time was not checked.

## Second attempt: one verifier for both channels

The SecOC verifier of a cluster is now one unit with a context for each channel and one datapath. The datapath
takes short jobs for one channel at a time (the secured entry scan, the read of *L*, one payload word, the freshness
value, the verdict writes), so the words of two frames that are verified together interleave. The verifier has one
read and one write client on the message RAM in place of two of each. The count below is the cluster alone with the
flow given at the top of this record, on the same commit before and after:

| Step | TRELLIS_COMB | TRELLIS_FF | Change |
|---|---|---|---|
| two verifiers, one per channel | 14,363 | 9,453 | |
| one verifier, per-channel state in arrays indexed by the served channel | 14,359 | 9,439 | -4 |
| MAC and freshness registers shifted by their own channel | 14,196 | 9,439 | -167 |
| scan with seven reads in flight, store asked for at the status grant | 14,237 | 9,440 | -126 |
| MAC byte mask registered per channel, status byte as a write source | 14,188 | 9,470 | -175 |

Both runs pack 32 DP16KD, and distributed RAM went from 166 to 162 TRELLIS_RAMW. Synthesized alone with the same
settings, the two old verifiers took 2 x 573 logic cells and 2 x 422 flip-flops, and the new one takes 982 and 864.

The first step gave nothing back. Yosys reads an array element indexed by the served channel through a
multiplexer even where the element is written only when that channel is served, so every shift register read its
own bits through a 2:1 multiplexer. The MAC and freshness registers now shift in a loop over the channels, each with
its own enable. The scan change was made for latency and cost about 40 cells, which is near the noise of this flow.

The buffer manager out of context (`make -C tb/unit/fr_buffer_manager pnr`, seed 1) went from 6,428 to 6,261 logic
cells and from 3,201 to 3,220 flip-flops, and it reaches 87.1 MHz (96.3 MHz before). Its critical path is still in
the message RAM:

    Info:                          Sink mram.banks.g_bank[5].sram.memory.0.1.RSTB
    Info: 3.28 ns logic, 8.20 ns routing
    timing: PASS, core_clk 87.1 MHz, 67.0 MHz required

### Timing

A channel now waits for the other channel's job when both have one, and two scans run one after the other. The
testbench stages frames much faster than the bus, so most of a frame is verified after its descriptor and the waits
add up:

| Figure, buffer manager testbench | before | after |
|---|---|---|
| descriptor to verdict, main run (seed 7) | 180 | 217 |
| descriptor to verdict, main run, seeds 1 to 10 | | 198 to 281 |
| secured entry scan and read of *L*, main run (seed 7) | 133 | 197 |
| descriptor to verdict, `secoc_profiles`, seeds 1 to 20 | 334 to 634 | 389 to 712 |

At bus rate the scans end long before the first payload word, and after the frame end only the last word, the
freshness value and the verdict remain. Each can wait for one job of the other channel, about 45 cycles (0.9 µs) at
most in all. That bound was derived from the job lengths and not measured. The configuration checker's default
verification latency (4.1 µs, three CMAC blocks and 10 cycles) has no margin for it.

### What limits further savings

The tag compare takes about 128 cells a channel and stays in each channel, because a shared compare needs the
channel's tag and MAC register through 256 bits of multiplexers. The rest of a channel's context is read by the
shared datapath through a 2:1 multiplexer a bit, which costs about as much as the small counters and compares that
read it. Only the byte-wide parts pay: the byte sorter, the freshness forming, the two byte RAMs, the scan compare,
the read address and the write data, together with the removed RAM clients.

The ring writers were not merged. Each receives its frame's words in the same cycles as the other, and nearly all
of its logic works on its own write position, claim registers and entry table, so a merged writer would read that
state through the same multiplexers. The room arithmetic of the header word (two 9-bit sums) is the one part that
could be shared, about 30 cells, and the header words of both channels arrive in the same cycle in a static slot.

### Checks

These passed on the final RTL: `make -C tb/unit/fr_buffer_manager lint sim bad cases cases-bad faults` (five planted
verifier faults, two of them new: the bytes of *L* of both channels written to channel A's rows, and a scan that
resumes at entry 0), `make -C tb/unit/fr_buffer_manager pnr`, `secoc_profiles` on seeds 1 to 20,
`secoc_abandon_start` on seeds 1 to 12, the main run on seeds 1 to 10, `make lint`, `make tb-short` (18 passed, the
4 known misses as listed) and `scripts/mutants.py run --jobs 2` (11 passed). The verifier alone, placed and routed
out of context (`--placer static`, seed 1), packs into 1,009 logic cells and reaches 113.6 MHz, with its critical
path from the served channel register into the read of the bytes of *L*.

The whole design was not synthesized or placed again, and the message RAM testbench was not run because its files
did not change. Hold time was not checked.

### Not taken

The shared verifier was not merged. It gives back 175 logic cells a cluster (700 in all, 1.6 % of the clusters), and
it can hold a channel's last verification job for up to 45 more cycles (0.9 µs) behind the other channel's. The
shared key store already added up to 52 cycles, and the configuration checker's verification latency, which a
schedule must leave after a secured receive slot, now reaches 5.44 µs without it and would reach 6.34 µs with it.
The cells do not decide whether the design fits, so the latency was kept. The RTL of this attempt is described here
and is not in the repository.

## Third attempt: configuration tables in the engine

This round looked at the protocol engine and the cluster register block. Every structure was first removed from a
copy of the engine, which was then synthesized alone with the settings at the top of this record, and the
difference was taken. The count is LUT4 plus two cells for each CCU2C and each TRELLIS_DPR16X4.

| Structure | Unit alone | Cells |
|---|---|---|
| owned slot match, eight entries against the slot and cycle | `fr_engine` | 204 |
| status counters and their crossing | `fr_engine` | 149 |
| shadow time of both channels for the schedule load | `fr_clock_sync` | 124 |
| static receive enable picked from 128 bits | `fr_filter` | 120 |
| transmit head judged stale, both channels | `fr_engine` | 94 |
| deviation of a sync frame, both subtractions and the clip | `fr_clock_sync` | 76 |

The two largest pick from configuration flip-flops. A sequential form does not help while the table is in
flip-flops, because selecting one entry a cycle takes a multiplexer as large as the compares. Both tables were
therefore moved into LUT RAM inside the engine, where a read costs no multiplexer.

The owned slot table is an 8 x 27 LUT RAM in `fr_engine`, scanned one entry a proto_clk cycle with one compare. The
scan works on the static slot that starts next, which is the current slot plus one, or slot 1 of the next cycle after
the last static slot, and it begins again whenever that slot changes or the timing stands. Its result is registered
after the eighth entry and latched by the media access at the slot start, as the combinational result was. The static
receive enables are an 8 x 16 LUT RAM in `fr_filter`, read with the channel and bits 5:4 of the frame ID less one.
The register block writes both tables from the stores that already fill its read-back copy, so a slot word goes in
with its store and a static receive word goes in as two 16-bit rows in the store cycle and the one after. The next
store comes at the end of that cycle at the earliest, so no register access waits, and the reset walk clears the
rows. The engine gained six ports for this, and the `tx_slots` and `static_receive` fields of its configuration are
no longer read, so their flip-flops in the register block are removed by synthesis.

| Move, cluster alone on 10661aa | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Change | Kept |
|---|---|---|---|---|---|
| before | 13,608 | 8,801 | 102 | | |
| owned slot table in LUT RAM, scanned | 13,558 | 8,612 | 109 | -50 | yes |
| static receive enables in LUT RAM as well | 13,478 | 8,485 | 113 | -130 in all | yes |
| reset walk waits for `halted` (see below) | 13,487 | 8,485 | 113 | -121 in all | yes |
| rate magnitude and offset limit as complement and carry (`fr_timing`) | 13,613 | 8,801 | 102 | +5 | no |

The four clusters therefore give back about 480 cells, which leaves them near 43,850 against the plan's 37,000. The
whole design was not synthesized again. Both runs pack 30 DP16KD. Alone, the engine went from 4,757 to
4,552 cells, more than the cluster shows, because each TRELLIS_DPR16X4 of the new tables packs into more logic cells
than the two counted here. The `fr_timing` change took 599 cells to 576 alone, by removing two negating carry
chains, but the cluster count did not follow it, so it was not kept. Frame ID bits that select the static receive
bit without the decrement, by rotating the enables, took `fr_filter` from 242 to 234 cells alone, which is noise at
cluster level, and it became moot with the LUT RAM.

### Behavior

The engine is cycle-exact against 10661aa in all nine modes of `make -C tb/unit/fr_engine trace-compare`. The
comparison script now drops the source line from an assertion message before comparing verdicts, because the
assertion of the `+bad=2` mode moved down the file and the verdicts differed in its line number only.

The scan needs the slot before to last nine proto_clk cycles and the static segment to end within the cycle, which
`doc/fr_engine.rst` now states. Any gdStaticSlot of three macroticks or more gives ten cycles. After a schedule load
the first slot can start before its scan ends, and its ownership is then stale, but the engine cannot transmit
before normal active, so no output changes. These limits were derived and not simulated with a short slot.

The tables are written in core_clk and read in proto_clk without synchronization, under the same guard as the
configuration. They are named `slot_storage_cdc_src` and `static_storage_cdc_src` so that the routed crossing
check bounds them as storage.

The first `make tb-short` failed 17 of its 19 cases within 0.2 s each. The log of `flexray_uplink` shows the
engine's configuration assertion, because the register block's reset walk wrote the tables while `halted` still
read low from its synchronizer's reset. The walk now waits for `halted`, so after a core reset the first register
access of the block also waits for it, a few cycles longer than before. The second run passed.

### Checks

These passed on the final RTL: `make -C tb/unit/fr_engine trace-compare` (all nine modes identical with 10661aa),
`trace-compare-bad` (nine of nine modes differ with the late strobe), `sim`, `sim-ftm`, `sim-pair`, `sim-pair-bad`, `sim-bad`, `sim-ftm-bad`, `ftm-fault` and the new `table-faults`
(a slot scan that never begins again and static receive rows read for the other channel, both caught),
`make -C tb/unit/fr_cluster_regs lint sim bad faults` with a new check `engine_tables_follow_words` and its planted
fault `static_low_half`, `make -C tb/unit/fr_buffer_manager lint sim cases`, `make lint`, `make tb-short` (19 passed,
the 6 known misses as listed) and `scripts/mutants.py run --jobs 2` (11 passed). `make -C tb/unit/fr_engine pnr`
(default seed) meets both clocks:

    pnr: proto_clk 110.7 MHz against 107 MHz, PASS
    pnr: core_clk 120.6 MHz against 67 MHz, PASS

The same flow on 10661aa gave 111.4 and 109.6 MHz and 5,192 logic cells, against 5,074 now. The routed crossing
check of the engine and register block (`tests/cases/cdc/engine_regs.sh 1`) passed and lists both tables as
storage:

    storage  LUT RAM engine.slot_storage_cdc_src           core_clk>proto_clk  8.330  24.713  16.383
    storage  LUT RAM engine.filter.static_storage_cdc_src  core_clk>proto_clk  8.255  24.713  16.458

The engine's simulations, planted faults and out-of-context run and the buffer manager tests ran before the reset
walk was made to wait for `halted`, and none of them reads the register block. The trace comparison, the register
block tests, `make lint`, `make tb-short`, the mutants, the crossing check and the cluster count ran after it. The register block's reset value of
`clearing` was realigned with that change, so the sed line of the planted fault `no_walk` follows it. The whole
design was not synthesized or placed again, the four-state run was not made, and hold time was not checked.

### What limits further savings

What is left in the engine is mostly logic that works on every cycle's own data: the codecs at bit rate, the
media access of each channel, the timing's carry chains and the clock synchronization's single adder. The status
counters (149 cells) could live in a counter bank like that of the buffer manager, but the status snapshot would
then lag by a bank round, which changes what a register read returns in a given cycle. The shadow counters (124
cells) must run for both channels, because the channel whose startup frame loads the schedule is known only at the
frame's end. The stale judgement of the transmit head could be shared by the channels only by judging each every
other cycle, which moves discards by a cycle. The parallel compares of the timing (`static_slot >= static_slots`
and the interval end) and the masks of the register block are a few cells each.
