Faults for the own checks
=========================

Each own check of the block now has at least one fault in the sign-off
configuration, planted in a copy of the project and its build, and every one
was caught. The layout of commit ``ef63607`` was built from scratch into
``build/h-faults`` (``make final`` and ``make views`` on 4 threads, about four
minutes), and the faults were then run with::

    signoff run signoff/echo_canceller.toml -D build=build/h-faults --only faults --out build/signoff/h-faults -j 4

The Makefile target ``check-clones`` and the fault entries were not yet
committed at that run.

Faults
------

Each fault is a small patch under ``tests/faults/`` or a build step that
damages one built file in the copy. The command must pass on a clean copy and
fail on the damaged one with the text given.

===============  ============================  ===================================================================  =============================================================
check            fault                         damage                                                               text printed
===============  ============================  ===================================================================  =============================================================
scan-shift       ``scan_chains_crossed``       scan inputs of an AXI flop and a core flop swapped in the final DEF  ``scan_shift: FAIL``
reset-x          ``reset_receive_valid``       ``receive_valid`` left out of the core reset (patch to the RTL)      ``reset_x core: FAIL``
stages           ``stages_spef_femtofarads``   slow SPEF read in fF instead of pF                                   ``FAIL``
check-clones     ``clone_table_copies``        first table row lists one copy too many                              ``check_clones: FAIL``
check-clones     ``clone_copy_removed``        first ``_clone0`` taken out of the DEF                               ``check_clones: FAIL``
check-floorplan  ``floorplan_macro_flipped``   ``u_bulk_delay`` turned from N to FS                                 ``u_bulk_delay in the north row is FS``
model-check      ``model_truncated_u``         u_i truncated instead of rounded                                     ``FAIL formulas``
cases-check      ``model_id_version``          model reads a new ID, cases left as they were                        ``diff -r tests/cases/``
topmetal2        ``topmetal2_strap``           10 um strap with a 2 um line 3 um away drawn into the final GDS      ``FAIL: TM2.bR``
check-route      ``route_report_antenna``      one antenna violation in the report                                  ``antenna violations: 1``
check-route      ``route_report_no_count``     the unrouted net count taken out                                     ``no count of unrouted nets``
equivalence      ``equivalence_gate_changed``  first ``nand2_1`` placed as a ``nor2_1``                             ``equivalence: FAIL, the synthesis netlist and final differ``
===============  ============================  ===================================================================  =============================================================

The copies lack the stage databases, which are over 1 MB, and make would hash
every stage before a check that waits for one. Each command therefore names
that database with ``-o``, and ``check-route`` passes it to its slack sub-make
by ``MAKEFLAGS``. Files over 1 MB that a check reads are listed in ``needs``.
No fault is slow, so none is kept for a release run.

Results
-------

From the report::

    PASS  faults       13 of 13 items passed, 176 s
            note: the project is over 3 GB, so its copies lack 148 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF PARTIAL echo_canceller (not signed off): 1 passed; not run: lock, design, ...

The count includes the view check's own fault. Some lines of the caught runs::

    scan_shift chain 7: FAIL, 575 of 879 bits wrong from shift 75; it behaves as 953 flops, not 76
    both resets from unknown: out_valid is x at 127.000 ns
    10    m-9    3.066    -0.267   12    FAIL     u_magnitude.mag -> u_gain_table.weight_odd_early
    FAIL  u_axi_slave.s_axi_awready$_SDFF_PP0_ has copies none in the layout, the table lists 1
    diagnosis: suspect: _092458_ (sg13g2_nor2_1) net _000933_, should be the golden's _000933_; a change here can mend all

Clone check
-----------

``scripts/check_clones.py`` reads the clone table and the components of the
final DEF. It fails on a row that is not five fields with numbers after the
register, on a register listed twice or missing from the DEF, on a copy count
that differs from the ``<register>_clone<N>`` instances found, and on a copy
whose register is not in the table. On this build it reads 294 registers and
400 copies.

The first version required at least one copy per row. Commit ``311bc98`` keeps
chain sinks on their source, and three registers are now listed with no copy
(``u_input_fir_update.flight[7]`` among them), so zero is accepted.

Open points
-----------

* A rounding change in the model stops ``tests/make_cases.py`` at the
  assertion of the full-scale case, which needs a residual fall above 10 dB
  and gets 10.2 dB clean and 9.6 to 9.9 dB with one truncation. The case check
  then fails on that assertion rather than on the comparison, so its fault
  changes the ID register instead.
* The stage report fails a stage only when it fills less than half the
  period, so slower parasitics pass it (resistance read in kohm still gave
  0 failing stages). The femtofarad fault is caught with little room, by
  0.027 ns at stage 0 and 0.267 ns at stage 10.
* ``check-clones`` is not in ``CI_STEPS`` of ``make ci``.
