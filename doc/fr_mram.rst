Message RAM
-----------

Each FlexRay cluster has one message RAM (``rtl/flexray/fr_mram.sv``) of 4096 words of 72 bits, 64 data bits and
8 check bits. It is built from 8 banks of 512 words, and address bits 2:0 select the bank. A bank is one
``gw_sram_1r1w`` (a pair of 512x36 DP16KD blocks on the FPGA), so a cluster uses 16 blocks. The RAM has one read
port and one write port. A read arbiter and a write arbiter serve every requester of the cluster: the read ports,
the write ports and the host. Every read goes through a registered SECDED decoder. A write narrower than 64 bits,
and every freshness increment, is a read-modify-write that reads the word through the read arbiter and takes the write port four cycles later.
Every array write is registered beside the banks and lands one cycle after the write port selects it.

The pipeline, the arbitration order, the stall rule, the read-modify-write, the abort on a double-bit error, the
initialization and the pairing of host halves are those of the Murphi model ``formal/mram_pipeline.m``. The
differences are listed under `Differences from the model`_.

Ports
~~~~~

Arrays marked [R] have one element per read port and arrays marked [W] one per write port. ``READ_PORTS`` and
``WRITE_PORTS`` set their numbers (4 and 4 by default). Pulses last one cycle. A request is held until its grant,
and its address and data must not change while it waits.

===========================  ====  =====  ==================================================================
Port                         Dir   Width  Meaning
===========================  ====  =====  ==================================================================
``core_clk``                 in    1      50 MHz core clock
``core_rst_n``               in    1      reset, asynchronous assertion, synchronized release
``rd_req`` [R]               in    1      read request
``rd_addr`` [R]              in    12     word address
``rd_grant`` [R]             out   1      pulse, the request is taken
``rd_valid`` [R]             out   1      pulse three cycles after ``rd_grant``
``rd_data`` [R]              out   64     read data, corrected, valid with ``rd_valid``
``rd_single_error`` [R]      out   1      a single-bit error was corrected, valid with ``rd_valid``
``rd_double_error`` [R]      out   1      a double-bit error was found and ``rd_data`` is wrong
``wr_req`` [W]               in    1      write request
``wr_addr`` [W]              in    12     word address
``wr_data`` [W]              in    64     write data
``wr_byte_enable`` [W]       in    8      bit *b* writes bits 8\ *b*\ +7 : 8\ *b*. All ones is a full write
``wr_increment`` [W]         in    1      add one to the 64-bit word, ``wr_data`` and byte enables ignored
``wr_grant`` [W]             out   1      pulse, the request is taken
``wr_done`` [W]              out   1      pulse four cycles after ``wr_grant``
``wr_aborted`` [W]           out   1      with ``wr_done``: the read-modify-write read a double-bit error and
                                          wrote nothing
``reg_*``                    both  --     register slave, message RAM window of the cluster (0x0018 to 0x001B)
``init_done``                out   1      initialization has ended, level
===========================  ====  =====  ==================================================================

Pipeline
~~~~~~~~

Cycle numbers count from the grant. The array is read at the clock edge that ends a cycle. The write port
selects one write a cycle, and its enables, row and code are registered beside the banks at the edge that ends
the cycle, so the bank takes the write at the next edge. A full write is selected in cycle 0 and lands at the end
of cycle 1.

=====  ==============================================================================================
Cycle  Work
=====  ==============================================================================================
0      Both arbiters grant. The read address goes to all 8 banks, and a full write goes to the write
       register.
1      The bank output is selected by address bits 2:0 (T1). A full write lands in its bank.
2      The selected 72-bit word is registered at the RAM output and decoded (T2).
3      The decoded word is registered (T3). A read returns it with ``rd_valid``. A read-modify-write that
       read a double-bit error is aborted here. Any other read-modify-write merges its bytes or adds one,
       and the result is encoded.
4      The merged word takes the write port and goes to the write register (T4), and ``wr_done`` is
       asserted for every write granted in cycle 0.
5      The write-back lands in its bank.
=====  ==============================================================================================

The ``wr_done`` of a read-modify-write comes one cycle before its write-back lands. No read of the word can be
granted before then, so the word can never be seen without the write.

A host read is acknowledged in cycle 4. A host write is acknowledged in the cycle after it is taken, so it is
posted.

Arbitration
~~~~~~~~~~~

The write port serves, in this order, the write-back in T4, the initialization, and then the full writes of the
write ports and of the host in round robin. The read port serves, in round robin, the read-modify-writes of the
write ports, the host's reads and lone halves, and the read ports, in that index order. Each round-robin pointer
moves to the requester after the one granted. Nothing is granted before ``init_done``.

A request waits in these cases:

* Its word has a read-modify-write in T1 to T4. This holds for every kind of access, so a full write of the
  word is granted in cycle 5 at the earliest.
* It is a read or a read-modify-write and its word is in the write register. The bank takes that write at the
  edge that would read the word, and would return undefined data. A read or read-modify-write after a
  read-modify-write of the word is therefore granted in cycle 6 at the earliest, and one after a full write two
  cycles after the write at the earliest. While the last initialization row is in the write register, no read
  is granted at all, because that row goes to every bank.
* It is a read or a read-modify-write and the write port selects a full write of its word in the same cycle. A
  read-modify-write would write the old word back over the new one, and a read is held back so that it returns
  the new data.
* It is on the read port and a full write waits without a grant in this cycle. The whole read port pauses.

The pause drains the pipeline of read-modify-writes within four cycles, so a full write is never kept out by a
stream of write-backs. Because the read port grants nothing while it pauses, its pointer stays still and no
requester loses its turn. If no other requester accesses the word of a request while it waits, the request is
granted within the bounds below (N\ :sub:`R` = ``WRITE_PORTS`` + ``READ_PORTS`` + 1 requesters of the read port,
N\ :sub:`W` = ``WRITE_PORTS`` + 1 of the write port, 45, 49 and 12 cycles by default). The bound includes the stall
behind the requester's own earlier read-modify-write of the word, which the write register made one cycle longer
for reads and read-modify-writes. When several requesters keep accessing one word,
no bound is given, and the register bus time-out of 256 cycles then applies to the host.

==========================  ===========================
Request                     Cycles from request to grant
==========================  ===========================
read                        at most 5·N\ :sub:`R`
read-modify-write           at most 5·N\ :sub:`R` + 4
full write                  at most 2·N\ :sub:`W` + 2
==========================  ===========================

Host port
~~~~~~~~~

The host sees the RAM at byte offset 8·\ *word* of the window, and bit 2 selects the high half. Registers start
at offset 0x8000. The port keeps one request at a time and holds a written low half until the next access:

* A high half to the same word as the held low half makes one full write on the write port, with no read.
* Any other RAM access first flushes the held low half as a read-modify-write. A lone high half is a
  read-modify-write of its own.
* A low half held for 64 cycles with no other access is flushed too.
* A RAM access during initialization is answered with ``reg_error``, because initialization outlasts the bus
  time-out. Register accesses are served.
* A host read that finds a double-bit error returns the data as read, with ``reg_error``.

Races
~~~~~

===================================================  ================================================================
Requests that meet                                   Outcome
===================================================  ================================================================
two full writes to one word in one cycle             granted in round-robin order, the later grant holds
full write and read-modify-write of one word         the full write goes first, the read-modify-write reads its data
read-modify-write in flight, then a full write       the full write waits until cycle 5 and overwrites the word (MR-1)
two read-modify-writes of one word                   the second is granted in cycle 6 or later and sees the first
freshness increment and host lone half               serialized as above, both land
read and full write of one word in one cycle         the read waits two cycles and returns the new data
read behind a read-modify-write in flight            the read waits until cycle 6 and returns the merged word (MR-2)
host read after its own write                        always sees it, because the write is granted before the read is
                                                     taken
host low half held, port write to the same word      the port write lands first, the low half is merged into it later
error injection armed while writes are in flight     the first array write to the address after the register write
                                                     carries the flipped bits, whatever its source
core reset in mid-traffic                            everything in flight is dropped and the RAM is initialized again
===================================================  ================================================================

Initialization
~~~~~~~~~~~~~~

After core reset, the RAM writes zero data with its check bits (all zero) to row 0 to 511 of all 8 banks at once,
which takes 512 cycles. ``init_done`` then rises and the arbiters start granting. Requests made during initialization
are held.

Error correction
~~~~~~~~~~~~~~~~

The code is a (72,64) Hsiao code. Check bit *c* is the parity of the data bits whose column has bit *c* set. Data
bits 0 to 55 take the 56 eight-bit columns of weight 3 in ascending order, and data bits 56 to 63 take 0x1F rotated
left by 0 to 7. Check bit *c* has column 1 << *c*. Every row then covers 26 data bits.

====================================  =========================================================
Syndrome                              Result
====================================  =========================================================
zero                                  no error
weight 1                              check bit error, data returned as read, single-bit error
odd, equal to a data column           that data bit is corrected, single-bit error
even and not zero, or odd and equal   double-bit error, data returned as read
to no column
====================================  =========================================================

A plain read never writes the corrected word back, so a single-bit error stays until the word is written again. A
read-modify-write writes fresh check bits over corrected data. A read-modify-write that reads a double-bit error is
aborted, so the error stays visible until a full write replaces the word.

Registers
~~~~~~~~~

Counters saturate at 2\ :sup:`32` − 1. Writing any value to a counter clears it. Every other offset from 0x8000 up
answers with ``reg_error``.

======  =================  ==========================================================================
Offset  Register           Fields
======  =================  ==========================================================================
0x8000  STATUS             bit 0 ``init_done``, bit 1 a low half is held. A write is ignored and answered
                           without error
0x8004  CORRECTED_COUNT    reads that found a single-bit error, read-modify-writes included
0x8008  DETECTED_COUNT     reads that found a double-bit error, read-modify-writes included
0x800C  ABORTED_COUNT      read-modify-writes aborted on a double-bit error, host ones included
0x8010  INJECT_CONTROL     11:0 word, 16 armed. Reads back armed until the write has taken the flips
0x8014  INJECT_BITS        6:0 first bit, 14:8 second bit, 15 flip the second bit too. Bits 0 to 63 are data,
                           64 to 71 check bits
0x8018  ERROR_ADDRESS      11:0 word of the latest read with an error, 16 it was a double-bit error, read only
======  =================  ==========================================================================

Differences from the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has three read requesters and two write requesters on two words. The RAM generalizes them to any number
of read and write ports on 4096 words, with the same order: read-modify-writes first, then the host, then the
plain reads. The following rules were added. Each of them only withholds grants, which the model already allows
because its requesters may ask at any later cycle, so the checked properties still hold.

* The model grants a plain read and a full write of one word in the same cycle and returns the data from before
  the write. The RAM refuses that read too, so that a read requested alongside a write of its word returns the
  new data. The testbench checks the rule on every grant, and the faults ``read_compare_rmw_only`` and
  ``no_compare`` show it.
* The read port pauses while a full write waits. The model's read-modify-writes all go to one word, so they never
  fill the write port, but read-modify-writes of different words can.
* Host RAM accesses during initialization are refused. The model's host does not access the RAM then.

The model initializes one word a cycle. The RAM writes one row of all 8 banks a cycle, which is the same
sequence of writes eight at a time, and no request is granted until every word is written in either case. Both
hold every array write in a write register for one cycle and refuse a read of the held word, and both refuse
every read while the last initialization write is held.

Verification
~~~~~~~~~~~~

You run the unit flow with ``make -C tb/unit/fr_mram all``, which lints the RTL, runs the SECDED test, runs every
testbench test on four seeds and plants each fault below in a copy of the RTL. ``make -C tb/unit/fr_mram pnr``
times the RAM alone at 67 MHz.

The testbench drives every read port, every write port and the host at once with random traffic, half of it on six
shared words, and injects single and double-bit errors through the registers. It keeps a shadow copy of the RAM and
checks every returned word and error flag, every ``wr_done`` and ``wr_aborted``, the latencies, the grants during
initialization, the error counters, a bank read and write of one word in one cycle, and a read granted with a
full write of its word. Its directed tests are
MR-1 to MR-6 of the protocol models, the host pairing rules, increments against host and port writes, a double-bit
error under every kind of write, and every distance from 0 to 6 cycles between a read-modify-write and the next
access. The ``bound`` test saturates every port on words that no other requester touches and checks the bounds.

=======================  =====================================================================
Planted fault            Caught by
=======================  =====================================================================
no_compare               read granted with a full write in ``increment_race``, ``stall_window`` and ``random``
read_compare_rmw_only    read granted with a full write in ``stall_window`` and ``random``
no_pending_compare       bank collision in ``host_pairs``, ``increment_race``, ``stall_window`` and ``random``
short_window             data mismatch in ``increment_race`` and ``random``
write_over_double        ``wr_aborted`` and error flags in ``double_abort`` and ``random``
skip_init                ``init`` (initialization length, error flags and data)
no_pause                 full write over its bound in ``bound``
no_correction            data mismatch in ``double_abort`` and ``random``, and the SECDED test
=======================  =====================================================================

The results below come from ``make -C tb/unit/fr_mram all`` and ``make -C tb/unit/fr_mram pnr``, run on commit
daa1056 with the changes listed under `Implementation`_. With the write register, ``make -C tb/unit/fr_mram lint
sim faults`` and ``make -C tb/unit/fr_mram pnr`` were run again and gave the testbench, bound, heavy, fault and
seed 1 rows. The SECDED test and seed 2 were not run again.

==========================================  ======================================================
Check                                       Result
==========================================  ======================================================
SECDED test                                 all 72 single flips on 200 words, all 2556 pairs on 12
                                            words, 45,272 decodes, no error
Testbench, 14 tests on seeds 1 to 4         56 runs passed
``bound``, longest wait on seeds 1 to 4     read 19 of 45, read-modify-write 19 of 49, full write 8
                                            of 12 cycles
``heavy``, longest wait on seeds 1 to 4     read 85, read-modify-write 91, full write 14, host
                                            acknowledge 93 cycles, with shared words
Planted faults                              8 of 8 caught
``verilator --lint-only -Wall``, Yosys      no warning
``read_slang``
Out of context at 67 MHz, seed 1            68.00 MHz, 16 DP16KD, 3697 logic cells, 938 flip-flops
Out of context at 67 MHz, seed 2            67.60 MHz before the write register, not run again
==========================================  ======================================================

The bounds for reads and read-modify-writes are derived, and the ``bound`` test stays well below them, so it
would not notice a small loss of fairness. Hold time, timing inside the cluster, line coverage and a four-state run
were not checked.

Implementation
~~~~~~~~~~~~~~

The RAM was reworked for area with no change to any cycle of the behavior above. Every bank that is not read in
cycle 0 clears its output register at that edge (``gw_sram_1r1w_clear``, the block RAM's synchronous output reset on
the FPGA), so the bank select in T1 is an OR of the 8 outputs. One SECDED encoder serves both the write-back and the
host's full write, and the merge is a byte select followed by one adder. The array write code is an AND-OR of its
sources, and the error counters saturate on the carry out of their increment and are cleared synchronously, on the
first edge after reset and on a register write. The first table below was taken before the bank outputs were
cleared. It compares the RAM with 1 read port and 1 write port, as the buffer manager uses it, synthesized alone with
``synth_ecp5 -nowidelut``, and the default RAM placed out of context (logic cells are TRELLIS_COMB after packing).

=======================================  ==============  ==============
Figure                                   daa1056         changed
=======================================  ==============  ==============
1 read, 1 write port, LUT4 and CCU2C     2,218 and 89    1,918 and 83
4 read, 4 write ports, logic cells       4,010           3,893
4 read, 4 write ports, Fmax seed 1       68.57 MHz       66.72 MHz
4 read, 4 write ports, Fmax seed 2       69.87 MHz       67.60 MHz
4 read, 4 write ports, Fmax seed 3       67.10 MHz       not run
=======================================  ==============  ==============

The array write is registered beside the banks. Each bank has its own write enable flip-flop, decoded from the
address before the register, and the row and the 72-bit code are registered once, so the 36 code bits of each block
RAM row start from flip-flops instead of the write grant. Before the register the slowest path of the buffer
manager ran from the host or a pipeline address through the stall compare, the write arbiter and the code select
into the bank write data, 11 logic levels and up to 12.4 ns out of context. With it the write data no longer
appears on the critical path, which now ends at the bank read address. The default RAM alone reaches 67.97 MHz on
seed 1 (66.72 MHz before), with its critical path from the T3 address through the stall compare and the read
arbiter to a bank row address.

=====================================  ===============================  ==============
Buffer manager out of context, 67 MHz  write in the cycle of the grant  write register
=====================================  ===============================  ==============
core_clk Fmax, seed 1                  80.49 MHz                        90.50 MHz
core_clk Fmax, seed 2                  85.79 MHz                        86.39 MHz
logic cells and flip-flops             6,346 and 2,973                  6,482 and 3,067
=====================================  ===============================  ==============

The critical path of the default RAM runs, before and after the area changes, from a pipeline address through the
stall compare and the read arbiter to a bank row address. It lost about 2 MHz with the area changes, and seed 1 then
missed 67 MHz by 0.3 MHz, before the write register was added. The buffer manager uses 1 read and 1 write port, and there it meets the target with a wide
margin (see the buffer manager's results).

The bank outputs were later cleared instead of selected. The read grant now reaches the synchronous output reset of
every block RAM as well as its read address, one LUT level more than the row address. The table gives the RAM
alone, synthesized with ``synth_ecp5 -nowidelut -cmp2softlogic`` with adders of up to 8 bits in LUTs as the whole
design is, and the default RAM placed out of context with ``make -C tb/unit/fr_mram pnr`` on seed 1. Its critical
path now runs from a T1 address through the stall compare and the read arbiter to the output reset of a bank
(3.36 ns of logic and 11.34 ns of routing). Seeds 2 and 3 were not run. The host's flush of a held low half also
keeps the old high half in the request register instead of zero, because its byte enables leave that half out of the
merge. That saves 22 LUT4 in the RAM alone with 1 and 1 ports, and it was not in the out-of-context run above.

======================================  ===============  ====================
Figure                                  AND-OR select    bank outputs cleared
======================================  ===============  ====================
1 read, 1 write port, LUT4 and CCU2C    1,935 and 83     1,787 and 83
4 read, 4 write ports, logic cells      3,908            3,697
4 read, 4 write ports, Fmax seed 1      67.97 MHz        68.00 MHz
======================================  ===============  ====================
