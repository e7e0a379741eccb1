Clock-domain crossings and resets
---------------------------------

Every crossing in the subsystem is built from the primitives in ``rtl/common``: a level synchronizer
(``gw_cdc_sync``), a dual-clock FIFO with Gray-coded pointers (``gw_cdc_fifo``), a request-acknowledge crossing
(``gw_cdc_handshake``) and the flush handshake that both bridges use (``gw_cdc_flush``). The clock and reset unit
(``rtl/clkrst``) holds the reset synchronizers and the clock-activity monitors. Every bridge takes the reset of each
of its sides and flushes both halves itself.

Primitives
~~~~~~~~~~

=====================  ==========================  ===============================================================
Module                 Parameters                  Ports
=====================  ==========================  ===============================================================
``gw_cdc_sync``        ``WIDTH`` 1, ``STAGES`` 2   ``clk``, ``rst_n``, ``d``, ``q``
``gw_cdc_fifo``        ``WIDTH`` 64,               write side ``wr_clk``, ``wr_rst_n``, ``wr_valid``, ``wr_ready``,
                       ``DEPTH_LOG2`` 4            ``wr_data``, read side ``rd_clk``, ``rd_rst_n``, ``rd_valid``,
                                                   ``rd_ready``, ``rd_data``
``gw_cdc_handshake``   ``WIDTH`` 32                source side ``src_clk``, ``src_rst_n``, ``src_valid``,
                                                   ``src_ready``, ``src_data``, destination side ``dst_clk``,
                                                   ``dst_rst_n``, ``dst_valid``, ``dst_ready``, ``dst_data``
``gw_cdc_flush``       ``STAGES`` 2                ``clk``, ``rst_n``, ``peer_flushed``, ``peer_open``,
                                                   ``flushed``, ``open_state``, ``enable``
=====================  ==========================  ===============================================================

``gw_cdc_sync`` is for single-bit levels and for Gray-coded buses only. ``STAGES`` must be at least 2.

``gw_cdc_fifo`` holds ``2**DEPTH_LOG2`` words in registers (LUT RAM on the FPGA) and shows the word at its head on
``rd_data`` while ``rd_valid`` is asserted, so a transfer happens on every clock edge with valid and ready both high.
A written word appears at the read side three to four read clock edges later. The read side sees free space three to
four write clock edges after a read. Use ``gw_cdc_fifo`` for depths up to about 64 words. A deeper bridge uses the
same pointer and flush logic with ``gw_sram_1r1w`` storage, as the MAC transmit bridge does.

``gw_cdc_handshake`` moves one word per round trip. The source register holds the word until the acknowledge toggle
returns, so ``dst_data`` is stable while ``dst_valid`` is asserted. A round trip takes about three edges of each clock.

Flush protocol
~~~~~~~~~~~~~~

Each half of a bridge runs its own copy of ``gw_cdc_flush`` and exports two level flags to the other half: *flushed*
(its pointer is cleared and it is out of reset) and *open* (it transfers). A half is in one of three states.

==========  ========  =====  ====================================================================================
State       flushed   open   Leaves when
==========  ========  =====  ====================================================================================
Drain       0         0      the other half's open flag has read low for ``STAGES`` + 2 cycles, then Armed
Armed       1         0      the other half's flushed flag has read high for ``STAGES`` + 2 cycles, then Open
Open        1         1      the other half's flushed flag reads low, then Drain
==========  ========  =====  ====================================================================================

A reset puts its half in Drain asynchronously. A half holds its pointer at zero in Drain and Armed, ignores the
other half's pointer, and gates its port off. The count of ``STAGES`` + 2 cycles outlasts the reset value of the flag
synchronizers and lets the other half's pointer settle in the pointer synchronizers before the half opens.

The port of a half is also gated by a flop that the other half's *flushed* flag clears asynchronously
(``peer_live_cdc_async``). A reset on one side therefore closes the port on the far side within a routing delay,
even while the far clock is stopped, and before the cleared pointer can pass its synchronizer. The flop is set only
in the cycle in which its half opens, and its clear is removed only after the far half has seen this half leave
Open, so its input is already low when the clear is released and the removal needs no timing.

The protocol gives these guarantees, which the testbench checks on every transfer:

#. No port accepts or presents a transfer while the other side's reset is asserted.
#. No word is read that was not written after the latest reset of either side.
#. No word is lost or duplicated unless a reset of either side is asserted between its write and its read.
#. While a half is open, the pointer that it reads from the other half changes by at most one bit per edge of the
   other clock, and every value that it reads was held by the other half.
#. After every reset both halves reopen, provided that both clocks run.

The cases that the testbench drives work out as follows.

* **Write side reset alone.** The write pointer and both write flags clear at once, and the read port closes through
  ``peer_live_cdc_async`` before the cleared pointer reaches the read side. The read half sees *flushed* low, clears
  its pointer and drains. After release the write half waits in Drain until it has read the read half's *open* low,
  and both pass through Armed to Open with both pointers at zero.
* **Read side reset alone.** The same happens with the roles exchanged. Words that the writer pushed during the
  synchronizer delay are refused at the write port, because it closes at the moment of the reset.
* **Both sides.** Both halves drain, each reads the other's *open* low at once and both reopen together.
* **A reset while the other clock is stopped.** The far port closes asynchronously. The near half waits in Drain,
  closed, because the far half cannot lower its *open* flag without its clock. When the far clock returns, its half
  reads *flushed* low two edges later, before the cleared pointer can be used, and the handshake completes. A lost
  host or receive clock is such a case, and so is a far half that is itself held in reset.
* **A reset in the first cycle after the other side's release.** The released half is still in Drain or Armed,
  where it neither transfers nor trusts a pointer. It sees the new reset as *flushed* low or as a late *open* flag,
  and the count in Drain and Armed restarts.

Note that ``wr_ready`` or ``rd_valid`` of the far port falls asynchronously when the near reset asserts. Logic on the
far side that samples the port at that moment can see the transfer as taken in some flops and not in others. The
word is lost with the flush in either case, but a counter of transfers can be off by one. Where that matters, sample
the port in one flop, as the MAC transmit bridge does with its synchronous open state.

Naming convention and routed delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stage of every synchronizer is named ``*_cdc_meta``, the flop that it samples is named ``*_cdc_src``, and
a flop cleared asynchronously from another domain is named ``*_cdc_async``. The reset synchronizers use
``release_cdc_meta``. Storage that the other clock reads is named ``storage_cdc_src`` or ``data_cdc_src``. Between a
``*_cdc_src`` flop and its ``*_cdc_meta`` flop there is no logic.

A register that another clock reads without a synchronizer, because it changes only while its reader is halted, is
named ``*_cdc_static`` and is assigned in an ``always_ff`` block of its own. The cluster configuration
(``cfg_cdc_static`` in ``fr_cluster_regs``) and the CAN channel configuration (``config_cdc_static`` in
``gw_can_regs``) are the only such registers. Yosys often names a flop after a net of its
consumer, so the whole-design check below finds these flops by the block that their ``src`` attribute points to.

``tb/unit/cdc/cdc_paths.py`` reads nextpnr's JSON report (``--detailed-timing-report``), finds every net into a
``*_cdc_meta`` flop and checks that its routed delay plus the clock-to-output time stays within the period of the
faster clock. It fails when it finds no crossing, and it failed as expected when it was given a bound of 0.9 ns.
Synchronizers fed from top-level ports, such as the PHY management data and interrupt, have no source flop and are not listed.
Handshake data paths are listed with their first routed hop only. The unit runs use it alone. The whole design is checked by ``scripts/check_cdc_delays.py``, described at the end of this
chapter.

Trace readout bridge
~~~~~~~~~~~~~~~~~~~~

``gw_readout_bridge`` in ``rtl/host`` carries page requests from host_clk to sdram_clk and page words back. Both
directions share one pair of ``gw_cdc_flush`` halves, so a reset of either domain clears the request toggle, the
acknowledge toggle and both FIFO pointers together, and no request can be served into a bridge that has reopened
since it was made. The request is a toggle (``request_cdc_src``) with the page number held in ``data_cdc_src`` until
the acknowledge toggle returns, as in ``gw_cdc_handshake``. The words are stored in ``gw_sram_1r1w`` (256 words of
65 bits) behind Gray pointers, as in the MAC transmit bridge.

The SDRAM side writes only while its synchronous open state is set, and it drops the rest of a page that was
streaming when it left that state. The host side presents its word count through the asynchronous close, so the
count is zero from the moment an SDRAM reset asserts, before the cleared write pointer can pass its synchronizer.
The framer samples that count in one flop (``available_q``) and nothing else in the host domain looks at it. Reads
and the read pointer follow the synchronous open state, so a read decided from the sample taken just before the
close still takes a word written before the reset. The framer sees the open state fall within three host cycles
and completes the packet with filler. The request port (``request_ready``) closes asynchronously as well. A request
taken in the cycle of the close can be counted by the framer and not by the toggle, or the other way round, which
does not matter because the close always ends the trace read.

Clock and reset unit
~~~~~~~~~~~~~~~~~~~~

``gw_clkrst`` asserts each domain reset asynchronously and releases it through a two-stage ``gw_reset_sync`` in that
domain. A core reset asserts every other reset too, and each request flop comes out of a core reset requesting, so
every domain is released after the core.

=========================  =====  =====  ==========================================================================
Port                       Dir    Width  Meaning
=========================  =====  =====  ==========================================================================
``reset_pin_n``            in     1      reset pin, asynchronous, active low
``pll_a_locked``           in     1      PLL A lock, asynchronous
``pll_b_locked``           in     1      PLL B lock, asynchronous
``link_down``              in     2      uplink link down, asynchronous level
``core_clk`` ...           in     1      ``core_clk``, ``proto_clk``, ``gtx_clk``, ``rx_clk[1:0]``,
                                         ``sdram_clk``, ``host_clk``
``request_proto_reset``    in     1      register request, core domain, level
``request_rx_reset``       in     2      register request per uplink receiver, level
``request_sdram_reset``    in     1      register request, level
``request_host_reset``     in     1      register request, level
``rx_rejoin_cycles``       in     24     core cycles a receive clock must run before its domain is released
``*_rst_n``                out    1      ``core_rst_n``, ``proto_rst_n``, ``gtx_rst_n``, ``rx_rst_n[1:0]``,
                                         ``sdram_rst_n``, ``host_rst_n``
``status_in_reset``        out    7      domain in reset: host, sdram, rx1, rx0, gtx, proto from bit 6 down,
                                         bit 0 (core) reads 0
``status_clock_lost``      out    3      monitor has tripped: host, rx1, rx0
``status_link_down``       out    2      synchronized link-down inputs
``status_rx_waiting``      out    2      receive domain held for its rejoin time
``status_loss_count``      out    4x8    saturating counts of PLL B losses of lock, host, rx1 and rx0 clock losses
=========================  =====  =====  ==========================================================================

============  =================================================================  ====================================
Reset         Asserted by                                                        Released
============  =================================================================  ====================================
core          reset pin, PLL A loss of lock                                      two ``core_clk`` edges after both end
proto         core, PLL B loss of lock, register                                 two ``proto_clk`` edges after the end
gtx           core                                                               two ``gtx_clk`` edges after core
rx0, rx1      core, lost receive clock, link down, register                      after the clock has run and the link
                                                                                 has been up for ``rx_rejoin_cycles``
sdram         core, register                                                     two ``sdram_clk`` edges after the end
host          core, lost host clock, register                                    when the host clock runs again
============  =================================================================  ====================================

A clock-activity monitor divides the monitored clock by 16 in its own domain and samples the top divider bit in the
core through ``gw_cdc_sync``, because a 125 MHz toggle sampled at 50 MHz can alias to a slow beat. The clock is lost
after 32 core cycles (640 ns) without a change, while the divided 125 MHz and 60 MHz clocks change every 64 ns and
133 ns. The monitor's own divider is reset by a synchronized copy of the core reset, so it keeps watching while its
domain is held in reset. A lost receive clock or link resets only its own receive domain.

Crossings of these units
~~~~~~~~~~~~~~~~~~~~~~~~

=================================  =====  ===========  ===========  ============  ========================================
Crossing                           Count  Kind         From         To            Bound
=================================  =====  ===========  ===========  ============  ========================================
MAC transmit bridge pointers       2x2    Gray         core, gtx    gtx, core     8 ns, 10 bits each way
MAC bridge flush flags             2x4    two-flop     core, gtx    gtx, core     8 ns
MAC bridge close                   2x2    async clear  core, gtx    gtx, core     none needed, see above
MAC sent-frame handshake           2      handshake    gtx          core          8 ns for the toggles
Readout bridge pointers            2      Gray         sdram, host  host, sdram   10 ns, 9 bits each way
Readout request and acknowledge    2      two-flop     host, sdram  sdram, host   10 ns
Readout page number                1      data         host         sdram         19.7 ns (two sdram periods)
Readout bridge flush flags         4      two-flop     host, sdram  sdram, host   10 ns
Readout bridge close               2      async clear  host, sdram  sdram, host   none needed, see above
Readout storage                    1      block RAM    sdram        host          none, see block RAM crossings
Reset synchronizers                9      two-flop     core         each          asynchronous assertion
Clock-activity monitors            3      two-flop     rx0, rx1,    core          8 ns (rx), 16.7 ns (host)
                                                       host
MAC receive bridge pointers        2x2    Gray         rx, core     core, rx      8 ns, 11 bits each way
MAC receive frame count            2      Gray         rx           core          8 ns, 11 bits
MAC receive flush flags            2x4    two-flop     rx, core     core, rx      8 ns
MAC receive bridge close           2x2    async clear  rx, core     core, rx      none needed, see above
PHY management data, interrupt     2x2    two-flop     pins         core          asynchronous inputs
Link down, PLL B lock              3      two-flop     core, pin    core          link down from a core register
Domain reset status                6      two-flop     each         core          status only
=================================  =====  ===========  ===========  ============  ========================================

The nine reset synchronizers are the seven domain resets and three monitor resets, less the core's own, which takes
the pin directly.

Crossings of the CAN-FD unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts are for 16 channels in two groups. Bounds are the periods of the faster clock for synchronizer inputs
and follow the kinds of the whole-design check below otherwise.

======================================  =====  ===========  ===========  ===========  ============================
Crossing                                Count  Kind         From         To           Width and source
======================================  =====  ===========  ===========  ===========  ============================
Receive frame counts                    16     Gray         proto        core         7 bits,
                                                                                      ``rx_frames_gray_cdc_src``
Receive read pointers                   16     Gray         core         proto        8 bits, ``rx_read_gray_cdc_src``
Transmit published pointers             16     Gray         core         proto        10 bits,
                                                                                      ``tx_published_gray_cdc_src``
Transmit release credits                2      FIFO         proto        core         9 bits, ``gw_cdc_fifo``
FIFO bank flush flags                   2x4    two-flop     proto, core  core, proto  ``gw_cdc_flush``
FIFO bank close                         2x2    async clear  proto, core  core, proto  ``peer_live_cdc_async``
FIFO bank proto half open               2      two-flop     proto        core         ``u_proto_open_sync``, gates
                                                                                      the writer ports
Receive and transmit RAMs               2x2    block RAM    proto, core  core, proto  ``rx_ram``, ``tx_ram``
Time base                               1      Gray         core         proto        64 bits, ``time_gray_cdc_src``
RUN                                     16     two-flop     core         proto        ``run_cdc_src``
Halted with RUN clear                   16     two-flop     proto        core         ``halted_cdc_src``
Channel status                          2      handshake    proto        core         33 bits
Frame processor events                  2      FIFO         proto        core         8 bits, ``gw_cdc_fifo``
Channel configuration                   16     static       core         proto        70 bits, ``config_cdc_static``
======================================  =====  ===========  ===========  ===========  ============================

Each Gray pointer steps by one per edge of its clock. The receive side steps its frame count once per commit, so a
frame of any length crosses in one step, and its words are in the RAM one proto edge before the step. The transmit
side steps the published pointer of one channel per core cycle towards the committed one. The RAM words behind a
pointer are written on or before the edge that steps it, as in ``gw_cdc_fifo``.

The configuration of a CAN channel is written only while the channel is halted, and the register block closes the
race that the FlexRay guard below leaves open. The flag that crosses back is ``halted`` gated by RUN as proto_clk sees
it, and a configuration write also waits at least 9 core cycles after any RUN write. RUN reaches the engine within
three proto periods plus routing (about 40 ns), the gated flag falls one proto edge later, and two core edges bring
it to the register block, about 110 ns in all, which is less than the 9 cycles (180 ns). A configuration write can
therefore not meet an engine that has just left halt. ``tb_can_fifo`` checks a write right after RUN is set, right
after it is cleared and after a RUN pulse at six clock phases, and its planted fault ``only_halted`` is caught. The
configuration reaches the engine no earlier than the RUN write that follows it, so its bound is the same 44.7 ns as
the cluster configuration's.

A reset of either side flushes a FIFO bank as it flushes any bridge. The frame that the bank is delivering to the
router at that moment is read to its end from the RAM, and the core half is held in reset until the router has taken
its last word. The proto half cannot reopen during that time, so the frame processor cannot overwrite the words.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``tb/unit/cdc/ooc.sh`` places and routes each unit alone with every clock aimed at 167 MHz and runs the crossing
delay check. The figures are from seed 1 with default parameters (``gw_cdc_fifo`` 64 bits by 16 words,
``gw_cdc_handshake`` 32 bits).

======================  =====  =====  ======  ========  ==============================  ===========================
Unit                    LUT4   CCU2C  FF      LUT RAM   Slowest clock                   Worst crossing, bound 8 ns
======================  =====  =====  ======  ========  ==============================  ===========================
``gw_cdc_fifo``         57     9      58      16        172.6 MHz (``wr_clk``)          1.52 ns of 14
``gw_cdc_handshake``    27     0      58      0         387.3 MHz (``src_clk``)         1.51 ns of 6
``gw_clkrst``           126    73     171     0         241.5 MHz (``core_clk``)        1.55 ns of 9
======================  =====  =====  ======  ========  ==============================  ===========================

Verification
~~~~~~~~~~~~

``tb/unit/cdc/run.sh SEEDS EVENTS`` runs ``tb_cdc`` on ``gw_cdc_fifo`` (depth 8) and on ``gw_cdc_handshake`` with
random clock periods from 3 to 24 ns, random valid and ready, and a random sequence of the cases above in mid-traffic,
including clock stops and clock ratio changes. A scoreboard checks guarantees 1 to 3 and 5 above, and a pointer
monitor checks guarantee 4. ``tb/unit/cdc/run_clkrst.sh`` steps ``gw_clkrst`` through clock losses, link down, each
register request, PLL losses of lock and the reset pin, and flags any reset outside the expected set at the moment it
asserts.

==========================  =========================  ========================================================
Run                         Scope                      Result
==========================  =========================  ========================================================
``run.sh 20 500``           FIFO, 20 seeds             pass, 10,000 events, 770,716 words delivered,
                                                       35,997 dropped by flushes
``run.sh 20 500``           handshake, 20 seeds        pass, 10,000 events, 281,563 words delivered,
                                                       4,675 dropped by flushes
``run_clkrst.sh``           clock and reset unit       pass, 21 reset states and the rejoin time
==========================  =========================  ========================================================

Each script also takes the name of a planted fault and then builds a patched copy of the RTL under ``build/cdc``.
The runs below were made, and every fault was caught.

===================  ===============================================  ==========================================
Fault                Change                                           Caught by
===================  ===============================================  ==========================================
``no_async_close``   port gated by the open state only                transfers during the other side's reset,
                                                                      stale words read, words lost
``no_settle``        settle count of 1                                stale words, lost words, pointer jumps
``binary_pointer``   write pointer crosses in binary                  pointer jump check
``no_drain``         open half ignores the other half's reset         bridge never reopens
``ungated_request``  handshake ``dst_valid`` not gated                transfers during the source reset
``shared_rx_loss``   rx0 loss also resets rx1                         reset outside the expected set
``no_rejoin_wait``   receive domain released at once                  rejoin time check
===================  ===============================================  ==========================================

The testbenches are zero-delay simulations, so they cannot show metastability or a routing skew. Those are covered
by the argument above and by the routed delay check, not by simulation.

Crossings of the whole design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_cdc_delays.py`` checks every crossing of a routed design, and ``scripts/pnr.sh`` runs it after each
place and route. You can run it on a routed run yourself:

::

   python3 scripts/check_cdc_delays.py build/pnr/seed1/report.json --netlist build/pnr/seed1/routed.json \
       --paths build/pnr/seed1/cdc_pairs.tsv

The script walks the routed netlist back from every clocked input (flip-flop, LUT RAM write port, block RAM port and
I/O register) through logic to the cells that launch on another clock. Flip-flops, block RAM outputs and I/O
registers launch on their clock. A LUT RAM launches on its write clock, and only its read address is followed
further. Each launching cell is named by the RTL block that made it, from the file and line of its ``src``
attribute, or by its memory instance. The name of its output net is not used, because Yosys often gives a flop the
name of a net of its consumer (a configuration flop named after ``fr_txen_n``, for example). A cell without a
``src`` attribute keeps its own name, marked ``(no source)``. The pairs of launching
cell and capturing input are grouped by launching unit, destination unit, clocks and kind. Each group is printed with
its number of pairs, launching cells and capturing inputs, its worst delay and its bound, and ``--paths`` writes
every pair to a file for review. ``--rtl-root`` gives the checkout that the netlist was made from.

The delay of a pair is nextpnr's worst arrival time at the capturing input, which includes the clock-to-output
time, the routing and the logic. The report gives one arrival for each pair of launch and capture clocks but does not
name the launch clock of each, so the script takes the worst of them. The figure is exact for a synchronizer input
and an upper bound for an input behind logic. A capturing input without an arrival in the report fails the check.

=================  ===============================================================  ================================
Kind               Found as                                                         Bound
=================  ===============================================================  ================================
sync               ``*_cdc_meta`` flop fed directly by a flop of the other clock    period of the faster clock
data               launched by a ``data_cdc_src`` flop                              2 *T*\ :sub:`dst` - *t*\ :sub:`su`
storage            launched by ``storage_cdc_src`` storage                          2 *T*\ :sub:`dst` - *t*\ :sub:`su`
static             launched by a block that assigns only ``*_cdc_static``           *T*\ :sub:`src` + 2 *T*\ :sub:`dst`
                                                                                    - *t*\ :sub:`su`
clear              into the asynchronous clear of a flop                            none, see the flush protocol
block RAM          block RAM with its two ports on different clocks                 none, see below
logic before sync  ``*_cdc_meta`` flop fed through logic                            always an error
unsynchronized     any other input reached from another clock                       always an error
=================  ===============================================================  ================================

*T*\ :sub:`src` and *T*\ :sub:`dst` are the periods of the launching and capturing clocks and *t*\ :sub:`su` is the
largest setup time in the report's critical paths (0.287 ns in the run below).

Bounds of held words
^^^^^^^^^^^^^^^^^^^^

``gw_cdc_handshake`` loads ``data_cdc_src`` and toggles ``request_cdc_src`` on the same source edge. The first stage
of the request synchronizer takes the new level on the next destination edge at the earliest, the second stage passes
it on one destination period later, and ``dst_valid`` rises then. The destination therefore captures the word no
earlier than two destination periods after the source edge, and the word is held until the acknowledge returns. The
word must arrive within two destination periods less the setup time, or ``STAGES`` periods in general. This is 39.7 ns
into ``core_clk`` and 24.7 ns into ``proto_clk``.

``gw_cdc_fifo`` works the same way with the write pointer in place of the request. A word is written into its storage
on the edge that advances ``wr_gray_cdc_src``, and the read side presents it only after the pointer has passed the
synchronizer. The FlexRay staging RAMs publish their pointer one cycle after the write, which adds a source period.

The bound assumes that the destination uses the word only while ``dst_valid`` or ``rd_valid`` is asserted. A flop
that samples the word at other times can capture a changing value, which is harmless only if that value is never
used.

Bound of quasi-static configuration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``fr_cluster_regs`` refuses a configuration write unless RUN is 0 and the engine reports halted, and the engine
leaves halt only when RUN reaches it through ``run_sync``. RUN can be set at the next register access at the
earliest, at least one core period after the last configuration write. The first synchronizer stage takes it on the
next proto edge at the earliest, the second stage one proto period later, and the engine's state machine acts on it
on the edge after that. The configuration therefore has one core period and two proto periods, less the setup time,
to arrive (44.7 ns). While the engine is halted its flops can sample the configuration as it changes, so every flop
that holds such a value must be reloaded before the engine uses it.

The guard also needs ``halted`` to fall before a configuration write can follow a short RUN pulse.
``halted_cdc_src`` falls on the edge at which the engine leaves halt, as the decode of ``poc_state`` did, so the flop
adds no latency. RUN reaches that edge at most three proto periods plus its routing delay after it is written (about
40 ns), and ``halted`` falls two core edges after ``halted_cdc_src``, up to 80 ns after RUN was set. Three
back-to-back accesses that set RUN, clear it and write the configuration also take 80 ns, so in the worst phase the
configuration write would be taken just after the engine has left halt. The register block therefore goes on
refusing configuration writes for 8 core cycles (160 ns) after the access that clears RUN. RUN's fall reaches
``halted_cdc_src`` in the same 40 ns and ``halted`` two core edges later, so once the 8 cycles have passed ``halted``
shows the engine's state from after it saw RUN fall.

The following checks show that configuration changes only while the engine is halted. ``tb_fr_cluster_regs`` checks
``config_refused_unless_halted``, and its planted fault ``run_ignores_halted`` is caught by that check. Its check
``config_refused_from_run_write`` drives ``halted`` from an engine model with these delays and issues RUN and
configuration writes two cycles apart. Its planted fault ``no_run_settle`` (the guard without the 8 cycles) is caught
by it. ``fr_engine`` reports an error in simulation when the configuration changes while ``halted`` is low or RUN
is high. No check looks at the engine state in ``proto_clk`` itself.

Each FlexRay engine keeps its owned slot table (``slot_storage_cdc_src`` in ``fr_engine``) and its static receive
enables (``static_storage_cdc_src`` in ``fr_filter``) in LUT RAM. The register block writes them in core_clk with
the stores of the configuration words, under the same guard, and the engine reads them asynchronously in proto_clk.
The routed check finds them as storage and bounds them by 2 *T*\ :sub:`dst` - *t*\ :sub:`su`, which is tighter than
the bound of the configuration registers.

Block RAM crossings
^^^^^^^^^^^^^^^^^^^

Seven block RAMs have their write and read ports on different clocks: the receive filter table (core to proto,
written only while the engine is halted), the receive staging RAM (proto to core), the transmit staging RAM (core to
proto), the MAC transmit bridge storage (core to gtx), the MAC receive bridge storage (rx to core), the trace readout
storage (sdram to host), and in each CAN FIFO bank the receive RAM (proto to core) and the transmit RAM (core to
proto). The crossing is inside the RAM, where the report has no path. Each word is written on or before the edge
that advances the pointer that the reader synchronizes, and the reader addresses it two of its own edges later at
the earliest, as in ``gw_cdc_fifo``. The check lists these RAMs without a bound.

Crossings of the first routed design
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures below come from the first routed run of the whole design: the netlist of commit 2c37a9a with the block
RAM floorplan of commit 97cb964, seed 2, checked with ``--rtl-root`` set to a checkout of 2c37a9a. That netlist
predates ``cfg_cdc_static`` and ``halted_cdc_src``, so the first two rows still fail there. The renamed and fixed RTL
needs a new routed run before the whole design passes. The check found 76 groups of 45,429 pairs, which are merged
by crossing here. A pair is one launching cell and one capturing input that it reaches. Bounds and
delays are in ns.

===========================  ========================  =============  ======  ============  =======  =====  ========
Crossing                     Launching unit            Clocks         Pairs   Kind          Bound    Worst  Result
===========================  ========================  =============  ======  ============  =======  =====  ========
Cluster configuration        ``fr_cluster_regs`` cfg   core>proto     26,936  static        44.71    11.81  fails in
                                                                                                            this run
Engine halted state          ``fr_clock_sync``         proto>core     12      logic before  none     2.74   fails in
                             ``poc_state``                                    sync                          this run
RUN                          ``fr_cluster_regs`` run   core>proto     4       sync          12.50    2.43   pass
Receive staging descriptors  ``desc_crossing``         proto>core     15,016  data          39.71    16.88  pass
Slot events and status       ``gw_cdc_handshake``      proto>core     2,392   data          39.71    11.31  pass
MAC sent-frame words         ``gw_cdc_handshake``      gtx>core       134     data          39.71    10.83  pass
Host request FIFO            ``request_fifo`` LUT RAM  host>core      336     storage       39.71    8.29   pass
Host reply FIFO              ``reply_fifo`` LUT RAM    core>host      16      storage       33.05    2.87   pass
Staging pointers             ``fr_staging``            proto, core    144     sync          12.50    2.00   pass
Transmit staging pointers    ``fr_tx_staging``         proto, core    112     sync          12.50    1.42   pass
MAC bridge pointers          ``gw_mac_bridge``         core, gtx      40      sync          8.00     1.81   pass
Host FIFO pointers           ``gw_cdc_fifo``           core, host     20      sync          16.67    1.17   pass
Handshake toggles            ``gw_cdc_handshake``      proto, gtx,    36      sync          8.00 to  1.56   pass
                                                       core                                 12.50
Flush flags                  ``gw_cdc_flush``          proto, gtx,    120     sync          8.00 to  2.03   pass
                                                       host, core                           16.67
Domain reset status          ``gw_reset_sync``         each>core      6       sync          8.00 to  1.72   pass
                                                                                            16.67
Clock-activity monitors      ``gw_clock_monitor``      rx, host>core  3       sync          8.00 to  1.02   pass
                                                                                            16.67
Port close, reset assertion  ``gw_cdc_flush``,         core, each     76      clear         none     2.89   listed
                             ``gw_clkrst``
Block RAMs on two clocks     four RAMs, see above      core, proto,   26      block RAM     none     none   listed
                                                       gtx
===========================  ========================  =============  ======  ============  =======  =====  ========

The configuration row covers 2,028 launching flops and 2,441 capturing inputs in the four engines, in ``fr_timing``
(11.81 ns), ``fr_clock_sync`` (11.30 ns), ``fr_filter`` (10.89 ns), ``fr_codec_tx`` (10.07 ns), ``fr_mac`` (9.66 ns),
``fr_tx_staging``, ``fr_codec_rx`` and ``fr_engine``. Its bound is the one that applies once the flops carry the
``_cdc_static`` name. The halted row is the decode of ``poc_state`` into ``halted_sync``, four capturing inputs.
nextpnr's own summary of the run gives the worst path between the two clocks as 10.54 ns from core to proto and
11.08 ns from proto to core, below every bound in the table.

The first version of the check, which treated each capturing input on its own with the period of the faster clock as
the only bound and read the report's arrival times as routing delays, ended with 2,875 errors on this run. A
late word is a held word over its bound.

====================================  ======  ==============  =========  =================
Run                                   Errors  Unsynchronized  Late word  Logic before sync
====================================  ======  ==============  =========  =================
First version, per capturing input    2,875   2,441           430        4
Grouped with derived bounds, 2c37a9a  11      10 groups       0          1 group
Engine and registers, RTL before      10      9 groups        0          1 group
Engine and registers, RTL after       0       0               0          0
====================================  ======  ==============  =========  =================

``tests/cases/cdc/engine_regs.sh`` makes the last two rows. It places and routes ``fr_cluster_regs`` and
``fr_engine`` together out of context at the operating clocks and runs the check. With the changed RTL the check
lists the configuration as nine static groups, the worst at 8.38 ns of 44.71 ns, and ``halted_cdc_src``
as a synchronizer at 0.97 ns of 12.50 ns.

``tests/cases/cdc/run.sh`` (``make cdc-delays``) routes small test designs and checks that the script passes on a
FIFO and handshake pair and lists a ``*_cdc_static`` register as static. It also checks that the script fails on
each bad input: a bound of 0.1 ns, a report without net timings, a report without crossings, a report without the
arrivals at the synchronizer inputs, an unsynchronized flop and logic before a synchronizer, a missing report, a
block that mixes a ``*_cdc_static`` register with another one, a bound of 0.9 ns on the static pair, and a missing
RTL checkout. Every bad input was refused in the last run. On the first routed design the check also fails with a
bound of 0.9 ns, with 45 groups over it.
