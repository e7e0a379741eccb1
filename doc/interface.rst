=========================
microcline-gw interfaces
=========================

You reach the gateway at its board pins and through the register bus, which the host drives over the USB FIFO port.
This document gives the ports of the top level and of the subsystem, the register map and the outcome of every pair
of requests that can meet on one address or resource. Formats that the registers carry are defined in the
specification.

Top level
=========

``fpga/gw_top.sv`` has one port per board signal. The site, bank and I/O standard of every pin are in the pin tables
of the pin and bank plan (``doc/pins.rst``), and ``scripts/check_lpf.py`` checks them against the Trellis database.

==============================  ====  =====  =========================================================
Group                           Dir   Pins   Signals
==============================  ====  =====  =========================================================
Oscillator                      in    1      ``osc_clk``, 25 MHz, PLL A and PLL B reference
Reset and trigger               --    3      ``reset_n`` in, ``trigger_in`` in, ``trigger_out`` out
Status LEDs                     out   4      ``led[0]`` proto reset, ``led[1]`` core reset, ``led[2]`` an
                                             uplink receive clock lost, ``led[3]`` host clock lost, each
                                             high while it holds
FlexRay, 8 channels             --    56     per channel ``txd``, ``txen_n``, ``rxd``, ``rxen_n``, ``bden``
                                             on bank 7, ``stbn``, ``errn`` on bank 4
CAN-FD, 17 channels             --    51     per channel ``txd``, ``rxd``, ``stb``; channel 16 reserved
RGMII, 2 uplinks                --    32     ``txc``, ``txd[3:0]``, ``tx_ctl``, ``rxc``, ``rxd[3:0]``, ``rx_ctl``,
                                             ``mdc``, ``mdio``, ``phy_reset_n``, ``phy_int_n``
USB FIFO                        --    15     ``usb_data[7:0]``, ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``,
                                             ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``, ``usb_clkout``
SDRAM                           --    39     ``dq[15:0]``, ``a[12:0]``, ``ba[1:0]``, ``dqm[1:0]``, ``cs_n``,
                                             ``ras_n``, ``cas_n``, ``we_n``, ``cke``, ``ck``
==============================  ====  =====  =========================================================

Outputs of the units that are not built sit at safe levels: TXD of the reserved CAN channel 16 recessive with STB
asserted. Between PHY accesses MDC is low and MDIO is released. A CAN channel asserts STB while it is halted. The
FlexRay bus drivers are enabled by ``bden`` only while the protocol engine runs.

Subsystem
=========

``rtl/subsystem/gw_subsystem.sv`` is the tape-out boundary. The shell gives it the clocks, the raw reset requests and
the single-data-rate sides of the I/O cells.

======================================  ====  =====  ============  ==========================================
Port                                    Dir   Width  Clock         Meaning
======================================  ====  =====  ============  ==========================================
``core_clk``                            in    1                    50 MHz
``proto_clk``                           in    1                    80 MHz
``gtx_clk``                             in    1                    125 MHz
``rx_clk``                              in    2                    125 MHz from each PHY
``sdram_clk``                           in    1                    100 MHz
``host_clk``                            in    1                    60 MHz from the USB FIFO chip
``reset_pin_n``                         in    1      async         board reset
``pll_a_locked``, ``pll_b_locked``      in    1      async         PLL lock, low resets the dependent domains
``fr_rxd``, ``fr_rxen_n``, ``fr_errn``  in    8      async         FlexRay bus driver outputs
``fr_txd``, ``fr_txen_n``, ``fr_bden``  out   8      proto         FlexRay bus driver inputs
``fr_stbn``                             out   8      static        bus drivers awake
``can_rxd``                             in    17     async         CAN receive data, bit 16 not used
``can_txd``, ``can_stb``                out   17     proto         CAN transmit data and standby, bit 16
                                                                   recessive and in standby
``rgmii_txd_rise``, ``_fall``           out   2x4    gtx           nibble for the rising and falling edge
``rgmii_tx_ctl_rise``, ``_fall``        out   2      gtx           TX_EN, and TX_EN xor TX_ER
``rgmii_rxd_rise``, ``_fall``           in    2x4    rx0, rx1      nibble of the rising and the falling edge
``rgmii_rx_ctl_rise``, ``_fall``        in    2      rx0, rx1      RX_DV, and RX_DV xor RX_ER
``phy_mdc``, ``phy_mdio_out``, ``_oe``  out   2      core          management clock, data and its enable
``phy_mdio_in``, ``phy_int_n``          in    2      async         management data and PHY interrupt
``phy_reset_n``                         out   2      core          low in a core reset and on request
``usb_data_in``, ``usb_data_out``       both  8      host          USB FIFO data, registered in the shell
``usb_data_oe``                         out   1      host          drive the data bus
``usb_rxf_n``, ``usb_txe_n``            in    1      host          USB FIFO flags
``usb_rd_n``, ``usb_wr_n``              out   1      host          USB FIFO read and write strobes
``usb_oe_n``                            out   1      host          USB FIFO output enable
``usb_siwu_n``                          out   1      static        high
``sdram_*``                             --    --     sdram         SDRAM commands and data, from I/O registers
``trigger_in``                          in    1      async         trace trigger, synchronized
``trigger_out``                         out   1      core          trace trigger pulse
``led``                                 out   4      core          status
======================================  ====  =====  ============  ==========================================

The subsystem has one parameter, ``SDRAM_READ_PIPELINE`` (3 by default), the sdram_clk cycles of read data between
the CAS latency and the controller, which the shell sets for its I/O registers and SDRAM clock phase. The prototype
shell sets 3 (trace chapter, SDRAM controller).

The USB FIFO pins carry the command and packet formats of the host port section of the specification. WR# is
strobed in every cycle in which the port has a byte and its last TXE# sample is low. A refused byte is offered again
ahead of every later byte, which holds as long as TXE# stays high for at least 3 cycles once it rises (an assumed
figure of the chip).

Trace page read port
--------------------

The host bridge reads trace pages from the trace unit over this port in sdram_clk. A page that the trace unit does
not take within 2\ :sup:`17` cycles is given up, and the host receives it as not read.

=====================  ====  =====  =================================================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  =================================================================================
``page_read_valid``    out   1      a page is requested
``page_read_ready``    in    1      the trace unit takes the request at this edge
``page_read_page``     out   15     page number in the ring, held while ``page_read_valid`` is high
``page_word_valid``    in    1      a page word, 128 for every request taken, no backpressure
``page_word``          in    64     page bytes 8\ *n* to 8\ *n* + 7 of word *n*, the lowest-numbered byte in bits 7:0
``page_word_last``     in    1      with the 128th word
=====================  ====  =====  =================================================================================

The bridge holds at most one request at a time, and requests the next page only after the last word of the previous
one. ``page_read_valid`` can fall without ``page_read_ready``, when the bridge gives up after 2\ :sup:`17` cycles or
its half of the readout bridge is flushed. The trace unit must therefore not keep a request that it has not taken
once ``page_read_valid`` has fallen. Words that arrive while the bridge is flushed are discarded up to ``page_word_last``.

Register bus
============

The host bridge is the only master. It issues one 32-bit access at a time and waits for its answer, so two register
accesses never meet. Bits 31:16 of the address select a window and bits 15:0 the byte address in it. An address
outside every window is answered with an error at once, and a window that does not answer within 256 core cycles
gives status 2.

=============  =========================================  ======================================
Window         Contents                                   Registers
=============  =========================================  ======================================
0x0000         identity, scratch, time base               below
0x0001         clock and reset                            below
0x0010-0x0013  FlexRay cluster 0 to 3                     below, and the buffer manager section
0x0018-0x001B  FlexRay cluster 0 to 3 message RAM         the message RAM section
0x0020         CMAC keys                                  below
0x0030         router and routing table                   the router and packer section
0x0031         packers                                    the router and packer section
0x0032         downstream table and counters              below, and the downstream section
0x0040-0x0041  uplink 0 and 1                             below
0x0050         CAN-FD channels 0 to 15, 0x100 a channel   below
0x0060         trace capture and SDRAM                    below
=============  =========================================  ======================================

Global, window 0x0000
---------------------

=======  ================  ====  ==============================================================
Offset   Register          Type  Meaning
=======  ================  ====  ==============================================================
0x0000   DEVICE_ID         r     0x4D434757
0x0004   VERSION           r     0x00010000
0x0008   SCRATCH           rw    free for the host, 0 after reset
0x000C   BAD_OPCODES       r     commands refused for an unknown opcode
0x0010   TIME_LOW          r     time base bits 31:0, latches bits 63:32
0x0014   TIME_HIGH         r     time base bits 63:32 as latched by the last TIME_LOW read
=======  ================  ====  ==============================================================

The time base counts core cycles from the core reset, so one count is 20 ns.

Clock and reset, window 0x0001
------------------------------

=======  ================  ====  ==============================================================
Offset   Register          Type  Meaning
=======  ================  ====  ==============================================================
0x0000   RESET_REQUEST     rw    1 holds a domain in reset: bit 0 proto, bits 2:1 rx0 and rx1,
                                 bit 3 sdram, bit 4 host
0x0004   RX_REJOIN         rw    core cycles a receive clock must run before its domain is
                                 released, 50000 after reset
0x0008   STATUS            r     bits 6:1 in reset (proto, gtx, rx0, rx1, sdram, host), bits 9:7
                                 clock lost (rx0, rx1, host), bits 11:10 link down, bits 13:12
                                 receive domain waiting to rejoin
0x000C   LOSS_COUNT        r     one byte each, from byte 0: losses of the rx0, rx1 and host clocks
                                 and of the lock of PLL B, saturating
=======  ================  ====  ==============================================================

Writing bit 4 of RESET_REQUEST resets the host domain, which carries the register bus itself, so the write reply is
lost and the bridge is flushed. You clear the request by a core reset only.

FlexRay cluster, windows 0x0010 to 0x0013
-----------------------------------------

Configuration registers from 0x0100 to 0x040B, FILTER_WRITE included, take writes only while the engine is halted
and stays so. A configuration write is refused from the access that sets RUN until all of the following hold: RUN
is 0 again, 8 core cycles have passed since the access that cleared it, and STATE reports halted. A refused write
answers with an error and changes nothing. The 8 cycles are there because ``halted`` follows RUN through the
engine's clock crossing and takes up to about 80 ns to fall. Without them, a write that came just after a short RUN
pulse could see ``halted`` from before the pulse and be taken while the engine leaves halt. A read of an offset that
holds no register and a write to a read-only register are refused with an error too, and reserved bits read as zero.
The 8-bit counters stop at 255. The buffer manager's registers occupy 0x1000 to 0x1FFF of the same window.

=============  ======================  ====  ======================================================
Offset         Register                Type  Meaning
=============  ======================  ====  ======================================================
0x0000         RUN                     rw    bit 0 runs the protocol engine, 0 halts it
0x0004         STATE                   r     bits 2:0 POC state (0 configuration, 1 integration
                                             listen, 2 initialize schedule, 3 integration check,
                                             4 normal active, 5 halt), bits 13:8 cycle counter,
                                             bit 16 halted
0x0008         CORRECTION              r     bits 15:0 offset correction, bits 31:16 rate
                                             correction, microticks, signed
0x000C         SYNC                    r     bits 3:0 (7:4) sync frame IDs received so far in the
                                             current even (odd) cycle, held through the other
                                             cycle, a frame on both channels counting once, 15:8
                                             sync losses, 23:16 clipped corrections, 31:24 slot
                                             events lost
0x0010         STAGING_DROPS           r     bits 7:0 channel A, 15:8 channel B
0x0014         TX_DISCARDS             r     the same layout
0x0018         NULL_FRAMES             r     the same layout
0x001C         SLOT_MISMATCHES         r     the same layout
0x0020         FRAME_ERRORS            r     the same layout
0x0100-0x0154  cluster parameters      rw    one field a register, in this order: channels,
                                             sync_node, tss_length, micro_per_macro,
                                             macro_per_cycle, static_slots, static_slot,
                                             action_point_offset, minislots, minislot,
                                             minislot_action_point, dynamic_idle_phase,
                                             symbol_window, offset_correction_start,
                                             static_payload_words, decoding_correction,
                                             delay_compensation_a, delay_compensation_b,
                                             offset_correction_out, rate_correction_out,
                                             cluster_drift_damping, max_without_correction
0x0200-0x021C  TX_SLOT 0 to 7          rw    bit 0 enable, 11:1 slot, 13:12 channels, 19:14 cycle
                                             base, 25:20 cycle mask, 26 sync (key slot)
0x0300-0x030C  STATIC_RECEIVE          rw    receive enables of static slots 1 to 64: A low, A high,
                                             B low, B high
0x0400         FILTER_MESSAGE          rw    bits 15:0 message ID, 31:16 message ID mask
0x0404         FILTER_FRAME            rw    bits 10:0 lowest frame ID, 26:16 highest frame ID, 31
                                             enable
0x0408         FILTER_WRITE            w     bits 3:0 filter index, bit 4 channel: writes
                                             FILTER_MESSAGE and FILTER_FRAME into that filter
=============  ======================  ====  ======================================================

Each cluster parameter register holds its field in its low bits. The fields and their meaning are listed in the
FlexRay protocol engine section of the specification.

CMAC keys, window 0x0020
------------------------

Every key slot has two copies and an active bit, and every CMAC engine reads the one key store. You write a key
into the inactive copy of its slot and then make that copy active with one register write, so a message never sees
half a key. To load or change the key of slot *k*:

#. Write the four words of the key to 0x0010 *k* + 0x0 to 0x0010 *k* + 0xC, word 3 last. Each word write clears bit
   *k* of ``KEY_STATUS``, and the write of word 3 starts the K1 derivation.
#. Read ``KEY_STATUS`` until bit *k* is set (the derivation takes about 70 core cycles while engine 0 has no receive
   block).
#. Write *k* to ``KEY_ACTIVATE``. Bit *k* of ``KEY_READY`` is then set, and bit *k* of ``KEY_ACTIVE`` has changed.

An engine takes the active copy when the first block of a message starts and keeps it to the end of the message.
After an activation the previous key stays in the inactive copy, so a second activation returns to it.

=============  ================  ====  ==============================================================
Offset         Register          Type  Meaning
=============  ================  ====  ==============================================================
0x0000-0x00FC  KEY_WORD          w     word *w* of slot *k* at 0x0010 *k* + 4 *w*, key bytes 4 *w* to
                                       4 *w* + 3 with the first in bits 31:24, written into the
                                       inactive copy
0x0100         KEY_READY         r     bit *k* set when the active copy of slot *k* holds a key and its K1
0x0104         KEY_ACTIVATE      w     bits 3:0 slot, swaps its active and inactive copy; answered with
                                       an error and ignored while bit *k* of KEY_STATUS is clear
0x0108         KEY_STATUS        r     bit *k* set when the inactive copy of slot *k* holds a key and its
                                       K1, bit 16 + *k* set while the K1 of slot *k* waits for derivation
0x010C         KEY_ACTIVE        r     bit *k* is the number of the active copy of slot *k*, 0 after reset
=============  ================  ====  ==============================================================

Keys cannot be read back. A read of a key word and a write to a read-only register are answered with an error. A
core reset clears every key and every flag and makes copy 0 active. The window holds the answer to any access for
up to 20 core cycles while a key word waits for the store's write cycle.

Uplinks, windows 0x0040 and 0x0041
-----------------------------------

Each uplink has one window for its transmitter, its receiver and its PHY management. The transmitter sends from the
SOURCE address, and the receiver keeps only frames addressed to it. Broadcast and multicast frames are not accepted.
A write to a read-only register or to an offset that holds no register is refused with an error, and reserved bits
read as zero.

=======  ==================  ====  ============================================================================
Offset   Register            Type  Meaning
=======  ==================  ====  ============================================================================
0x0000   DESTINATION_HIGH    rw    destination address bytes 0 to 3, 0xFFFFFFFF after reset
0x0004   DESTINATION_LOW     rw    destination address bytes 4 and 5 in bits 15:0, 0xFFFF after reset
0x0008   SOURCE_HIGH         rw    own address bytes 0 to 3, 0x02000000 after reset
0x000C   SOURCE_LOW          rw    own address bytes 4 and 5, the uplink number after reset
0x0010   ETHERTYPE           rw    EtherType sent and accepted, 0x88B5 after reset
0x0020   SENT_PRIORITY       r     priority frames sent
0x0024   SENT_BULK           r     bulk frames sent
0x0028   DROPPED             r     frames dropped by the transmitter
0x0030   RECEIVED            r     frames passed on by the receiver, wrapping at 2\ :sup:`32`
0x0040   FCS_ERRORS          r     frames discarded for their FCS
0x0044   RUNTS               r     frames discarded as shorter than 64 bytes
0x0048   TOO_LONG            r     frames discarded as longer than 1518 bytes
0x004C   SYMBOL_ERRORS       r     frames discarded for RX_ER or a bad preamble
0x0050   OVERFLOWS           r     frames that did not fit into the receive FIFO
0x0054   RESET_DROPS         r     frames lost to a reset of the receive domain
0x0058   ADDRESS_DISCARDS    r     frames addressed to another station
0x005C   ETHERTYPE_DISCARDS  r     frames of another EtherType
0x0060   MDIO_COMMAND        rw    bits 15:0 write data, 20:16 PHY register, 25:21 PHY address, 26 read: a write
                                   starts a clause 22 access, and a read returns the last command
0x0064   MDIO_STATUS         r     bit 0 access running, bit 1 no PHY answered the last read, bits 31:16 data of
                                   the last read
0x0068   PHY_CONTROL         rw    bit 0 holds the PHY in reset, bit 1 reports the link down and holds the receive
                                   domain in reset, both 0 after reset
0x006C   PHY_STATUS          r     bit 0 PHY interrupt pin asserted
=======  ==================  ====  ============================================================================

The discard reasons are those of the Downstream section of the specification, and a frame is counted under the
first reason that applies. The discard counters hold 16 bits in bits 15:0 and stop at 0xFFFF. Every counter is
cleared by a core reset only.

A PHY access takes 64 MDC periods of 440 ns (MDC at 2.27 MHz, below the 2.5 MHz of clause 22), so about 28 µs. You
start it by writing MDIO_COMMAND and poll MDIO_STATUS until bit 0 is clear. A read that finds the turnaround bit high
sets bit 1, and its data is 0xFFFF. The PHY reset pin is low during a core reset and while PHY_CONTROL bit 0 is set.

The receive domain is reset while PHY_CONTROL bit 1 is set, as for a lost receive clock, and it rejoins after
RX_REJOIN core cycles with the bit clear and the clock running. The firmware reads the link state from the PHY over
MDIO, usually on the PHY interrupt, and sets the bit while the link is down. STATUS bits 11:10 in the clock and reset
window show the bit after its synchronizer.

Downstream, window 0x0032
-------------------------

The registers, the table word and the rules that refuse a table command are in the Registers part of the downstream
section of the router chapter (``doc/router.rst``). TABLE_DATA0 to TABLE_DATA2 are write-only, TABLE_COMMAND reads
back its array, index and the table ready bit, and 0x10 to 0x3C hold the twelve 32-bit counters. A read of an
offset without a register and a read of a data register are refused with an error.

Trace, window 0x0060
--------------------

=======  ================  ====  ==============================================================
Offset   Register          Type  Meaning
=======  ================  ====  ==============================================================
0x0000   CONTROL           rw    bit 0 ENABLE, bits 5:4 TRIGGER_MODE: 0 TRIGGER writes only,
                                 1 rising edge of the trigger pin, 2 falling edge, 3 either
0x0004   TRIGGER           w     1 in bit 0 triggers the running capture
0x0008   AFTER_TRIGGER     rw    record bytes to keep after the trigger, 0 after reset
0x000C   RING_START        rw    first page of the ring, bits 14:0, 0 after reset
0x0010   RING_END          rw    last page of the ring, bits 14:0, 0x7FFF after reset
0x0014   STATUS            r     bit 0 running, 1 triggered, 2 stopped, 3 complete, 4 SDRAM
                                 initialized, 5 capture FIFO open, bits 26:16 FINAL_FILL
0x0018   WRITE_PAGE        r     page that follows the last page written
0x001C   PAGE_COUNT        r     pages written since the capture began
0x0020   RECORDS           r     records kept since the capture began
0x0024   DROPPED           r     records dropped since the capture began
=======  ================  ====  ==============================================================

A write of 1 to ENABLE starts a capture after ENABLE has read 0, and clears RECORDS, DROPPED and the trigger.
Clearing ENABLE, or the stop rule after a trigger, ends the capture at the next record boundary. Stopped is set
when the capture side has ended, and complete when the writer has also written the last page. FINAL_FILL is the
length of the last page in bytes with its header, 1024 when it is full. WRITE_PAGE and PAGE_COUNT restart when the
first record of a capture reaches the writer. The page format, the ring and the way to decode it are given in the
trace section of the specification.

A write that sets ENABLE while RING_END is below RING_START is refused with an error and changes nothing. A write to
RING_START or RING_END is refused with an error while ENABLE is 1, while a capture runs or closes, and until the last
capture is complete. A read of an offset that holds no register, a read of TRIGGER and a write to a read-only
register are refused with an error, and reserved bits read as zero.

CAN-FD channels, window 0x0050
------------------------------

Channel *c* has its registers at 0x100 *c*. The registers, their reset values and the rules that refuse a
configuration write are in the Registers section and its Register details of the CAN-FD controllers chapter
(``doc/can.rst``). An access to a channel at or above 16 is refused with an error.

Requests that meet
==================

=============================================  ==================================================================
Requests                                       Outcome
=============================================  ==================================================================
Two register accesses                          never meet, the host bridge issues one at a time
Message RAM requesters on the read port        round robin over freshness increment, host and readers; the
                                               pointer moves past the winner
Message RAM requesters on the write port       a read-modify-write in its write-back cycle first, then the
                                               initialization, then round robin between ring writes and
                                               paired host writes
Any access to a word with a read-modify-write  waits until the write-back cycle has passed, so two
in flight                                      read-modify-writes of one word are at least five cycles apart
A read-modify-write and a full write of one    the full write goes first
word in one cycle
A read and a full write of one word in one     the read waits one cycle and returns the new data, because the
cycle                                          bank returns undefined data for a collision
Host low half then high half of one word       one full write, no read
Host lone half write                           read-modify-write, aborted and counted when the word holds a
                                               double-bit error
Host full write over a double-bit error        restores the word with new check bits
Host write to a transmit buffer during its     waits until the last snapshot read, so it goes out in the next
snapshot                                       transmission
Host write to a transmit buffer after the      the frame carries the snapshot data and the new freshness value
snapshot
Freshness increment against a host write of    both land in their grant order, the increment reads the word
the same counter                               after any earlier write
Verdict write against the router reading the   the verdict waits in its channel until the router asks for it
previous entry
Host routing table write against a lookup      the write waits for a cycle without a lookup, and a lookup in the
                                               cycle of the write sees the old entry
Key activation during a CMAC message           a message whose first block started before the activation ends
                                               under the old key, a later one under the new key
Key word write into the copy that a CMAC       the engine flags the message, and its tag is not used
message still uses
Host downstream table write against lookups    the write waits for a cycle in which neither uplink reads the
of both uplinks                                arrays, or holds both unpackers after 16 cycles without one. A
                                               lookup that read the arrays earlier sees the old entry, a later
                                               one the new entry
Accepted downstream entries of both uplinks    one frame at a time through one output register, round robin
                                               between the uplinks frame by frame, entries of one uplink in order
A downstream frame for a destination whose     decided no earlier than the second cycle after that frame's last
previous frame has just been written           word was taken, so its room flag already counts it
Configuration write while a protocol engine    refused with an error
runs
Configuration write in the accesses after a    refused with an error until RUN is 0, 8 core cycles have passed
RUN write                                      since the access that cleared it, and halted is high
Packer entry in the cycle a flush timer        the container is closed first, the entry opens a new one
expires
MDIO_COMMAND write while an access runs        refused with an error, the running access goes on unchanged
Discard counter read in the cycle of its       returns the count before the update
update
Receive reset while a frame is passed on       the stream ends that frame with a word that has last and cut set,
to the downstream path                         and the frame is counted under RESET_DROPS
Transmit queue write in the cycle of a         ordered by arrival cycle, as the packing is
snapshot
Trace page read and page write both waiting    served in turn, a read after a write and a write after a read
A refresh due while a trace page waits         the refresh goes first
Trace page read and page write of one page     the SDRAM moves one page at a time, so the read returns the whole
                                               old or the whole new page, and its page sequence tells which
Trigger pin edge and TRIGGER write in one      one trigger
cycle
Trace record start in the cycle the capture    the record is not kept and not counted
stops
Trace record while the SDRAM domain is in      dropped and counted
reset
CAN configuration write against a RUN write    refused until RUN is 0, 9 to 16 core cycles have passed since the
of the same channel                            latest RUN write and the channel reports halted
Router and downstream writer on one CAN        frames are never interleaved: a writer waits until the other's
transmit FIFO                                  frame on that channel has ended, and in one cycle the router's
                                               word is written first
Commit and release credit of one CAN share in  the commit is counted first and the credit one cycle later
one cycle
CAN frame in delivery to the router during a   the frame is finished from the FIFO, and the FIFO reopens after its
proto reset                                    last word is taken
CAN transmit frame offered by the router or    refused until both halves of the FIFO bank are open again, then
the downstream path during a proto reset, not  written and sent. Room flags read 0 meanwhile
yet started
CAN transmit frame already started when a      its remaining words are taken and dropped without waiting, and
proto reset flushes the FIFO bank              the frame is lost. A frame has started once its first word was
                                               taken, or once that word was offered in the cycle after the room
                                               flags showed room on every channel of its mask and has been offered
                                               in every cycle since
Trace read and later register commands         the commands run while the pages are read, and their replies
                                               follow the last trace packet
SDRAM reset by a register write during a       the page being sent is completed with filler and status 1, the rest
trace read                                     of the command's pages come as 3-byte packets with status 2
Trace read in the cycles after an SDRAM reset  each page is either complete or reported as not read (status 2),
ends                                           and the stream stays framed
Host or core reset during a trace packet       the stream is cut, and the next command after the reset is answered
                                               in full
=============================================  ==================================================================
