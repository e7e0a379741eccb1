Planted faults
--------------

CI plants known faults in copies of the design and its constraints and requires a check to catch each one.
``scripts/mutants.py`` draws the faults, and ``tests/cases/mutants/table.tsv`` lists them. The table is committed
before any run, so a row cannot be chosen after its result is known.

Table
~~~~~

The table is tab-separated with one header line. A line that begins with ``#`` records the draw command that added
the rows below it, or a note on a row that was edited by hand.

===============  ======================================================================================
Column           Meaning
===============  ======================================================================================
``id``           ``M`` and a number, never reused
``file``         design or constraint file, relative to the repository
``anchor``       the original line, stripped of leading and trailing blanks
``occurrence``   which of the lines with exactly this text is meant, counted from 1
``operator``     the operator that made the fault
``replacement``  the faulty line, stripped (empty when the operator removes the line)
``check``        shell command, run at the top of the copy, that must fail
``status``       ``live``, or ``equivalent:`` followed by the reason
===============  ======================================================================================

The fault is found by its anchor text and not by a line number, so it follows the line when other lines are added
or removed. When you rename or rewrite an anchored line, update ``anchor`` and ``replacement`` by hand so that the
same fault applies to the new text, and add a ``#`` note above the row. The runner rejects a replacement that the
row's operator cannot produce from its anchor, so a stale row is an error and never a silent pass.

Operators
~~~~~~~~~

============================  ===========  ==================================================================
Operator                      Files        Change
============================  ===========  ==================================================================
``invert_condition``          HDL          ``if (c)`` becomes ``if (!(c))``
``swap_equality``             HDL          ``==`` and ``!=`` are exchanged
``swap_and_or``               HDL          ``&&`` and ``||``, or ``&`` and ``|``, are exchanged
``change_constant``           HDL          a literal goes up or down by one within its width
``swap_comparison_operands``  HDL          ``a < b`` becomes ``b < a`` (also ``<=``, ``>``, ``>=``)
``drop_io_type``              LPF          the ``IO_TYPE`` setting is removed from an ``IOBUF`` line
``move_site``                 LPF          the ball number of a ``LOCATE`` line goes up or down by one
``change_frequency``          LPF          a ``FREQUENCY`` value is lowered by 20 %
============================  ===========  ==================================================================

Comparisons are swapped only inside parentheses, because ``<=`` at statement level is an assignment. Equality is
never swapped by ``swap_comparison_operands``, because that change is always equivalent.

Rules
~~~~~

* ``draw`` only appends rows. It picks lines at random from the files that you give, skips comments, signal
  declarations and lines that are already in the table, then picks an operator and a change for each line.
  Declarations are skipped because a changed width is caught by lint, which says nothing about the tests.
* A row leaves the table only if its fault no longer builds or its logic has been deleted.
* A fault shown to be equivalent stays in the table with ``equivalent:`` and the reason. Draw another row for it.
* The table must hold at least three live rows, one of them in constraints or flow settings, or the run fails.

Running
~~~~~~~

Run every row with::

    python3 scripts/mutants.py run --jobs 4

The runner copies the repository's files (``git ls-files`` with untracked files that are not ignored, which in a
clean checkout are the tracked files) to ``build/mutants/ID``, plants the fault, and runs the row's check in the copy.
Each distinct check is also run on an unchanged copy first. A row passes only when its check fails on the fault
and passes on the unchanged design.

==============  ====================================================================  ===========
Outcome         Cause                                                                 Counts as
==============  ====================================================================  ===========
``caught``      the check failed with the fault planted                               passed
``missed``      the check passed with the fault planted                               failed
``error``       anchor not found, fault not applicable, time-out, or the check        failed
                fails on the unchanged design
``listed``      equivalent row, anchor and fault checked but the check not run        neither
==============  ====================================================================  ===========

The run prints one line per row and ends with ``N passed, N failed``. Use ``run --row ID`` for one row and ``list``
to see where each anchor is now. ``self-test`` runs ``tests/cases/mutants/selftest.tsv``, whose last column gives
the outcome that each row must produce, including a missed fault, a missing anchor, a fault in a comment and a check
that fails on the unchanged design.

Current rows
~~~~~~~~~~~~

The table below is the result of ``make mutants`` on commit bff6bc0.

=====  ===================================  ============================  ============  =================================
Row    File                                 Operator                      Outcome       Caught by
=====  ===================================  ============================  ============  =================================
M01    ``rtl/router/gw_route_table``        ``swap_comparison_operands``  caught        table testbench (expected hits)
M02    ``rtl/router/gw_packer``             ``change_constant``           caught        Verilator lint (multiple drivers)
M03    ``rtl/router/gw_packer``             ``change_constant``           equivalent    not run, see its reason
M04    ``rtl/cmac/gw_cmac_context``         ``change_constant``           caught        Verilator width warning
M05    ``rtl/cmac/gw_cmac_aes``             ``change_constant``           caught        Verilator width warning
M06    ``rtl/cmac/gw_cmac_key_store``       ``change_constant``           caught        Verilator width warning
M07    ``fpga/gw_top.lpf``                  ``move_site``                 caught        ``check_lpf.py`` (site, pin plan)
M08    ``fpga/gw_top.lpf``                  ``drop_io_type``              caught        ``check_lpf.py`` (no I/O type)
M09    ``fpga/gw_top.lpf``                  ``move_site``                 caught        ``check_lpf.py`` (site used twice)
M10    ``rtl/router/gw_packer``             ``change_constant``           caught        Verilator width warning
M11    ``rtl/router/gw_packer``             ``change_constant``           removed       its logic was deleted
M12    ``rtl/router/gw_packer``             ``change_constant``           caught        router testbench
M13    ``rtl/cmac/gw_cmac_aes``             ``change_constant``           caught        Verilator width warning
M14    ``rtl/cmac/gw_cmac``                 ``invert_condition``          removed       its logic was deleted
M15    ``rtl/cmac/gw_cmac_context``         ``change_constant``           removed       its logic was deleted
M16    ``rtl/cmac/gw_cmac_context``         ``change_constant``           removed       its logic was deleted
M17    ``rtl/cmac/gw_cmac_context``         ``invert_condition``          caught        CMAC testbench (time-out)
M18    ``rtl/cmac/gw_cmac_aes``             ``change_constant``           caught        CMAC testbench (FIPS-197 C.1)
=====  ===================================  ============================  ============  =================================

M03 was first run as a live row, which the check missed and the runner reported as a failure. Its reset value is
overwritten on the first clock edge, before any reader can see it, so it was marked equivalent and M10 was drawn.
M11 to M14 were drawn after declarations were excluded from the draw. M05 and M13 follow the key schedule's rotate
and the result shift of the rewritten AES core with the same one-bit narrowing as before, so Verilator's width
warning still stops the testbench build. With that warning waived, the CMAC testbench fails on both faults. Seven
of the thirteen live rows are caught by Verilator warnings while the testbench is built, not by a testbench
comparison. Note that ``check_lpf.py`` does not compare ``FREQUENCY`` values, so a ``change_frequency`` row on a
``FREQUENCY PORT`` line will be missed (self-test row S2).
