AES-128 CMAC engine
-------------------

Each FlexRay channel has its own CMAC engine (``rtl/cmac/gw_cmac.sv``), so the design holds eight, and all of them
take their keys from one key store (``rtl/cmac/gw_cmac_key_store.sv``, instance ``key_store`` in
``gw_subsystem``). The engine runs in core_clk and computes the full AES-128 CMAC of RFC 4493 over the data to
authenticate of a secured frame. You truncate and compare the tag yourself. The engine has a receive context for
verification and a transmit context for tagging, and they share one AES core. The core has a 32-bit column datapath
with four S-boxes built as logic and expands the round keys on the fly, so no round key is stored. The S-boxes invert
in GF((2^4)^2), which maps to small LUT4 networks. The AES state, the message bytes and the chaining values are held
in distributed RAM and are read 32 bits a cycle. The two contexts share one message memory, and the chaining values
are kept beside the state. The engine holds no key. It streams the key and K1 of each block from the store, one
column per cycle, while the block loads. The engine uses no multiplier.

Key store
~~~~~~~~~

The store holds 16 key slots. Each slot has two copies and an active bit that says which copy the engines use for a
new message. A copy holds the four key words and the four K1 rows, so the store keeps two memories of 1024 x 36 bits
in ``gw_sram_2rw``, one for key words and one for K1, which take four DP16KD. Of their 1024 rows, 128 are used, at
the row address {slot, copy, column}. A K1 row holds the K1 word of its column in bits 31:0 and, in bit 32, the top
bit of the next K1 word (for column 3, the top bit of K1), which is what the engine needs to form K2 on the fly.

You write a key into the inactive copy of its slot word by word. Every word write clears the slot's standby flag,
and the write of word 3 starts the K1 derivation. The store has no AES core of its own. Engine 0 (cluster 0,
channel A, parameter ``DERIVE``) encrypts the zero block under the new copy as a block of its own, and the store forms
K1 by one doubling of the result and writes its four rows. The copy then stands by, and one write to ``KEY_ACTIVATE``
swaps the active bit. The old copy becomes the inactive one, still holding the old key, so a second activation goes
back to it.

An engine takes the copy of a message when the first block of the message starts, and every later block of that
message reads the same copy. A key switch therefore never mixes two keys in one tag. A message whose first block
starts before the activation is tagged under the old key, and one whose first block starts after it under the new
key. If you write into a copy while a message still uses it (a second key change before that message ends), the
message ends with ``rx_key_changed`` set and its tag must not be used.

The store has two read ports. Port 0 serves engines 0 to 3 (clusters 0 and 1) and every write, port 1 serves
engines 4 to 7. Each port grants one requester at a time in round-robin order, and a grant opens four reads, one
per column. A host word write takes one cycle of port 0, and the four K1 rows of a derivation take four cycles.

Ports
~~~~~

Every port with the prefix ``rx_`` has a twin with the prefix ``tx_`` that serves the transmit context in the same
way. Pulses last one cycle. A transfer on a valid/ready pair takes place in a cycle in which both are high, and the
data must be held while valid waits for ready. Bytes of keys and tags are numbered from bit 127 down, so byte 0 is
bits 127:120, as the hexadecimal values of FIPS-197 and RFC 4493 are written.

==========================  ====  =====  ===============================================================
Engine port                 Dir   Width  Meaning
==========================  ====  =====  ===============================================================
``core_clk``                in    1      50 MHz core clock
``core_rst_n``              in    1      reset, asynchronous assertion, synchronized release
``key_ready``               in    16     level per slot from the store, the active copy holds a key and K1
``key_request``             out   1      the engine has a block to start, registered
``key_request_index``       out   4      slot of that block
``key_request_select``      out   2      0 or 1 that copy, 2 the active copy (first block), 3 the
                                         inactive copy (derivation)
``key_grant``               in    1      pulse, the store reads column 0 of the requested row in this cycle
``key_grant_copy``          in    1      copy that the grant read, valid in the cycle after the grant
``key_word``                in    32     key word of column *c* in the cycle *c* + 1 after the grant
``subkey_word``             in    33     K1 row of column *c*, in the same cycle
``key_notice``              in    1      pulse, a word was written into ``key_notice_copy`` of slot
                                         ``key_notice_index``
``derive_request``          in    1      level, derive K1 of slot ``derive_index`` (engine 0 only)
``derive_result_valid``     out   1      pulse per column of the encrypted zero block, word in
                                         ``derive_result``
``derive_done``             out   1      pulse with the last column
``rx_start_valid``          in    1      starts a message with the three values below
``rx_start_ready``          out   1      context idle and ``rx_abort`` low
``rx_key_index``            in    4      key slot of the message, sampled at the start
``rx_data_id``              in    16     SecOC data ID, sampled at the start
``rx_length``               in    8      authentic PDU length in bytes, 0 to 254, sampled at the start
``rx_word_valid``           in    1      PDU word offered
``rx_word_ready``           out   1      PDU word taken
``rx_word``                 in    64     PDU word, byte *k* of the PDU in bits 8(*k* mod 8)+7 : 8(*k* mod 8)
                                         of word *k*/8
``rx_freshness_valid``      in    1      freshness value offered
``rx_freshness_ready``      out   1      freshness value taken, in the last of its eight insertion cycles
``rx_freshness``            in    64     complete freshness value, sent most significant byte first
``rx_abort``                in    1      level, returns the context to idle
``rx_tag_valid``            out   1      pulse, ``rx_tag`` and ``rx_key_changed`` are valid
``rx_tag``                  out   128    CMAC, byte 0 in bits 127:120, held until the next start
``rx_key_changed``          out   1      the copy of the message was written during the message, held with
                                         the tag
==========================  ====  =====  ===============================================================

==========================  ====  =====  ===============================================================
Store port                  Dir   Width  Meaning
==========================  ====  =====  ===============================================================
``word_write``              in    1      pulse, writes ``word_data`` as word ``word_column`` of the
                                         inactive copy of slot ``word_index``
``word_data``               in    32     key bytes 4 *w* to 4 *w* + 3, the first in bits 31:24, held until
                                         ``busy`` falls
``activate``                in    1      pulse, swaps the copies of slot ``activate_index`` if it stands by
``busy``                    out   1      a word waits for port 0, so no other word may be written
``ready``                   out   16     the active copy of the slot holds a key and its K1
``standby``                 out   16     the inactive copy of the slot holds a key and its K1
``deriving``                out   16     a K1 derivation of the slot is pending
``active``                  out   16     number of the active copy of each slot
``request``, ``grant``      in,   8      one per engine, as on the engine
                            out
``key_word``,               out   2x32,  read data of ports 0 and 1
``subkey_word``                   2x33
==========================  ====  =====  ===============================================================

Messages
~~~~~~~~

The engine forms the data to authenticate as the data ID (big-endian), the PDU and the freshness value
(big-endian), so a message is 10 to 264 bytes long. It cuts the message into 16-byte blocks and applies K1 to a
complete last block, or pads the last block with 0x80 and zeros and applies K2.

A message starts with a transfer on ``rx_start_valid``. The PDU words follow in order, ``ceil(length / 8)`` of
them, and the bytes of the last word beyond the length are ignored. The freshness value is taken only after the last
PDU word, one byte per cycle, and ``rx_freshness_ready`` is asserted in the eighth cycle. For a transmit message you
can offer the freshness value together with the start and hold it. For a receive message you offer it when the
truncated value in the frame has been reconstructed. A PDU of length 0 goes straight to the freshness value. The tag
follows with a pulse on ``rx_tag_valid`` and stays on ``rx_tag`` until the next start of that context.

The context writes the message into the shared memory one byte a cycle, beginning with the two data ID bytes after
the start, so a PDU word is taken in the cycle in which its last byte is written. The memory has one write port. The
receive context writes whenever it has a byte, and the transmit context writes in the other cycles, so a transmit
word can wait longer than its eight byte cycles. After the freshness value, the context writes the padding byte by
byte up to the end of the block. Each context holds 32 bytes of the message (two blocks). A block goes to the core
as soon as its 16 bytes are present, so on a received frame only the blocks that hold the freshness value remain
after the last PDU word. A block keeps its place until its encryption finishes, and the input stalls while both
places are taken.

Order of work
~~~~~~~~~~~~~

The core takes one block at a time and decides at every block boundary. A ready receive block goes first, then a
pending K1 derivation (engine 0 only), then a ready transmit block. The first block of a message waits until the
active copy of its slot is ready. A ready receive block also displaces a transmit block or a derivation that has not
reached its last round. The displaced work runs again from its load, so a receive block never waits longer than the
last round of other work. A transmit block needs 51 cycles without a receive block to reach its last round, so a
transmit message would wait for as long as the receive context supplied a block at least every 106 cycles. A FlexRay
channel at 10 Mbit/s delivers a 16-byte block every 640 cycles, so in operation a transmit block is displaced or
delayed by at most one receive block. For the same reason a derivation on engine 0 waits behind receive blocks of
channel A of cluster 0 only while that channel delivers them faster than the bus can.

The engine registers its choice as a request to the store and starts the block in the cycle of its grant. Because
the store reads the row of the request that it sees in the grant cycle, the engine starts only if its choice in the
grant cycle is still the same block. A grant that finds a different choice (a receive block that became ready in
that cycle, or an abort) is not used, and the engine requests again.

Abort
~~~~~

``rx_abort`` returns the context to idle in the next cycle. A block of that context in the core is dropped, and no
tag is given for the message. ``rx_start_ready`` is low while ``rx_abort`` is asserted, so a start can follow in the
next cycle. An abort of an idle context has no effect.

Timing
~~~~~~

The core needs 55 cycles for a block: a fetch cycle, four load cycles, one per column, and ten rounds of five
cycles. The first cycle of a round runs SubWord for the round key on the same four S-boxes, and the other four
process one column each. The store reads column 0 of the key and K1 in the grant cycle and one column in each of the
next three cycles. In the fetch cycle and the first three load cycles the engine stages the key word, the message
word, the chaining value and the subkey word of the next column in registers, and the core takes them in the
following cycle. The last round writes its result to the context's chaining slot in the state memory.

A block starts two cycles after the engine has chosen it when the port is free: one cycle for the request register
and one for the grant register. When the port is busy, the request waits for the stream in progress (up to three
more cycles) and for one stream of every other requester of its port, because the round-robin pointer moves past
every winner. On port 0 these are three engines and the writer, each at most four cycles, so a block starts at most
17 cycles after it was chosen. On port 1 the bound is 13 cycles.

A receive block that is to displace a transmit block or a derivation can find at its grant that the other block has
entered its last round, which must not be displaced. The grant then goes unused, and the receive block waits for
the end of that round (up to five cycles) and for a second turn, so it starts up to 39 cycles after it became ready
on port 0 and 31 on port 1. This can happen only to the first receive block after the freshness handshake, because
the second one follows a receive block, which is never displaced. The figures below were measured in the unit
testbench, except those marked as derived.

=====================================================================  ===========
Figure                                                                 Cycles
=====================================================================  ===========
block in the core, and K1 derivation per key                           55
block chosen to its start, port free                                   2
block chosen to its start, port 0 fully loaded, derived                17 at most
receive block ready to its start, port 0, after an unused grant,       39 at most
derived
request to grant, all eight engines loaded                             15 at most
16 slots written, derived and activated through the host port          1,398
lone 2 + 40 + 8 bytes, freshness handshake to tag                      117
receive freshness handshake to tag, one engine, bound, derived         131
receive freshness handshake to tag, one engine, worst over lengths     126
receive freshness handshake to tag, eight engines loaded, bound,       176
derived
receive freshness handshake to tag, eight engines loaded, worst        141
2 + 40 + 8 bytes, last PDU word to tag, worst of 120 phases            129
=====================================================================  ===========

The bound with the store loaded is two blocks of 55 cycles, up to ten cycles for the padding, the ready flags and
the tag, 39 cycles before the first block and 17 before the second. At 50 MHz it is 3.5 µs after the freshness
handshake, against 2.5 µs (124 cycles) for an engine with its own keys, so the store adds at most 52 cycles (1.04 µs)
to the verification latency of a frame, 40 cycles (0.8 µs) on port 1. The configuration checker of the reference
model takes 5.44 µs as the worst verification latency (three blocks of 70 cycles, 10 for the verdict and 52 for the
key store), and a schedule must leave at least that much after a secured receive slot. The testbench sweeps every PDU length from 0 to
254 against transmit blocks and fails above 158 cycles for one engine, and every fifth length with all eight engines
streaming 254-byte messages on both contexts and fails above 188 cycles. It checks the measured worst cases, not the
derived bounds.

Implementation results
~~~~~~~~~~~~~~~~~~~~~~

Each unit was synthesized alone with Yosys (``synth_ecp5 -nowidelut``, the project's setting) and packed with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only`` (``make -C tb/unit/cmac area``).
The logic cells are the TRELLIS_COMB count after packing. The first column is one engine at commit 872bffc, which
held its own 16-key table in distributed RAM and its K1 table in a block RAM.

=======================  ===========  ===============  ===============  ==========  ======================
Resource                 872bffc,     engine           engine 0         key store   eight engines and the
                         one engine   (``DERIVE`` 0)   (``DERIVE`` 1)               store, now (872bffc)
=======================  ===========  ===============  ===============  ==========  ======================
logic cells              1,611        1,206            1,236            414         10,092 (12,888)
flip-flops               1,042        715              717              249         5,971 (8,336)
distributed RAM (RAMW)   48           16               16               0           128 (384)
DP16KD                   1            0                0                4           4 (8)
=======================  ===========  ===============  ===============  ==========  ======================

The full design at 872bffc gave 12,928 logic cells for the eight engines. The budget for the eight engines with the
store is 10,700 cells. In the unit table of the full synthesis (``make synth``, packed with nextpnr) the eight engines
and the store take 10,574 logic cells, 6,239 flip-flops and four DP16KD, about 480 cells more than the units packed
alone, because the full flow maps narrow adders and compares to LUTs. The full design with the store has not yet
been routed, and ``runs/2026-12-22-cmac-key-store.md`` records the attempts. The saving in each engine comes from the key table and its write port, the column XOR of the
four staged key words, the K1 read addressing and K1 formation, the key flags with the derivation picker, and the
key compare of each context. All of these moved into the store once, or were no longer needed because the store
streams each column just in time.

Engine 0 with the full store, with the other seven engines' requests driven from ports, was placed and routed out of
context (``make -C tb/unit/cmac timing``, ``--freq 67``, default seed). It took 1,631 logic cells, 966 flip-flops
and four DP16KD and reached 72.65 MHz, against the target of 67 MHz (core_clk plus a third). The critical path runs
from the state memory read address through an S-box and the column mix into the state memory, inside the engine. The
store is not on it.

The four S-boxes take 264 LUT4. Of the 192 combinations of field polynomial, norm and basis root for GF((2^4)^2),
the one in use maps to the fewest LUT4, 66 per S-box.

Verification
~~~~~~~~~~~~

``make -C tb/unit/cmac all`` lints the RTL with Verilator and Yosys, runs the testbenches, places and routes engine 0
with the store out of context, checks Fmax against 67 MHz and the count of four DP16KD, and runs the fault check.
``make fail-check`` runs every check once on a wrong expected value and fails unless each of them reports the
error. The Verilator testbench drives eight engines and the store (``tb_cmac_bench.sv``) and compares every tag with a
software AES and CMAC that is part of the testbench. It writes every key through the store's host port, word by word,
waits for the standby flag and activates the copy. It runs these cases:

* FIPS-197 Appendix C.1 and 2000 random blocks on the AES core, and a cancel in mid-block. The testbench drives the
  column core through ``gw_cmac_aes``, a wrapper with a 128-bit block interface that the engine does not use,
* the key, subkeys and all four examples of RFC 4493 Section 4 on the software model, and examples 2 to 4 on both
  contexts (example 1, the empty message, cannot be formed because a message always holds a data ID and a freshness
  value),
* a message started before any key is written, which must wait and then match, and an activation of a copy that does
  not stand by, which must leave the active bits alone,
* the latency cases of the table above, on engine 0 alone and with all eight engines loaded,
* 200 messages of 2 + 40 + 8 bytes on every context of all eight engines at once, with 30 % of the input cycles
  stalled,
* every PDU length from 0 to 254 on both contexts, with 50 % of the input cycles stalled,
* 200 messages per context with aborts at random words mixed with good ones,
* a message during which its slot is switched and then the copy that it uses is rewritten, which must end with
  ``key_changed``, followed by a message that must match the newest key,
* an activation at every offset from 0 to 159 cycles after the start of a message on its own slot,
* key switches on four slots at random times while every context of all eight engines runs messages of 0 to 63 PDU
  bytes on them.

In the last two cases every tag must match exactly one of the keys that its slot held between the start and the tag,
and no message may end with ``key_changed``. A tag under a mixture of two keys matches none. ``make fault-check``
builds a copy of the engine that asks for the active copy at every block, as if it sampled the active bit at each
block, and requires the key switch cases (``tb_cmac --switch-only``) to fail. On that copy 37 tags matched no key.

An Icarus run (``tb_cmac_reset.sv``) checks, with engine 0 and the store, that no control output is unknown during
and after reset and while a key is written, derived and activated, and that a start is taken in the first cycle after
reset. ``make coverage`` measures the line coverage of the engine testbench.
