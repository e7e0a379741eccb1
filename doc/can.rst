=====================
CAN-FD controllers
=====================

The sixteen CAN-FD channels follow ISO 11898-1 (2015) for classic and FD frames at up to 1 Mbit/s in the arbitration
phase and 5 Mbit/s in the data phase. They share two frame processors, one for channels 0 to 7 and one for channels
8 to 15. The seventeenth channel joins the second processor as its ninth channel when ``CHANNELS`` is 17, and it adds
no context storage.

Structure
=========

==========================  ======================  ===========  ==================================================
Instance                    Module                  Clock        Contents
==========================  ======================  ===========  ==================================================
``can``                     ``gw_can``              core, proto  both groups, register block, router ports
``can.g_group[g].engine``   ``gw_can_engine``       proto        front ends and frame processor of one group
``...engine.g_channel[i]``  ``gw_can_front_end``    proto        bit timing, synchronization, sampling, TXD
``...engine.processor``     ``gw_can_frame_proc``   proto        everything above the bit, contexts in LUT RAM
``can.g_group[g].fifo``     ``gw_can_fifo_bank``    proto, core  receive and transmit FIFOs of the group
``can.regs``                ``gw_can_regs``         core         channel registers and counters
==========================  ======================  ===========  ==================================================

Each channel has its own front end in proto_clk. It runs the prescalers and the bit timing of both phases, hard
synchronization at a start of frame and resynchronization with the jump width, samples the bus at the sample point,
measures the transmitter delay at the FDF to res edge and samples the secondary point in the data phase, compares
sent and seen bits and drives TXD. A reaction that must come within the bit in which it is seen is made in the front
end. After a lost arbitration TXD goes recessive at once, and after a bit error, stuff error or form error the error
flag starts at the next bit.

The frame processor visits its channels in a fixed round robin, one a cycle, so each channel is visited every 8
cycles (9 with the seventeenth channel). At a visit it reads the channel's context from LUT RAM, takes the bit that
the front end sampled since the last visit and advances destuffing, the CRC registers and the stuff count, the field
sequence, error detection, fault confinement and the acknowledge. It hands the front end the next bits to send with
the checks that apply to them. The shortest data bit allowed (below) is 10 cycles longer than its jump width, so at
most one sampled bit waits for a visit.

Bit timing
==========

A quantum is one or more proto_clk cycles (12.5 ns). A bit is one synchronization quantum, the tseg1 quanta
(propagation and phase 1) and the tseg2 quanta (phase 2), and it is sampled at the end of tseg1.

==========  =========  ===========  ===========  ==========
Phase       Prescaler  tseg1        tseg2        SJW
==========  =========  ===========  ===========  ==========
nominal     1 to 256   1 to 256     1 to 128     1 to 128
data        1 to 32    1 to 32      1 to 16      1 to 16
==========  =========  ===========  ===========  ==========

A data timing whose bit less its jump width is shorter than 10 cycles, that is
(prescaler) x (1 + tseg1 + tseg2 - SJW) < 10, is refused by the register block and by the configuration checker.
After reset the nominal phase runs at 1 Mbit/s (80 quanta of one cycle, sample point at 75 %) and the data phase at
5 Mbit/s (16 quanta of one cycle, sample point at 75 %).

In the data phase a transmitter measures the delay from its FDF to res edge on TXD to the same edge on RXD, in
cycles, and compares each sent bit at the secondary sample point, which lies the measured delay plus the
configured offset after the bit's start. A receiver, and a transmitter without compensation, compares at the sample
point.

Front end
=========

RXD passes through two flip-flops, and every timing figure below is counted on the synchronized value, so the
pin is seen two cycles late. In internal loopback the receiver sees the transmit register instead, with no delay.

A bit starts with the synchronization quantum. Phase 1 is the synchronization quantum and the tseg1 quanta, the
bit is sampled in the last cycle of phase 1, and phase 2 is the tseg2 quanta. A falling edge is used for
synchronization only when the last sampled bit was recessive, at most once between two sample points, never while
the channel itself drives a dominant bit, and never by a transmitter in the data phase with delay compensation on.

Hard synchronization is done in the bits that the frame processor marks for it: bus idle, integration, bus off,
suspend transmission, the third bit of intermission and the channel's own SOF. The edge restarts the current bit
when it falls in phase 1, and it ends the bit when it falls in phase 2. The new bit starts in the cycle after the
edge. A transmitter hard-synchronizes on the edge of its own SOF as it comes back from the bus.

Resynchronization measures the phase error in quanta. In phase 1 an edge less than one jump width after the bit
start restarts the bit, which moves the sample point exactly as far as lengthening by the phase error would, and a
later edge lengthens phase 1 by one jump width. In phase 2 an edge that leaves no more than the jump width of the
bit ends the bit at once, and an earlier one shortens phase 2 by one jump width. A restart also realigns the
quantum prescaler to the edge.

The front end keeps a quantum counter and one segment counter for both phases. The segment counter counts the
quanta of phase 1 up from all ones, which marks the synchronization quantum, and the sample point is the end of
the quantum in which the count equals tseg1. Phase 2 counts down from tseg2 to zero. Lengthening and shortening
subtract one jump width from the count. The phase's tseg1 and SJW are selected by the current phase, the
prescaler and tseg2 by the phase that follows the sample point, and a single difference of the count and SJW
gives every jump-width comparison and the count after a jump, so no adder follows a comparison.

The timing changes to the data phase at the sample point of the BRS bit when it is sampled recessive and FD is
enabled, so phase 2 of the BRS bit already has the data length. It changes back at the sample point of the CRC
delimiter, and at the sample point of any error.

Transmitter delay compensation
------------------------------

A transmitter with TDC enabled counts the cycles from the first cycle of its res bit to the first cycle in which
the synchronized bus shows the dominant level. The count saturates at 127 and is shown as ``tdc_value`` in the
status. Every bit that starts in the data phase, except the CRC delimiter, is then compared at its secondary
sample point, which lies the measured delay plus ``tdc_offset`` plus one cycles after the bit's first cycle. Up
to three bits can wait for their secondary sample point, so the point must lie less than three data bits after
the bit start.

Each waiting bit holds its sent value and the 8-bit cycle count of its first cycle in a queue in LUT RAM. A second
8-bit counter, the echo counter, is loaded with the cycle count less ``tdc_offset`` at the start of the res bit
and stands still while the delay is counted, so it then runs exactly the delay plus the offset plus one cycle
behind. The oldest bit is compared in the cycle in which the echo counter equals its stamp. The delay is at most
255 cycles, so the 8-bit stamps never alias. A transmitter in the data phase reports its own bits to the frame processor as sampled, and it does not
compare at the primary sample point. The CRC delimiter is compared at neither point, because the receivers'
acknowledge may already be on the bus when its secondary sample point comes. Set the offset to about the
position of the sample point in the data bit.

Modes
-----

In listen-only mode TXD stays recessive, the channel compares no bit, sends no acknowledge and no flag, and
transmits no frame. The error counters do not change. Frames and errors on the bus are received and reported as
usual. In internal loopback the TXD pin stays recessive and the receiver sees the channel's own transmit value. A
channel in loopback acknowledges its own frames and writes them to its receive FIFO, so each frame it sends gives
an ``RX_FRAME`` and a ``TX_FRAME`` event.

Frame processor
===============

A visit to a channel takes three cycles, one stage each, and the stages of three channels overlap. The first cycle
takes the sampled bit from the front end, together with a bit sampled in that very cycle, reads the context row of
the channel, reads the field sequence stepped for both values of the bit and steps the CRCs. The second cycle does
the rest of the work of the bit. The third cycle describes the bit after the next one, hands it to the front end
and writes the row back. The context is one row of 234 bits per channel in a LUT RAM of 16 rows, and rows beyond
``CHANNELS`` stay unused.

The third cycle steps the field sequence of the written-back context for both values of the next bit, because the
description needs it. Those two steps are exactly the ones that the first cycle of the channel's next visit needs,
so they are written to a step RAM of 16 rows of 32 bits beside the context instead of being formed again. The
received data bits are shifted into the byte lane of the data index, so the first bit of a byte lands in its bit 7.

Handing over the bits
---------------------

The frame processor answers the bit sampled at sample point *k* with the description of bit *k* + 2. The
description holds the bit twice, once for each value of bit *k* + 1, because whether bit *k* + 2 is a stuff bit, an
identifier bit of the extended format or the first identifier bit after a SOF seen in the third bit of
intermission depends on that value. Each form gives the value to send, whether to compare it, whether a lost
arbitration is possible, the check to make at the sample point (stuff, form, acknowledge or overload) and the
timing changes at that point. The frame processor works with the wide form (``can_bit_spec_t``) and packs each
form into 8 bits (``can_bit_code_t``) for the front end.

==========  ======  ==============================================================================
Field       Bits    Values
==========  ======  ==============================================================================
``tx``      1       value to send, 1 = recessive
``drive``   2       send only, compare, or compare with arbitration
``test``    3       none, stuff (0 or 1 expected), form (0 or 1), acknowledge, overload, and res, the
                    form check for dominant at which the transmitter delay is measured
``shift``   2       none, hard synchronization, BRS or CRC delimiter
==========  ======  ==============================================================================

The front end holds one 17-bit description and one packed form. The form is that of the bit in progress up to
its sample point and that of the next bit after it, and copies of the two fields that phase 2 still needs (hard
synchronization and compare) are kept at the sample point. The front end picks the form at sample point *k* + 1, or, when the description comes
later, in the cycle it arrives. A description carries the parity of the sampled bit it answers, so a late answer
is never taken for the next one.

At most one sampled bit waits for a visit. A sample point of a channel falls at most ``CHANNELS`` - 1 cycles before
the channel's visit starts, and the description leaves the third stage registered, so it reaches the front end at
most ``CHANNELS`` + 2 cycles after the sample point. The front end can take it up to the last cycle of phase 2 of
bit *k* + 1, which is at least one cycle after sample point *k* + 1. Two sample points are at least the data bit
less its jump width apart, which is at least 10 cycles, so the description is in time when ``CHANNELS`` + 2 <= 11,
that is for 8 and 9 channels, and sample *k* is always taken before sample point *k* + 1. The nominal timing must
keep the same distance: its bit less its jump width must be at least 10 cycles, and so must the synchronization
quantum and tseg1 plus one cycle, the distance after a hard synchronization in phase 2. The register block does
not check the nominal timing, and the default timing meets both. The front end checks the argument with two
simulation assertions: a sampled bit is never replaced before it is taken, and the description of a bit is there
before the bit starts.

Transmit words
--------------

The transmit FIFO is read for the channel that is in the second stage two cycles later, so the word arrives in
that stage. Before a frame the header word is read at every visit. Once the channel has decided to send, payload
word 1 is read while the header goes out, to load the first two payload bits, and in the data field each visit
reads the word that holds the payload bit two ahead of the bus. The decision to send is taken only at a visit
whose header word was read while ``tx_pending`` was set. After ``tx_release`` the FIFO must show the next head frame
on ``tx_pending`` and ``tx_data`` within ``CHANNELS`` - 3 cycles.

A channel starts a frame in the bit after the third bit of intermission, after suspend transmission, or in bus idle
one bit after the frame became pending. The identifier, format, DLC and length are loaded into the context from the
header at that decision. A header with FDF set is sent as an FD frame, with BRS as given, the RTR bit ignored and
ESI recessive when the channel is error passive. A classic header with RTR set sends a remote frame with the DLC
field of the header and no data. A payload length that no DLC gives is sent with the next DLC length and zero
bytes. The frame is released with ``TX_ABANDONED`` and not sent when its header asks for FD while ``fd_enable`` is
0, when a classic data frame has more than 8 bytes, or when the length is over 64. A frame always occupies 1 +
ceil(length / 8) words, which ``tx_release_words`` gives.

Receive words
-------------

The receive FIFO gets word 0 at the visit that takes the last DLC bit. Word 1, the time stamp, is written at the
channel's next visit, so it holds ``proto_time`` from between ``CHANNELS`` + 1 and 2 ``CHANNELS`` cycles after the
sample point of the last DLC bit. Each payload word is written when its last byte is complete, and the last word
of a frame carries zero in its unused bytes. The frame is committed at the sixth bit of EOF and aborted on any error
or when RUN is cleared. A frame that finds no room at its SOF is received and acknowledged, nothing is written,
and ``RX_DROPPED`` is reported at the sixth bit of EOF. A transmitter writes its own frame only in loopback. A
transmitter that loses arbitration receives the winning frame like any receiver.

Fault confinement
-----------------

The counters follow ISO 11898-1 fault confinement, with these choices.

* A receiver adds 1 for an error, and 8 for a bit error in its own active error flag or overload flag, and 8 when
  the first bit after its error flag is dominant.
* A transmitter adds 8 for an error, except for an acknowledge error while it is error passive.
* Every node adds 8 after 8 consecutive dominant bits that follow its flag, and after every further 8.
* A frame sent without error takes 1 from TEC at the last bit of EOF, and a frame received without error takes 1
  from REC at the sixth bit of EOF, or sets REC to 127 when it was above 127.
* The channel is error passive when either counter is above 127 and goes bus off when TEC passes 255. In bus off
  REC counts the sequences of 11 recessive bits, and after 128 of them both counters return to 0.

The error flag of the error that makes the channel bus off has already started when the counter passes 255, so
the channel sends one dominant bit of it before it leaves the bus. A channel in one-shot mode releases a frame that
lost arbitration or met an error, with ``TX_ABANDONED``, at its next chance to send, and otherwise a frame is sent
again until it succeeds. The error counters keep their values when RUN is cleared. A channel started with TEC
above 255 resumes in bus off.

Timing of reactions
===================

====================================  ===========================================================================
Condition                             Reaction on the bus
====================================  ===========================================================================
arbitration lost                      TXD recessive from the bit after the lost one, the lost bit was recessive
bit, stuff, form or acknowledge       error flag from the next bit, dominant when error active
error
CRC error                             error flag from the bit after the ACK delimiter
bit error at the secondary sample     error flag from the bit after the next sample point
point
dominant bit in the first or second   overload flag from the next bit
bit of intermission, the seventh
bit of EOF (receiver) or the last
bit of a delimiter
RUN cleared                           TXD recessive within 110 ns of the write's answer
====================================  ===========================================================================

Events
======

==================  ==========================================================================================
Event               Raised at
==================  ==========================================================================================
``RX_FRAME``        the sixth bit of EOF of a frame written to the receive FIFO
``RX_DROPPED``      the sixth bit of EOF of a frame that found no room
``TX_FRAME``        the last bit of EOF of a frame sent without error
``TX_ABANDONED``    the release of a frame that is not sent (header refused, or one-shot after a loss or error)
``ARBITRATION``     the sample point of the bit that lost arbitration
``BIT_ERROR``,      the sample point of the error, one event per error frame that the channel starts
``STUFF_ERROR``,
``FORM_ERROR``,
``ACK_ERROR``
``CRC_ERROR``       the ACK delimiter of a frame with a wrong CRC or stuff count
``OVERLOAD``        the bit before the overload flag
``ERROR_PASSIVE``   the change to error passive
``BUS_OFF``         the change to bus off
``RECOVERED``       the end of the 128th sequence of 11 recessive bits in bus off
==================  ==========================================================================================

Events come at the channel's visit, a few cycles after the bit. When a change of state meets another event at the
same visit, the change is reported at the next visit without another event.

Limits
======

* A dominant bit in the ACK delimiter of an FD frame is accepted as the second bit of the acknowledge, but a CRC
  delimiter of two bits is not.
* A stuff bit in the arbitration field that is sent recessive and seen dominant is a bit error, not a lost
  arbitration. Two nodes that agree up to that bit send the same stuff bit, so this arises only from a fault.
* An error-passive transmitter adds nothing for an acknowledge error, whether or not a dominant bit is seen during
  its passive error flag.

Development testbench
=====================

The unit testbench in ``tb/unit/can_engine`` drives ``gw_can_engine`` under Verilator from C++. Each bus is the
wired AND of the channels on it, each channel's TXD reaching the bus and the bus reaching its RXD through a
delay, a model node that sends the reference model's encoding of a frame with exact bit timing (optionally with
a longer or shorter bit, or with bits cut short to force resynchronization), and a monitor node that follows the
bus with its own bit timing, records the bits of every frame and can acknowledge or destroy a given bit. Every
frame on the bus is compared bit by bit with ``can_encode`` of the reference model, stuff bits and CRC included,
and every receive FIFO entry with the model's word 0, the DLC and the payload. The testbench also plays the
transmit and receive FIFOs, with the read data two cycles after ``tx_read`` and the release checked against the
stored frame. The cases are listed in ``tests/cases/can_engine/cases.txt``.

You run the flow from ``tb/unit/can_engine``.

==================  ==============================================================================
Target              What it does
==================  ==============================================================================
``make lint``       Verilator ``-Wall`` and Yosys ``read_slang`` with 8 and 9 channels
``make sim``        builds the testbench with 8 channels and runs every case, exit status 1 on any failure
``make sim9``       the same with 9 channels
``make mutants``    breaks 10 copies of the RTL one way each and fails unless the testbench catches all
``make pnr``        ``synth_ecp5`` of one front end and of the engine with 8 channels, each placed and
                    routed alone by nextpnr at 107 MHz, with a summary
==================  ==============================================================================

Results
-------

The figures below come from ``make pnr`` (Yosys ``synth_ecp5 -nowidelut``, nextpnr-ecp5 for the LFE5U-85F, speed
grade 8, CABGA756, static placer, seed 1), from the same engine netlist placed with seeds 2 and 3, and from
``make sim``, ``make sim9`` and ``make mutants``.

==========================  ==========================================================================
Item                        Result
==========================  ==========================================================================
Front end                   246 LUT4, 35 CCU2C, 3 TRELLIS_DPR16X4, 102 flip-flops, 368 logic cells placed
Front end alone             120.7 MHz against 107 MHz, met
Engine, 8 channels          3,698 LUT4, 352 CCU2C, 93 TRELLIS_DPR16X4, 1,535 flip-flops, 5,294 logic cells
Engine alone                89.9 MHz (seed 1), 88.8 MHz (seed 2), 88.3 MHz (seed 3) against 107 MHz,
                            missed
Frame processor alone       1,766 LUT4, 72 CCU2C, 69 TRELLIS_DPR16X4, 719 flip-flops, 2,402 logic cells,
                            97.6 MHz (``gw_can_frame_proc`` with 8 channels as its own top, seed 1)
Testbench                   27 cases, all pass with 8 and with 9 channels
Mutants                     10 of 10 caught
==========================  ==========================================================================

The engine misses the 107 MHz target, and all three runs meet the 80 MHz clock. Its worst path lies in the third
stage of a visit, from the described field through the field step for the next bit into the description register,
about 14 LUT levels with routing as the larger part of the delay. The second stage is close behind, because flags
compared from the next count in the second stage moved the worst path there when they were tried. A front end alone meets 107 MHz with
room, and none of its paths is the engine's worst.

The front end is above the area plan's aim of about 150 cells. About 100 of its cells are the secondary sample
point (the stamp queue, the cycle and echo counters and the comparison) and the delay measurement, and most
of the rest are the two timing counters with the selection of the phase's configuration, and the description
register with the path for a late description. The frame processor is above its aim of 1,000 to 1,200 cells with
its context RAM. Sixteen channels with both processors take about 10,600 cells at these figures, against about
4,000 in the CAN-FD row of the area plan. The moves and their figures are in ``runs/2026-12-22-can-engine-area.md``.

Frame FIFOs
===========

Each channel has a 1 KB receive FIFO and a 4 KB transmit FIFO in the group's dual-clock block RAM, with Gray-coded
pointers per channel. Words are 64 bits, and payload byte *k* is bits [8(*k* mod 8) + 7 : 8(*k* mod 8)] of payload
word *k*/8.

A received frame is word 0 (``can_entry_word_t``, in the specification), word 1 the time base when the control
field of the frame was complete, and the payload words. The time base reaches proto_clk through a Gray-coded copy, so
the stamp lags the core time base by less than 100 ns. A frame is committed when it is valid, at the sixth bit of its
end of frame, and it is discarded on an error. A frame that finds no room for a longest frame (10 words) at its start
of frame is received and acknowledged but dropped and counted.

A transmitted frame is word 0 (``can_tx_header_t``) and the payload, stored at its own length. Frames are sent in
order. A frame is retransmitted until it is acknowledged, or sent once in one-shot mode, and it is released after
that. A payload length that no DLC gives is sent with the next DLC length, padded with zero bytes.

==========  ===========  ==========================================================================================
Bits        Field        Meaning
==========  ===========  ==========================================================================================
63          bus_share    the frame belongs to the bus share, set by the FIFO bank and ignored as written
62:45       reserved     zero
44:41       dlc          DLC field of a remote frame
40:34       length       payload bytes, 0 to 64
33          esi          ignored on transmission
32          brs          bit rate switch
31          fdf          FD frame
30          rtr          remote frame (classic frames only)
29          ide          extended identifier
28:0        id           identifier, an 11-bit ID in 10:0
==========  ===========  ==========================================================================================

The transmit FIFO is split into an uplink share and a bus share, set per channel in bytes. The router writes frames
from other buses into the bus share and the downstream path writes frames from the uplinks into the uplink share. A
writer may start a frame while its share has at least one free word, and the FIFO bank drops a frame at its first
word when the header's length asks for more words than are free. A burst that adds up to no more than the share is
therefore taken whole, whatever its frame sizes. A frame dropped by the writer or by the bank is dropped for that
channel alone and counted. The configuration checker computes the bus share that the routing table needs (72 bytes
for every bus source routed to the channel plus one frame time of arrivals) and refuses a smaller one.

A FlexRay frame routed to a CAN channel is sent with its frame ID as an 11-bit ID, as an FD frame with bit rate switch
when it has more than 8 payload bytes. A FlexRay frame of more than 64 payload bytes is dropped for that destination
and counted.

FIFO bank
=========

Each group has one ``gw_can_fifo_bank``. Its receive RAM holds the group's receive FIFOs of 128 words in four DP16KD,
and its transmit RAM the transmit FIFOs of 512 words in sixteen DP16KD. Both are ``gw_sram_1r1w`` with the write
port on one clock and the read port on the other. Channel *c* of the group owns words 128 *c* to 128 *c* + 127 of
the receive RAM and 512 *c* to 512 *c* + 511 of the transmit RAM.

Receive path
------------

The frame processor writes a frame word by word behind the channel's last committed frame. A commit moves the
committed pointer past the frame and steps the channel's frame count by one. The count crosses to core_clk as a
7-bit Gray code, so a frame of any length becomes visible in a single step, and only after all of its words are in
the RAM. An abort drops the words of the open frame.

The core side delivers one frame at a time. It picks the next channel after the last one served whose frame count
differs from the frames it has taken, then reads the header, the time stamp and as many payload words as the
header's length gives, and offers them on that channel's ``rx_valid``. Two words wait between the RAM and the router,
so the router can take a word in two of every three cycles. The read pointer crosses back to proto_clk word by word
as a Gray code. A sweep in proto_clk visits one channel a cycle and sets ``rx_room`` when the words in use leave room
for 10 more. A commit clears its channel's flag at once and the next round of the sweep sets it again.

Because two words of the head frame wait outside the RAM, a receive FIFO whose reader has stopped takes thirteen
frames of 10 words before it reports no room, not twelve.

Transmit path
-------------

Two writers share the transmit RAM's write port, one word a cycle. The bus writer writes each word from the router
to every channel of ``bus_mask`` in the group, the lowest channel first, so a frame to *k* channels of one group
takes *k* cycles a word. ``bus_ready`` rises in the cycle in which both groups have written the word. The uplink
writer writes to one channel and waits in any cycle in which the bus writer writes. Neither writer starts a frame on
a channel on which the other has a frame open, so every frame lies whole in its FIFO. The bank sets bit 63 of word 0
to show the writer, 1 for the bus writer and 0 for the uplink writer, whatever the writer sent in that bit.

The last word of a frame commits it. A sweep visits one channel a core cycle and steps the channel's published Gray
pointer by one word towards the committed one, so a frame of 9 words is published within 72 cycles. ``tx_pending``
is set while the published pointer differs from the head, and every word of a frame is in the RAM before its first
word is published. The frame processor can therefore read a whole frame as soon as ``tx_pending`` is set. A read
registers its address and the RAM registers its data, so ``tx_data`` carries the word exactly two cycles after
``tx_read``.

When the frame processor reads word 0, the bank notes bit 63 of the header. ``tx_release`` moves the head by
``tx_release_words`` and sends the channel, the noted share and the word count to core_clk through a 16-entry
``gw_cdc_fifo``, which credits the share.

Share accounting
----------------

Each channel has a count of the words in use in each share, kept in LUT RAM. A commit adds the frame's words to
the share of its writer, and a credit subtracts the released words from the share noted in the header. One count
changes per core cycle, one cycle after the request, and a credit waits in its crossing while a commit is made. With
every change of a count the bank stores the free words of the share, the share in bytes divided by 8 and rounded
down less the words in use, up to 9. The room flag of a share is set while that figure is at least 1. A first word
is written only when its frame's words, 1 + ceil(length / 8) from the header and 9 for a length above 64, are at
most the free words of the channel. Otherwise the bank takes every word of the frame for that channel and drops
it, and ``gw_can`` counts the drop with those of the writer. A sweep refreshes every flag within 16 idle cycles
after SHARES is written.

The stored free words of a share lag its count by a cycle, so a first word whose share is changed by a commit or a
credit in the cycle in which it is offered waits one cycle and is then checked against the free words after that
change. A frame that follows the last word of a frame from the same writer into the same share therefore starts a
cycle later, and back-to-back frames of *w* words into one share take *w* + 1 cycles each. Neither writer sends
such frames in normal operation. The downstream path chooses no entry for a channel in the cycle after the last word
of a frame to it was taken and then reads the room flag before the first word, and the router spends about 13 cycles
on an entry. So only a credit that falls on the cycle of a first word costs a cycle, at most once for each frame
that the channel sends. The wait never makes a drop earlier, so the drop paces given under Ports still hold.

A share can be changed only while its channel is halted, but frames can still be in the FIFO then. The flags follow
the new shares at once, while the frames already stored stay where they are, so you should change the shares of a
channel while its transmit FIFO is empty (TX_LEVEL reads 0).

Flush
-----

The two halves of the bank run ``gw_cdc_flush`` as every bridge does, and a reset of either side flushes both. While
a half is not open, its ports behave as follows.

==============================  =====================================================================================
Port                            Behaviour while the bank is flushed
==============================  =====================================================================================
``rx_room``, ``tx_pending``     low
``rx_write``, ``rx_commit``,    ignored. A frame that was open during the flush is dropped up to its commit or
``rx_abort``                    abort, which acts as an abort.
``tx_release``                  ignored, so no credit is returned for a frame from before the flush
``bus_room``, ``uplink_room``   low
``bus_*``, ``uplink_*``, frame  refused, ``bus_ready`` and ``uplink_ready`` stay low. The frame waits and is written
not started                     when both halves are open again.
``bus_*``, ``uplink_*``, frame  every remaining word is taken at once and dropped, up to the last word, also after the
started                         bank has reopened. The frame is lost, as the frames in the FIFOs are.
``rx_valid``                    the frame that was being delivered is finished from the RAM. The core half stays in
                                its drain state until the router has taken the last word (``finish_hold``), so the
                                proto half cannot reopen and overwrite it. No other frame is offered.
==============================  =====================================================================================

The writer ports open only while both halves are open and, after a core reset, once the register block has loaded
the reset shares (128 core cycles with 16 channels, 256 with 17). The core half's own gate closes at once on a reset
of either side, and the proto half's open flag reaches core_clk through a two-flop synchronizer, so the ports open a
few core cycles after the later half. In ``tb_can_fifo`` (seed 1) the frames offered during a proto reset were taken
278 ns after the reset ended, and the whole-unit testbench (case ``proto_reset``, seed 21) reports 13 core cycles.

A frame has started once its first word has been taken, or once that word was offered in the cycle after the room
flags showed room on every channel of its mask and has been offered in every cycle since. The router decides a
frame's channels from ``bus_room`` in the cycle before it offers the first word and then holds that word, so every
frame that the router has decided on counts as started. A flush that begins between the decision and the first word
therefore drops the frame instead of stalling the router, and frames from the other sources keep moving for as long
as the reset lasts. To tell the two cases apart, the bank registers the room flags every cycle and holds a grant
while a granted first word waits. The downstream path decides two or more cycles before it offers a first word. A
frame that it decided just before a flush waits for the reopen and is then checked as any first word, against the
free words of the share that the flush has emptied (its size, up to 9), so a frame longer than the share is dropped
and counted.

After the flush every pointer, count and flag is zero and the frames that were in the FIFOs are lost. The state kept
in LUT RAM is not cleared. Each row has a valid flag that the flush clears, and a row reads as zero until it has been
written again.

The bank expects the frame processor to read word 0 of a frame before it releases the frame, to release only a
frame that ``tx_pending`` shows, to start a receive frame only while ``rx_room`` is set and to end every frame with
a commit or an abort. Simulation reports a release without a pending frame, a release that the full credit crossing
refuses and a frame started without room.

Ports
=====

``gw_can`` has the channel count as its parameter ``CHANNELS`` (16 or 17).

=========================================  ====  ==========  =====  ===============================================
Port                                       Dir   Width       Clock  Meaning
=========================================  ====  ==========  =====  ===============================================
``time_base``                              in    64          core   core time base
``can_rxd``                                in    CHANNELS    async  receive data from the transceiver
``can_txd``, ``can_stb``                   out   CHANNELS    proto  transmit data, transceiver standby
``reg_*``                                  --    --          core   register window 0x0050, as the other windows
``rx_valid``, ``rx_ready``, ``rx_data``,   --    64          core   received frames to the router, one word a
``rx_last``                                                         cycle, ``rx_last`` on the final word
``bus_valid``, ``bus_ready``,              --    64          core   frames from the router into the bus shares of
``bus_mask``, ``bus_data``, ``bus_last``                            every channel in ``bus_mask``
``bus_room``                               out   CHANNELS    core   the channel's bus share has a free word
``uplink_valid``, ``uplink_ready``,        --    64          core   frames from the downstream path into one
``uplink_channel``, ``uplink_data``,                                channel's uplink share
``uplink_last``
``uplink_room``                            out   CHANNELS    core   the channel's uplink share has a free word
``bus_dropped``, ``uplink_dropped``        in    CHANNELS    core   pulse for each channel whose frame the writer
                                                                    dropped for want of room, counted exactly in
                                                                    BUS_DROPPED and UPLINK_DROPPED at up to one
                                                                    pulse in 10 cycles per channel on
                                                                    ``bus_dropped`` and one in 2 on
                                                                    ``uplink_dropped``
=========================================  ====  ==========  =====  ===============================================

A writer checks the room flag of each destination before the first word of a frame and keeps the mask of the frame
to its last word. A word is taken in a cycle in which valid and ready are both high.

Inside a group the frame processor and the FIFO bank meet at these ports, all in proto_clk.

=====================================  ====  ==========================================================
Port                                   Dir   Meaning
=====================================  ====  ==========================================================
``rx_write``, ``rx_channel``,          out   append one word to the channel's receive FIFO
``rx_word``
``rx_commit``, ``rx_abort``            out   make the appended words visible, or drop them
``rx_room``                            in    per channel, room for a longest frame
``tx_read``, ``tx_channel``,           out   read word ``tx_offset`` of the channel's head frame, the data
``tx_offset``                                comes on ``tx_data`` exactly two cycles later
``tx_pending``                         in    per channel, a complete frame is at the head
``tx_release``, ``tx_release_words``   out   the head frame is done and its words are freed
``status``, ``status_channel``         out   ``can_status_t`` of the channel visited this cycle
``event_valid``, ``event_channel``,    out   one ``can_event_e`` at most a cycle
``event_code``
``config``, ``run``, ``halted``        --    per channel, configuration, synchronized RUN and halted flag
``proto_time``                         in    the time base in proto_clk
=====================================  ====  ==========================================================

Registers
=========

Window 0x0050 holds one block of registers per channel, channel *c* at offset 0x100 *c*. A configuration register
(marked c) is written only while the channel is halted. A write to it is refused with an error from the cycle in
which RUN is written to 1 until RUN is written to 0 and the channel is seen halted, because the frame processor reads
the configuration without a synchronizer.

=======  ==============  ====  ==================================================================================
Offset   Register        Type  Meaning
=======  ==============  ====  ==================================================================================
0x00     CONTROL         rw    bit 0 RUN. The channel leaves the bus at once when RUN is cleared, and a frame in
                               progress stays in its FIFO
0x04     MODE            c     bit 0 FD enable, 1 listen-only, 2 internal loopback, 3 one-shot
0x08     NOMINAL_TIMING  c     prescaler - 1 in 7:0, tseg1 - 1 in 15:8, tseg2 - 1 in 22:16, SJW - 1 in 30:24
0x0C     DATA_TIMING     c     prescaler - 1 in 4:0, tseg1 - 1 in 12:8, tseg2 - 1 in 19:16, SJW - 1 in 27:24,
                               refused with an error when the bit less its jump width is under 10 cycles
0x10     TDC             c     offset in cycles in 6:0, bit 7 enable
0x14     SHARES          c     uplink share in bytes in 12:0, bus share in bytes in 28:16, refused with an error
                               when their sum exceeds 4096
0x18     STATUS          r     ``can_status_t`` in 28:0 (below), bit 31 halted (a configuration write is taken)
0x1C     TX_LEVEL        r     uplink share bytes in use in 12:0, bus share bytes in use in 28:16
0x20     RX_FRAMES       r     frames received and committed, 16 bits, saturating
0x24     RX_DROPPED      r     frames dropped for want of receive FIFO room
0x28     TX_FRAMES       r     frames sent and acknowledged
0x2C     TX_ABANDONED    r     one-shot frames released without acknowledge
0x30     UPLINK_DROPPED  r     frames dropped for want of uplink share room, by the writer or the FIFO bank
0x34     BUS_DROPPED     r     frames dropped for want of bus share room, by the writer or the FIFO bank
0x38     BUS_ERRORS      r     errors detected by this node, counted in listen-only mode too
0x3C     ARBITRATION     r     arbitrations lost
=======  ==============  ====  ==================================================================================

==========  ====================================================================================================
Bits        STATUS field
==========  ====================================================================================================
7:0         REC
16:8        TEC
18:17       error state: 0 error active, 1 error passive, 2 bus off
21:19       last error: 0 none, 1 stuff, 2 form, 3 acknowledge, 4 bit error with recessive sent, 5 bit error with
            dominant sent, 6 CRC
28:22       measured transmitter delay in cycles
==========  ====================================================================================================

After a core reset RUN is clear, MODE is 0, the timings are the defaults above, TDC is enabled with offset 12, and the
shares are 1728 bytes (uplink) and 2368 bytes (bus). The jump widths after reset equal tseg2, 20 quanta in the
nominal phase and 4 in the data phase, so NOMINAL_TIMING reads 0x13133A00 and DATA_TIMING 0x03030A00.

Register details
----------------

``gw_can_regs`` answers a write in the cycle after the request and a read of a register below 0x20 likewise. A
counter read waits for a free cycle of the counter RAM, which follows any event that is waiting, so it is answered
within a few cycles. A read of UPLINK_DROPPED or BUS_DROPPED adds the drops that wait for its counter, so it counts
every drop before the read. After a core reset every access waits for 128 cycles while the counters and the copies
below are cleared.

A configuration write (MODE to SHARES) is refused with an error while any of these holds for the channel:

* RUN is 1.
* RUN was written, with either value, less than 9 core cycles ago (up to 16, with the phase of an 8-cycle tick).
* The channel has not reported halted with RUN clear in proto_clk.

The flag that crosses to core_clk is the engine's ``halted`` output gated by RUN as synchronized into proto_clk, so
it falls as soon as proto_clk sees RUN set. The wait after a RUN write covers the trip of RUN into proto_clk and of
the flag back (about 110 ns at most), so the flag seen after it always answers the latest RUN write. Without the
wait, a write that follows RUN set and cleared within 80 ns could still see the flag from before RUN was set. STATUS
bit 31 is set exactly when a configuration write would be taken, so you can clear RUN and poll STATUS until bit 31
is set before you configure the channel.

DATA_TIMING is refused when (prescaler) x (1 + tseg1 + tseg2 - SJW) < 10, with the values one above the fields. A
jump width of tseg1 + tseg2 + 1 or more makes the bracket zero or less and is refused too. SHARES is refused when
the two shares add up to more than 4096 bytes. A refused write leaves the register unchanged. A write to a read-only
register is refused. An access to an offset that is not listed or to a channel at or above ``CHANNELS`` is refused,
and such a read returns 0.

STATUS shows a copy of ``can_status_t`` in core_clk. Each group sends the status of one channel at a time through a
request-acknowledge crossing, the channels in turn, so a copy is at most about 2 µs old. The counters count the
frame processor's events (RX_FRAMES, RX_DROPPED, TX_FRAMES, TX_ABANDONED, ARBITRATION and, for BUS_ERRORS, the bit,
stuff, form, CRC and acknowledge errors) and the drop pulses of the writers and the FIFO banks. They stop at 0xFFFF
and are cleared by a core reset only. TX_LEVEL gives the words in use of each share times 8, so it counts the
padding of each payload.

The drops wait in a count per channel and writer, 4 bits for the bus share and 6 bits for the uplink share. A scan
visits one count in every cycle that no event or drop counter read takes and adds it to its counter, so a count
waits for at most 2 x ``CHANNELS`` cycles and the cycles that events and those reads take meanwhile. At the paces
given under Ports, the counts hold every drop while events and reads take up to 116 cycles (bus) or 92 cycles
(uplink) of that wait. Simulation reports a drop that finds its count full.

Resets
======

A proto reset stops every channel, drives TXD recessive and flushes both sides of every FIFO, so frames in them are
lost. The error counters return to zero. RUN keeps its value, and a running channel integrates again after the
reset by waiting for 11 recessive bits. A core reset clears the registers as well.

A core reset alone clears RUN, so every channel leaves the bus, and flushes the FIFOs from the core side. The proto
side of the time base, the run and halted synchronizers and the status and event crossings are reset with their own
domain and restart by themselves.

Clock crossings
===============

``gw_can`` copies the core time base into proto_clk as a Gray code. Because the time base steps by one per core
cycle, its Gray code changes in one bit per core edge. Two synchronizer stages and two pipeline stages, which decode
each byte and then fold in the bytes above it, make ``proto_time``. It lags the time base by 4 counts (80 ns) at most,
one copy for both groups. Every other crossing of the unit is listed in the crossing table of the clock-domain
chapter (doc/cdc.rst).

Area and timing
===============

``tb/unit/can_fifo/ooc.sh`` synthesizes the FIFO bank (8 channels) and the register block (16 channels) alone with
the mapping of the whole-design flow and places and routes each out of context with nextpnr-ecp5, with core_clk
aimed at 67 MHz and proto_clk at 107 MHz. The figures are from seed 1.

====================  ============  ==========  ========  ======  ================  =================
Unit                  TRELLIS_COMB  DPR16X4     FF        DP16KD  core_clk          proto_clk
====================  ============  ==========  ========  ======  ================  =================
``gw_can_fifo_bank``  1,625         45          1,358     20      76.9 MHz          133.3 MHz
``gw_can_regs``       1,825         67          1,555     0       102.5 MHz         247.0 MHz
====================  ============  ==========  ========  ======  ================  =================

On seeds 2 and 3 the bank reaches 80.2 and 72.7 MHz core_clk and 135.1 and 132.2 MHz proto_clk. Its worst core
path runs from the bus writer's skipped channels through the channel choice, the stored free words and the fit check
into the writer's choice, the write pointer read and its increment.

Two banks and the register block come to 5,109 logic cells, about 319 a channel, and the time base copy adds a
little over a hundred. The area plan gives a channel about 200 cells for pointers, synchronizers and registers
besides its front end, plus a share of about 900 for the core-side ports and the register decoder, about 4,100 in
all, so this part is about 1,000 cells above its plan.

The first version of the bank synthesized to 2,111 LUT4 and 136 CCU2C. These changes brought it to the figures
above, each measured with the script on seed 1.

=================================================================  ============  ==========  ===========
Change                                                             TRELLIS_COMB  core_clk    proto_clk
=================================================================  ============  ==========  ===========
indexed writes into channel vectors written as loops, pointers     1,901         61.8 MHz    84.9 MHz
cleared synchronously only, share counters and limits in LUT RAM
share update and room sweep registered                             1,877         91.8 MHz    110.4 MHz
state used by one channel at a time in LUT RAM with valid flags,   1,484         93.8 MHz    113.6 MHz
whole frames published
writer ports refused while flushed, grant for started frames       1,514         91.2 MHz    116.9 MHz
free words of the row counted in the same cycle taken from the     1,617         55.3 MHz    114.5 MHz
count
every first word checked, empty shares given their own size        1,642         57.6 MHz    121.6 MHz
a first word waits while its share is changed, in place of taking  1,625         76.9 MHz    133.3 MHz
the count's free words, and the swept read pointer decoded from
Gray before its register
=================================================================  ============  ==========  ===========

The register block went from 3,066 LUT4 after synthesis to 1,558 cells when its configuration writes got one
enable per channel in place of a multiplexer over the whole array, its counters became one read-modify-write of LUT
RAM per cycle in place of a flag per counter, and its configuration copy became one LUT RAM per register.

The seventeenth channel doubles the RAMs of the second group, because a channel's region is addressed by its index
(8 + 32 DP16KD instead of 4 + 16). The plan allows three more blocks for it, so the second group needs its own small
RAMs for the ninth channel before the seventeenth channel is built.

Testbench
=========

``make -C tb/unit/can_fifo`` lints the unit with 16 and 17 channels and runs two testbenches. ``tb_can_fifo`` drives
``gw_can`` with 16 channels from the router's and the host's side. A stand-in for the frame processor in
``rtl/can/gw_can_engine_standin.sv`` sends the head frame of each running channel and, in loopback mode, writes it
back into the channel's receive FIFO with its time stamp, aborting frames with the 11-bit ID 0x7FF. The proto clock
runs at 80.01 MHz so that the phases of the two clocks drift.

=========================  =============================================================================================
Check                      What is checked
=========================  =============================================================================================
``reset_values``           every register of channels 0, 5, 10 and 15 and the room and standby outputs after reset
``time_base_lag``          ``proto_time`` lags the time base by 0 to 4 counts at every proto edge
``frame_order``            250 frames of random length to random masks come back on every channel of the mask, in
                           order and unchanged, with rising time stamps, while the reader stalls at random
``counters``               RX_FRAMES and TX_FRAMES against the frames sent
``status_copy``            STATUS of every channel against the stand-in's status
``receive_abort``          aborted frames are sent and counted but never received
``bus_share_room``         a 720-byte bus share takes exactly ten 72-byte frames, TX_LEVEL and ``bus_room`` follow,
                           and every frame is sent when RUN is set
``uplink_share_room``      a 144-byte uplink share takes two frames while the bus writer writes the same channel,
                           and the frames of each writer arrive whole and in order
``receive_room``           a stopped reader gets thirteen 10-word frames and RX_DROPPED counts the rest
``run_write_refusal``      a configuration write right after RUN is set, right after RUN is cleared and after a RUN
                           pulse is refused, and taken once STATUS shows halted, at six phases of the clocks
``data_timing_refusal``    ten timings on both sides of the limit, and a write while running
``shares_refusal``         4097 bytes refused, 4096 taken
``proto_reset_flush``      three proto resets in mid-traffic: frames may be lost but never repeated, reordered or
                           changed, every frame after the reset arrives, and RUN is read in the first cycles after.
                           A bus write in the first cycle after a reset without traffic arrives.
``core_reset_flush``       a core reset in mid-traffic: no old frame comes back, a bus write and a register read in
                           the first cycle after it, the reset values, and new traffic after RUN is set again, led
                           by the bus write. The bus writer gives up its frame at the reset, as the router does.
``writer_refusal``         during a proto reset held for 300 core cycles, a bus frame to one channel of each group
                           and an uplink frame offered without room are refused in every cycle, with every room flag
                           low, and both arrive after the reset
``started_frame_drop``     a bus frame and an uplink frame offered in the cycle after the room flags showed room,
                           with a proto reset in that cycle and two cycles later: no word waits more than 2 cycles,
                           the reset is still held when both frames end, neither arrives, and the next frames do
``uplink_back_to_back``    uplink frames of 1 to 9 words offered back to back to one halted channel fill its uplink
                           share exactly and are all stored and sent, and the frame right behind them is dropped and
                           counted once in UPLINK_DROPPED, with TX_LEVEL at the share
``bus_back_to_back``       the same for the bus writer with a one-channel mask, counted in BUS_DROPPED
``first_word_spacing``     on both writers, a first word is taken w + 1 cycles after that of a frame of w words to the
                           same channel and share, and w cycles after one to the other channel of the group
``flush_during_delivery``  a proto reset after the reader has taken one or two words of a 10-word frame at the start of
                           its FIFO, the reader then stalled for about 2,000 core cycles while the bus writer offers
                           frames: the frame arrives unchanged, the writer takes nothing and no other frame is offered
                           until the bank reopens, the two frames behind it are lost, and the frames after the reopen
                           arrive
=========================  =============================================================================================

``tb_router_bus`` puts ``gw_router_top`` in front of the unit, programs routes into the table's overflow store and
checks the bus port.

=========================  =============================================================================================
Check                      What is checked
=========================  =============================================================================================
``can_to_can``             a standard frame with FDF, BRS, ESI and a DLC to three channels of both groups, and an
                           extended remote frame, arrive with ESI cleared and everything else kept
``flexray_to_can``         FlexRay entries of 20 and 8 bytes arrive with the frame ID as an 11-bit ID, FDF and BRS
                           only above 8 bytes, and zero bytes past the length
``flexray_oversize``       a 70-byte FlexRay entry reaches no CAN channel, counts in UNAVAILABLE and not in
                           BUS_DROPPED
``room_drop``              a halted channel with a 72-byte bus share takes one frame, drops the next one and counts
                           it in both registers, while the other channel of the route gets both
``order_and_masks``        30 CAN and 30 FlexRay entries of random length to overlapping masks arrive whole and in
                           order per source, while the FlexRay entries also go to uplink 0
``uplink_beside_bus``      uplink 0 receives frames and drops none
``flush_beside_router``    a proto reset held while a routed FlexRay entry is 0 to 23 cycles in: the router finishes
                           it and a second entry during the reset, at least one decided frame is dropped as started,
                           every frame that arrives is whole, and an entry after the resets arrives on both channels
=========================  =============================================================================================

``make bad`` corrupts one expected value in each testbench, and ``frame_order`` and ``can_to_can`` must fail. ``make
faults`` plants eleven faults in copies of the RTL, and each must fail its check: a refusal that looks only at the
synchronized halted flag (``run_write_refusal``), a receive frame count that crosses in binary (``frame_order``), a
flush that cuts the frame in delivery (``flush_during_delivery``), a data timing limit of 8 cycles
(``data_timing_refusal``), every credit given to the bus share (``uplink_share_room``), FlexRay frames of up to 72
bytes sent to CAN (``flexray_oversize``), no zeroing past the payload length (``flexray_to_can``), a bus writer that
is never refused during a flush (``writer_refusal``) and one whose started frames wait for the reopen
(``started_frame_drop``), a first word checked at once against the stored free words of its share
(``uplink_back_to_back``) and a first word held for two cycles after its share row changes (``first_word_spacing``).
The random traffic of ``proto_reset_flush`` does not reliably place a reset inside a delivery, so the flush that
cuts the frame is caught by the directed check. Every fault is run even when one is missed, and the target then
names the faults that were not caught and fails. A fault whose copy does not build or whose run breaks counts as not
caught. The stand-in is not the frame processor, so these runs say nothing about bit timing or the protocol. The
independent testbench of the whole unit covers those.
