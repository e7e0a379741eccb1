Router and packer
-----------------

The router (``rtl/router/gw_router.sv``) takes one entry at a time from the ring heads of the eight FlexRay channels
and the CAN receive FIFOs, looks it up in the upstream routing table (``gw_route_table.sv``) and hands it to the packer
(``gw_packer.sv``) of each uplink that the result names. ``gw_router_top.sv`` joins the router, the two packers and the
packer registers (``gw_packer_regs.sv``). Everything runs in core_clk.

Ports
~~~~~

Arrays marked [8], [16] or [2] have one element per FlexRay channel, CAN channel or uplink. Pulses last one cycle.

==========================  ====  =====  ======================================================================
Port                        Dir   Width  Meaning
==========================  ====  =====  ======================================================================
``core_clk``                in    1      50 MHz core clock
``core_rst_n``              in    1      core reset, asynchronous assertion, synchronized release
``entry_valid`` [8]         in    1      ring entry word valid
``entry_ready`` [8]         out   1      word taken
``entry_data`` [8]          in    64     ring word 0, timestamp, then payload words
``entry_last`` [8]          in    1      last word of the entry
``entry_release`` [8]       out   1      pulse, the entry has been taken and may be freed
``can_valid`` [16]          in    1      CAN receive FIFO word valid
``can_ready`` [16]          out   1      word taken
``can_data`` [16]           in    64     CAN word 0 (below), timestamp, then payload words
``can_last`` [16]           in    1      last word of the frame
``bus_valid``               out   1      word for the CAN transmit FIFOs of ``bus_mask``
``bus_ready``               in    1      every channel of the mask has the word
``bus_mask``                out   16     CAN channels of the frame, held from its first word to its last
``bus_data``                out   64     transmit header (``can_tx_header_t``), then the payload words
``bus_last``                out   1      last word of the frame
``bus_room``                in    16     the channel's bus share has room for 72 bytes
``bus_dropped``             out   16     pulse per CAN channel dropped for want of room
``router_reg_*``            both  --     register slave of window 0x0030
``packer_reg_*``            both  --     register slave of window 0x0031
``frame_valid`` [2]         out   1      a closed frame is offered to the transmitter
``frame_ready`` [2]         in    1      transmitter takes the frame descriptor
``frame_priority`` [2]      out   1      0 bulk, 1 priority
``frame_length`` [2]        out   11     payload bytes, 8 to 1500
``frame_barrier`` [2]       out   16     bulk frames to send first, priority frames only, modulo 2\ :sup:`16`
``word_valid`` [2]          out   1      payload word valid
``word_ready`` [2]          in    1      payload word taken
``word_data`` [2]           out   32     payload word, first byte in bits 31:24
``word_last`` [2]           out   1      last payload word
``arrival_valid`` [2]       out   1      pulse in the arrival cycle of an entry
``arrival_priority`` [2]    out   1      class of the arriving entry
``arrival_source`` [2]      out   5      source of the arriving entry
``arrival_size`` [2]        out   9      entry bytes, header and padded payload
``close_valid`` [2][4]      out   1      pulse per close slot: bulk old, bulk new, priority old, priority new
``close_sequence`` [2][4]   out   16     sequence number of the closed container
``close_reason`` [2][4]     out   3      0 timer, 1 full, 2 no room, 3 ordering, 4 alone
==========================  ====  =====  ======================================================================

The arrival and close ports serve the testbench, which feeds the arrival cycles to the reference model. In one cycle
each class can close the container that was open (timer, no room or ordering) and the one that the arriving entry
has just filled or occupies alone, so there are two close slots per class.

A CAN receive FIFO presents word 0 as: ID in 28:0 (an 11-bit ID in 10:0, bits 28:11 ignored), IDE 29, RTR 30, FDF 31, BRS 32, ESI 33,
payload length in bytes 40:34 (0 for a remote frame), DLC 44:41, zero above. The timestamp and the payload words
follow as in a FlexRay ring entry. The router sends a remote frame without payload and puts its DLC in the entry
header's length field.

Routing
~~~~~~~

The router grants the next requesting port after the last one served, counting FlexRay channels 0 to 7 and then CAN
channels 0 to 15, so the port index is the source number. It takes word 0, the timestamp and the first payload word,
forms the key and presents it to the table. The FlexRay message ID is taken from payload bytes 0 and 1 when
``message_id_valid`` is set in the ring status byte. The payload length of a FlexRay entry is twice the header's
payload length in words.

The table hashes the key in the cycle of the lookup and registers both choices. In the next cycle it reads both
arrays and compares the eight overflow entries, and in the cycle after that it compares the two buckets, so the
result is registered three cycles after the lookup. A new lookup can start every cycle. After a reset the table
clears both arrays in 1024 cycles, and the router serves no port until the clear is done.

A miss drains the entry and counts it. For a hit, each uplink whose class is bulk or priority gets the entry if its
packer has room for the whole entry in that class, which is a free queue slot and enough ring words. Otherwise the
entry is dropped for that uplink alone and counted. The class value 3 is treated as none. The router then streams the
entry header and payload as 32-bit words to the chosen packers, drains any words left in the entry and pulses
``entry_release`` for a FlexRay port. Bytes past the payload length are sent as zeros.

Bits 8 to 23 of the bus mask name CAN channels 0 to 15. At the route decision the router keeps the CAN channels
whose ``bus_room`` is set and sends the entry to them through the bus port, as a transmit header and the payload
words with the bytes past the payload length set to zero. Each channel without room is dropped, counted and pulsed
on ``bus_dropped``. A CAN entry keeps its ID, IDE, RTR, FDF, BRS and the DLC in bits 44:41, and its ESI is not sent.
A FlexRay entry becomes an 11-bit ID equal to its frame ID, with FDF and BRS set when it has more than 8 payload
bytes. A FlexRay entry of more than 64 payload bytes is dropped for every CAN channel and counted. Bits 0 to 7 of the
bus mask (the FlexRay transmit queues, not built yet) and bit 24 are counted as "destination not available" for every
hit.

The bus words are written as the send step passes the entry. The step takes a payload word out of the stage only
after the CAN unit has it, so an entry to *k* CAN channels of one group holds the stream to the packers for *k*
cycles for each 8 bytes. An entry that goes only to CAN channels runs the same send step with the packers idle.

Packing
~~~~~~~

Each packer keeps an open bulk and an open priority container and applies the rules of the Packing section in every
core cycle. The arrival cycle is the cycle in which ``arrival_valid`` is asserted. The following points are settled
in the RTL. The first three agree with the reference model, and the last three go beyond it.

* A container also closes as full when it holds 255 entries, because the count field has 8 bits. Only bulk
  containers of 4-byte entries can reach it.
* The payload of a FlexRay entry is the whole frame payload, including the two message ID bytes.
* When the open priority container must make way for an entry that is sent alone, its reason is "no room", and the
  frame with the large entry closes with reason "alone".
* A flush time of 0 acts as 1.
* A container keeps the flush time that was set when its first entry arrived. A later write to PRIORITY_FLUSH or
  BULK_FLUSH applies to containers opened after it.
* The barrier of a priority entry is evaluated when the entry joins. A bulk frame of the same source counts as unsent
  up to and including the cycle in which it is handed to the transmitter. A priority frame whose bulk frames have
  all gone out gets barrier 0, where the model keeps the number of the last bulk frame. Both release the frame at the
  same point, so the order on the uplink is the same.

Closed frames wait in a queue of eight per class, and their words stay in a ring per class (1024 words for bulk, 512
for priority). The container header is built when the frame is handed over, so no write port is spent on it. The
packer offers the head priority frame as soon as the bulk frames handed over reach its barrier and its words are all
written. Otherwise it offers the head bulk frame. A priority frame is padded with zeros to 64 bytes unless it holds
an entry sent alone.

The queued frame descriptors and, for each source, the number of its latest bulk frame are held in LUT RAM. A sweep
visits one source in every cycle without a bulk arrival and invalidates the numbers of frames that have been handed
over. After a reset the packer reports no room for 32 cycles while the sweep clears the numbers. The router sends
nothing in that time, because the table is still clearing.

Registers
~~~~~~~~~

Router window 0x0030:

==========  ==================  ====  ============================================================================
Offset      Register            Type  Meaning
==========  ==================  ====  ============================================================================
0x00        TABLE_DATA0         RW    table word bits 31:0 (result)
0x04        TABLE_DATA1         RW    table word bits 63:32
0x08        TABLE_DATA2         RW    table word bits 71:64 in 7:0
0x0C        TABLE_COMMAND       RW    write: 31:30 target (0 array 0, 1 array 1, 2 overflow), 9:0 index.
                                      Writes the three data registers to the target. Read: bit 29 table ready
0x10        ENTRY_COUNT         R     entries taken
0x14        HIT_COUNT           R     lookups that hit
0x18        MISS_COUNT          R     lookups that missed, frames dropped
0x1C        DROP_COUNT0         R     entries dropped for uplink 0 because its packer was full
0x20        DROP_COUNT1         R     entries dropped for uplink 1
0x24        OVERFLOW_HIT_COUNT  R     hits in the overflow store
0x40-0x70   UNAVAILABLE         R     destination not available or dropped at offset 0x40 + 4\ *i*, destination
                                      2\ *i* in 15:0 and 2\ *i* + 1 in 31:16
==========  ==================  ====  ============================================================================

A table write waits for a cycle in which no lookup starts and is acknowledged after it is done. The lookup that
started one cycle earlier reads the arrays in the write cycle and sees the old entry. A command with target 3, with
bits 29:10 set, with an overflow index above 7 or before the table is ready is refused with an error. The table
cannot be read back. Counters wrap and are cleared by a core reset only. They are held in LUT RAM, which is cleared
while the table clears, so every counter reads 0 until the table is ready. A counter read is acknowledged when the
counter sweep reaches the counter's word, at most 11 cycles after the request.

Packer window 0x0031:

==========  ==================  ====  ============================================================================
Offset      Register            Type  Meaning
==========  ==================  ====  ============================================================================
0x00        PRIORITY_FLUSH      RW    priority flush time in core cycles, 20 bits, 2750 after reset (55 µs)
0x04        BULK_FLUSH          RW    bulk flush time in core cycles, 20 bits, 50000 after reset (1 ms)
0x10        SEQUENCE0           R     uplink 0: next priority sequence in 31:16, next bulk sequence in 15:0
0x14        SEQUENCE1           R     uplink 1, the same
==========  ==================  ====  ============================================================================

A flush time write with bits 31:20 set is refused with an error. A new flush time applies to the containers opened
after the write.

Latency
~~~~~~~

=======================================================  =============================================
Path                                                     Cycles
=======================================================  =============================================
port request seen to word 0 taken                        1
word 0 taken to arrival at the packer                    9 when the port offers words 1 and 2 at once
entry header and payload into the packer                 one 32-bit word a cycle
close to ``frame_valid``, transmitter idle               2, or until the last entry word is written
``frame_ready`` to the first ``word_data`` word          1, then one word a cycle
=======================================================  =============================================

A small entry occupies the router for about 13 cycles, so it serves nearly four million entries a second. The
packer evaluates the source and size of the next entry one cycle before its first word, because the router holds
them from the route decision on and never delivers two first words in consecutive cycles. This keeps the arrival
cycle within 67 MHz.

Transmitter handover
~~~~~~~~~~~~~~~~~~~~

The port names follow the transmitter (``rtl/mac/gw_mac_tx.sv``). The packer offers one frame at a time and holds
``frame_priority``, ``frame_length`` and ``frame_barrier`` while ``frame_valid`` is asserted. The container header is
the first word. A bulk frame is offered at its own length, which can be below 46 bytes, and the transmitter pads it.
``word_last`` is not needed by the transmitter, which counts the words from ``frame_length``.

Area and timing
~~~~~~~~~~~~~~~

The figures below predate the bus port, which adds the CAN header, the word masking and the hold of the send step,
and they have not been taken again. The cells per module come from ``synth_ecp5 -nowidelut -noflatten`` after
``read_slang --keep-hierarchy`` with ``gw_router_top`` as the top. A DPR16X4 is a 16x4 LUT RAM that takes four LUT
sites and a RAMW site when placed, so you compare whole-unit totals with the TRELLIS_COMB count from nextpnr. The
figures were taken on commit daa1056 with the changes listed below.

=========================  ======  ======  ========  ======  ======
Module                     LUT4    CCU2C   DPR16X4   FF      DP16KD
=========================  ======  ======  ========  ======  ======
``gw_router``              1,416   48      16        1,935   0
``gw_route_table``         847     5       8         491     8
``gw_packer`` uplink 0     885     195     22        403     3
``gw_packer`` uplink 1     901     195     22        403     3
``gw_packer_regs``         137     0       0         74      0
``gw_router_top``          4,186   443     68        3,306   14
=========================  ======  ======  ========  ======  ======

The OR tree that merges the 24 port registers takes about 520 of the router's LUTs, and the counter sweep about 230.
The eight key comparators of the overflow store take about 300 of the table's LUTs.

The unit was also synthesized flat with ``synth_ecp5 -nowidelut`` and placed out of context with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67`` against the 67 MHz target.

=====================  ==================  ==========================
Result                 daa1056             with the changes listed
=====================  ==================  ==========================
TRELLIS_COMB           6,615               5,430
Fmax, seed 1           82.0 MHz            85.1 MHz
Fmax, seed 2           80.7 MHz            87.6 MHz
Fmax, seed 3           79.7 MHz            87.7 MHz
=====================  ==================  ==========================

The changes and the TRELLIS_COMB count after each of them are these.

============  ==========================================================================================
TRELLIS_COMB  Change
============  ==========================================================================================
6,015         Each port word is taken into a register of its port, held at zero while the port is not
              granted, and the registers are merged by an OR tree instead of a multiplexer.
5,988         The counters are kept four to a 64-bit LUT RAM word with one step flag per counter, swept in
              a fixed round of 10 words.
5,689         The overflow results are read from LUT RAM with the slot of the matching key, and the flush
              timers count down from the flush time instead of comparing an age with it.
5,430         The packer checks room only for the class of the next entry, keeps one frame queue per class
              and writes the second of two closes a cycle later, and steps a ring read address instead of
              adding the word index to the read pointer.
============  ==========================================================================================

``make -C tb/unit/router pnr`` places the unit out of context with the default ``synth_ecp5`` mapping, without
``-nowidelut``. It uses 5,783 TRELLIS_COMB and reaches 97.5 MHz (seed 1).

Testbench
~~~~~~~~~

``make -C tb/unit/router`` lints the unit and runs two Verilator testbenches. ``tb_table`` looks up one key a cycle
against keys placed in both arrays and the overflow store, and holds host writes off with back-to-back lookups.
``tb_router`` drives all 24 ports with FlexRay and CAN frames, programs the table through the register bus with the
reference model's table builder and stalls the transmitter ports at random. It compares the entries at the packer
input, every container, its close cycle and reason with the reference model (``gwmodel::pack``), fed with the
arrival cycles that it observes. It also checks the order of each source at the transmitter, the barriers, the
counters and a reset in mid-traffic. Its ``remote`` scenario sends remote frames with every DLC in short and long
headers between data frames, and CAN data frames carry a DLC in word 0 that the router must ignore. It leaves
``bus_room`` low, so every CAN destination is dropped there. The bus port is checked with the CAN unit behind it by
``tb_router_bus`` in ``tb/unit/can_fifo``, described in the CAN-FD chapter. ``make faults`` shows that both
testbenches fail on a wrong hash and on arrival
cycles that are one cycle off.
