AES-128 CMAC engine
-------------------

Each FlexRay channel has its own CMAC engine (``rtl/cmac/gw_cmac.sv``), so the design holds eight. The engine runs
in core_clk and computes the full AES-128 CMAC of RFC 4493 over the data to authenticate of a secured frame. You
truncate and compare the tag yourself. The engine has a receive context for verification and a transmit context for
tagging, and they share one AES core. The core has a 32-bit column datapath with four S-boxes built as logic and
expands the round keys on the fly, so no round key is stored. The S-boxes invert in GF((2^4)^2), which maps to small
LUT4 networks. The AES state, the message bytes and the chaining values are held in distributed RAM and are read 32
bits a cycle. The two contexts share one message memory, and the chaining values are kept beside the state. The keys
and K1 are held in two SRAMs (``gw_sram_1r1w``) with a synchronous read. The key table has one 128-bit row per key,
because a key is written in one cycle, and K1 has one row per word. The engine uses no multiplier.

Ports
~~~~~

Every port with the prefix ``rx_`` has a twin with the prefix ``tx_`` that serves the transmit context in the same
way. Pulses last one cycle. A transfer on a valid/ready pair takes place in a cycle in which both are high, and the
data must be held while valid waits for ready. Bytes of keys and tags are numbered from bit 127 down, so byte 0 is
bits 127:120, as the hexadecimal values of FIPS-197 and RFC 4493 are written.

======================  ====  =====  ===================================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ===================================================================
``core_clk``            in    1      50 MHz core clock
``core_rst_n``          in    1      reset, asynchronous assertion, synchronized release
``key_write``           in    1      pulse, stores ``key_write_data`` as key ``key_write_index``
``key_write_index``     in    4      key index
``key_write_data``      in    128    key, byte 0 in bits 127:120 (the first 32-bit word in 127:96)
``key_ready``           out   16     level per key, the key is written and its subkey derived
``rx_start_valid``      in    1      starts a message with the three values below
``rx_start_ready``      out   1      context idle and ``rx_abort`` low
``rx_key_index``        in    4      key of the message, sampled at the start
``rx_data_id``          in    16     SecOC data ID, sampled at the start
``rx_length``           in    8      authentic PDU length in bytes, 0 to 254, sampled at the start
``rx_word_valid``       in    1      PDU word offered
``rx_word_ready``       out   1      PDU word taken
``rx_word``             in    64     PDU word, byte *k* of the PDU in bits 8(*k* mod 8)+7 : 8(*k* mod 8)
                                     of word *k*/8
``rx_freshness_valid``  in    1      freshness value offered
``rx_freshness_ready``  out   1      freshness value taken, in the last of its eight insertion cycles
``rx_freshness``        in    64     complete freshness value, sent most significant byte first
``rx_abort``            in    1      level, returns the context to idle
``rx_tag_valid``        out   1      pulse, ``rx_tag`` and ``rx_key_changed`` are valid
``rx_tag``              out   128    CMAC, byte 0 in bits 127:120, held until the next start
``rx_key_changed``      out   1      the message key was written during the message, held with the tag
======================  ====  =====  ===================================================================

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
pending subkey derivation, then a ready transmit block. A context whose key is not ready is passed over. A ready
receive block also displaces a transmit block or a derivation that has not reached its last round. The displaced
work runs again from its load, so a receive block never waits longer than the last round of other work. A transmit
block needs 51 cycles without a receive block to reach its last round, so a transmit message would wait for as long
as the receive context supplied a block at least every 106 cycles. A FlexRay channel at 10 Mbit/s delivers a 16-byte
block every 640 cycles, so in operation a transmit block is displaced or delayed by at most one receive block.

Keys
~~~~

A key write stores the key and clears its ``key_ready`` bit. The engine then derives the subkey with one encryption
of the zero block and stores K1 with the key. K2 is not stored, because it is one more doubling of K1 and is formed
when a padded last block is loaded. Derivations wait for the core like blocks and run in index order, lowest first,
with one idle cycle between two derivations. Every ``key_ready`` bit is low after reset until its key is written.

A start on a key whose ``key_ready`` bit is low is accepted, and the context holds its blocks until the key is
ready. A start on a key that is never written waits until you abort it. If a key is written while a message that
uses it is in progress, the message finishes with ``rx_key_changed`` set, and its tag must not be used. A write in
the cycle of the start counts as such a change. If a key is
written while its own derivation runs, the result is discarded and the derivation runs again.

A key written in the cycle in which a block or a derivation on that key starts meets the read of its row, and the
SRAM returns undefined data. Such a message always ends with ``rx_key_changed`` set, and such a derivation always
runs again, so the undefined row never reaches a tag that is reported as good.

Abort
~~~~~

``rx_abort`` returns the context to idle in the next cycle. A block of that context in the core is dropped, and no
tag is given for the message. ``rx_start_ready`` is low while ``rx_abort`` is asserted, so a start can follow in the
next cycle. An abort of an idle context has no effect.

Timing
~~~~~~

The core needs 55 cycles for a block: a fetch cycle, four load cycles, one per column, and ten rounds of five
cycles. The first cycle of a round runs SubWord for the round key on the same four S-boxes, and the other four
process one column each. The key row is read in the decision cycle. In the fetch cycle and the first three load
cycles the engine stages the key word, the message word, the chaining value and the subkey word of the next column
in registers that are cleared when unused, and the core takes them in the following cycle. The K1 row of a column is
read one cycle before it is staged. The last round writes its result to the context's chaining slot in the state
memory. The decision cycle of the next block overlaps the last cycle of the previous one. The figures below were
measured in the unit testbench, except those marked as derived.

===============================================================  ===========
Figure                                                           Cycles
===============================================================  ===========
block in the core, and subkey derivation per key                 55
block complete to its decision, core idle, derived               2
16 key writes back to back until every ``key_ready`` bit is set  897
freshness handshake to tag, lone 2 + 40 + 8 bytes                113
wait for other work in its last round, derived                   4 at most
receive freshness handshake to tag, bound, derived               124
receive freshness handshake to tag, worst over every length      118
2 + 40 + 8 bytes, last PDU word to tag, freshness in the next    121
cycle
the same with transmit blocks in flight, worst of 120 phases     121
2 + 40 + 8 bytes, start to tag with every input present          245
===============================================================  ===========

The bound is two blocks of 55 cycles, four cycles of other work in its last round, and up to ten cycles for the
padding, the ready flags and the tag. At 50 MHz it is 2.5 µs after the freshness handshake. The testbench sweeps
every PDU length from 0 to 254 against transmit blocks and fails above 154 cycles, so it checks the measured worst
case but not the derived bound.

Implementation results
~~~~~~~~~~~~~~~~~~~~~~

The engine alone was synthesized with Yosys (``synth_ecp5 -nowidelut``, the project's setting) and placed and routed
out of context with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67``. The figures are
for one engine, at commit daa1056 and with the changes listed below. The logic cells include six for every
distributed RAM, four for its LUT RAM and two for its write port.

===================================  ============================  ============================
Resource                             daa1056                       with the changes listed
===================================  ============================  ============================
LUT4                                 1,441                         1,269
carry cells (CCU2C)                  34                            14
flip-flops                           663                           914
distributed RAM (TRELLIS_DPR16X4)    32                            16
block RAM (DP16KD)                   5                             5
logic cells after placement          1,743                         1,411
multipliers                          0                             0
core_clk Fmax, seeds 1, 2 and 3      74.1, 75.8, 73.4 MHz          75.1, 76.3, 73.4 MHz
===================================  ============================  ============================

The changes are these:

* The two contexts share one message memory with one write port, and the receive context writes first. The data ID
  goes through the byte path, so no row needs a second source.
* The chaining values are kept in the spare half of the state memory. The last round writes its result there
  without the column mix, and the same word is the result output.
* The key word, the message word, the chaining value and the subkey word of a column are staged in registers that
  are cleared outside their load cycle. This removes the column multiplexer of the key row and the gating of the
  block terms, and it costs the fetch cycle.
* Round 1 runs its key step in a cycle of its own, so the S-box input has two sources instead of three.
* Each context tracks its fill with a byte position and a count of finished blocks, and it notes the block that
  holds the last freshness byte, instead of keeping two counters.
* The subkey write to its block RAM is registered, which took it off the critical path.

The key table is declared with the 16 rows it uses, so it is held in 32 distributed RAMs, and K1 takes one DP16KD.
In the table above the key table still filled four DP16KD, declared with 64 rows. Those block RAMs held 16 used rows
each and crowded the block RAM rows of the full design, where routing congests, so the table was moved back into
distributed RAM at a cost of about 190 logic cells per engine in the full design. The unit flow (``make -C
tb/unit/cmac timing``, default mapping) then gives 2,364 logic cells, one DP16KD and 75.6 MHz. The critical path runs
from the step counter through the S-box input selection, an S-box, the column mix and the last-round bypass into the
state memory. With the default mapping (``synth_ecp5`` without ``-nowidelut``) the engine takes 2,178 logic cells
and reaches 75.3 MHz on nextpnr's default seed, against 2,606 cells and 66.7 MHz at daa1056.

The four S-boxes take 264 LUT4. Of the 192 combinations of field polynomial, norm and basis root for GF((2^4)^2),
the one in use maps to the fewest LUT4, 66 per S-box.

Verification
~~~~~~~~~~~~

``make -C tb/unit/cmac all`` lints the RTL with Verilator and Yosys, runs the testbenches, places and routes the
engine out of context, and checks Fmax against 67 MHz and the count of one DP16KD. ``make fail-check`` runs every
check once on a wrong expected value and fails unless each of them reports the error. The Verilator testbenches compare with a software AES and
CMAC that is part of the testbench and runs these cases:

* FIPS-197 Appendix C.1 and 2000 random blocks on the AES core, and a cancel in mid-block. The testbench drives the
  column core through ``gw_cmac_aes``, a wrapper with a 128-bit block interface that the engine does not use,
* the key, subkeys and all four examples of RFC 4493 Section 4 on the software model, and examples 2 to 4 on both
  contexts (example 1, the empty message, cannot be formed because a message always holds a data ID and a freshness
  value),
* 300 messages of 2 + 40 + 8 bytes on each context at once, with 30 % of the input cycles stalled,
* every PDU length from 0 to 254 on both contexts, with 50 % of the input cycles stalled,
* 200 messages per context with aborts at random words mixed with good ones,
* key writes during a message and starts on a key in derivation,
* two key writes on the key of a message at every offset from 0 to 159 cycles after its start, each followed by a
  message that must match on the new key.

An Icarus run (``tb_cmac_reset.sv``) checks that no control output is unknown during and after reset and that a
start is taken in the first cycle after reset. ``make coverage`` measures the line coverage of the engine testbench
at 246 of 291 lines. The 44 lines not reached are the S-box functions that find the field constants, which run only
at elaboration. The read enable of the SRAM wrapper counts as partly reached, because the K1 table reads in every
cycle.
