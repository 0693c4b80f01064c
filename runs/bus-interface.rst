Bus interface fixes: new layouts of the three blocks
====================================================

The AXI4-Lite slave had two faults, in the RTL that all three blocks share.
A read presented at the same edge as a write waited for as long as further
writes kept coming, and ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high
for two edges of an AXI reset. Both are mended in ``rtl/axi_slave.v``
(commit ``717ce03``), so every block was laid out again from synthesis and
signed off again in full. The long-span block's new layout meets every
check but the pending rows. The base and compact blocks' new layouts miss
the per-stage rule at one stage, the bulk delay's read address, so neither
is signed off, and release 4.1 stays their last release.

The two faults
--------------

``s_axi_arready`` was set only at an edge with no write presented, so a
presented write won every acceptance. The slave now keeps a flag
(``read_owed``) for a read that lost an edge to a write, and that read takes
the next acceptance. The two valid registers were cleared only by the
synchronized bus reset, which falls at the second edge that samples the
port low. They now also clear at every edge that samples
``s_axi_aresetn`` itself low, while their release still waits for the
synchronizer. The sign-off's crossing search lists this path as its own
entry, since the port now reaches two registers that are no synchronizer's
stages; without the entry it fails::

    fail reset/s_axi_aresetn: s_axi_aresetn to u_axi_slave.s_axi_bvalid: stage 1 of 2 (u_axi_slave.s_axi_bvalid) must feed one flip-flop of its own clock and nothing else

The testbench's new case ``axi_order`` presents a read of DELAY beside a
stream of eight writes to CLIP_COUNT, each presented as soon as the last
one's response completes, and then holds off the response of a write and of
a read into an AXI reset, once in each alignment of ``s_axi_aclk`` to the
core's cycles. The bench now fails any valid still high after an edge that
sampled ``s_axi_aresetn`` low. On the RTL before the mend (commit
``3e54468``) the case fails with 16 mismatches::

    MISMATCH write 014 (transfer 3, presented in slot 336): handshake at edge 352, expected 364
    MISMATCH read 00c (transfer 1, presented in slot 336): handshake at edge 436, expected 352
    MISMATCH slot 475: s_axi_bvalid 1 s_axi_rvalid 0 after 1 edges of s_axi_aresetn low
    MISMATCH slot 527: s_axi_bvalid 0 s_axi_rvalid 1 after 1 edges of s_axi_aresetn low

It passes on the mended RTL on all three levels, and so do the 36 runs of the
locked cases, none of which moved. The sign-off takes at most 12 runs of a
bench, so the case runs after ``reset_axi`` in the same run; the first base
sign-off with it as a thirteenth run failed its ``design`` item and was
stopped.

The compact block's proof that mutant 20 is invisible at the status scope's
ports gave the new port as a free input beside the synchronized bus reset.
The solver then cleared the valids while the synchronized reset stayed high,
which no block can do, and the outputs differed at core cycle 276. The
scope now takes the bus reset from the port through the synchronizer, as
the block does, and the proof holds again (9 s); a patch that drops the
read's priority still fails it, at step 521.

Runs
----

A clean clone of ``717ce03``, its build folder empty and HOME empty, built
every level to its fill with ``make fill ... THREADS=8``, and the frozen
checks' starts (release 2.0's base block and release 3.0's long-span block,
which hashed as released). The clone then took the later commits, which
change the bench, the case files, the sign-off configuration and the
documents but no input of a layout stage, and ran::

    make signoff DESIGN=<level> THREADS=8 SIGNOFF_FLAGS=--record

for the three levels one after another, with ``make strict-antenna`` beside
them. The base and compact sign-offs read the pending list of
``2f9b50e``. The density rows' figures were then brought to the new layouts
(``e51a71a``), and the long-span run read those.

==========================  ===============================  ==============  ======  ==============
level                       verdict                          own checks      time    final DEF
==========================  ===============================  ==============  ======  ==============
``echo_canceller``          SIGNOFF FAIL: two faults error,  19 of 22 pass   63 min  ``3aa17293...``
                            ``rtl`` and ``drc`` pending
``echo_canceller_compact``  SIGNOFF FAIL: a pending row      17 of 21 pass   48 min  ``6a92125a...``
                            that matches nothing, ``rtl``
                            pending
``echo_canceller_long``     SIGNOFF OPEN: ``rtl`` and        19 of 19 pass   83 min  ``7b296b3e...``
                            ``drc`` pending
==========================  ===============================  ==============  ======  ==============

::

    SIGNOFF FAIL echo_canceller (not signed off): 28 passed; failed: faults; open: rtl, drc; not applicable: rebuilt, levels, record
    SIGNOFF FAIL echo_canceller_compact (not signed off): 28 passed; failed: drc; open: rtl; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_long (not signed off): 29 passed; open: rtl, drc; not applicable: rebuilt, levels, record

.. image:: ../doc/layout/long-routed-bus-interface.png
   :width: 600

The picture shows the long-span block's new routed layout, with the bulk
delay and the gain banks in the north row and the four history lines in the
south row, as in release 3.1.

Every check of the layouts themselves passed on all three blocks: slack,
clocks, constraints, equivalence with the resynthesised RTL, the frozen
outline and pins, power, IR drop against the new 1% limit, routing, LVS on
the filled GDS, and 0 markers of the DRC deck's main and extra rules on the
filled GDS. The ``rtl`` item is the random runs' ``tool:`` row, with 41, 34
and 49 differences (run record: the RTL comparison's random runs, rows
51 to 53).

Figures
-------

Sign-off figures are at the slow corner for setup and the fast corner for
hold; the timing with fill is ``make fill-timing``'s, with the router's
extraction.

=====================================  ==================  ==================  ==================
figure                                 ``echo_canceller``  compact             long-span
=====================================  ==================  ==================  ==================
setup, hold (sign-off)                 +0.244, +0.092 ns   +0.168, +0.061 ns   +0.204, +0.104 ns
power, typical corner                  150.69 mW           147.70 mW           222.17 mW
power with fill                        152.09 mW           149.05 mW           224.06 mW
IR drop, VDD and VSS (limit 1%)        0.072%, 0.067%      0.062%, 0.067%      0.060%, 0.069%
setup, hold with fill, own extraction  +0.055, +0.088 ns   +0.115, +0.061 ns   +0.129, +0.101 ns
shortest stage with logic              **2.974 ns**        **3.071 ns**        3.774 ns
function cells                         102,799             100,828             159,314
timing repair                          7,309               6,702               12,900
synthesis slack, ideal wires           +0.184 ns           +0.231 ns           +0.186 ns
SRAM clock advance, slow corner        0.56 to 0.60 ns     0.52 to 0.64 ns     0.56 to 0.69 ns
registers cloned, copies               333, 449            324, 442            431, 654
mutants, all and control               29 of 30, 17 of 20  26 of 30, 20 of 20  28 of 30, 20 of 20
strict antenna, filled GDS             0 markers, 22 min   0 markers, 20 min   0 markers, 31 min
=====================================  ==================  ==================  ==================

The density rules that the fill misses are the same as at release 4.1 on
the base and long-span blocks. On the compact block Metal4 now reaches
35.15%, so M4.j passes there, and its pending row matched nothing, which
the sign-off fails as a row to remove; the row went after the run.

The per-stage miss
------------------

The per-stage report judges the bulk delay's read address with the write
cycle, and its longest path runs from the cycle counter through the 8-bit
subtraction ``cycle_address - delay`` to the SRAM's port B address::

    stage cycle  worst_ns margin   cells verdict  from -> to
    0     m-19   2.974    -0.151   8     FAIL     u_memory_init.cycle_count -> u_bulk_delay.u_macro:B

The compact block reads 3.071 ns (-0.054 ns) on the same path, and the
long-span block 3.774 ns through 11 cells. Every other stage of the base
block is within 0.46 ns of release 3.1's, and every other stage with logic
takes more than 4.5 ns. At release 3.1 the base block read 4.069 ns on
this path through 7 cells, and its port A address, the counter's bit with
no logic at all, took 2.262 ns against 1.336 ns now. The counter's wires
to the bulk delay SRAM were then about 0.9 ns slower, and that carried the
stage over the half period. The counter's clock to output and the
subtraction take about 2.9 ns at the slow corner, so the stage meets the
rule only when the placement leaves a long wire in it. Release 2.0 read
3.158 ns on it (design review, row 64).

Because ``make views`` runs the per-stage report, the failure also stops
the views and their check, and the sign-off's two faults whose clean runs
build the views (``views_slow_spef`` and ``stages_spef_femtofarads``) error
on the base block. No attempt was made to lengthen the path: a placement or
delay cell chosen for that alone would add nothing to the function. Two
ways remain, neither tried here: the bus interface change as a metal-only
change on the spares of release 3.1's base layout and release 4.0's compact
layout, where the stage read 4.069 ns and at least 3.728 ns, or a read
address taken from a register, which moves the subtraction into a stage
with the counter's increment.

What was not run or failed
--------------------------

- The base and compact blocks are not signed off on the mended RTL. Their
  sign-offs ran to the end, and the figures above are theirs.
- The compact block's sign-off was not repeated after its M4.j row went.
  The sign-off's DRC alone (``--only drc``) then read its ``drc`` item open
  on the four pending rows alone (M2.j, M3.j, M5.j and TM2.c), in 34
  minutes beside the long-span block's sign-off.
- ``make survivors-compact`` failed in the compact block's sign-off on the
  proof of mutant 20, before the harness was mended; it was run again on
  its own afterwards (above), not within a sign-off.
- The long-span block's release run (``signoff run
  signoff/echo_canceller_long.toml --release``, 26 minutes) fails on
  ``rtl`` and ``drc``, whose pending rows a release run does not take, and
  its record of figures passes 18 of 18. No release run was made on the
  base and compact blocks::

      SIGNOFF FAIL echo_canceller_long (not signed off): 30 passed; failed: rtl, drc; not applicable: rebuilt, levels
- ``.ci/run`` on a clean clone of ``808d85c`` with an empty HOME passed
  every step of the base block up to ``views``, which failed on the
  per-stage report (the same 2.974 ns) after 16 minutes, so CI built
  neither derivative::

      0     m-19   2.974    -0.151   8     FAIL     u_memory_init.cycle_count -> u_bulk_delay.u_macro:B
      make: *** [Makefile:667: ci] Error 1
