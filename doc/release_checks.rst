Release checks
--------------

Three checks of a release run outside CI: line coverage of the RTL by the top-level testbench, a four-state
simulation of the subsystem after reset, and the top-level testbench's ``host_registers`` case on the synthesized
netlist. Each is a script that prints its progress, ends with a ``passed`` or ``FAILED`` line and exits non-zero
when it fails or cannot run.

=====================  ===============================  ====================  ========================================
Check                  Command                          Output                Passes when
=====================  ===============================  ====================  ========================================
Line coverage          ``make coverage``                ``build/coverage``    every case of the short list passes and
                                                                              at least 90 % of the lines in ``rtl/``
                                                                              are covered
Four-state run         ``make four-state``              ``build/four_state``  Icarus compiles the RTL and no output of
                                                                              ``gw_subsystem`` is X or Z from the reset
                                                                              release on, in the RTL and in its Yosys
                                                                              elaboration
Netlist smoke test     ``make netlist-smoke``           ``build/netlist``     ``host_registers`` passes on
                                                                              ``build/synth/gw_top.json``
=====================  ===============================  ====================  ========================================

Line coverage
~~~~~~~~~~~~~

``scripts/coverage.sh`` builds the top-level testbench with Verilator ``--coverage-line`` into
``build/coverage/obj``, from the same sources and ``tb/top/Makefile`` as the CI build. A module bound into
``gw_top`` writes the coverage of each case from its ``final`` block, because the harness does not write coverage
itself. The cases of ``tests/cases/top/short.txt`` run four at a time through ``tb/top/run_tests.py``, the files are
merged with ``verilator_coverage``, and the lines of ``rtl/`` are counted by directory from its lcov output. A line
is covered when its count is not zero in at least one instance. Files of ``fpga/`` and the testbench are left out.
``build/coverage/annotated`` marks the uncovered lines in a copy of each source.

========================  ====================================================
Option                    Meaning
========================  ====================================================
``--threshold PERCENT``   target, 90 by default
``--jobs N``              cases run at a time, 4 by default
``--list FILE``           case list, ``tests/cases/top/short.txt`` by default
========================  ====================================================

The run fails when a case fails, when no coverage file is written or when no line of ``rtl/`` is found.

Four-state run
~~~~~~~~~~~~~~

``tb/icarus/gw_subsystem_four_state_tb.sv`` drives ``gw_subsystem`` with every clock running, every input at its
idle level, the PLL lock inputs asserted at 1 µs and the reset pin released at 2 µs. From the release to 6 µs after
it, the testbench samples every output port 0.5 ns after each edge of the 125 MHz clock and reports each X or Z.

``scripts/four_state.sh`` compiles the RTL with Icarus 13 and runs the testbench on it. It leaves out the CAN
front ends and frame processors, which the subsystem does not build because it holds the stand-in engine, and whose
``inside`` expressions Icarus refuses. It then runs the same
testbench on Yosys's elaboration of the subsystem (``read_slang``, ``proc``, ``flatten``, ``bwmuxmap``), written as
Verilog. Yosys writes each process as multiplexers and registers, so an unknown select gives an unknown result where
the source's ``if`` would take its ``else`` branch. The second run is therefore pessimistic and shows an unknown
that the optimism of the RTL simulation would hide. The check passes only when both runs show no unknown output.
The elaborated design takes about six minutes to compile, so it is kept until a source changes. When Icarus cannot
compile the RTL, the script lists every line that it refuses in ``build/four_state/refused.txt`` and fails.

Icarus compiles the RTL because the constructs that it refuses are written in forms that Verilator, Yosys
``read_slang`` and Icarus all accept. Keep to these forms when you change the RTL:

=====================================================  ===================================  ======================
Construct that Icarus 13 refuses                       Form used instead                    Files
=====================================================  ===================================  ======================
parameter of a packed or unpacked array type           one vector, indexed with ``+:``      ``gw_secded_pkg``,
                                                       (slave 0 in the most significant     ``gw_route_table``,
                                                       bits of ``WINDOW_BASE`` and          ``gw_packer``,
                                                       ``WINDOW_MASK``)                     ``gw_regbus_decoder``,
                                                                                            ``gw_subsystem``
assignment pattern with member names or ``default:``,  concatenation in member order, or    ``fr_clock_sync``,
positional pattern in a conditional expression         a loop over the elements             ``fr_cluster_regs``,
                                                                                            ``fr_mram``,
                                                                                            ``gw_packer``
variable select into a structure member                the member copied into a local       ``fr_cluster_regs``,
(``cfg.tx_slots[i]``)                                  variable first, and written back     ``fr_engine``,
                                                       whole when it is assigned            ``fr_mram``,
                                                                                            ``fr_snapshot``,
                                                                                            ``gw_router``
member of an element of an unpacked structure array    the element copied first, or the     ``fr_bm_trace``,
(``head_entry[k].words``)                              array declared packed                ``gw_packer``
select after a variable index into a                   a cast of the element, an unpacked   ``fr_clock_sync``,
two-dimensional packed array                           array copied row by row, or a copy   ``fr_cluster_regs``,
                                                       with 32-bit rows                     ``fr_mram``
slice of an unpacked array on a port                   an array per instance, assigned      ``gw_subsystem``,
                                                       element by element                   ``gw_router_top``
conditional expression of enumeration constants        a cast to the enumeration type       ``fr_mac``,
assigned to an enumeration                                                                  ``fr_secoc_verify``,
                                                                                            ``fr_snapshot``,
                                                                                            ``gw_host_command``,
                                                                                            ``gw_mac_tx_gtx``,
                                                                                            ``gw_readout_framer``,
                                                                                            ``gw_router``
generate constant in an expression on a port           the value assigned to a signal       ``gw_route_table``
                                                       first
=====================================================  ===================================  ======================

Icarus notes 753 times that it makes an ``always_comb`` or ``always_ff`` process sensitive to a whole vector
instead of a constant select of it (``build/four_state/iverilog_rtl.log``). That costs simulation time only.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``scripts/netlist_smoke.sh`` reads ``build/synth/gw_top.json`` (``--netlist`` takes another), writes it with
``write_verilog -noattr`` and verilates it with the flags of the top-level testbench. The cells come from Yosys's
``share/yosys/ecp5/cells_sim.v``, except the PLL and the DDR registers, which Yosys has only as black boxes and
which come from ``fpga/sim``. The ``TRELLIS_IO`` model of Yosys tests its enable against Z, which Verilator does not
accept, so the bidirectional cells use a model with the behavior of ``fpga/sim/BB.sv``.

The netlist's top is renamed, and a shell named ``gw_top`` gives the harness the signals that it reads inside the
design: the three clocks and the domain resets come from the netlist's nets of the same name. When synthesis has
dropped a reset's name (the core reset of the netlists of commits 4135216 and a610924), ``scripts/netlist_names.py`` gives the name
back to the output of the last stage of its synchronizer, and it fails when that stage is not found exactly once. The router's arrival
strobe is held low, so only cases without uplink traffic can run on the netlist. The harness of ``tb/top`` is then
linked against it unchanged, two files at a time, and ``host_registers`` runs with the options of the short list.

The netlist module is kept out of line (Verilator ``no_inline``), so it gets a class of its own. Inlined, each of
its nets was a member of the root class, whose header every file of the harness includes, and one harness file took
minutes to compile. The C++ of the netlist is compiled without optimization, because ``-Os`` takes more than 30
minutes. The netlist then simulates 3 to 6 µs per second of wall time.

===============================================  ============================  ==============================
Step                                             Inlined (netlist of 58b40de)  Out of line (3725468)
===============================================  ============================  ==============================
root class header                                25 MB                         17 KB
Verilator, netlist C++ at ``-O0`` (2 threads)    924 s                         635 s
harness, 15 files                                more than 30 minutes          23 s
``host_registers`` (114.5 µs simulated)          not run                       22 s
whole check                                      not finished                  11 minutes 33 seconds
===============================================  ============================  ==============================

Self-tests
~~~~~~~~~~

Each check was run once on a bad input and failed.

==================  ==============================================  ===================================================
Check               Bad input                                       Outcome
==================  ==============================================  ===================================================
Line coverage       ``--threshold 99``                              ``FAILED, 94.8 % is below the target of 99 %``
Line coverage       a list with an unknown case name                ``FAILED, no coverage data written``
Four-state run      ``--force-x`` forces ``usb_wr_n`` to X 0.5 µs   1,376 unknown values in 1,501 samples of the RTL,
                    after the release                               ``FAILED``
Four-state run      a copy of the RTL with the reset of             ``FAILED, Icarus cannot compile the RTL``, with
                    ``full_done`` in ``fr_mram`` written back as    the line listed as a syntax error
                    ``'{default: '0}``
Netlist smoke test  ``--invert-bit`` inverts the D input of the     ``test host_registers FAILED, 53 errors in 53
                    output register of ``usb_data`` bit 0           checks``, ``no reply`` to the first write, after
                                                                    2 ms simulated and 17 minutes 39 seconds
Netlist smoke test  the core reset synchronizer's flip-flops        ``netlist_names: FAILED, 0 last-stage outputs
                    deleted from a copy of the netlist              under subsystem.clkrst.u_core_reset.``
==================  ==============================================  ===================================================

Results
~~~~~~~

=====================  ==========  ===========================  ==========================================
Check                  Date        Source                       Result
=====================  ==========  ===========================  ==========================================
Line coverage          2026-12-23  commit 94ed79e               92.9 %, met. 32 cases passed and 4 ran as
                                                                listed misses
Four-state run         2026-12-23  commit 94ed79e               passed. No unknown value in 1,501 samples
                                                                of every output, in the RTL and in the
                                                                elaborated design (4 minutes 24 seconds
                                                                for the whole check)
Netlist smoke test     2026-12-23  netlist of commit 94ed79e    passed. ``host_registers`` passed with 54
                                                                checks, the netlist verilated in 436 s
                                                                (7 minutes 52 seconds for the whole check)
=====================  ==========  ===========================  ==========================================

The coverage run by directory:

=================  =======  =======  =======
Directory          Lines    Covered  Percent
=================  =======  =======  =======
``rtl/can``        669      531      79.4
``rtl/clkrst``     55       55       100.0
``rtl/cmac``       384      334      87.0
``rtl/common``     109      108      99.1
``rtl/flexray``    2915     2793     95.8
``rtl/host``       451      440      97.6
``rtl/mac``        689      626      90.9
``rtl/router``     1132     1045     92.3
``rtl/subsystem``  132      116      87.9
``rtl/trace``      466      452      97.0
``rtl/wrap``       34       33       97.1
Total              7036     6533     92.9
=================  =======  =======  =======

The coverage counts the lines of the modules that the subsystem elaborates. The CAN unit runs with its stand-in
engine, so the front ends and frame processors are not in the count, and their lines are covered by their own
unit testbenches only. The run on commit f897170 gave 94.8 % of 4,710 lines.

Earlier smoke runs on the netlists of commits f5cf045 and 3725468 passed too (the second with 54 checks in 11
minutes 33 seconds). After the rewrites, lint, the unit testbenches of the
rewritten files and the short top-level list (18 cases passed, 4 listed misses) passed. Every rewritten module
except ``gw_subsystem`` was also compared with its version of commit daa1056 by the Yosys passes ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` and found equivalent, with the SRAM wrapper as a black box in ``fr_mram``. In
``gw_subsystem`` those passes proved the register decoder with its new window vectors but could not match the
cluster outputs through the black-boxed clusters, so its new connections rest on lint and the top-level cases.

On commit f897170 the four-state run failed, because Icarus refused the staggered proto reset of
``gw_subsystem``, whose first copy was driven by a continuous assignment and the others by flops. Commit 872bffc
writes it as one shift register, and the run passes.

The area rewrites of ``fr_clock_sync``, ``fr_cluster_regs`` and ``gw_packer`` brought back constructs that Icarus
refuses, and once those compiled, Icarus refused three more lines in ``gw_router``. All of them were rewritten from
commit 52c86f6 in the forms of the table above. After that, lint, the unit testbenches of ``fr_engine`` (``sim``,
``sim-tight``, ``sim-stall``, ``sim-reset`` and ``sim-bad``) and of the router, and the short top-level list
(18 cases passed, 4 listed misses) passed. With ``--force-x`` the four-state run still failed, with 1,376 unknown
values in 1,501 samples of the RTL. Each of the four modules was compared with its version of commit 52c86f6 by
``equiv_make``, ``equiv_simple -seq 5`` and ``equiv_induct -seq 5`` and found equivalent, with the SRAM wrapper as a
black box in ``gw_packer`` and the routing table as a black box in ``gw_router``. In ``gw_packer`` the queue heads
(``head_entry``) were left out of the matching by name, because the packed array holds its elements in the
opposite bit order to the unpacked one. Every signal computed from them was proven.

The local variables that these rewrites declare inside the ``always_ff`` process of ``fr_cluster_regs`` give three
more ``read_slang`` warnings per cluster that an asynchronous load value is missing. They are the same kind as those
of the look-ahead process of ``gw_packer``. Each of these variables is assigned before it is read, so it holds no
state and no register is built for it.
