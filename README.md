# microcline-gw

The gateway subsystem of a zone-controller chip and its FPGA prototype. The subsystem joins four dual-channel FlexRay
clusters and sixteen CAN-FD channels to two RGMII gigabit uplinks, with AES-128 CMAC (AUTOSAR SecOC) on secured
static-slot frames, a priority packer with a 100 µs deadline, a trace buffer in SDRAM and a USB FIFO host port. The
RTL in `rtl/` is written for tape-out. The prototype shell in `fpga/` places it on an LFE5U-85F, speed grade 8,
CABGA756.

## What is built

| Unit | Source | State |
|---|---|---|
| FlexRay protocol engine, 4 (codec, clock sync, media access, filters, staging) | `rtl/flexray/fr_engine.sv` | built, non-coldstart node, no transmission in the dynamic segment |
| FlexRay buffer manager and 32 KB SECDED message RAM, 4 | `rtl/flexray/fr_buffer_manager.sv`, `fr_mram.sv` | built, no transmit queues for downstream frames |
| AES-128 CMAC engine, 8, and the shared key store | `rtl/cmac/` | built |
| CAN-FD unit: FIFO banks, channel registers, router and downstream ports | `rtl/can/gw_can.sv` | built, in the subsystem with a stand-in engine |
| CAN-FD front ends and shared frame processors | `rtl/can/gw_can_engine.sv` | built and unit-tested, not in the subsystem (area) |
| Router, routing table, priority and bulk packers, CAN bus port | `rtl/router/gw_router_top.sv` | built |
| Downstream path: unpackers, downstream table, transmit queue writes | `rtl/router/gw_downstream.sv` | built, FlexRay queue port ends in a sink |
| Gigabit MAC transmitter and receiver with their bridges, PHY management, 2 | `rtl/mac/` | built |
| Trace capture, SDRAM controller, page ring, cluster record merge | `rtl/trace/` | built, FlexRay received frames only |
| Host bridge, register bus, time base, trace readout packets | `rtl/host/` | built |
| Clock and reset unit, clock-crossing library | `rtl/clkrst/`, `rtl/common/` | built |
| Prototype shell: pins, PLLs, I/O cells | `fpga/` | built |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, clocks, formats, packing and routing rules, SecOC, crossings, resets, budgets, unit details |
| `doc/interface.rst` | ports of the top level and the subsystem, register map, outcome of every access race |
| `doc/design_review.rst` | design review findings, their fixes and the test or run that covers each |
| `doc/pins.rst` | pin and bank plan, clock plan and PLL parameters |
| `doc/floorplan.rst` | block RAM floorplan of the prototype and its reasons |
| `doc/cdc.rst` | clock-crossing rules, the routed crossing check and its bounds |
| `doc/can.rst` | CAN-FD controllers: structure, bit timing, FIFOs, ports, registers, tests |
| `doc/trace.rst` | trace capture, SDRAM controller, page ring and its registers |
| `doc/mac_rx.rst` | uplink receivers and PHY management |
| `doc/testbench.rst` | top-level testbench, models, checks and test list |
| `doc/mutants.rst` | faults planted in CI and the rules of their table |
| `doc/release_checks.rst` | coverage, four-state run and netlist smoke test, with their results |
| `model/README.md` | reference model library and its command-line program |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make -j4 test

It checks the pin constraints against the Trellis database and the flow checks against bad inputs, lints the RTL
with Verilator `-Wall` and Yosys `read_slang`, runs the reference model's unit tests, plants the faults of the
mutant table and requires each to be caught, runs the named unit cases of the buffer manager, cluster registers,
clock synchronization, trace unit, uplink receivers, MAC transmitter, host readout, router, CAN FIFO banks,
downstream path and CAN unit with their bad inputs, and the CAN engine's cases with 8 and 9 channels, which have no
bad input there, and the short negative runs (planted faults, flipped expectations and the runners' self-tests,
listed under Negative runs in `doc/testbench.rst`), runs the short top-
level testbench, synthesizes the whole design with `synth_ecp5`, packs it with `nextpnr-ecp5 --pack-only` and prints
the unit table against the area plan (`build/pack/unit_table.md`). The tools are Yosys 0.69, nextpnr-ecp5 0.11,
Verilator 5.046 and g++ 12 as installed on the build machine. Synthesis alone took 11 to 20 minutes on the machines
used so far, and it runs beside the other checks, so a full CI run on a clean checkout takes 12 to 21 minutes.

Runs outside CI are make targets as well.

| Target | Result |
|---|---|
| `make model` | the Murphi protocol models with rumur, and their faulty variants |
| `make tb-long` | the long top-level testbench list |
| `make pnr` | full place and route on the committed seed (2) with the floorplan of `doc/floorplan.rst`, bitstream packed with ecppack, timing summary, unit table and routed crossing check |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make cdc-delays` | the routed crossing-delay check on its own test design, also run by `make unit-cases` |
| `make negative-runs` | the bad inputs and planted faults too long for CI (Negative runs in `doc/testbench.rst`) |
| `make ooc` | each unit placed and routed alone, out of context |
| `make coverage` | line coverage of the RTL by the short top-level list |
| `make four-state` | the four-state Icarus run of the subsystem after reset |
| `make netlist-smoke` | the host register case on the synthesized netlist |
| `make release` | every result above, from committed files |

Each unit also has its own testbench and out-of-context timing flow under `tb/unit/`.

Stages are keyed by the content of their inputs, so a stage reruns only when a file it reads has changed. Results go
to `build/`, which you can link to a cache folder.

## Status

Figures name the run record in `runs/` or the command that they come from.

### Met

- The short top-level testbench passes 32 cases at the pins, with every uplink frame compared bit for bit against
  the reference model, every gateway FlexRay transmission and tag checked, the downstream path at line rate on both
  uplinks, the trace read back from an SDRAM model over the USB port with the assumed read data window, resets of
  each domain in mid-traffic, a key slot without a key on the transmit and the receive side, and the rate correction
  against drifting sync nodes (`doc/testbench.rst`, `make tb-short`). Four cases of the short list and one of the
  long list run as listed misses, each with its reason and the checks that it must fail in
  `tests/cases/top/known_misses.txt`. A listed case that passes, crashes, times out or fails another check fails the
  run. The long list passes 14 cases with its one listed miss (`make tb-long` on commit 94ed79e).
- The unit testbenches of the CAN unit (30 of 31 cases with 16 channels and one listed miss, one case with 17
  channels), the CAN FIFO banks, the downstream path, the uplink receivers, the trace unit, the host readout, the
  buffer manager (with the forced ring counterexamples RX-1 and RX-3), the FlexRay engine's clock synchronization
  (full table, clipping, damping) and the MAC transmitter (random runs, core resets and the bulk throughput bound)
  pass in `make unit-cases` with their bad inputs. The CAN engine's unit testbench passes its 27 cases there with 8
  and with 9 channels, with no bad input of its own. The planted faults of the downstream path, trace unit, router,
  buffer manager, CMAC engine, host readout and MAC transmitter core resets, the flipped CAN unit and model checks,
  and the crossing check's bad designs run there too. The CAN engine mutants, the planted faults of the CAN FIFO
  banks, uplink receivers, message RAM, codec, engine and cluster registers, and the top-level flip and fault runs
  run only in `make release` (`make negative-runs`, every one caught on commit 94ed79e).
- The reference model passes 876 unit checks, including configuration checker rule 4 for the CAN bus shares
  (`make model-test`).
- The protocol models pass, and each of their ten faulty variants reports its error
  (`runs/2026-12-21-model-*.md`).
- Every planted fault of the mutant table is caught (13 live rows, `make mutants` on bff6bc0), and the equivalent
  and removed rows are listed with their reasons (`tests/cases/mutants/table.tsv`, `doc/mutants.rst`).
- The pack and route flows fail when a PLL output's constraint disagrees with its dividers
  (`runs/2026-12-23-pll-divider-guard.md`).
- The whole design synthesizes and packs in CI: 75,732 of 83,640 logic cells (90.5 %) and 200 of 208 DP16KD, with
  the CAN unit's stand-in engine (`make pack` on commit 94ed79e, unit table below; the clean CI run of 883ea00 took
  12.0 minutes).
- The short top-level list covers 92.9 % of the RTL's lines that the subsystem elaborates (6,533 of 7,036), above
  the 90 % target (`make coverage` on commit 94ed79e, `doc/release_checks.rst`). The CAN engine is not in that count,
  because the subsystem holds its stand-in.
- The four-state Icarus run shows no unknown output in 1,501 samples after reset, on the RTL and on the elaborated
  design (`make four-state` on commit 94ed79e). It leaves out the CAN front ends and frame processors, which the
  subsystem does not build.
- The netlist smoke test passes `host_registers` (54 checks) on the synthesized netlist (`make netlist-smoke` on
  commit 94ed79e).
- Every unit built so far meets its out-of-context clock aim on at least one seed, except the CAN engine, as given in
  its section of the specification or its chapter. The CAN FIFO bank meets its aims on seeds 1 to 3 (core_clk 76.9,
  80.2 and 72.7 MHz against 67, proto_clk 133.3, 135.1 and 132.2 MHz against 107, `tb/unit/can_fifo/ooc.sh` on
  commit 94ed79e).

Unit table of the full synthesis against the area plan (`make pack` on commit 94ed79e):

| Unit | Logic cells | LUT4 | Carry | Distributed RAM | Flip-flops | DP16KD | Budget cells | Budget DP16KD | Within budget |
|---|---|---|---|---|---|---|---|---|---|
| FlexRay cluster controllers (4) | 42,641 | 36,591 | 4,106 | 1,944 | 27,740 | 120 | 37,000 | 112 | no, +5,641 cells and +8 DP16KD |
| CAN-FD controllers with FIFOs (16) | 6,204 | 4,962 | 330 | 912 | 4,172 | 40 | 8,500 | 40 | yes |
| AES-CMAC engines (8) and shared key store | 11,306 | 10,466 | 72 | 768 | 6,514 | 4 | 10,700 | 4 | no, +606 cells |
| Router, tables, packers, unpacker, downstream lookups | 7,194 | 5,596 | 1,094 | 504 | 4,110 | 20 | 6,000 | 22 | no, +1,194 cells |
| Gigabit MACs transmit and receive (2) | 4,849 | 3,375 | 1,258 | 216 | 2,678 | 10 | 4,000 | 10 | no, +849 cells |
| Trace capture, SDRAM controller, readout | 1,810 | 1,476 | 334 | 0 | 1,300 | 4 | 3,300 | 8 | yes |
| Host bridge, register bus, time base | 1,648 | 1,154 | 440 | 54 | 941 | 2 | 900 | 0 | no, +748 cells and +2 DP16KD |
| Clock, reset, interface bridges and glue | 80 | 80 | 0 | 0 | 90 | 0 | 2,600 | 0 | yes |
| Total | 75,732 | 63,700 | 7,634 | 4,398 | 47,545 | 200 | 73,000 | 196 | no |

Cells without an instance path: 2,477 given to the unit of the cells around them, 4 counted as glue.

### Open

- The whole design does not route. It places on seeds 1 to 4, but router2's overuse falls to 29,212 to 32,448 wires
  by iteration 8 and then grows on every seed, so there is no routed timing, hold figure, crossing check or
  bitstream of the current design (`runs/2026-12-23-pnr-fifo-wait.md`, commit 94ed79e, 90.5 % of the logic
  cells). The last design that routed and met every clock on the committed seed was 872bffc at 79.3 %, before
  the CAN-FD unit, the downstream path, the uplink receivers, the trace unit and the key store were added
  (`runs/2026-12-21-pnr-timing-fixes.md`).
- The FlexRay clusters miss their area budget by 5,641 cells after three attempts, and the router, MAC and host rows
  are over theirs as well, so the design is above the plan's total of 73,000 cells.
- The CAN-FD front ends and frame processors are built and unit-tested, but they need about 10,600 logic cells, so
  the subsystem holds a stand-in engine and the top-level CAN cases run as listed misses.
- FlexRay transmission of downstream frames (transmit queues, dynamic segment), trace records of CAN frames,
  transmitted frames and internal state, and the full-load top-level run are not built. The known issues below list
  these and every other open item.

## Known issues

| Item | Reason |
|---|---|
| Design does not route | `make pnr-seeds` on commit 94ed79e (75,732 logic cells, 90.5 %, 200 DP16KD) was stopped in router2 on all four seeds at iteration 13 to 16, when the overuse had grown from its low of 29,212 to 32,448 wires at iteration 8 to 40,948 to 47,389 (`runs/2026-12-23-pnr-fifo-wait.md`); the runs on b1c1400, 5977369 and c425a7c behaved the same (`runs/2026-12-23-pnr-share-fit-sdram-phase.md`), and so did the builds of a610924 and 4ef29ef at 90.4 %, d667897 at 90.3 % and bff4ec3 at 87.1 % (`runs/2026-12-23-pnr-design-defect-mends.md`, `runs/2026-12-22-pnr-full-design.md`, `runs/2026-12-22-pnr-key-store-can-fifos.md`). Router2's heat map of 5977369 puts the overuse between the two message RAM rows, most in the left half, where the buffer managers of clusters 0 and 1 share their strips with the CAN FIFO blocks; by net, the buffer managers lead, followed by the CAN unit and the router. The placer's estimates before routing miss core_clk (40.14 to 49.68 MHz), proto_clk and sdram_clk on every seed of 94ed79e, and rx0_clk, rx1_clk and host_clk on some. The last design that routed was 872bffc at 79.3 %. |
| Area budgets missed | The unit table of `make pack` (commit 94ed79e, `build/pack/unit_table.md`) puts the FlexRay clusters at 42,641 logic cells and 120 DP16KD against 37,000 and 112, the CMAC engines with the key store at 11,306 against 10,700 (about 450 more than before the snapshot could abort the transmit context, so its abort logic is no longer constant; reasoned, not measured), the router row at 7,194 against 6,000 (the downstream path takes 1,775 of it out of context), the MACs at 4,849 against 4,000 and the host row at 1,648 and 2 DP16KD (the trace readout bridge and framer sit in the host bridge) against 900. Three attempts on the clusters are recorded (`runs/2026-12-22-fr-cluster-area.md`): about 400 cells a cluster in the message RAM and ring writers (taken), one SecOC verifier for both channels (175 cells a cluster, not taken because it adds up to 0.9 µs of verification latency) and a third on the protocol engine and register blocks, which keeps the slot table and the static receive enables in LUT RAM inside the engine (about 120 cells a cluster, taken, cycle-exact by `trace-compare`). The cluster budget is not met, and no other unit has room to give, so the whole design is above the plan's 73,000 cells. The trace payload buffers of the clusters, which synthesis removed while their record ports were open, now count as well. Rows move by up to about 500 cells between builds whose RTL differs little (the host row was 1,631 cells in the CI run of 4ef29ef, 2,134 at a610924, 1,625 at 5977369, 1,460 at c425a7c and 1,648 at 94ed79e, with no change to the host RTL), most likely because the 2,463 to 3,049 cells without an instance path are given to the unit of the cells around them; this was not investigated further, so a row is good to about that margin. |
| CAN-FD frame processors not in the subsystem | The front ends and the two frame processors (`rtl/can/gw_can_engine.sv`) pass their 27 harness cases with 8 and 9 channels (`tb/unit/can_engine`) and the CAN unit testbench with them passes 30 of 31 cases with 16 channels and its one case with 17 (`tb/unit/can`), but out of context a front end takes 368 logic cells and an engine of eight channels 5,294 after one round of area work (619 and 7,219 before, `runs/2026-12-22-can-engine-area.md`), so sixteen channels need about 10,600 where the area plan leaves about 4,000. The subsystem therefore builds `gw_can` with `FRAME_PROCESSORS` at 0, a stand-in that sends each queued frame without a bus, and its CAN pins stay recessive. The top-level CAN cases (`dr2_can_extended_ids`, `dr6_canfd_64_bytes`, `can_loop_delay`, `dr13_can_bus_share`) run as listed misses; they passed against the CAN RTL with the engine in the testbench writer's own build. The engine also misses its out-of-context aim of 107 MHz (88.3 to 89.9 MHz on three seeds, the processor's third stage), and its known protocol limits are listed in `doc/can.rst`. |
| CAN unit case `proto_reset` | The FIFO banks now refuse writer transfers while either half is flushed, and both frames written after the reset are sent (`runs/2026-12-22-can-writer-refusal.md`). The case still fails two checks and stays a listed miss (`tests/cases/can_unit/known_misses.txt`): it starts counting channel 0's frames only after channel 1's frame has ended, and with seed 21 the channel 0 frame starts 8 µs after the channel 1 frame. |
| FlexRay engine features not built | Coldstart, wakeup, CAS/MTS symbols, normal passive, transmission in the dynamic segment, the transmit queues of transmit buffers for downstream frames, the network management vector and receive cycle filtering are not built. The gateway integrates as a non-coldstart node only, and the downstream path's FlexRay port ends in a sink that takes every word. |
| Trace gaps | Only received FlexRay frames reach the trace: CAN frames, transmitted frames and the state sampler are not built, and the DR-12 run at full bus load is not written. A FlexRay record carries the staging descriptor's status, which has no verification result, so a frame whose tag fails is traced like one whose tag passes (`trace_tag_failures`, listed miss); the specification's trace table has no field for it. The specification does not fix the point of a frame at which its timestamp is taken. |
| Verification latency budget | The configuration checker takes 5.44 µs as the worst verification latency after a secured frame (three blocks of 70 cycles, 10 for the verdict and 52 for the key store's read port), so a secured frame in the last static slot needs a following interval of at least that. The 5 µs minislot after slot 64 of the tightest schedule is now refused, where 4.1 µs had passed before the key store. The figure stacks worst cases and is not measured at bus rate. |
| Downstream details | The downstream path takes 1,775 logic cells out of context, about 275 above what the router row leaves it. A container of 4-byte entries holds at most 255 of them, so a line-rate uplink carries at most 30.0 million entries a second against the budget's 30.4 million. The table has no overflow store, and a word written at a bucket that its key does not hash to can answer for another key. Padding bytes inside an entry are not checked. The top-level downstream cases (`dr5_downstream_line_rate`, the receive reset cases) count accepted entries in the CAN uplink shares through TX_LEVEL, because the CAN frame processors are a stand-in and the FlexRay transmit queues are not built. The second-review transmit-queue case (SR-4) is not tested. |
| MAC receiver details | A frame in the first RXC cycle after a receive reset is counted as RESET and not passed on. Broadcast and multicast frames are discarded as address mismatches, and VLAN frames of 1522 bytes count as too long. More than 255 frames in a row refused by a full FIFO are not counted. Out of context, with the settings of the full synthesis, a receiver takes 830 logic cells and its PHY management 66 (`doc/mac_rx.rst`), so the receive side of both uplinks takes 1,792 cells, where 1,299 remain of the MAC budget of 4,000 after the transmitters' 2,701. |
| Block RAM padding | Memories of 16 or 32 rows are declared 64 rows deep so that Yosys maps them to block RAM, because the wrapper has no memory-style parameter. On the chip this wastes SRAM area. |
| USB FIFO TXE# pulses | The host port writes one byte in every cycle that TXE# allows and replays refused bytes, which is exact only if TXE# stays high for at least 3 CLKOUT cycles once it rises (an assumed figure of the chip). A shorter pulse reorders bytes, and `make -C tb/unit/host_readout limit` shows it. A byte strobed in the cycle before a host or core reset still reaches the chip, because the shell's strobe registers have no asynchronous preset, so the host purges after the reset. Trace readout is tested against a stand-in page server only. |
| Codec glitch tolerance | Two 2-sample glitches that touch bit edges in one byte can move the strobe out of its bit. Glitches away from edges are filtered. |
| CMAC transmit starvation | Receive blocks displace transmit work, so a transmit tag waits while receive blocks come at least every 102 cycles. At bus rate they come every 640 cycles or more. K2 is formed from K1 at each load rather than stored. |
| Buffer manager gaps | Transmitted frames are not traced, secured frames of one channel are verified one at a time, and a host write to a transmit freshness counter between its increment and read-back gives the frame the host's value. An ECC error on a ring word read back and a missed slot event are not tested at unit level, and a key slot without a key only at the top level (`secured_key_missing`, `secured_rx_key_missing`). A tag abandoned at its target slot leaves its freshness counter one step on. The snapshot still waits for staging room in the words after a header without a limit. The engine frees that room as it sends the frames staged for earlier slots, so the wait ends before the frame's own slot in normal active, but it is not bounded by a check. |
| CAN drop counts | The drop counts are exact at up to one pulse in 10 cycles per channel from the router and one in 2 from the downstream path while events and counter reads take up to 116 and 92 cycles of a count's wait (`doc/can.rst`); a faster pace is reported by a simulation assertion only. A bus frame whose first word meets a flush could be counted as dropped on a channel and still be written after the reopening (reasoned, not simulated). |
| Rate after a schedule reload | After a sync loss the timing unit keeps applying the previous rate correction until the first cycle end after the schedule is reloaded, while the clock synchronization has already cleared its own copy (found by reading the RTL, not simulated). |
| Message RAM waiting bounds | The bounds on waiting (45 cycles for a read, one more than before the write register) are derived by argument and checked by the `bound` test only, and the Murphi model checks liveness only. Its variant without the new refusal stops on a stale read, so the lost update through a read-modify-write is shown only by the testbench fault. A single-bit error is corrected on read but not scrubbed. |
| Packer sweep | The router testbench's `old_bulk_frames` case sends eight sources a priority entry each, 80 to 252 bulk frames after their own bulk frame, and expects barrier 0. `make -C tb/unit/router faults` requires it to catch the sweep disabled, which gives six of the eight frames on each uplink barriers of 129 to 264. The sweep's bound (a handed-over frame invalidated at most 17 frames behind) is argued in the RTL for bulk joins every other cycle and not tested at that rate, which the router does not produce (one entry in about 13 cycles). |
| Clock crossings | When a bridge's near side resets, the far port's ready or valid falls asynchronously, so a transfer count can be off by one (the word is flushed either way). A gtx reset cuts a frame on the wire without TX_ER. The routed crossing check takes nextpnr's worst arrival at each capturing input, which behind logic is an upper bound that may belong to another launch clock. It assumes that a held handshake word is used only while its valid is high (not proved for the acknowledge, flush and ring-claim flops that it reaches), does not time the four two-clock block RAMs (write-before-pointer order was read in the RTL only), and finds quasi-static registers by a text scan of the RTL, which must match the netlist. A cluster's configuration writes are now refused from the RUN write itself and for 8 core cycles after RUN is cleared, which covers the 80 ns that `halted` takes to follow RUN; this is checked against an engine model in `tb/unit/fr_cluster_regs` (case `config_refused_from_run_write`, which fails on the previous RTL), not against the engine itself. The quasi-static argument is checked on the core side only. |
| Bulk uplink throughput | The MAC admits one bulk frame at a time to keep the priority latency bound, so the next bulk frame is copied into the bridge only after the previous one has left the wire, and 1500-byte bulk frames alone reach 61.38 % of line rate (about 599 Mbit/s of payload), against the 61.8 % that the admission allows (`tb/unit/mac/run.sh throughput`, Bulk throughput in `doc/mac.rst`, `runs/2026-12-23-mac-bulk-throughput.md`). That is above the specified upstream load. The 12-byte gap of the transmitter rework does not raise the figure, because bulk frames alone are never back to back, and the same mode on the transmitter before the rework gives 61.44 %. With a priority frame due every 10 µs the bulk frames reach 66.09 % and the priority frames 8.19 %, because a priority frame waiting on its barrier admits a second bulk frame. |
| I/O timing budgets | Input timing of RGMII receive, SDRAM reads and USB FIFO inputs is not budgeted (nextpnr does not time pin-to-register paths), and the PLL loop filter settings are typical values. The SDRAM clock lags sdram_clk by 270° and the read pipeline has 3 stages, so the input register's edge falls inside the read data window of the assumed tAC of 5.4 ns and tOH of 3.0 ns at CAS latency 2, 22.9 to 30.5 ns after the command leaves the output register, 7.1 ns after the window opens and 0.5 ns before it closes, before pad and board delays (`sdram_read_window`, which fails with 2 or 4 stages or with a 180° phase). The trace unit testbench models the 270° phase in whole cycles. After an SDRAM reset alone the controller waits the full 200 µs power-up time again. |
| Release checks on the current design | Line coverage (92.9 %), the four-state run and the netlist smoke test pass on commit 94ed79e (`doc/release_checks.rst`). The coverage leaves out the CAN engine's lines, the four-state run leaves out the CAN front ends and frame processors, which the subsystem does not build, and the routed crossing check has no routed design. |
| Netlist smoke test covers one case | The smoke test runs only `host_registers`, because the flattened netlist keeps no copy of the router's arrival strobe that the uplink checks need. |
| Reference model limits | The routing table builder fills about 1,100 routes reliably. Configuration checker rule 4 computes the CAN bus share from the routing table and each channel's bit timing (72 bytes a source plus the arrivals during the channel's longest frame); the FlexRay per-buffer bound of DR-15 is a separate model function with no top-level case. A classic data frame received with a DLC of 9 to 15 is shown with DLC 8. |
| Protocol counterexamples as directed tests | MR-1 to MR-6 are directed tests of the message RAM testbench. RX-1 (a verdict ready while the router still reads the previous entry) and RX-3 (a delayed ring write ahead of the CMAC read) are forced by the buffer manager cases `ring_verdict_early` and `ring_write_delayed`, and the ring-full case (RX-2) and the snapshot races (TX-1, TX-2) are exercised by named phases of that testbench. |
| Protocol model reductions | The message RAM pipeline model has two words, three read and two write requesters, and checks reads at grant only. The ring model has one source and fixed-size entries. Each model's omissions are listed in the specification. |
| Reset distribution | nextpnr carries only clocks on the global networks, so each domain reset is one net on general routing. The proto reset is staggered into the four clusters and the CAN unit through a shift register, and each uplink transmitter now takes the gtx reset from a flop of its own. The core reset is still a single net. Putting the resets on global buffers from a pre-pack script was tried and dropped: the eight globals that reach fabric pins went to the clocks first (`runs/2026-12-21-pnr-timing-fixes.md`). |
| Transmitter and engine rework checks | The MAC transmitter's one-cycle-later close on a core reset is exercised by the core reset runs of its unit testbench (`tb/unit/mac/run.sh core-resets`, in `make unit-cases` with seven planted faults in `core-faults`), which pass. One departure from `doc/mac.rst` is kept out of CI and run by name. A completion that waits in the gtx domain when a core reset alone asserts is counted after the reset, one more than the frames sent since (`run.sh core-counts` fails in 6 of 6 seeds). In the subsystem the gtx reset asserts with every core reset and clears it. The block RAM read without its output register caps the transmitter at about 197 MHz out of context. The engine rework is shown cycle-exact by comparing every engine output over the nine unit testbench modes (`make -C tb/unit/fr_engine trace-compare`, about 6 minutes, not in CI), not by a formal proof; its room-compare assumption is covered by a simulation assertion. The earlier result of a two-engine testbench (66 failed filter checks in both engines) did not reproduce: 66 is exactly the number of failures when a filter table is never written, and the rebuilt case (`make -C tb/unit/fr_engine sim-pair`, two engines with their own clusters, drift and filter tables, in `make unit-cases`) passes 726 checks. Its bad variant gives engine 1 the table of engine 0 and fails on engine 1 only. |
| Area rework checked by testbenches | The area rework changed internal timing that no port specifies: the filter result of a cluster can come 39 proto_clk cycles after the test starts when both channels start together (19 before), a verdict up to 184 cycles after its descriptor (156), the last staged word of a secured frame 259 cycles after the slot event (243), a CMAC block takes 55 cycles (53), and a router counter read takes up to 11 cycles. Each is inside its bound. The rewritten clock synchronization, cluster registers and SecOC verifier were also compared with their previous versions by testbenches kept outside the repository. The third FlexRay area attempt keeps the slot table and the static receive enables in LUT RAM inside the engine: the register block's reset walk now waits for `halted`, so the first register access after a core reset waits a few cycles longer, and a static slot must last at least 10 proto_clk cycles (3 macroticks) for the engine's scan of the slot table, which is derived, not simulated with a short slot. |
| Clock synchronization coverage | The engine testbench checks the fault-tolerant midpoint with k = 0, 1 and 2, tables of 15 sync frames with a sixteenth ignored, an offset term clipped at its positive limit, a rate correction clipped at its negative limit and a damping of 3 microticks from both sides (`make -C tb/unit/fr_engine sim-ftm`, in `make unit-cases` with its bad inputs in `sim-ftm-bad`). An offset term clipped at its negative limit, a rate correction clipped at its positive limit, a clipped term in integration check and other damping values are not exercised, and the ignored sync frame is always the last of the cycle. An odd midpoint sum rounds toward minus infinity (FlexRay protocol engine chapter), and the testbench accepts either rounding. The merge pairing relies on each table holding ascending, unique frame IDs, which the media access unit ensures. |
| Cluster register block | The unit testbench (`tb/unit/fr_cluster_regs`) checks that the reserved bits of FILTER_FRAME (15:11 and 30:27) and TX_SLOT (31:27) read as zero after a write of all ones, and its planted faults `frame_reserved_bits` and `slot_high_bits` store those bits. The block's read-back copies in LUT RAM are cleared by a 32-cycle walk after a core reset, during which register accesses wait. On the chip the copies add 960 storage bits per cluster. |
| Router details | The router testbench's `flush_change` case shortens and then lengthens both flush times while containers of both classes are open on both uplinks, and checks that the open containers keep their flush time and new ones take the new one. A planted fault that cuts open timers to a shortened flush time fails it. The `flush_arrival` case writes a flush time in the arrival cycle of a container's first entry, acknowledged in that cycle (the container takes the new flush time) and presented in it (the old one), and planted faults that give the packers the written value one cycle early or late fail it. The counter sweep visits every counter every 10 cycles and a counter steps at most once in 11, which a simulation assertion guards. A key written into two overflow slots (a programming error) gives an OR of their slot numbers. |
| SecOC and snapshot test gaps | The buffer manager case `secoc_timeout_start` reaches the verifier's time-out in the start cycle of the CMAC receive context only by holding the start handshake in its testbench, because nothing in the design keeps that context busy when the verifier starts it. The snapshot reads tag bytes from the CMAC context, which holds its tag until its next start. |
| Message RAM timing out of context | The message RAM built alone with four read and four write ports reaches 67.97 MHz on seed 1 after its write register (66.72 MHz before, aim 67 MHz); seed 2 was not rerun. The buffer manager uses one read and one write port and reaches 93.5 MHz on seed 1 with the verifier of c425a7c (90.50 and 86.39 MHz on seeds 1 and 2 before). |
| Unit flows use the default mapping | The out-of-context flows of the units under `tb/unit/` synthesize without `-nowidelut`, unlike the full design, so their cell counts differ from a unit's share of the full design by up to about 300. The specification's unit sections give both where they were measured. |
| Floorplan by block RAMs only | The floorplan fixes 176 block RAMs and leaves every logic cell to the placer (`doc/floorplan.rst`). It names cells by their synthesized names, so a change of hierarchy or memory mapping must be followed in `fpga/floorplan.py`, which fails when a name is missing. The earlier attempts without a floorplan, with quadrants and with strips alone are in `runs/2026-12-21-pnr-floorplan-strips.md`. The CAN FIFO blocks take the free sites from the left edge, which reaches column 64 on the outer rows. Holding the CMAC engines in their cluster's columns (`GW_CMAC_REGION`) did not change router2's overuse at 87 % (`runs/2026-12-22-pnr-key-store-can-fifos.md`). |
| CI time | The clean CI run of commit 883ea00 took 12.0 minutes, within the aim of twenty, with the short negative runs in `make unit-cases`; those of 7498160, 66f5a55 and 371b8fa took 13.6, 12.4 and 14.9 minutes, beside other runs. Synthesis alone took 11 to 15 minutes on this machine and 18 to 20 minutes on earlier ones, so CI can approach twenty minutes on a slower machine. |
