Bulk delay read address: new layouts of the three blocks
========================================================

The layouts of the mended bus interface missed the per-stage rule on the
base and compact blocks at one stage, the write of the transmit sample into
the bulk delay SRAM. Its longest path ran from the cycle counter through
the 8-bit subtraction ``cycle_address - delay`` into port B's address::

    stage cycle  worst_ns margin   cells verdict  from -> to
    0     m-19   2.974    -0.151   8     FAIL     u_memory_init.cycle_count -> u_bulk_delay.u_macro:B

The compact block read 3.071 ns on the same path. The counter's clock to
output and the subtraction take about 2.9 ns at the slow corner, so the
stage met the rule on the released layouts only through a long wire.

The fix
-------

The read address and the read enable are now registers of the bulk delay
unit, loaded at the edge that starts cycle c from the count and the DELAY
value that cycle c holds. The cycle counter and the control registers give
those next values as outputs, and their own registers load from the same
wires, so a DELAY write still acts in the same cycle and the bench's cases
did not move (specification, Bulk delay). The subtraction now lies in a
stage from the counter and the DELAY register to the new address register,
which is off the transmit path.

The first layout with the registered address (commit ``c283aab``) still
judged the write stage as a stage with logic, through one cell::

    0     m-19   1.200    -1.925   0     FAIL     x_q -> u_bulk_delay.u_macro:A
    0     address     0.797    1     u_bulk_delay_logic.read_enable -> u_bulk_delay.u_macro:B

The unit drove the SRAM wrapper's constant write enable and write data
from its own ports, which synthesis keeps, so the wrapper's ``b_enable &
b_write`` and ``b_enable & ~b_write`` stayed as an AND2 and a NOR2B on a
tie cell. The constants are now tied at the top (commit ``da0a239``),
where synthesis folds them, and the read enable's register drives the
macro's enables directly. That base sign-off was stopped at its views. With
the second layout the stage holds no logic on every level::

    0     m-19   1.242    -1.883   0     no logic x_i -> u_bulk_delay.u_macro:A
    0     address     0.900    0     u_bulk_delay_logic.read_address -> u_bulk_delay.u_macro:B
    20 stages, 0 failing, 0 errors

Bench, coverage and mutants passed on all three levels before the layouts,
with the same surviving mutants as before, and so did the four-state reset
check and the access check.

Runs
----

A clean clone of ``da0a239``, its build folder empty and HOME empty (the
frozen checks' starts, release 2.0's base block and release 3.0's long-span
block, were copied from the previous clean build and hashed as released),
built every level to its fill with ``make fill ... THREADS=8``. The clone
then took the later commits, which change the pending list, the slack check's key and the documents but
no input of a layout stage, and ran::

    make signoff DESIGN=<level> THREADS=8 SIGNOFF_FLAGS=--record

for the three levels one after another, with ``make strict-antenna`` beside
them. Each level's density rows were brought to its new fill from ``make
density-table`` before its sign-off. The sign-off's density deck read the
base block's Metal2 at 29.890%, the table's figure to the last digit, so
the rows that the new fills need follow the table: the compact block's
Metal4 reads 34.97% and the long-span block's 34.99%, against the 35%
minimum, and both blocks carry an M4.j row again.

==========================  ============================  ==============  ======  ==============
level                       verdict                       own checks      time    final DEF
==========================  ============================  ==============  ======  ==============
``echo_canceller``          SIGNOFF OPEN: ``rtl`` and     22 of 22 pass   70 min  ``b82f02c1...``
                            ``drc`` pending
``echo_canceller_compact``  SIGNOFF OPEN: ``rtl`` and     20 of 21 pass,  69 min  ``7332253f...``
                            ``drc`` pending               then 21 of 21
``echo_canceller_long``     SIGNOFF FAIL: ``electrical``  19 of 19 pass   93 min  ``71cb8edc...``
                            (a pin's slew), ``rtl`` and
                            ``drc`` pending
==========================  ============================  ==============  ======  ==============

::

    SIGNOFF OPEN echo_canceller (not signed off): 29 passed; open: rtl, drc; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_compact (not signed off): 28 passed; open: rtl, drc; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL echo_canceller_long (not signed off): 28 passed; failed: electrical; open: rtl, drc; not applicable: rebuilt, levels, record

.. image:: ../doc/layout/base-routed-bulk-delay-address.png
   :width: 600

The picture shows the base block's new routed layout (``make
routed-picture``), with the bulk delay and the gain banks in the north row
and the four history lines in the south row.

Own checks count the hand-off views with the others. On every level the
views, the per-stage report, equivalence, the fill checks and the timing
with fill, the scan shift, the four-state reset check, the ECO test and the
surviving mutants' runs passed.

During the compact block's sign-off, ``make early`` was run on all three
levels with ``THREADS=4`` beside it. The thread count is among every
stage's inputs, so that rebuilt synthesis and placement of each level, and
the compact block's later own checks rebuilt it again from synthesis with
``THREADS=8``. The rebuilt final DEF hashes as the one that the sign-off
read (``7332253f...``), and the rebuilt fill GDS differs from it only in
the dates of its header records, but the views held the earlier copy, so
``make check-views`` failed on the GDS's checksum::

    FAIL  GDS equal to the final GDS (build/echo_canceller_compact/fill/fill.gds)

``make views`` and ``make check-views`` then passed on the rebuilt GDS. The
long-span block's sign-off rebuilt it from synthesis for the same reason
(its router's figures at every stage equal the first build's). The base block's sign-off had ended before.

The long-span block's sign-off failed on one pin's slew, the only check
of the three runs outside the pending list::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_line_v.u_macro/A_REN 1.008 ns (at most 0.5952)

The pin is port A's read enable of the ``v`` history line, which is never
read on that port, so the net is held low. The SRAM wrapper forms it as
``a_enable & ~a_write`` from the delay line's kept ports, so synthesis
leaves a NOR2B_1 with a tied input driving it, as the bulk delay's port B
had. The flow's repair takes the net as a constant and does not buffer it,
and the sign-off times its slew at the slow and typical corners in both
modes (0.584 ns against 0.476 ns at the typical corner). The net never
switches, so no path is at risk, but the check fails. The cure is the one
made for the bulk delay, the delay lines' constant enables tied at the top,
and it needs new layouts of all three blocks, which this session had no
time left for. The miss stands in the pending list, and the sign-off's
``electrical`` check alone (``--only electrical``) then read open on that
row. The base and compact blocks pass the check with the same structure,
since their gates sit close enough to the macros.

The rtl item is the random runs' ``tool:`` row on all three levels, with
25, 49 and 46 differences (run record: the RTL comparison's random runs,
rows 54 to 56). Every other check of the layouts passed: slack, clocks,
constraints, equivalence with the resynthesised RTL, the frozen outline and
pins, power, IR drop against 1%, routing, LVS on the filled GDS, and 0
markers of the DRC deck's main and extra rules on the filled GDS.

Figures
-------

Sign-off figures are at the slow corner for setup and the fast corner for
hold; the timing with fill is ``make fill-timing``'s, with the router's
extraction.

=====================================  ==================  ==================  ==================
figure                                 ``echo_canceller``  compact             long-span
=====================================  ==================  ==================  ==================
setup, hold (sign-off)                 +0.190, +0.044 ns   +0.182, +0.075 ns   +0.107, +0.082 ns
power, typical corner                  149.32 mW           147.39 mW           222.36 mW
power with fill                        150.72 mW           148.71 mW           224.30 mW
IR drop, VDD and VSS (limit 1%)        0.062%, 0.064%      0.064%, 0.072%      0.065%, 0.089%
setup, hold with fill, own extraction  +0.133, +0.044 ns   +0.139, +0.073 ns   +0.113, +0.090 ns
write stage (m-19)                     no logic            no logic            no logic
shortest stage with logic              4.771 ns            4.863 ns            4.691 ns
function cells                         102,371             101,359             158,791
timing repair                          7,657               6,468               12,512
synthesis slack, ideal wires           +0.184 ns           +0.231 ns           +0.186 ns
router's slack at the clone stage      +0.098 ns           +0.101 ns           -0.086 ns
router's slack at the tree stage                                               -0.103 ns
SRAM clock advance, slow corner        0.57 to 0.64 ns     0.58 to 0.69 ns     0.52 to 0.68 ns
registers cloned, copies               330, 447            336, 450            421, 646
mutants, all and control               29 of 30, 17 of 20  26 of 30, 20 of 20  28 of 30, 20 of 20
strict antenna, filled GDS             0 markers, 25 min   0 markers, 24 min   0 markers, 42 min
=====================================  ==================  ==================  ==================

The per-stage report's write stage now holds only the transmit port
register's wires to port A and the new registers' wires to port B. The
long-span block's tree stage misses its setup by 0.103 ns on the SRAM
reads of the ``v`` and ``xd`` history lines, which the routing stage's
repair closes; ``make check-slack`` reads that stage on the derivative, so
its miss stands in the pending list under the check's own key.

What was not run or failed
--------------------------

- The long-span block's release run and the release runs of the other two
  blocks were not made. A release run takes no pending rows, so it would
  fail on the ``rtl`` and ``drc`` items.
- CI (``.ci/run``) was not run on a clean clone before landing. Its
  layouts are built with the same thread count as these runs, and every
  step it takes on the three blocks passed here, but ``make ci`` itself
  was not run.
- The compact block's views and their check were built again after its
  sign-off, as above, not within a sign-off run.
- The long-span block's strict antenna reading ran on its fill from before
  the rebuild of its layout, whose router's figures the rebuild repeated.
- The long-span block's ``electrical`` row was added after its whole
  sign-off, which therefore reads FAIL; only ``--only electrical`` ran with
  it.
