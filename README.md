# microcline-gw

The gateway subsystem of a zone-controller chip and its FPGA prototype. The subsystem joins four dual-channel FlexRay
clusters and sixteen CAN-FD channels to two RGMII gigabit uplinks, with AES-128 CMAC (AUTOSAR SecOC) on secured
static-slot frames, a priority packer with a 100 µs deadline, a trace buffer in SDRAM and a USB FIFO host port. The
RTL in `rtl/` is written for tape-out. The prototype shell in `fpga/` places it on an LFE5U-85F, speed grade 8,
CABGA756.

## What is built

| Unit | Source | State |
|---|---|---|
| FlexRay protocol engine, 4 (codec, clock sync, media access, filters, staging) | `rtl/flexray/fr_engine.sv` | built, non-coldstart node |
| FlexRay buffer manager and 32 KB SECDED message RAM, 4 | `rtl/flexray/fr_buffer_manager.sv`, `fr_mram.sv` | built |
| AES-128 CMAC engine, 8 | `rtl/cmac/gw_cmac.sv` | built |
| Router, routing table, priority and bulk packers | `rtl/router/gw_router_top.sv` | built |
| Gigabit MAC transmitter with its 125 MHz bridge, 2 | `rtl/mac/gw_mac_tx.sv` | built |
| Gigabit MAC receiver with its receive bridge, and PHY management, 2 | `rtl/mac/gw_mac_rx.sv`, `gw_mdio.sv` | built, frames end in a sink |
| Host bridge, register bus, time base | `rtl/host/` | built |
| Clock and reset unit, clock-crossing library | `rtl/clkrst/`, `rtl/common/` | built |
| Prototype shell: pins, PLLs, I/O cells | `fpga/` | built |
| CAN-FD controllers, unpacker and downstream table, trace capture and SDRAM controller | | not built, pins held at safe levels |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, clocks, formats, packing and routing rules, SecOC, crossings, resets, budgets, unit details |
| `doc/interface.rst` | ports of the top level and the subsystem, register map, outcome of every access race |
| `doc/design_review.rst` | design review findings, their fixes and the test or run that covers each |
| `doc/pins.rst` | pin and bank plan, clock plan and PLL parameters |
| `doc/floorplan.rst` | block RAM floorplan of the prototype and its reasons |
| `doc/cdc.rst` | clock-crossing rules, the routed crossing check and its bounds |
| `doc/testbench.rst` | top-level testbench, models, checks and test list |
| `doc/mutants.rst` | faults planted in CI and the rules of their table |
| `doc/release_checks.rst` | coverage, four-state run and netlist smoke test, with their results |
| `model/README.md` | reference model library and its command-line program |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make -j4 test

It checks the pin constraints against the Trellis database and the flow checks against bad inputs, lints the RTL with
Verilator `-Wall` and Yosys `read_slang`, runs the reference model's unit tests, plants the faults of the mutant table
and requires each to be caught, runs the named unit cases of the buffer manager, cluster registers and clock
synchronization with their bad inputs, runs the short top-level testbench, synthesizes the whole design with `synth_ecp5`
and packs it with `nextpnr-ecp5 --pack-only`. The tools are Yosys 0.69, nextpnr-ecp5 0.11, Verilator 5.046 and
g++ 12 as installed on the build machine. Synthesis alone takes about 14 minutes, and it runs beside the other
checks, so a full CI run on a clean checkout takes about 15 minutes.

Runs outside CI are make targets as well.

| Target | Result |
|---|---|
| `make model` | the Murphi protocol models with rumur, and their faulty variants |
| `make tb-long` | the long top-level testbench list |
| `make pnr` | full place and route on the committed seed (2) with the floorplan of `doc/floorplan.rst`, bitstream packed with ecppack, timing summary and routed crossing check, 25 to 31 minutes |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make cdc-delays` | the routed crossing-delay check on its own test design |
| `make ooc` | each unit placed and routed alone, out of context |
| `make coverage` | line coverage of the RTL by the short top-level list |
| `make four-state` | the four-state Icarus run of the subsystem after reset |
| `make netlist-smoke` | the host register case on the synthesized netlist |
| `make release` | every result above, from committed files |

Each unit also has its own testbench and out-of-context timing flow under `tb/unit/`.

Stages are keyed by the content of their inputs, so a stage reruns only when a file it reads has changed. Results go
to `build/`, which you can link to a cache folder.

## Status

Figures name the run record in `runs/` that they come from.

### Met

- The whole design places, routes and packs its bitstream on each of seeds 1 to 4 with `make pnr-seeds`, using the
  block RAM floorplan of `doc/floorplan.rst`: 66,315 of 83,640 logic cells (79.3 %), 41,190 flip-flops and 140 of
  208 DP16KD (`runs/2026-12-21-pnr-timing-fixes.md`, final run of commit 872bffc).
- Every clock is met on the committed seed 2 and on seeds 3 and 4, and nextpnr reports no hold violation on any of
  the four seeds (same run, table below). The committed seed was changed from 1 to 2 after this run, because seed 1
  misses proto_clk by 0.14 MHz; all four seeds are reported.
- The routed crossing check passes on all four seeds: 45,505 launch and capture pairs in 77 groups, every
  synchronizer input, held word and quasi-static configuration path inside the bound derived in `doc/cdc.rst`
  (same run).
- The short top-level testbench passes 18 cases at the pins, with every uplink frame compared bit for bit against the
  reference model, every gateway FlexRay transmission and tag checked, and resets of each domain in mid-traffic
  (`doc/testbench.rst`). The four cases that need unbuilt units run as listed misses.
- The protocol models pass, and each of their ten faulty variants reports its error
  (`runs/2026-12-21-model-*.md`).
- Every planted fault of the mutant table is caught, and the equivalent and removed rows are listed with their
  reasons (`tests/cases/mutants/table.tsv`).
- The short top-level list covers 94.8 % of the RTL's lines (4,467 of 4,710) on the RTL of commit f897170, above the
  90 % target (`make coverage`, `doc/release_checks.rst`).
- `host_registers` passes on the synthesized netlist of commit f897170 (`make netlist-smoke`,
  `doc/release_checks.rst`).
- The four-state Icarus run shows no unknown output of the subsystem after reset, in the RTL and in its Yosys
  elaboration (`make four-state`, `doc/release_checks.rst`).
- Every unit meets its out-of-context aim of a third above its clock on at least one seed, as given in its section
  of the specification.

Routed clocks of commit 872bffc in MHz (`runs/2026-12-21-pnr-timing-fixes.md`, final run of commit 872bffc):

| Seed | core_clk (50) | proto_clk (80) | gtx_clk (125) | host_clk (60) | Hold violations |
|---|---|---|---|---|---|
| 1 | 55.64 | 79.86, missed | 126.82 | 153.44 | 0 |
| 2 (committed) | 50.73 | 89.20 | 126.69 | 139.80 | 0 |
| 3 | 56.31 | 85.22 | 138.52 | 159.03 | 0 |
| 4 | 55.43 | 82.66 | 134.12 | 160.62 | 0 |

### Open

- Seed 1 misses proto_clk by 0.14 MHz, and the margins of the committed seed are small (core_clk 50.73 MHz,
  gtx_clk 126.69 MHz). The remaining limits are the message RAM read address and the CMAC tag path in core_clk, the
  timing unit and clock synchronization in proto_clk, and the gtx reset net in gtx_clk (`runs/2026-12-21-pnr-timing-fixes.md`, final run of commit 872bffc).
- The CAN-FD controllers, the unpacker and downstream table and the trace unit are not built, and the logic
  left (about 17,300 logic cells) is less than their estimates. The known issues below list these and every other open
  item.

## Known issues

| Item | Reason |
|---|---|
| CAN-FD controllers not built | The sixteen controllers and their FIFOs are not written. Their pins sit at safe levels (TXD recessive, STB asserted), and the top-level cases `dr2_can_extended_ids` and `dr6_canfd_64_bytes` run as listed misses. |
| Downstream path tested into CAN FIFOs only | The top-level downstream cases (`dr5_downstream_line_rate`, the receive reset cases) count accepted entries in the CAN uplink shares through TX_LEVEL, because the CAN frame processors are a stand-in and the FlexRay transmit queues are not built. The second-review transmit-queue case (SR-4) is not tested. |
| MAC receivers above the MAC area budget | Out of context, with the settings of the full synthesis, a receiver takes 830 logic cells and its PHY management 66 (`doc/mac_rx.rst`), so the receive side of both uplinks takes 1,792 cells, where 1,299 remain of the MAC budget of 4,000 after the transmitters' 2,701. In the packed whole design the MAC unit takes 4,389 logic cells and 10 DP16KD, 389 cells over its budget. Three rounds of area work took the receiver from 1,142 to 843 cells in the plain flow. |
| Trace capture and SDRAM controller not built | Every frame reaches the buffer manager's trace port, but no record is written. DR-12, SR-6 and the every-frame trace requirement are untested at the top level, and `trace_readout` runs as a listed miss. The SDRAM pins are idle with CKE low. |
| FlexRay engine features not built | Coldstart, wakeup, CAS/MTS symbols, normal passive, transmission in the dynamic segment, the network management vector and receive cycle filtering are not built. The gateway integrates as a non-coldstart node only. |
| Unit areas above their estimates | The estimates are not targets. After two rounds of area work the design fills 78.8 % of the logic cells and 140 of 208 block RAMs, and the FlexRay clusters alone hold 43,206 logic cells against an estimate of 16,800 LUTs (`runs/2026-12-21-pnr-full-routed.md`, unit table). That leaves about 17,700 cells, less than the CAN-FD controllers (estimated at 14,400 LUTs) and the trace unit (3,300) need at their estimates, on a die that now routes at 79 % only with a floorplan. |
| Block RAM padding | Memories of 16 or 32 rows are declared 64 rows deep so that Yosys maps them to block RAM, because the wrapper has no memory-style parameter. On the chip this wastes SRAM area. |
| USB FIFO TXE# pulses | The host port writes one byte in every cycle that TXE# allows and replays refused bytes, which is exact only if TXE# stays high for at least 3 CLKOUT cycles once it rises (an assumed figure of the chip). A shorter pulse reorders bytes, and `make -C tb/unit/host_readout limit` shows it. A byte strobed in the cycle before a host or core reset still reaches the chip, because the shell's strobe registers have no asynchronous preset, so the host purges after the reset. Trace readout is tested against a stand-in page server only. |
| Codec glitch tolerance | Two 2-sample glitches that touch bit edges in one byte can move the strobe out of its bit. Glitches away from edges are filtered. |
| CMAC transmit starvation | Receive blocks displace transmit work, so a transmit tag waits while receive blocks come at least every 102 cycles. At bus rate they come every 640 cycles or more. K2 is formed from K1 at each load rather than stored. |
| Buffer manager gaps | Transmitted frames are not traced, secured frames of one channel are verified one at a time, and a host write to a transmit freshness counter between its increment and read-back gives the frame the host's value. An ECC error on a ring word read back, a key that is never written and a missed slot event are not tested. |
| Message RAM waiting bounds | The bounds on waiting (45 cycles for a read, one more than before the write register) are derived by argument and checked by the `bound` test only, and the Murphi model checks liveness only. Its variant without the new refusal stops on a stale read, so the lost update through a read-modify-write is shown only by the testbench fault. A single-bit error is corrected on read but not scrubbed. |
| Packer sweep not covered | Disabling the background sweep of the packer's per-source bulk numbers is caught by a lockstep comparison with the previous packer but not by the router testbench. |
| Clock crossings | When a bridge's near side resets, the far port's ready or valid falls asynchronously, so a transfer count can be off by one (the word is flushed either way). A gtx reset cuts a frame on the wire without TX_ER. The routed crossing check takes nextpnr's worst arrival at each capturing input, which behind logic is an upper bound that may belong to another launch clock. It assumes that a held handshake word is used only while its valid is high (not proved for the acknowledge, flush and ring-claim flops that it reaches), does not time the four two-clock block RAMs (write-before-pointer order was read in the RTL only), and finds quasi-static registers by a text scan of the RTL, which must match the netlist. A cluster's configuration writes are now refused from the RUN write itself and for 8 core cycles after RUN is cleared, which covers the 80 ns that `halted` takes to follow RUN; this is checked against an engine model in `tb/unit/fr_cluster_regs` (case `config_refused_from_run_write`, which fails on the previous RTL), not against the engine itself. The quasi-static argument is checked on the core side only. |
| Bulk uplink throughput | The MAC admits one bulk frame at a time to keep the priority latency bound, which limited bulk traffic to about 62 % of line rate with 1500-byte frames, above the specified upstream load. That figure was measured before the transmitter rework, which shortened the gap between back-to-back frames from at least 17 to exactly 12 bytes, and it has not been measured again. |
| I/O timing budgets | Input timing of RGMII receive, SDRAM reads and USB FIFO inputs is not budgeted (nextpnr does not time pin-to-register paths), the 180° SDRAM clock phase is reasoned only, and the PLL loop filter settings are typical values. |
| Netlist smoke test covers one case | The smoke test runs only `host_registers`, because the flattened netlist keeps no copy of the router's arrival strobe that the uplink checks need. |
| Reference model limits | The routing table builder fills about 1,100 routes reliably. The fourth configuration checker rule (bus-source burst) is not implemented. A classic data frame received with a DLC of 9 to 15 is shown with DLC 8. |
| Protocol counterexamples as directed tests | MR-1 to MR-6 are directed tests of the message RAM testbench. Of the ring and snapshot cases, the ring-full case (RX-2) and the snapshot races (TX-1, TX-2) are exercised by named phases of the buffer manager testbench, but RX-1 (a verdict ready while the router still reads the previous entry) and RX-3 (a delayed ring write ahead of the CMAC read) occur only in its random traffic and are not forced. |
| Protocol model reductions | The message RAM pipeline model has two words, three read and two write requesters, and checks reads at grant only. The ring model has one source and fixed-size entries. Each model's omissions are listed in the specification. |
| Timing margins | On the final run (commit 872bffc) seeds 2, 3 and 4 meet every clock and seed 1 misses proto_clk at 79.86 MHz; the committed seed was moved to 2 after that run. The committed seed has 1.5 % margin on core_clk and 1.4 % on gtx_clk. core_clk ends at a message RAM bank's read address or a CMAC tag (15 ns of routing), proto_clk in the engine's timing unit and clock synchronization, which the engine rework left as its limit out of context (109 to 117 MHz), and gtx_clk at the gtx reset (`runs/2026-12-21-pnr-timing-fixes.md`). |
| Reset distribution | nextpnr carries only clocks on the global networks, so each domain reset is one net on general routing. The proto reset is now staggered into the four clusters through a shift register, each cluster released one proto edge after the one before. The core and gtx resets are still single nets, and the gtx reset is the gtx_clk limit on every seed of the final run. Putting the resets on global buffers from a pre-pack script was tried and dropped: the eight globals that reach fabric pins went to the clocks first (`runs/2026-12-21-pnr-timing-fixes.md`). |
| Transmitter and engine rework checks | The MAC transmitter's one-cycle-later close on a core reset is not exercised, because its unit testbench has no core resets, and the block RAM read without its output register caps the transmitter at about 197 MHz out of context. The engine rework is shown cycle-exact by comparing every engine output over the nine unit testbench modes (`make -C tb/unit/fr_engine trace-compare`, about 6 minutes, not in CI), not by a formal proof; its room-compare assumption is covered by a simulation assertion. The earlier result of a two-engine testbench (66 failed filter checks in both engines) did not reproduce: 66 is exactly the number of failures when a filter table is never written, and the rebuilt case (`make -C tb/unit/fr_engine sim-pair`, two engines with their own clusters, drift and filter tables, in `make unit-cases`) passes 726 checks. Its bad variant gives engine 1 the table of engine 0 and fails on engine 1 only. |
| Area rework checked by testbenches | The area rework changed internal timing that no port specifies: the filter result of a cluster can come 39 proto_clk cycles after the test starts when both channels start together (19 before), a verdict up to 184 cycles after its descriptor (156), the last staged word of a secured frame 259 cycles after the slot event (243), a CMAC block takes 55 cycles (53), and a router counter read takes up to 11 cycles. Each is inside its bound. The rewritten clock synchronization, cluster registers and SecOC verifier were also compared with their previous versions by testbenches kept outside the repository. |
| Clock synchronization coverage | The engine testbench checks the fault-tolerant midpoint with k = 0, 1 and 2 (`make -C tb/unit/fr_engine sim-ftm`, five extra sync nodes with early and late outliers). A full table, clipping and damping are not exercised, and odd midpoint sums are accepted with either rounding because the specification does not fix it. The merge pairing relies on each table holding ascending, unique frame IDs, which the media access unit ensures. |
| Cluster register block | The unit testbench (`tb/unit/fr_cluster_regs`) assumes what the interface document leaves open: an error for unmapped offsets and for writes to status words, and reserved bits reading as zero. It prints but does not check FILTER_FRAME bits 15:11 and 30:27, which read back as written. Its read-back copies in LUT RAM are cleared by a 32-cycle walk after a core reset, during which register accesses wait. On the chip the copies add 960 storage bits per cluster. |
| Router details | A container keeps the flush time that was set when it opened, and no test changes a flush time while containers are open. The counter sweep visits every counter every 10 cycles and a counter steps at most once in 11, which a simulation assertion guards. A key written into two overflow slots (a programming error) gives an OR of their slot numbers. |
| SecOC and snapshot test gaps | A time-out of a CMAC context in its start cycle is not forced; the named case `secoc_abandon_start` forces only abandons there. The snapshot reads tag bytes from the CMAC context, which holds its tag until its next start. |
| Message RAM timing out of context | The message RAM built alone with four read and four write ports reaches 67.97 MHz on seed 1 after its write register (66.72 MHz before, aim 67 MHz); seed 2 was not rerun. The buffer manager uses one read and one write port and reaches 90.50 and 86.39 MHz on seeds 1 and 2. |
| Unit flows use the default mapping | The out-of-context flows of the units under `tb/unit/` synthesize without `-nowidelut`, unlike the full design, so their cell counts differ from a unit's share of the full design by up to about 300. The specification's unit sections give both where they were measured. |
| Floorplan by block RAMs only | The floorplan fixes the 140 block RAMs and leaves every logic cell to the placer (`doc/floorplan.rst`). It names cells by their synthesized names, so a change of hierarchy or memory mapping must be followed in `fpga/floorplan.py`, which fails when a name is missing. The earlier attempts without a floorplan, with quadrants and with strips alone are in `runs/2026-12-21-pnr-floorplan-strips.md`. |
