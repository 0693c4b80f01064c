Power recovery
==============

The chip carries four copies of the block, so the goal was set at no more than
160 mW at the typical corner, in the functional mode, on the testbench's
sustained workload, and was added to the sign-off configuration as a goal on
``power_mw``. The testbench, its cases and the model were held fixed, so the
figure before and after comes from the same workload. Release 1.0 read
175.6 mW. Release 1.1 reads 138.6 mW with every other figure of release 1.0
kept, apart from the RTL comparison's random runs (see below).

Where the power went
--------------------

``scripts/power_breakdown.py`` groups the sign-off run's instance power table
(``power/instances.tsv``) and, where the run's workload activity is present,
counts the flops behind a clock gate and each gate's enable duty. It is an
analysis, not a check. The columns are the sign-off runs of release 1.0 and
release 1.1::

    python3 scripts/power_breakdown.py RELEASE_1_0_RUN RELEASE_1_1_RUN --names release-1.0 release-1.1

======================================  ===============  ===============
group                                   release 1.0      release 1.1
======================================  ===============  ===============
SRAMs (7)                               51.05 mW         26.34 mW
scan flops                              51.39 mW         49.88 mW
clock tree buffers                      24.81 mW         13.65 mW
combinational cells                     35.88 mW         35.41 mW
buffers and inverters off the tree      12.35 mW         13.13 mW
clock gates                             0.12 mW          0.18 mW
total                                   175.59 mW        138.61 mW
======================================  ===============  ===============

The datapath is busy in every cycle. Most flops of the FIR taps, products
and pipelines toggle in about half the cycles of the workload, so clock
gating could only reach the few registers that hold their value, and the
large items were the SRAM accesses and the clock tree.

Changes and savings
-------------------

Each step was judged with the flow's own reading where one applied and
confirmed with the sign-off's power, slack and clock checks on the rebuilt
layout (``--only power,slack,clocks,electrical``, each with its own output
folder).

=====================================================  ==========  ========
step                                                   power       saving
=====================================================  ==========  ========
release 1.0                                            175.6 mW
sparse ``u``, magnitude and ``v`` lines, gated read    148.2 mW    27.4 mW
registers and ``h`` taps, with the release 1.0 tree
clock tree leaves of ``buf_2`` and ``buf_4``           137.9 mW    10.3 mW
trunk of ``buf_8`` with ``buf_16`` only at its roots,  138.6 mW    -0.7 mW
100 um leaf clusters (release 1.1)
=====================================================  ==========  ========

On the release 1.0 RTL the same two tree steps gave 175.6, 166.4 and
164.9 mW, so the tree alone saves about 10 mW either way. On the new RTL the
last step read 0.7 mW more than the one before it. The step was kept because
it has fewer clock buffers (1,193 against 1,543) and more hold margin
(+0.097 ns against +0.074 ns) at the same setup slack (+0.191 ns against
+0.188 ns).

SRAM accesses
~~~~~~~~~~~~~

An access costs about 33 pJ for a write and 26 pJ for a read in the macro's
Liberty, so a port that works in every cycle at 150 MHz takes 4 to 5 mW. The
``u``, magnitude and ``v`` lines were written and read in every cycle, but
the data path takes one word of each per period: ``u(p)`` and ``mag(p)`` at
``tp`` and the anchor at the end of phase 3 (specification, Delay lines and
offsets). Those lines now write only the words that are read later and read
only in the phase whose word is used, and their read registers hold the word
behind a clock gate.

======================  =========================================  ===========  ===========
macro                   accesses that remain                       release 1.0  release 1.1
======================  =========================================  ===========  ===========
``u_line_u``            write and read once a period               9.03 mW      0.80 mW
``u_line_magnitude``    write and read once a period               8.92 mW      0.69 mW
``u_line_v``            write and read once a period               9.05 mW      0.81 mW
``u_line_xd``           write and read every cycle, four reads     9.00 mW      9.00 mW
                        for each anchor
``u_bulk_delay``        write every cycle, so the history is       5.17 mW      5.17 mW
                        there when ``D`` changes, no read at 0
``u_gain_even``         forward read every cycle, update read and  4.93 mW      4.93 mW
                        write once a period
``u_gain_odd``          as the even bank                           4.94 mW      4.94 mW
======================  =========================================  ===========  ===========

The ``xd`` line's four reads of an anchor could be left out when the anchor
is not applied, but in the workload almost every anchor is applied. A write
of an unchanged table entry would need a compare on the write data, and was
not tried.

Register clocks
~~~~~~~~~~~~~~~

Each input FIR coefficient ``h_j`` now has its own gate, open in its update
cycle only, where the shared gate of the input FIR update was open whenever
an anchor was in flight. The read registers of the three sparse lines are
clocked only in the cycle after their read. In the workload the flops
behind a clock gate rose from 426 to 719 of 5,370.

==================================================  =========  ============
gate                                                flops      enabled
==================================================  =========  ============
``h_j`` tap gates, four                             28 each    24.8% each
read registers of the ``u``, magnitude, ``v`` line  30, 14,    25.8% each
                                                    32
input FIR update, shared                            unchanged  98.9%
output FIR weight gates, eight (release 1.0)        unchanged  24.8% each
==================================================  =========  ============

The clone stage copies the ``h`` taps like other registers of high fanout,
and the copies sit behind the same gates. The readback registers of ``h`` and
``w`` load in every cycle (0.7 mW in all), and gating them would need the
read stage of the bus side in those units, so they were left as they are. The
update and backpropagation gates of the output FIR lanes are enabled in 99%
of the cycles of the workload and save nothing there.

Buffers off the tree
~~~~~~~~~~~~~~~~~~~~

Of the buffers and inverters outside the clock tree in release 1.1, 10,047
(8.9 mW) were added by repair, 331 (0.2 mW) by hold repair, 693 (0.6 mW)
drive the copies of cloned registers and 179 sit at the ports. The repair
buffers were traced to their drivers on the layout of the RTL change with the
release 1.0 tree: 1,281 buffer the scan enable and 1,102 the tie-high net of
the flops' reset pins, neither of which switches in the functional mode, and
about 1,270 buffer the lanes' broadcast registers. The rest split nets of
more than eight loads, which the kit's fanout limit of 8 forbids. No
placement or sizing change removes these, so none was removed.

Tried and not kept
------------------

* A clock tree with ``buf_1`` allowed and a slower edge saved nothing and
  added 0.2 ns of latency.
* The same with 60 um leaf clusters saved a little but raised the skew to
  0.109 ns at the tree stage and cut setup there to +0.056 ns.
* The router's power recovery on the data paths found no slack above the
  0.15 ns repair margin and took its changes back.

Scan port buffers
-----------------

On the new netlist the setup repair of the cloning stage removed the buffers
of ``scan_in[4]`` and ``scan_in[7]`` that the same stage had just added, and
sign-off's electrical check found those ports driving flops directly. The
buffers are now marked so that repair leaves them in place.

The RTL comparison's random runs
--------------------------------

On every layout built in this work the sign-off's RTL comparison proved its
usual share and then found differences in its random runs, all in the
undecided registers ``gain_i`` and ``gain_q`` of the input FIR update and
all in cycle 0::

    OPEN  rtl          6 of 7 items passed, 770 s
    random: 28 differences from the RTL in 64 random runs of 20000 cycles:
    u_input_fir_update.gain_i[0] in cycle 0, ...

The same happened with the released RTL and only the new clock tree (so the
RTL change is not the cause), and with the new RTL and a tree like release
1.0's. The fan-in registers of those bits on the new layouts are the ones
of the released layout, including the copies of ``pair_weight_even[0]`` and
``pair_weight_odd[0]``. With the loads of those two copies moved to their
sources on a scratch copy of the layout, the differences moved to
``u_gain_update.scaled_even`` in cycle 269. The equivalence proof (``make
equivalence``) passed on the release 1.1 layout, on the layout with the
earlier tree and on the released RTL with the new tree, and the gate-level
bench of the sign-off passed on the first two. Neither was run on the layout
with a tree like release 1.0's. The clearest case is the released RTL with only the new clock tree. Its
synthesized netlist is byte for byte that of release 1.0, and the sign-off's
own ``equiv`` check proves every register of its layout equal to that
netlist, as it does for release 1.0's layout::

    PASS  equiv        6 of 6 items passed, 42 s

Both layouts are thus proved equal to one netlist and compared with one RTL,
yet release 1.0's passes the random runs and the new one does not. The
fan-in registers of ``gain_i`` and of its clock gate's enable are the same on
both, while the cells between them differ where the router rebuilt logic in
its timing repair. The item was therefore listed as pending with a reason that
starts with ``tool:``, and the equivalence proof stands in.

The copies of the cloned registers are involved. On a scratch copy of the
release 1.1 layout with the loads of every copy moved to its source (1,970
loads, so the copies drop out), the comparison passed in full::

    PASS  rtl          7 of 7 items passed, 293 s
    random 0 differences from the RTL in 64 random runs of 20000 cycles

A copy takes its source's data (the same net, or a buffered copy of it) on
the same clock, so the two hold the same value from the first edge that
loads them, and only a start state in which they differ can show a
difference in cycle 0. That scratch layout
was not timed and is not a candidate, since it drops the copies that every
register of over 32 sinks must have. The run record of the RTL
comparison's random runs narrows this down to 20 copies in the gain update,
and shows the same differences on release 1.0's layout under other seeds of
the comparison.

Not run
-------

The kit's extra DRC rules and density rules, as in release 1.0. The strict
antenna reading found 0 markers on the release 1.1 layout (run record:
release 1.1). The mutants run uses the fixed testbench, so the mutants
that survive only because an access or gate is enabled more often than
needed (numbers 99 and 104 of the sign-off run) are listed, not answered by
a better bench. ``make access-check`` fails on both changes.
