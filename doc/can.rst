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
that. A payload length that no DLC gives is sent with the next DLC length, padded with zero bytes. The transmit FIFO
is split into an uplink share and a bus share, set per channel in bytes. The router writes frames from other buses
into the bus share and the downstream path writes frames from the uplinks into the uplink share. A writer may start a
frame only when its share has room for a longest frame (72 bytes), so a full share drops the frame for that channel
alone and counts it. The configuration checker computes the bus share that the routing table needs (72 bytes for
every bus source routed to the channel plus one frame time of arrivals) and refuses a smaller one.

A FlexRay frame routed to a CAN channel is sent with its frame ID as an 11-bit ID, as an FD frame with bit rate switch
when it has more than 8 payload bytes. A FlexRay frame of more than 64 payload bytes is dropped for that destination
and counted.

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
``bus_room``                               out   CHANNELS    core   the channel's bus share has room for 72 bytes
``uplink_valid``, ``uplink_ready``,        --    64          core   frames from the downstream path into one
``uplink_channel``, ``uplink_data``,                                channel's uplink share
``uplink_last``
``uplink_room``                            out   CHANNELS    core   the channel's uplink share has room for 72 bytes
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
0x18     STATUS          r     ``can_status_t`` in 28:0, bit 31 halted
0x1C     TX_LEVEL        r     uplink share bytes in use in 12:0, bus share bytes in use in 28:16
0x20     RX_FRAMES       r     frames received and committed, 16 bits, saturating
0x24     RX_DROPPED      r     frames dropped for want of receive FIFO room
0x28     TX_FRAMES       r     frames sent and acknowledged
0x2C     TX_ABANDONED    r     one-shot frames released without acknowledge
0x30     UPLINK_DROPPED  r     frames refused for want of uplink share room
0x34     BUS_DROPPED     r     frames refused for want of bus share room
0x38     BUS_ERRORS      r     error frames of this node
0x3C     ARBITRATION     r     arbitrations lost
=======  ==============  ====  ==================================================================================

After a core reset RUN is clear, MODE is 0, the timings are the defaults above, TDC is enabled with offset 12, and the
shares are 1728 bytes (uplink) and 2368 bytes (bus).

Resets
======

A proto reset stops every channel, drives TXD recessive and flushes both sides of every FIFO, so frames in them are
lost. The error counters return to zero. RUN keeps its value, and a running channel integrates again after the
reset by waiting for 11 recessive bits. A core reset clears the registers as well.
