Trace capture and SDRAM controller
----------------------------------

The trace unit ``gw_trace`` takes trace records as a stream of 64-bit words in the core domain, crosses them to the
SDRAM domain in a capture FIFO and writes them into a ring of 1 KB pages in a 256 Mbit x16 SDR SDRAM. Each page is
written in one full-page burst, with the 8-byte page header of the specification at its start. You program the unit
through the register window 0x0060, and the host readout reads pages back through a page-read port in sdram_clk.

======================  ==================================================================  ===========
Source                  Contents                                                            Clock
======================  ==================================================================  ===========
``gw_trace``            the unit, with the capture FIFO storage and the status crossing     core, sdram
``gw_trace_regs``       register window 0x0060                                              core
``gw_trace_capture``    record port, trigger, stop rule, counters, FIFO write half          core
``gw_trace_writer``     FIFO read half, page assembly in two page buffers, page headers     sdram
``gw_sdram_ctrl``       initialization, refresh, page writes and page reads                 sdram
======================  ==================================================================  ===========

The sources are listed in ``rtl/trace/files.f``. They need ``gw_cdc_sync``, ``gw_cdc_flush``,
``gw_cdc_handshake`` and ``gw_sram_1r1w`` from ``rtl/common`` and ``rtl/wrap``.

Ports
~~~~~

=====================================  ====  =====  ======  ======================================================
Port                                   Dir   Width  Clock   Meaning
=====================================  ====  =====  ======  ======================================================
``core_clk``, ``core_rst_n``           in    1      core    50 MHz and its reset
``sdram_clk``, ``sdram_rst_n``         in    1      sdram   100 MHz and its reset
``reg_req`` ... ``reg_error``          --    --     core    register slave of window 0x0060, answered in one cycle
``record_valid``, ``record_ready``     --    1      core    record word handshake
``record_data``                        in    64     core    record bytes, byte *k* of the word in bits 8\ *k* + 7
                                                            to 8\ *k*
``record_last``                        in    1      core    last word of the record
``trigger_in``                         in    1      async   trigger pin, synchronized in the core domain
``trigger_out``                        out   1      core    high for 8 core cycles (160 ns) at each trigger
``page_read_valid``, ``_ready``        --    1      sdram   page read request handshake
``page_read_page``                     in    15     sdram   page number, 0 to 32767
``page_word_valid``                    out   1      sdram   page word, one every fourth cycle
``page_word``                          out   64     sdram   page bytes in the order of ``record_data``
``page_word_last``                     out   1      sdram   128th word of the page
``sdram_cke`` ... ``sdram_dqm``        out   --     sdram   command, address and mask, to the output registers
``sdram_dq_out``, ``sdram_dq_oe``      out   16, 1  sdram   write data and its driver enable
``sdram_dq_in``                        in    16     sdram   read data from the input registers
=====================================  ====  =====  ======  ======================================================

The record port follows the words of ``fr_bm_trace``: a record is its 16-byte header and its payload padded to
8 bytes, so it has 2 to 34 words. ``record_ready`` is low only during a core reset. The unit never holds a record
back, because the bus sources cannot wait. It drops a record that it cannot store.

The page-read port has no back-pressure. A request is taken when ``page_read_ready`` is high, which can take up to
a refresh and a page write (527 cycles). The first word follows 11 cycles after the request is taken, and the 128
words come one every fourth cycle without gaps. You request a page only when you have room for
all 1024 bytes. The readout FIFO to host_clk, which is built later, will grant a request only with that much room.
``page_read_ready`` stays low while the SDRAM domain is in reset and until the SDRAM is initialized.

Capture
~~~~~~~

Setting ENABLE starts a capture. The capture counters and the trigger are cleared, and records are taken from the
next record boundary on. A record is kept or dropped whole. It is kept when its first word arrives while the capture
runs and every word finds room in the FIFO. The FIFO's write pointer is published to the SDRAM side only at the last
word of a kept record, so the writer never sees part of a record. When a word finds the FIFO full, or the FIFO is
closed by a reset of the SDRAM domain, the words already written are taken back and the record is counted in
DROPPED. Records that arrive while no capture runs are ignored and not counted.

The trigger is the rising edge, the falling edge or either edge of ``trigger_in`` as TRIGGER_MODE selects, or a
write of 1 to TRIGGER. Only the first trigger of a capture counts, and it pulses ``trigger_out``. From the trigger
on, the unit adds up the bytes of every record that it keeps, counting the record in progress in full. The capture
stops at the end of the first record that brings this sum to AFTER_TRIGGER or more, or at the next record boundary
when AFTER_TRIGGER is 0. Clearing ENABLE stops it at the next record boundary as well. The capture side then writes
an end marker into the FIFO, and the writer closes its last page when it reaches the marker.

Page ring
~~~~~~~~~

The ring holds pages RING_START to RING_END. A capture begins at RING_START with page sequence 0, and each page
after it takes the next page number, wrapping from RING_END to RING_START, and the next sequence number. The page
layout is that of the specification. Records run back to back across the pages, and each page begins with its
8-byte header. Its first-record offset is the offset of the first record header that starts in the page, or 0xFFFF.
Every field is a whole 64-bit word, so a page is its header word and 127 words of records.

A page is written only when it is full, so every page in the ring is complete except the last page of a capture.
That page is closed at the end marker and padded with zero words, and FINAL_FILL in STATUS gives its length in bytes
with the header, or 1024 when it was full. You decode a ring as follows:

#. Wait for COMPLETE in STATUS, then read PAGE_COUNT and WRITE_PAGE.
#. If PAGE_COUNT exceeds the ring size, the oldest page is WRITE_PAGE, and otherwise it is RING_START.
#. Read the pages in ring order from the oldest, which gives sequences PAGE_COUNT less the ring size (or 0) up to
   PAGE_COUNT - 1, and cut the last page to FINAL_FILL bytes.
#. Start decoding at the first-record offset of the oldest page.

While a capture runs, the newest complete page is the one before WRITE_PAGE. A page older than that can be
overwritten while you read it, and its sequence number then shows which capture pass it holds.

A page number selects one SDRAM row: bank = page bits 1:0 and row = page bits 14:2. Column *c* of the row holds
bytes 2\ *c* (DQ[7:0]) and 2\ *c* + 1 (DQ[15:8]) of the page, so page word *w* is columns 4\ *w* to 4\ *w* + 3.

Writer
~~~~~~

The writer reads the FIFO into one of two page buffers (``gw_sram_1r1w``, 256 x 64 bits) while the controller
writes the other one to the SDRAM. It registers every entry that leaves the FIFO's block RAM before it looks at it,
because the block RAM output is slow, and it reads at most every second cycle, 50 million entries a second against
6.25 million at the trace budget. It notes the first record that starts in the page, and when the page is full it
writes the header into word 0 and hands the buffer to the controller. An entry that arrives while no page buffer is
free waits in a hold register, and reading stops until it is taken. The writer copies RING_START and RING_END when it
takes the first record of a capture.

SDRAM controller
~~~~~~~~~~~~~~~~

``gw_sdram_ctrl`` moves whole 1 KB pages: a page is one row, written or read in one full-page burst of 512 columns.
It has a write port and a read port and serves them in turn when both wait. A refresh that falls due goes first.
Every transfer opens its row, runs the burst, and closes the row with a precharge, so all banks are idle between
transfers.

=============  ====================================================================================================
Step           Commands, with the cycle counts of the assumed timing at 100 MHz
=============  ====================================================================================================
Power-up       CKE low in reset, then CKE high and NOP for ``T_POWER_UP_NS`` (20,000 cycles)
Initialize     PRECHARGE ALL, tRP, AUTO REFRESH, tRFC, AUTO REFRESH, tRFC, LOAD MODE REGISTER 0x027, tMRD
Page write     ACTIVATE, 4 cycles, WRITE at column 0 with 512 data cycles, tWR with DQM high, PRECHARGE, tRP
Page read      ACTIVATE, tRCD, READ at column 0, 511 NOPs, PRECHARGE one cycle after the last column, tRP
Refresh        AUTO REFRESH, tRFC
=============  ====================================================================================================

The mode register selects a full-page burst, sequential order, CAS latency 2 and burst writes. A full-page burst
does not end by itself. A write burst is ended by the precharge, which comes tWR after the last data, with DQM high
in the cycles between and in the precharge cycle so that the wrapped columns are not written. A read burst is ended
by the precharge in the cycle after the last column, because the device still delivers the CAS latency less one
columns after it. The first word of a page write is fetched from the page buffer with the ACTIVATE and needs four
cycles to arrive, so WRITE follows ACTIVATE after four cycles, not tRCD.

The controller samples read data ``CAS_LATENCY`` + ``READ_PIPELINE`` cycles after it issues READ. A
``READ_PIPELINE`` of 3, the default, counts the command flop, the output register and the input register of a shell
whose device data is valid at the input register's edge at the end of the CAS latency. A READ that the device
registers at CK edge *n* drives its first column from tAC after edge *n* + 1 until tOH after edge *n* + 2, and each
later column 10 ns after the one before. The prototype shell drives the SDRAM clock 270° after sdram_clk, so edge
*n* comes 7.5 ns after the edge *P* at which the command leaves the output register. With the assumed tAC (5.4 ns)
and tOH (3.0 ns), column *k* is valid from *P* + 22.9 + 10 *k* to *P* + 30.5 + 10 *k* ns, and the input register
takes it at *P* + 30 + 10 *k* ns, 7.1 ns after the window opens and 0.5 ns before it closes. The shell therefore sets
``SDRAM_READ_PIPELINE`` of ``gw_subsystem`` to 3. At 180° the window would be 20.4 to 28 ns, and the edge at 30 ns
would come 2 ns after it closes. The read capture has not been budgeted with the pad delays.

Refresh
^^^^^^^

The device needs 8192 refreshes in 64 ms, one every 7.8125 µs (781 cycles). The controller counts the cycles since
its last AUTO REFRESH and asks for the next one after ``REFRESH_PERIOD`` cycles. A request can wait for a whole page
write that started just before it, 520 cycles from ACTIVATE to the end of tRP, so the period is 781 - 520 = 261
cycles, and no two refreshes are more than 781 cycles apart. The model fails a run in which they are more than 781.25
cycles apart.

Assumed SDRAM timing
^^^^^^^^^^^^^^^^^^^^

No part is fixed yet, so the timing parameters take typical figures of a -7 speed grade part at CAS latency 2. Every
figure in this table is assumed. The controller rounds each one up to whole sdram_clk cycles.

==================  ========  =========  ======  ===============================================
Parameter           Name      Assumed    Cycles  Note
==================  ========  =========  ======  ===============================================
``T_RCD_NS``        tRCD      20 ns      2       ACTIVATE to READ or WRITE
``T_RP_NS``         tRP       20 ns      2       PRECHARGE to the next command of the bank
``T_RAS_NS``        tRAS      45 ns      5       ACTIVATE to PRECHARGE, met by every burst
``T_RC_NS``         tRC       70 ns      7       ACTIVATE to ACTIVATE of a bank, met by every burst
``T_WR_NS``         tWR       15 ns      2       last write data to PRECHARGE
``T_RFC_NS``        tRFC      70 ns      7       AUTO REFRESH to the next command
``T_MRD_CYCLES``    tMRD      2 cycles   2       LOAD MODE REGISTER to the next command
``T_REFI_NS``       tREFI     7812 ns    781     64 ms / 8192 rows
``T_POWER_UP_NS``   --        200 µs     20,000  NOP with CKE high before the first command
--                  tAC, tOH  5.4, 3.0   --      data valid after CK and held after the next CK
                              ns
==================  ========  =========  ======  ===============================================

Occupancy
^^^^^^^^^

A page write keeps the SDRAM busy for 519 cycles from ACTIVATE to the end of tRP, a page read for 516 cycles and a
refresh for 7. At the trace budget of 400 Mbit/s the writer fills 50 MB/s / 1016 = 49,213 pages a second, and at the
assumed 480 Mbit/s of readout the host reads 58,594 pages a second.

=======================  ============================  ==========
Load                     Cycles a second               Share
=======================  ============================  ==========
Page writes              49,213 x 519 = 25.5 million   25.5 %
Page reads               58,594 x 516 = 30.2 million   30.2 %
Refresh                  383,142 x 7 = 2.7 million     2.7 %
Total                                                  58.4 %
=======================  ============================  ==========

This is under the specification's limit of 70 %. The unit testbench measures 57.4 % in ``full_rate`` below.

Clock crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ======  ===============  ======  ======  ================================================
Crossing                 Count   Kind             From    To      Note
=======================  ======  ===============  ======  ======  ================================================
Capture FIFO             1       Gray FIFO        core    sdram   512 x 66 bits in two DP16KD, ``gw_cdc_flush``
Writer status            1       handshake        sdram   core    ``gw_cdc_handshake``, 64 bits, sent continuously
Ring pages               2x15    quasi-static     core    sdram   ``ring_cdc_static`` in ``gw_trace_regs``
Trigger pin              1       two-flop         pin     core    ``gw_cdc_sync``
=======================  ======  ===============  ======  ======  ================================================

The capture FIFO is built like the MAC transmit bridge: ``gw_sram_1r1w`` storage written in core_clk and read in
sdram_clk, Gray pointers through ``gw_cdc_sync`` and the flush handshake of ``doc/cdc.rst`` on both halves. Each
half writes and reads from its synchronous open state. A FIFO entry is a record word with its last flag, or the end
marker of a capture.

The ring registers are refused while ENABLE is 1, while a capture runs or closes, and until the writer reports
idle with every end marker taken. The writer samples them only when it takes the first entry of a capture, which
was written into the FIFO after ENABLE was set and reached the writer through the pointer synchronizer and two
registers. They therefore have one core period and four sdram periods to arrive, more than the bound of one core
period and two sdram periods that the routed crossing check applies to ``*_cdc_static`` registers.

A reset of the SDRAM domain alone stops the SDRAM side at once and flushes the capture FIFO on both sides. The
capture side keeps its state and counters, and records that arrive before the FIFO opens again are dropped and
counted. The controller runs the whole initialization again, including the power-up wait, and the writer starts a
new ring at RING_START with sequence 0 from the first record taken after the FIFO opens. The ring written before the
reset is lost. With the 200 µs power-up wait at the full trace rate the FIFO fills after 82 µs, so records after that
are dropped and counted until the SDRAM is ready. A core reset resets the whole unit.

Registers
~~~~~~~~~

The registers of window 0x0060 are listed in ``doc/interface.rst``.

Verification
~~~~~~~~~~~~

``tb/unit/trace`` drives ``gw_trace`` from C++ under Verilator with the core clock 150 ppm slow against the SDRAM
clock and a phase that the seed sets. It models the shell's output and input registers and the SDRAM clock 270° after
sdram_clk, and connects an SDRAM model
of its own (``tb/common/sdram_model.cpp``). The model stores the data, drives each read column from the edge before the
end of its CAS latency, as the part does, with the DQM read mask, and fails the run on a violation of tRCD, tRP, tRAS, tRC, tWR, tRFC or tMRD, on a refresh gap
above tREFI, on a read or write to a closed row, on any access before the initialization ends, on a power-up wait
cut short, on a wrong mode register value, on CKE low after initialization and on DQ driven from both sides. Pages
are decoded with ``parse_trace_pages`` of the reference model, and expected pages come from ``trace_pages``. The
simulation build waits 20 µs after power-up, and the model expects the same.

============  ====================================================================================================
Case          What it checks
============  ====================================================================================================
full_rate     4 ms of records at 400 Mbit/s with one page read every 17.07 µs (480 Mbit/s) of the newest complete
              page, in a ring of 48 pages that wraps four times. Every page read during the capture equals the
              model's page of its sequence, nothing is dropped, a software trigger stops the capture 3000 bytes
              later, PAGE_COUNT, WRITE_PAGE and FINAL_FILL agree with the model, and the ring decodes from its
              oldest page to the tail of the records. Reports the SDRAM occupancy against 70 %.
trigger_pin   falling-edge mode, a rising edge that must not trigger, a falling edge that does, one 8-cycle pulse
              on ``trigger_out``, stop at the end of the record in progress (AFTER_TRIGGER 0), decode. Then a
              second capture into a new ring of 16 pages that wraps, ended by clearing ENABLE, and decoded
overflow      records of 200 to 254 bytes at one word per core cycle with page reads back to back. The ring holds
              the offered records less the dropped ones, each whole and in order, and DROPPED equals the missing
sdram_reset   400 Mbit/s with page reads, an SDRAM reset inside a burst, a page read requested and a record offered
              in the first cycle after the reset ends. The model sees a second full initialization and no access
              before it ends, the read returns 128 words, and the new ring holds exactly the records taken after the
              FIFO reopened, from sequence 0, with the lost records counted
registers     reset values, ENABLE refused with RING_END below RING_START, ring writes refused while enabled,
              errors for an unmapped offset and a write to STATUS
============  ====================================================================================================

``make -C tb/unit/trace`` runs the targets below. Each check was seen to fail once: the model's checks by
``model-test``, which breaks each rule once in a sequence of its own, and the testbench checks by ``bad``, which
corrupts one expected value per run, and by ``faults``, which plants faults in copies of the RTL.

==============  ================================================================================================
Target          Result of the last run
==============  ================================================================================================
``lint``        Verilator ``-Wall`` and Yosys ``read_slang`` clean
``model-test``  a legal sequence passes and reads its data back, and each of 17 broken sequences is reported
                with its rule
``sim``         the five cases pass with seed 1
``seeds``       the five cases pass with each of seeds 1 to 12, which change the records and the clock phase
``bad``         each of 14 corrupted expectations fails its case
``faults``      each of 10 planted faults fails its case: refresh period 40 cycles long (refresh interval),
                tWR one cycle short (tWR), read sampled a cycle late (page compare), first-record offset 8 too
                high (page parse), no rewind of a dropped record (parse and overflow count), stop at the trigger
                (stop rule), controller started idle without initialization (model), drops not counted, no ring
                wrap, rising edge in falling-edge mode
``timing``      ``ooc.sh 1``, below
==============  ================================================================================================

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``tb/unit/trace/ooc.sh`` synthesizes ``gw_trace`` with ``synth_ecp5 -nowidelut``, places and routes it out of
context with the clocks aimed a third above their frequencies (sdram_clk 133 MHz, core_clk 67 MHz) and runs the
crossing check of ``tb/unit/cdc/cdc_paths.py`` with the 10 ns SDRAM period as its bound.

============================  ===========  =====  ======  =========  ========  ===============================
Run                           Logic cells  FF     DP16KD  sdram_clk  core_clk  Crossings, bound 10 ns
============================  ===========  =====  ======  =========  ========  ===============================
decision at the RAM output    not read     1,055  4       98.7 MHz   110.3     not run
hold register only            1,460        1,122  4       115.4 MHz  120.6     not run
entry register, seed 1        1,486        1,190  4       169.6 MHz  119.4     30 inputs, worst 1.57 ns
final RTL, seed 1             1,500        1,190  4       141.4 MHz  117.8     30 inputs, worst 1.57 ns
final RTL, seed 2             1,500        1,190  4       167.6 MHz  121.9     30 inputs, worst 1.58 ns
============================  ===========  =====  ======  =========  ========  ===============================

The first version decided from the FIFO's block RAM output, through four logic levels, whether to read the next
entry, and the block RAM's 4.3 ns clock-to-output left too little of the 7.5 ns aim. A hold register removed the
decision from that path but left the entry's flags on it (115.4 MHz). The writer now registers each entry before it
looks at it. The final RTL differs from that version only in forms that Icarus accepts, and the spread between its
two seeds (141.4 and 167.6 MHz) is placement. Its slowest path on seed 1 runs from the held entry through the start
of a capture into the clock enables of the page registers. The unit takes 1,500 of the specification's 3,300 logic
cells and 4 of its 8 DP16KD, which leaves 1,800 cells and 4 blocks for the readout FIFO and the packet source that
are built later. The first run's core_clk
figure is the final one of that log, and its logic cells were not read because the report was not written.
