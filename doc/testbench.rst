Top-level testbench
-------------------

The top-level testbench drives the prototype top level ``fpga/gw_top.sv`` at its board pins under Verilator, with the
behavioral PLL and I/O cell models of ``fpga/sim`` and the RTL of ``rtl/files.f``. The harness is C++ in ``tb/top``,
links the reference model (``libgwmodel.a``) as its scoreboard, and checks every uplink frame and every gateway
transmission bit for bit.

You run it with ``make -C tb short`` (the CI set) or ``make -C tb long`` (full-length runs). Each test case runs in
its own process, and ``tb/top/run_tests.py`` runs three at a time, prints one line per case and ends with
``N passed, N failed``. A case that fails, crashes, times out or cannot run counts as failed. A case that is listed
in ``tests/cases/top/known_misses.txt`` counts as a known miss only when it ends on its FAILED line with exactly the
checks listed under it. A check is named by the text of its error line with every number written ``{n}``, so a
listed case that passes, crashes, times out, is not run or fails any other check counts as failed.
``run_tests.py --self-test`` shows each of these outcomes on a stand-in bench. ``make -C tb flip`` runs cases with
one expected value corrupted and passes only if every one of them fails a check. ``make -C tb/top faults`` plants
two faults in a copy of the RTL, a CMAC engine that takes the active key copy at every block and an unpacker that
looks up one entry in two cycles, and passes only if ``dr16_key_switch`` and ``dr5_downstream_line_rate`` fail on
that copy with a mixed-key tag and with receive FIFO overflows. Both run in the release (see Negative runs).
Build outputs and one log per case go to ``build/tb/top``. The design is verilated into a library once per RTL
change (about two and a half minutes with four jobs), and the harness is compiled and linked against it in seconds.

========================  ================================================================================
Option of ``gw_tb``       Meaning
========================  ================================================================================
``--test NAME``           case to run, ``--list`` prints them all
``--seed N``              seed of every random choice: clock phases, payloads, stalls, injected errors
``--osc-ppm X``           offset of the 25 MHz oscillator, which moves every PLL clock
``--rxcN-ppm X``          offset of the receive clock of PHY *N* (0 or 1)
``--usb-ppm X``           offset of the USB FIFO CLKOUT
``--usb-stall P``         chance per cycle that RXF# or TXE# starts a stall of 1 to 16 cycles
``--limit-us T``          simulated time limit, the case's own limit by default
``--wall-limit S``        wall time limit, 600 s by default
``--trace FILE``          FST trace, needs a build with ``make -C tb/top TRACE=1``
========================  ================================================================================

Structure
~~~~~~~~~

The kernel (``bench.cpp``) keeps its own event queue and merges it with Verilator's timing: each step takes the
earlier of the next own event and ``nextTimeSlot()``, runs the own events of that time, evaluates the design once
and then calls the observers. Inputs set by an event are therefore seen by the design at that time, and an event
that samples outputs sees them as they were just before the edge. Every clock source runs from an unrounded phase
accumulator, so a ppm offset never drifts by rounding. A progress line is printed every simulated millisecond.

Two signals are read inside the design, both through ``tb/top/gw_top.vlt``: the domain resets of ``gw_subsystem``
and the arrival strobe of ``gw_router_top`` (``arrival_valid``, ``arrival_priority``, ``arrival_source``,
``arrival_size``). The internal ``core_clk`` and ``proto_clk`` are counted as well, the first by the kernel and the
second by ``dr10_pll_offset`` and by ``rate_correction_applied``, which measures the gateway's cycle in microticks of
its own clock. Everything else is observed at the pins.

Models
~~~~~~

==================  ============================================================================================
Model               Behavior
==================  ============================================================================================
Clocks              oscillator 25 MHz, both RXC 125 MHz, CLKOUT 60 MHz, each with its own ppm offset and phase
USB FIFO chip       synchronous 245 FIFO mode: a byte moves at a rising CLKOUT edge with RD# and RXF# low, or
                    WR# and TXE# low. Outputs change 3 ns after the edge, and OE# enables the data drivers
                    directly. RXF# and TXE# stall at random. Contention, WR# with the bus undriven and WR# with
                    OE# are errors
Host port           register and burst commands with a new tag each, and the reply checked for type, tag,
                    length and status exactly as the Host port section gives them
RGMII receiver      one per uplink: low nibble and TX_EN on the rising TXC edge, high nibble and TX_EN xor
                    TX_ER on the falling edge, preamble, SFD, length, FCS and inter-frame gap checked. The
                    pins are ideal, so a data change between TXC edges is an error and the value after an
                    edge is the mid-bit value
RGMII PHY           one per uplink, on the receive pins: RXC at 125 MHz with its own ppm offset, which a case
                    can stop and start. The low nibble and RX_DV change a quarter period before the rising RXC
                    edge, the high nibble and RX_DV xor RX_ER a quarter period before the falling edge. A frame
                    is 7 preamble bytes, the start delimiter and the model's uplink frame with its FCS, sent
                    after a gap of 12 idle bytes, or in the next RXC cycle when a case asks for it. Stopping
                    RXC cuts the frame on the wire and leaves the pins idle
FlexRay cluster     nodes with their own oscillator (up to 150 ppm) and schedule offset (up to 150 ns) on a
                    cluster time with its own rate. A node can also be given a drift, a rate at which its
                    schedule runs away from the cluster time. Two coldstart nodes send sync and startup frames in
                    slots 1 and 2. Frames come from the model's encoder, the bus is the wired-AND of the nodes
                    and of the gateway's TxD while TxEN is low, and RxD follows it after 100 ns
Gateway frames      TxD between the edges of TxEN is sampled eight times a bit and decoded by the model
SDRAM               the device model of ``tb/common/sdram_model.cpp`` on the SDRAM pins. It takes the command,
                    address, mask and data pins at each rising edge of the CK pin and stores the data. Read data
                    of a CK edge is driven from 3 ns after that edge to 3 ns after the next (the assumed tOH),
                    and the bus carries noise whenever neither side drives it. Every timing or protocol violation
                    that the model reports fails the case. After a reset of the SDRAM domain it expects the whole
                    initialization again from the first CK edge with CKE low
==================  ============================================================================================

Most cases use four clusters of 8 static slots of 65 µs, 40 minislots and an 80 µs NIT (0.8 ms cycle), and
``flexray_tightest`` runs cluster 0 on the tightest schedule of 64 static slots in 5 ms. In each cluster a plain
node sends slot 4 (priority), 5 (bulk) and 6 (secured, priority), the last static slot (secured, priority on
uplink 1) and three dynamic frames on channel A: message ID 0x1234 (accepted, priority), 0x5678 (rejected by the
filters) and a 100-byte frame (priority, sent alone). The gateway sends its sync frame in slot 3 and a secured
frame in slot 7 on both channels. 5 % of the slot 4 frames carry a CRC error and 10 % of the slot 6 frames a wrong
tag.

Checks
~~~~~~

=====================================  ========================================================================
Check                                  How
=====================================  ========================================================================
Configuration                          only through the host port: engine parameters, transmit slots, filters,
                                       keys, transmit buffers and secured receive entries in the message RAM,
                                       routing table image from the model's builder, packer and MAC registers
Uplink frames                          each frame equals the model's frame for the container of the same class
                                       and sequence, built by the model's packer from the arrival order and
                                       the arrival cycles seen at the strobe
Uplink order                           sequences without gaps, priority frames only after their barrier, no
                                       bulk frame sent while a released priority frame waited more than 2 µs,
                                       the entries of each source in arrival order
Loss and replay                        every accepted frame of a routed slot arrives within 40 µs of its bus
                                       frame and leaves, and an arrival that no bus frame explains is an error
Bus to packer latency                  at most 6 µs from the end of the bus frame
Priority deadline                      a priority entry leaves the pins within 100 µs of its slot's end
Verdict deadline                       a secured entry reaches the packer before the following slot ends,
                                       which bounds the verdict from above
Rejected frames                        frames with a CRC error, a wrong tag or no matching filter never reach
                                       the packer, and the buffer manager's trace count covers every frame on
                                       the buses except those of the first cycle
Gateway transmissions                  CRCs, position within 1.5 µs of the action point, cycle, header bits,
                                       payload, and for secured frames the model's SecOC frame with a
                                       freshness value one above the previous one
Gateway slots                          a frame (not a null frame) in each of its slots on both channels
Downstream                             containers packed by the model's packer, every entry looked up in the
                                       model's downstream table: RECEIVED, CONTAINERS, ENTRIES, MISSES and
                                       CAN_FRAMES equal the sums over the frames that must pass, every other
                                       discard counter and CAN_DROPPED stay 0 (RESET_DROPS counts the cut
                                       frames), and the uplink share of every CAN channel holds exactly the
                                       accepted entries (TX_LEVEL) with UPLINK_DROPPED 0, because no channel
                                       runs and the frames stay in the FIFOs
Resets                                 the domain reset alone, no other domain touched, a register read in the
                                       first cycle after release answered correctly, no stale reply bytes
Trace                                  pages come in framed trace packets and equal the SDRAM contents. The
                                       ring is decoded with the model's parser from its oldest page, and each
                                       source's records match its bus frames one for one and in bus order:
                                       ID and cycle, length, payload as received, the descriptor status bits
                                       that the frame fixes, rising timestamps, and a timestamp no earlier
                                       than 1 µs before the frame starts and no later than 10 µs after it
                                       ends
=====================================  ========================================================================

Test cases
~~~~~~~~~~

=============================  =================================================================================
Case                           Shows
=============================  =================================================================================
``checker_selftest``           the FCS, preamble, reply, sequence, gap and order checks refuse bad input
``host_registers``             device ID 0x4D434757, scratch, bursts, count 0 and ignored count bits, unknown
                               opcode, status 1 for an unmapped address, time base at 50 MHz
``host_stalls``                150 mixed commands and six queued reads under stalls of up to 40 cycles, TXE#
                               stalls of 3 to 40 cycles, and every byte taken after a refused write is that byte
``host_trace_page_read``       a trace read of two pages from the SDRAM ring: two framed 1031-byte packets with
                               status 0, then the reply of the read sent after it (the pages were never written,
                               so their contents are not compared)
``filter_frame_reserved``      FILTER_FRAME of every cluster written with all ones reads 0x87FF07FF, its
                               reserved bits alone read 0, and FILTER_MESSAGE keeps all 32 bits
``reset_pin``                  core reset by the pin during commands, scratch cleared, first access answered
``reset_host_clock``           CLKOUT lost in mid-command: host reset alone, the write in flight lands at most
                               once and its reply never comes, no replay, loss counted
``reset_host_register``        host reset by register holds until a core reset, then the first access works
``reset_rx_clock``             RXC 0 lost: rx0 alone reset, rejoin time kept, loss counted
``reset_register_domains``     proto, rx1 and sdram each reset alone by register, first access after each
``loss_count_power_up``        LOSS_COUNT reads 0 after power-up, 100 µs later and after a reset by the pin,
                               because no clock and no PLL lock was lost
``flexray_uplink``             integration of four clusters, all routed traffic bit for bit, order of priority
                               A, bulk B, priority C from one source (DR-3), message IDs in long headers (DR-2),
                               the long dynamic frame alone (DR-6), secured frames on both channels, CRC and
                               tag errors, host message RAM writes and reads under all requesters (DR-1)
``flexray_message_id``         two clusters with message ID filters and long headers (long run)
``secured_last_static_slot``   secured frame in the last static slot with an idle one-minislot dynamic segment
``uplink_drift``               40 cycles with three times the clock offsets (long run)
``flexray_tightest``           cluster 0 on 64 static slots in 5 ms (long run)
``reset_proto_traffic``        proto reset in mid-traffic, gateway silent, clusters integrate again, no replay
``reset_host_clock_traffic``   CLKOUT lost in mid-traffic, every schedule and the uplinks keep running
``reset_rx_clock_traffic``     RXC 0 lost in mid-traffic, every schedule and the uplinks keep running
``dr9_half_word_writes``       back-to-back halves make one word, lone halves merge, a lone half over an
                               injected double-bit error is aborted and counted, a full write repairs it,
                               a single-bit error is corrected and counted
``mram_init_repair``           every message RAM reads zero after initialization, injected errors repaired by
                               full host writes, initialized again after a core reset
``dr7_static_payload_limit``   the model allows 44 bytes in the 65 µs slot, refuses 46, and refuses a secured
                               last slot whose following interval is shorter than the verification latency
``dr10_pll_offset``            core and proto clocks at 50 and 80 MHz from an oscillator at -50 ppm
``dr2_can_extended_ids``       29-bit CAN IDs from a bus node in long headers on both uplinks against the model's
                               packer, and the first three copied to a second CAN channel bit for bit (DR-2).
                               Not run while the CAN-FD window answers with an error
``dr6_canfd_64_bytes``         64-byte FD priority frames sent alone while another channel keeps routing (DR-6).
                               Not run while the CAN-FD window answers with an error
``can_loop_delay``             FD frames of 20 to 64 bytes at 5 Mbit/s through a 255 ns loop on both channels,
                               routed from one to the other without an error frame, measured delay 20 to 26
                               cycles. Not run while the CAN-FD window answers with an error
``dr13_can_bus_share``         15 CAN channels send a 64-byte FD frame to channel 0 within one bit of each other:
                               all 15 leave channel 0 bit for bit and none is dropped (DR-13, without the FlexRay
                               sources and the uplink share). Not run while the CAN-FD window answers with an error
``dr16_key_switch``            cluster 0 alone with 40-byte static frames, so every secured message takes three
                               CMAC blocks. Both new keys are written into the inactive copies under traffic
                               and derived, then eight cycles each switch the transmit key (slot 7, snapshot
                               in slot 5) at 1 µs before to 2.5 µs after the start of slot 5 and the receive
                               key 30 to 36 µs after the action point of slot 6, with the nodes following.
                               Every gateway tag matches exactly one key, the old one before its switch cycle
                               and the new one after it, both channels alike, the switch cycles show both
                               outcomes, no secured frame fails (FAIL_A and FAIL_B 0) and all are routed
                               (long run)
``secured_key_missing``        cluster 0 with 6 static slots of 27 MT and 12-byte payloads, the gateway (no sync
                               node) owning slots 3 to 6 on both channels: slot 3 secured under a key slot that
                               is never written, slots 4 and 5 plain, slot 6 secured under a loaded key. Over
                               11 cycles in normal active slot 3 carries only null frames, slots 4 to 6 their
                               data and slot 6 its tag with the freshness value one step up, TAGS_LATE and
                               NULL_FRAMES (each channel) rise by 11, FRAMES_STAGED by 33, TAGS_STAGED by 11
                               and SNAPSHOTS_MISSED not at all. Once the key is loaded, slot 3 carries tags
                               under it
``secured_rx_key_missing``     cluster 0 alone with 8 static slots of 27 MT and 12-byte payloads. A node sends
                               slot 4 secured under a key slot that is never written, slot 5 plain and slots 6
                               and 8 secured under a loaded key, on both channels. Over 10 cycles every slot 4
                               frame fails and is not routed (FAIL_A and FAIL_B rise by 10), and every frame of
                               slots 5, 6 and 8 reaches its packers within 6 µs of its end, in order and within
                               its deadlines (PASS_A and PASS_B rise by 20). RING_FULL and STAGING_DROPS stay 0
``rate_correction_applied``    four clusters of 6 static slots of 15 MT in a 106 MT cycle of 4240 microticks, the
                               gateway a sync node in slot 6 with pClusterDriftDamping 0. The three sync nodes
                               run 1.3 to 1.6, 2.3 to 2.6 and 3.3 to 3.6 microticks a cycle slow and 2.3 to 2.6
                               fast, with pRateCorrectionOut 2, 3, 4 and 3. Every gateway reaches normal active
                               within 16 cycles. Over the next 12 cycles the spacing of its slot 6 frames from
                               an even cycle to the next odd cycle, counted in proto_clk edges, is the nominal
                               cycle plus the rate term R of CORRECTION within half a microtick, R settles at
                               the two whole numbers next to the drift, and SYNC counts no sync loss and no
                               clipped term
``trace_readout``              four clusters for two cycles, the capture enabled and stopped while every bus is
                               quiet: every frame on the buses appears once as a record, RECORDS equals the
                               records decoded and nothing is dropped
``trace_rejected_frames``      two clusters with a CRC error in 60 % of the slot 4 frames: dynamic frames that
                               no filter accepts are traced with accepted clear and message_id_valid set, and
                               CRC errors with frame_crc_ok clear and the payload as received (SR-5)
``trace_tag_failures``         listed miss: records of frames whose tag fails carry the same status as records
                               of frames whose tag passes, so the trace does not show the failure (long list)
``trace_ring_wrap``            a ring of four pages at 0x7FFC to 0x7FFF wraps and a TRIGGER write stops it
                               1200 bytes later. Read in ring order from WRITE_PAGE and decoded at its
                               first-record offset, each source's records continue its frames to the stop, the
                               bytes before the first record equal the records that were overwritten, and the
                               stop rule holds (SR-6)
``dr17_sdram_reset_readout``   SDRAM reset by register 300 bytes into the second of six pages: the first page
                               complete, the second genuine up to the cut and filler after it with status 1,
                               four 3-byte packets with status 2, then the write reply. Register accesses and
                               a trace read (not read) during the reset, a trace read queued in the first cycle
                               after the reset ends (each page complete or not read), a second full
                               initialization before any access, and a new ring from sequence 0 that holds
                               every record after the reopening, with RECORDS and DROPPED adding up to the
                               frames of the capture (DR-17)
``sdram_read_window``          two pages whose bytes differ from column to column read back equal the SDRAM
                               contents with read data valid from 3 ns after each CK edge, and again with the
                               assumed tAC of 5.4 ns and noise before it
=============================  =================================================================================

Uplink receive cases
~~~~~~~~~~~~~~~~~~~~

These cases drive the receive pins through the RGMII PHY model and load the downstream table through window
0x0032 with the model's table builder. Their traffic goes to CAN channels only and stays within the uplink shares.

==================================  =================================================================================
Case                                Shows
==================================  =================================================================================
``dr5_downstream_line_rate``        both uplinks at line rate, 40 containers each of 255 four-byte entries, 16 of
                                    them accepted for CAN channels, one for the unbuilt channel 16 and the rest
                                    misses. The wire load is checked at 0.999 or more, no frame overflows and no
                                    accepted entry is lost
``dr5_downstream_line_rate_full``   the same with 200 containers per uplink and 4 accepted entries each (long run)
``rx0_reset_mid_traffic``           both uplinks at line rate with short containers, the receive domain of one
                                    uplink reset by RESET_REQUEST and then by LINK_DOWN, each 2 to 4 µs into a
                                    1042-byte frame, with a long frame in the first RXC cycle after the release.
                                    Both frames of each reset are counted as RESET and not passed on, every other
                                    frame passes once, the other uplink and every other domain are untouched, and
                                    LINK_DOWN rejoins after RX_REJOIN
``rx1_reset_mid_traffic``           the same for uplink 1
``uplink_clock_lost_mid_frame``     RXC 0 stopped in mid-frame while four clusters run: rx0 alone reset, its clock
                                    loss counted, rejoin no earlier than an RX_REJOIN of 1500 cycles after RXC
                                    restarts, a frame in the first RXC cycle after it, downstream counts as above,
                                    no sync loss, every routed FlexRay frame on the uplinks (long run)
==================================  =================================================================================

Trace cases
~~~~~~~~~~~

The trace cases bring the standard clusters through their integration (4.9 ms of simulated time) and then capture
one to three cycles, so each covers 6.5 to 7.6 ms of simulated time. In the ``make tb-short`` run of this tree, two
cases at a time on a shared machine, they passed in 50 to 60 s of wall time each. The figures of that run are below.
The trace cases of the long list, with USB stalls in 20 and 30 % of the cycles, passed as well.

=============================  ==================================================================================
Case                           Result
=============================  ==================================================================================
``trace_readout``              116 records in 4 pages, every one matched to its frame. Every timestamp lies
                               6.3 µs or more after its frame's start and 13.3 µs or more before its end
``trace_rejected_frames``      58 records, of which 4 were rejected by the filters and 5 had a CRC error
``trace_ring_wrap``            7 pages into a ring of 4, read from 0x7FFF and then from 0x7FFC, first record at
                               offset 32, 94 records decoded of the 181 kept
``dr17_sdram_reset_readout``   cut page genuine up to byte 312, SDRAM domain in reset for 28.7 µs, both pages of
                               the first-cycle read complete after the new initialization, 112 records kept and 4
                               dropped against 116 frames, 48 of them in the new ring
=============================  ==================================================================================

Each of the four cases failed with ``--flip`` in ``make -C tb flip``. Two builds with a planted fault showed the
other checks at work. A device model that needs a tRCD of 3 cycles failed ``host_trace_page_read`` with two tRCD
violations, and, with the SDRAM clock at 180 degrees, ``trace_readout`` with read data valid from 5.4 ns after CK
failed on the contents and the headers of all four pages. ``trace_tag_failures`` fails as listed in
``tests/cases/top/known_misses.txt``, because records of frames whose tag passes and of frames whose tag fails both
carry status 0x0023 in slot 6.

Planned cases
~~~~~~~~~~~~~

These cases belong to units that are not built. They are part of the test plan and will be written with the unit.

==============================  ================================================================================
Case                            Shows
==============================  ================================================================================
``bus_queue_shared_burst``      an uplink burst of 24 entries to one CAN bus together with 8 FlexRay frames
                                routed to the same bus within one bus frame time: no accepted frame dropped, the
                                router's 8 reserved entries used, the uplink share refused beyond 24
``dr12_trace_rate``             every bus at full load with 2-byte FlexRay frames, trace input measured at 253
                                Mbit/s or less with no record dropped
==============================  ================================================================================

Not yet possible
~~~~~~~~~~~~~~~~

The subsystem holds the CAN stand-in engine, so the top-level CAN cases fail as listed misses from
``tests/cases/top/known_misses.txt``. Only received FlexRay frames reach the trace so far, so the trace cases check
those alone. A core reset in mid-traffic is run with register traffic only, because it clears the whole
configuration. The PLL model has no VCO range, so DR-10 is shown by place and route and not here. The MAC
transmitter's pins are sampled right after each TXC edge, so setup and hold at the PHY are not checked. The SDRAM
model drives read data 3 ns after each CK edge in every other case, earlier than the assumed tAC of 5.4 ns, so only
``sdram_read_window`` times the read capture of the shell. The device model drives a column from the edge before
the end of its CAS latency, as the part does. The case passes with the SDRAM clock at 270 degrees and 3 read stages
and fails with the same read pipeline at 180 degrees, with 2 stages or with 4, and the capture is still not budgeted
with pad delays. The specification does not fix the point of a frame at which its record's timestamp is taken, so the trace
cases check the timestamp against a window around the frame.

CAN bus model
-------------

The CAN bus model (``tb/common/can_bus.h``) models one CAN-FD channel on the testbench's picosecond time line. The
top-level testbench and the CAN unit testbench both use it. A bench gives it a ``CanTimeline`` (the current time and
a way to schedule an action), reports the gateway's TXD after every evaluation and applies the RXD level that the
model hands back through ``set_rxd``.

The bus is the wired-AND of its nodes and of the gateway's TXD. TXD reaches the bus after the TXD delay, and the bus
reaches RXD after the RXD delay. The two make up the transceiver loop delay (half each unless you set the TXD share),
and you choose it per channel from 100 to 255 ns. The nodes see the bus without delay. Each node is a controller
with its own clock offset. It integrates on 11 recessive bits, hard-synchronizes at a start of frame and
resynchronizes on recessive-to-dominant edges within its jump width, switches to the data bit time at the BRS sample
point and back at the CRC delimiter, and sends frames from a queue with automatic retransmission, or once when a
frame is marked one-shot. Frames come from the model's ``can_encode``. A node arbitrates bit by bit, acknowledges a
frame whose CRC and stuff count are good, and detects bit, stuff, form, CRC and ACK errors. On an error it sends an
active error flag from the next bit (after the ACK delimiter for a CRC error), then the 8-bit delimiter and the
intermission. The nodes are always error active, and they send no overload frames.

A monitor node with an unlimited jump width follows every frame on the bus without driving it. For each frame it
records the sampled bus bits, the gateway's TXD at the same instants shifted by the TXD delay, the bus start of every
bit (error flag bits included), the first error it saw and the position of the ACK slot. A frame counts as the
gateway's when its TXD was dominant in the arbitration field, and as lost by the gateway when its TXD was recessive
there while the bus was dominant. A transmitting node reports its frame as acknowledged at the ACK delimiter, before
the receivers take it at the sixth EOF bit, so a scoreboard can announce the frame in time.

==============================  ===================================================================================
Function                        Use
==============================  ===================================================================================
``add_node(ppm)``               a node with its own clock offset, with ``queue``, ``acknowledge``, ``events``
``force_gateway_view(bit, v)``  the gateway sees level *v* on RXD during frame bit *bit* of the next frame, while
                                the nodes see the true bus: injects stuff, CRC and form errors at the gateway
                                alone, and bit errors of both kinds while it transmits
``inject_dominant(first, n)``   a node drives dominant during *n* bits of the next frame it receives
``hold_dominant(from, to)``     the bus is dominant between two times whatever the nodes and the gateway send, for
                                a run of dominant bits after an error flag
``can_compare_gateway``         the gateway's bits of a frame against ``can_encode`` of the expected frame, from
                                SOF to the last EOF bit with stuff bits and CRC, or up to a lost arbitration with
                                recessive after it outside the ACK slot. A recessive SOF is accepted when a node's
                                SOF came first, because the gateway then joins at the first ID bit
``can_gateway_flag``            start and end of the gateway's error flag against the next bit boundary as the
                                gateway sees it (bus plus the RXD delay when it receives, bus less the TXD delay
                                when it transmits) and six nominal bits later
``can_gateway_edges``           every TXD edge of a frame that the gateway started, up to the ACK slot, against
                                the bit grid of the gateway's own clock, with the BRS bit and the CRC delimiter
                                split between the two phases, after the stretch of the SOF bit
==============================  ===================================================================================

``make -C tb/unit/can bus-check`` runs the model against a node that stands in for the gateway behind the
transceiver: seven frame formats compared bit for bit with their edges on the stand-in's grid (and a grid 1000 ppm
off refused), an arbitration loss at the last ID bit with the retransmission, a stuff error flagged at the next bit,
an ACK error flagged at the ACK delimiter, a one-shot frame sent once, and a 64-byte FD frame at 5 Mbit/s.
``bus-check-flip`` inverts every check and passes only if all of them fail.

CAN unit testbench
------------------

The CAN unit testbench (``tb/unit/can``) drives ``gw_can`` under Verilator from C++. Its kernel runs proto_clk at
80 MHz and core_clk at 50 MHz with their own ppm offsets, a register agent that holds ``reg_req`` until the answer, a
router side that takes received words with random stalls, and the bus and uplink writers. A writer decides the
destinations of a frame from the room flags before its first word, drops the frame for a channel without room and
reports it on ``bus_dropped`` or ``uplink_dropped``. A writer decides at most one frame a cycle, so every drop has a
pulse of its own, and a case can hold a frame's decision until a given core cycle to set the writer's pace. A case
can also have the writer offer the first word a few cycles after the decision, as the downstream path does. Each
channel that a case uses gets its own bus model. A failed simulation assertion of the design counts as an error of
the case, and the case runs on so that its own checks still report.

You build it with ``make -C tb/unit/can build`` and run the short list with ``make -C tb/unit/can sim``, the long
list with ``long``, and the short list with one expected value corrupted with ``flip``, which passes only if every
case fails. A listed miss of ``tests/cases/can_unit/known_misses.txt`` follows the rule of the top-level list, and
``run_cases.sh --self-test`` shows it. ``RTL=DIR`` takes the RTL from another tree. ``make -C tb/unit/can sim17``
builds the unit with 17 channels in ``build/unit_can17`` and runs the list ``channels17.txt``. The lists are in
``tests/cases/can_unit``, logs go to ``build/unit_can/logs``, and ``tb_can --test NAME`` runs one case with
``--seed``, ``--core-ppm``, ``--proto-ppm``, ``--frames``, ``--flip``, ``--dump`` (every bus frame at the end) and
``--trace``. The X values of the design start random, so a reset that leaves state unset shows up with some seeds.

=================================  =====================================================================================
Case                               Shows
=================================  =====================================================================================
``classic_base``                   classic frames of 0 to 8 bytes both ways, sent bits against ``can_encode``, received
                                   words against ``can_fifo_word0`` and the payload, the stamp within the end of the
                                   control field plus 100 ns, the acknowledge, ``TX_FRAMES`` and ``RX_FRAMES``
``classic_extended``               the same with 29-bit IDs, including 0 and 0x1FFFFFFF
``remote_frames``                  remote frames with every DLC both ways, the DLC kept
``fd_1m``                          FD frames of every length without BRS at 1 Mbit/s
``fd_brs_5m``                      FD frames of every length with BRS at 5 Mbit/s, a header with ESI set sent with ESI
                                   dominant by the error active channel, and a 10-byte frame sent as 12 bytes with zero
                                   padding
``fd_brs_2m``                      FD frames with BRS at 500 kbit/s and 2 Mbit/s (long list)
``arbitration``                    a loss at the last ID bit with the retransmission after the winner, the winner
                                   received, ``ARBITRATION`` counted, a base ID winning over an extended ID with the
                                   same base part
``one_shot``                       an unacknowledged one-shot frame sent once, released and counted in ``TX_ABANDONED``
``error_stuff``                    a stuff error seen by the gateway alone: flag from the next bit, stuff code, REC, one
                                   error frame counted, the repeated frame received once
``error_crc``                      a CRC error, classic and FD with CRC-21: no acknowledge, flag after the ACK delimiter
``error_form``                     a dominant CRC delimiter and a dominant ACK delimiter: flag from the next bit
``error_ack``                      no acknowledge: flag from the ACK delimiter, TEC up by 8 per attempt and down by 1 on
                                   success
``error_bit``                      both bit errors while transmitting, and one in the data phase at 5 Mbit/s
``error_passive``                  error passive at TEC 128, TEC held on ACK errors, recessive flag, 8 bits of suspend
                                   transmission, ESI sent, active again after one success
``bus_off``                        32 bit errors to bus off, no dominant bit for 128 x 11 recessive bits, then the frame
                                   sent and both counters at 0
``listen_only``                    frames between nodes received, TXD never dominant
``loopback``                       internal loopback: nothing on the pin or the bus, the frames leave the FIFO
``tdc_255ns``                      255 ns loop delay at 5 Mbit/s with compensation: frames without errors and the
                                   measured delay in ``STATUS``, and errors once compensation is off
``timing_refusal``                 data timings at 10 and 9 cycles less the jump width, share sums of 4096 and 4097
                                   bytes
``config_after_run``               configuration writes refused right after RUN is set and right after it is cleared,
                                   then accepted once the channel is seen halted
``shares``                         24 frames fill the uplink share, 32 frames of 72 bytes and four of 16 the bus share,
                                   a 72-byte frame that does not fit dropped by the FIFO bank and counted, room flags,
                                   ``TX_LEVEL``, drops counted for the full channel alone, every frame sent in write
                                   order
``proto_reset``                    a proto reset while the gateway sends: TXD recessive, frames flushed and never
                                   replayed, an uplink write and a register write in the first core cycle after the
                                   reset, counters cleared, RUN kept, the new frame sent
``full_load``                      all 16 channels busy both ways at once, no frame lost
``rx_full``                        the router side holds off while 14 frames of 10 words arrive: every frame
                                   acknowledged, the ones beyond the 1 KB FIFO (12, or 13 with words in the output
                                   stage) dropped and counted, the stored ones delivered in order afterwards
``stuff_boundaries``               FD frames of ID 0x7F4 with all-zero and all-one payloads, with and without BRS,
                                   behind a 230 ns loop, so that stuff bits fall at the DLC and data field boundary,
                                   both ways
``soak``                           all 16 channels with random frames of every format both ways, loop delays of 100 to
                                   250 ns, data at 5 or 2 Mbit/s, and a wrong bit seen by the gateway alone after 6 % of
                                   the bus frames: every frame that completed on a bus received once and in order, every
                                   written frame sent once and in order (``--frames N`` per channel and direction, 12 by
                                   default). The two nodes and the gateway use IDs of their own, since two senders of
                                   one ID with different contents collide after the arbitration field for ever
``fd_ack_delimiter_dominant``      the node acknowledges the gateway's FD frame (BRS, 8 bytes, from the router port) in
                                   the ACK slot and the ACK delimiter: the frame ends without an error flag and is sent
                                   once, ``TX_FRAMES`` 1, ``BUS_ERRORS`` 0 and TEC 0
``downstream_burst_within_share``  the uplink writer offers 108 classic 8-byte frames back to back, one decision every
                                   three core cycles, which fill the reset uplink share of 1728 bytes exactly: none
                                   dropped, ``UPLINK_DROPPED`` 0, ``TX_LEVEL`` 1728, every frame sent once and in order
``error_flag_dominant_run``        seven rounds of a stuff error in the data field seen by the gateway alone, 15
                                   dominant bits from the start of its flag, and the frame sent again: REC 17 higher
                                   after each flag (1, 8 for the dominant first bit after the flag, 8 at the eighth) and
                                   16 higher after each round, 113 after the seventh flag and still error active. An
                                   eighth round of 22 dominant bits adds 25 (error passive at 137), and its good frame
                                   sets REC to 127
``drop_counts_all_channels``       every channel halted with shares of 72 bytes, its bus share filled by a 64-byte frame, then 8 and 15
                                   more frames to every channel, one every 13 core cycles: ``BUS_DROPPED`` of every
                                   channel equals its drops (also in the 17-channel build)
``downstream_burst_beyond_share``  bursts larger than their share, each first word in the cycle after the last word of
                                   the frame before: 124 classic 8-byte frames from the uplink writer into the reset
                                   uplink share of 1728 bytes and from the bus writer into a bus share of 1728 bytes,
                                   and 8 from the bus writer into bus shares of 48 bytes on a channel of each group.
                                   The frames after the first one that does not fit follow one in 2 cycles (uplink)
                                   or one in 10 (bus). Exactly 108 and 3 frames stored, ``TX_LEVEL`` never above the
                                   share, every other frame counted in ``UPLINK_DROPPED`` or ``BUS_DROPPED``, the
                                   stored ones sent once and in order
``share_fit_after_flush``          a frame decided in the cycle in which a proto reset of 1 µs begins reaches the FIFO
                                   bank after the reopen, before its share rows are counted again. A 64-byte downstream
                                   frame into a 40-byte uplink share is dropped and counted (``UPLINK_DROPPED`` 1,
                                   ``TX_LEVEL`` 0), and 57 router frames then fill the 4056-byte bus share (``TX_LEVEL``
                                   0x0FD80000) and are sent unchanged and in order. A 64-byte router frame to a 40-byte
                                   and a 72-byte bus share is dropped and counted in ``BUS_DROPPED`` by the first and
                                   sent by the second, and a 64-byte downstream frame into a 72-byte uplink share is
                                   sent
=================================  =====================================================================================

Every frame that the gateway sends is compared bit for bit with ``can_encode`` and its TXD edges are checked against
the bit grid of its own proto_clk up to the ACK slot, within 20 ns. The SOF bit may be longer by up to the loop delay
and 60 ns, because a transmitter hard-synchronizes on its own SOF as RXD shows it. An error flag must start within
80 ns of the next bit boundary as the gateway sees it, and last six bits. A transmitter that sees an unexpected
dominant edge may resynchronize on it, so after a bit error its flag may come up to SJW later.

The testbench does not check overload frames, the reaction to a wrong fixed stuff bit, receive error counting other
than that of ``error_stuff`` and ``error_flag_dominant_run``, or what internal loopback returns on the receive side,
which the specification does not give.
Downstream frames are counted in the CAN transmit FIFOs through TX_LEVEL, and their words are not compared, which
the unit testbench of the downstream path does. The FlexRay transmit queues are not built, so no downstream case
routes to a FlexRay buffer. The receive reset cases follow the receiver's rule that the frame in the first RXC cycle
after a reset is counted as RESET, and they send a 1042-byte frame there so that it is still on the wire when the
bridge reopens.

Negative runs
-------------

The testbenches and checks are also run on bad inputs and with planted faults, and must then fail. The shorter of
these runs are part of ``make unit-cases`` and so of CI. The others run in ``make negative-runs``, which
``make release`` calls. Each target fails the make when its bad input or fault is not caught. You run one alone with
``make -C FOLDER TARGETS``. The seconds are the wall time of one run of each target on this tree, on a machine
shared with other jobs, after the positive targets had built their testbenches.

=====================================  =============================  ====================================================  =======  =======
Run                                    Folder                         Targets                                               Where    Seconds
=====================================  =============================  ====================================================  =======  =======
Crossing check, bad test designs       ``.``                          ``cdc-delays``                                        CI       10
Reference model, every value inverted  ``model``                      ``test-flip``                                         CI       14
MAC transmitter, bulk throughput       ``tb/unit/mac``                ``run.sh throughput-bad``                             CI       2
MAC transmitter, core reset faults     ``tb/unit/mac``                ``run.sh core-faults``                                CI       17
CMAC engine, wrong key copy            ``tb/unit/cmac``               ``fault-check``                                       CI       15
CAN bus model and unit, flipped        ``tb/unit/can``                ``flip``                                              CI       20
Router                                 ``tb/unit/router``             ``faults``                                            CI       69
Trace unit                             ``tb/unit/trace``              ``faults``                                            CI       84
Downstream path                        ``tb/unit/downstream``         ``faults``                                            CI       90
Buffer manager                         ``tb/unit/fr_buffer_manager``  ``bad faults``                                        CI       133
CMAC testbenches and timing check      ``tb/unit/cmac``               ``timing fail-check``                                 release  110
Message RAM                            ``tb/unit/fr_mram``            ``faults``                                            release  125
Uplink receivers                       ``tb/unit/mac_rx``             ``faults``                                            release  130
FlexRay codec                          ``tb/unit/fr_codec``           ``mutants``                                           release  149
Top-level cases, flipped               ``tb``                         ``flip``                                              release  164
CAN FIFO banks                         ``tb/unit/can_fifo``           ``faults``                                            release  292
Top-level planted faults               ``tb/top``                     ``faults``                                            release  251
Cluster registers                      ``tb/unit/fr_cluster_regs``    ``faults``                                            release  268
FlexRay engine                         ``tb/unit/fr_engine``          ``sim-bad ftm-fault table-faults trace-compare-bad``  release  441
CAN engine                             ``tb/unit/can_engine``         ``mutants``                                           release  502
=====================================  =============================  ====================================================  =======  =======

The other bad inputs of ``make unit-cases`` (the ``bad``, ``cases-bad``, ``sim-ftm-bad``, ``sim-pair-bad`` and
``limit`` targets and the host readout faults) run in CI as well, and so do the self-tests of both case runners,
the flow checks of ``make flow-check`` and the planted faults of ``make mutants``.
