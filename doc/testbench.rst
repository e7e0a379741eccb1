Top-level testbench
-------------------

The top-level testbench drives the prototype top level ``fpga/gw_top.sv`` at its board pins under Verilator, with the
behavioral PLL and I/O cell models of ``fpga/sim`` and the RTL of ``rtl/files.f``. The harness is C++ in ``tb/top``,
links the reference model (``libgwmodel.a``) as its scoreboard, and checks every uplink frame and every gateway
transmission bit for bit.

You run it with ``make -C tb short`` (the CI set) or ``make -C tb long`` (full-length runs). Each test case runs in
its own process, and ``tb/top/run_tests.py`` runs three at a time, prints one line per case and ends with
``N passed, N failed``. A case that fails, crashes, times out or cannot run counts as failed. ``make -C tb flip``
runs cases with one expected value corrupted and passes only if every one of them fails. Build outputs and one log
per case go to ``build/tb/top``. The design is verilated into a library once per RTL change (about two and a half
minutes with four jobs), and the harness is compiled and linked against it in seconds.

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
``arrival_size``). Everything else is observed at the pins.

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
FlexRay cluster     nodes with their own oscillator (up to 150 ppm) and schedule offset (up to 150 ns) on a
                    cluster time with its own rate. Two coldstart nodes send sync and startup frames in
                    slots 1 and 2. Frames come from the model's encoder, the bus is the wired-AND of the nodes
                    and of the gateway's TxD while TxEN is low, and RxD follows it after 100 ns
Gateway frames      TxD between the edges of TxEN is sampled eight times a bit and decoded by the model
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
Resets                                 the domain reset alone, no other domain touched, a register read in the
                                       first cycle after release answered correctly, no stale reply bytes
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
                               status 0, then the reply of the read sent after it (the page contents are not
                               checked, because the board model has no SDRAM)
``reset_pin``                  core reset by the pin during commands, scratch cleared, first access answered
``reset_host_clock``           CLKOUT lost in mid-command: host reset alone, the write in flight lands at most
                               once and its reply never comes, no replay, loss counted
``reset_host_register``        host reset by register holds until a core reset, then the first access works
``reset_rx_clock``             RXC 0 lost: rx0 alone reset, rejoin time kept, loss counted
``reset_register_domains``     proto, rx1 and sdram each reset alone by register, first access after each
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
``dr2_can_extended_ids``       not run: CAN-FD controller not built
``dr6_canfd_64_bytes``         not run: CAN-FD controller not built
``dr5_downstream_line_rate``   not run: uplink receiver and downstream table not built
``trace_readout``              not run: trace unit not built
=============================  =================================================================================

Planned cases
~~~~~~~~~~~~~

These cases belong to units that are not built. They are part of the test plan and will be written with the unit.

==============================  ================================================================================
Case                            Shows
==============================  ================================================================================
``bus_queue_shared_burst``      an uplink burst of 24 entries to one CAN bus together with 8 FlexRay frames
                                routed to the same bus within one bus frame time: no accepted frame dropped, the
                                router's 8 reserved entries used, the uplink share refused beyond 24
``trace_rejected_frames``       a dynamic frame that no filter accepts produces a trace record with its filter
                                result, and is not forwarded
``trace_ring_wrap``             the trace ring wraps and stops on a trigger; decoding from the oldest complete
                                page finds every record that starts after it, using the first-record offsets
``dr12_trace_rate``             every bus at full load with 2-byte FlexRay frames, trace input measured at 253
                                Mbit/s or less with no record dropped
==============================  ================================================================================

Not yet possible
~~~~~~~~~~~~~~~~

The CAN-FD controller, the uplink receiver with the downstream table and the trace unit are not built, so their
cases report that they did not run, and the runner counts them as listed misses from
``tests/cases/top/known_misses.txt``. For the same reason the trace records themselves are not
compared with the model, and rejected frames are checked through the buffer manager's counters only. A core reset
in mid-traffic is run with register traffic only, because it clears the whole configuration. The PLL model has no
VCO range, so DR-10 is shown by place and route and not here. The MAC transmitter's pins are sampled right after
each TXC edge, so setup and hold at the PHY are not checked.
