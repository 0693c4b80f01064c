Release 4.0: the compact block
==============================

Release 4.0 adds ``echo_canceller_compact``, the base block's function with
its four regressor-history lines in 64-word SRAMs, on an outline of its own
(specification, Derivative: the compact block). ``echo_canceller`` and
``echo_canceller_long`` are unchanged: their final DEFs are release 3.1's
byte for byte.

Release 4.0 is what ``make signoff`` builds for each level from commit
``cfee9fe``. That commit was cloned into a fresh folder beside the project
with an empty build folder linked, and these commands were run one after the
other with an empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make signoff DESIGN=echo_canceller_long THREADS=8 SIGNOFF_FLAGS=--record
    make signoff DESIGN=echo_canceller_compact THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/echo_canceller_compact.toml --release --out build/signoff/release_compact -j 8
    make strict-antenna DESIGN=echo_canceller_compact THREADS=8

The last two ran side by side. Each ``make signoff`` laid its block out from
synthesis to GDS, wrote its views, ran the whole sign-off and every own
check, and the first two also built their frozen starts (release 2.0 and
release 3.0) from their commits:

==========================  ==========================  =============  ======  ===============
level                       verdict                     own checks     time    final DEF
==========================  ==========================  =============  ======  ===============
``echo_canceller``          SIGNOFF OPEN, ``rtl`` only  19 of 19 pass  28 min  ``8cfe0226...``
``echo_canceller_long``     SIGNOFF OPEN, ``rtl`` only  16 of 16 pass  36 min  ``056a8f40...``
``echo_canceller_compact``  SIGNOFF OPEN, ``rtl`` only  18 of 18 pass  26 min  ``94ffd6f0...``
==========================  ==========================  =============  ======  ===============

::

    SIGNOFF OPEN echo_canceller (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_long (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_compact (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, record

The first two final DEFs are release 3.1's, and the third equals the
working build's. Each open item is the RTL comparison's random runs on its
``tool:`` row: 43, 47 and 30 differences under the default draw, every list
beginning with ``gain_i`` of the input FIR update in cycle 0. The records of
figures written by the three runs equal the committed ``runs/signoff.csv``.
The compact block's release run, on the same build, fails on ``rtl`` alone,
with its record of figures 18 of 18 within 2% and its three faults caught
(16 minutes)::

    SIGNOFF FAIL echo_canceller_compact (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, levels

``make strict-antenna`` found 0 markers on the compact block's GDS (23
minutes). The base block and the derivative were not read again. Their final DEFs
are release 3.1's, whose streams that release's readings found clean.

``make release-3.1``, run in the working build, rebuilt both blocks of
release 3.1 from ``30dace8`` with that commit's flow and matched both final
DEFs. A clean clone of
``cfee9fe`` passed ``.ci/run`` with an empty HOME in 35 minutes::

    ci: 23 passed for echo_canceller, 13 for echo_canceller_long and 21 for echo_canceller_compact, 0 failed

.. image:: ../doc/layout/compact-routed-4.0.png
   :width: 600

The picture shows the routed compact block. The north row holds the bulk
delay and the two gain banks, the south row the ``xd``, ``u``, magnitude and
``v`` lines, with the 64x22 magnitude macro shorter than the others. The two
lanes sit east of the north row, and the subtractor and receive pins at the
east end of the south edge.

Shared flow for three levels
----------------------------

The flow took one SRAM master until this release. It now takes the level's
list (``MACRO_NAMES``): every LEF, GDS and Liberty, each row placed by each
macro's own size, the SRAM grid over every master, and the SRAM clock check
and per-stage report over all seven SRAMs (design review, row 72). The
history lines' wrappers are chosen by the level's define ``COMPACT`` in the
level's design description, which synthesis, the bench and its checks, the
lockstep runs and the equivalence reference all read (rows 73 and 78).

Both released levels were built from synthesis to the final stage through
these changes in build folders of their own, twice: once after the change of
masters and once after the route stage's new setting (below). Every build
gave release 3.1's final DEFs, ``8cfe0226...`` and ``056a8f40...``, and the
base block's GDS matched the working build's in every shape (KLayout's
layout comparison; the files differ in their time stamps only).

First layout
------------

The first layout ran from the first synthesis to GDS in about six minutes
and passed every check of the sign-off but two, and every own check:

=========================================  =================  =====================
item                                       first layout       limit or goal
=========================================  =================  =====================
setup slack, slow corner                   +0.232 ns          0
hold slack, fast corner                    +0.064 ns          0
placed slack at the clone stage            +0.121 ns          0
power, typical corner                      147.7 mW           under 149.2 mW
IR drop                                    0.120%             3%
sign-off ``rtl``                           random runs fail   pending row
sign-off ``record``                        no row yet         runs/signoff.csv
timing repair (``cell_census.py``)         **8,136**          at most 7,648
function cells                             101,990            about 102,591
=========================================  =================  =====================

No endpoint failed at sign-off. The stage that does the work is the route
stage, whose setup repair on global routes aims 0.15 ns past zero. On the
first layout's clock-tree database, 52 endpoints lay under that margin after
the design-rule repair, by class:

=================================================  =========  ==============
endpoint class                                     endpoints  worst slack
=================================================  =========  ==============
output FIR lanes, ``update_k1``                    15         -0.003 ns
output FIR lanes, ``back_k1``                      11         -0.044 ns
output FIR lanes, ``back_k2``                      10         -0.037 ns
output FIR lanes, ``update_k3``                    1          +0.148 ns
input FIR update, ``scaled_error_q``               11         +0.060 ns
input FIR update, ``product_ii``                   1          +0.119 ns
input FIR, ``product_i`` and ``product_q``         3          +0.125 ns
=================================================  =========  ==============

Slacks here are on global routes, before repair, and the class is the
register bus of the endpoint.

Timing repair
-------------

The first layout's repair was 488 cells over ``echo_canceller``'s. Counting
each stage's layout against the base block's showed the two equal up to the
clock tree (6,737 against 6,850 repair cells) and apart at the route stage:

* The design-rule repair on global routes added 1,399 buffers to 1,397 nets
  (1,292 on the base block), all of them fanout splits, although no net
  missed a slew, capacitance or fanout limit before it (``report_check_types``
  on the same database found none, and none after).
* On the base block the setup repair's buffer step then took out 735
  buffers and put in 241. On the compact block that step was itself taken
  back, so all 1,399 splits stayed.

Two fixes were tried, each on the first layout's clock-tree database:

=====================================================  ======  ========  ==========  ==============
attempt                                                repair  function  setup est.  result
=====================================================  ======  ========  ==========  ==============
first layout                                           8,136   101,990   +0.129 ns
power recovery on global routes after setup repair     10,647  104,502   +0.097 ns   dropped
design-rule repair on global routes only where a       6,728   100,581   +0.148 ns   kept
limit is missed (``ROUTE_DESIGN_REPAIR misses``)
=====================================================  ======  ========  ==========  ==============

Power recovery (``repair_timing -recover_power 100``) added 2,514 repeaters
and went the wrong way. The
second keeps the design-rule repair to nets that miss a limit, as the ECO
stage already does. The compact block sets it, and the other two levels keep
the repair on every net, so their layouts stay as released. With it the
setup repair's buffer step removed 646 buffers and added 637, and the
compact block's repair came to 6,728 cells:

=================================  ================  ================  ================
kind (``cell_census.py``)          echo_canceller    compact, first    compact, 4.0
=================================  ================  ================  ================
registers                          4,962             4,962             4,962
register copies                    449               442               442
logic from synthesis               86,665            85,802            85,802
timing repair                      7,648             8,136             6,728
hold repair                        284               134               130
clock tree                         1,251             1,303             1,303
spare cells and their ties         2,340             2,704             2,704
placed cells                       104,938           104,701           103,292
of them the function               102,591           101,990           100,581
=================================  ================  ================  ================

The function is 2,010 cells under the base block's. Synthesis counts its
wires by the die's area and built the output FIR 919 cells smaller on the
smaller die (specification, Derivative: the compact block), the placed logic
from synthesis is 863 cells smaller, and the repair 920 smaller. The
spares are 364 cells more, in 104 islands against 90: the lattice gives 59
and the cover of the rows adds 46, of which one is dropped (66, 27 and 3 on
the base block). They take 1.86% of the rows against 1.50%, within the
specification's 2%.

Review
------

A fresh reading of the compact section of the specification against the
requirements gave five findings, which are design review rows 76 to 80: the
history lines depart from the requirements' 256x32 delay lines (now stated
as a departure), the pins keep edges and order but not coordinates, a
compile without ``COMPACT`` would build 256-word lines silently (the compact
top now fails to elaborate without it), the sign-off's power analysis counts
the sparse lines' accesses low (the upper bounds are now given), and the new
macros' input timing. The reading came after the first layout had been
built, while its first sign-off ran.

The worst paths
---------------

From the sign-off of the release layout, ``func`` mode:

* setup, slow corner, +0.147 ns: lane 1's ``back_k1[14]`` to its
  ``sum_q[27]``, the backpropagation's partial sum;
* setup of the AXI group, slow corner, +1.562 ns: the core reset's
  synchronizer to ``s_axi_rdata[16]``;
* hold, fast corner, +0.035 ns: ``scan_in[7]`` into the AXI reset
  synchronizer's first stage, then ``s_axi_aresetn`` into the same register
  (+0.065 ns) and ``s_axi_arvalid`` into ``s_axi_arready`` (+0.067 ns).

The per-stage report (``runs/stage_report_compact.txt``) gives every stage
with logic at least 3.728 ns against the 3.125 ns rule, the shortest being
the bulk delay's read address from the cycle counter. The clone table
(``runs/clone_report_compact.txt``) lists 324 registers with 442 copies, none
with negative slack before or after.

Mutants
-------

The sign-off's draw on the compact level kills 26 of 30 mutants and 19 of
20 control mutants, above the 85% and 70% bars, and leaves five survivors.
Each has a test of its own in ``make survivors-compact``, an own check of
the level (run record: surviving mutants): two are killed by cases that the
model writes for the unchanged testbench, two power-only ones fail a bench
that watches every clock gate and SRAM port, and the fifth is proved equal
at the ports of the units it touches. Three run beside the block for 20
seeds of 2 million cycles with no port difference.

Power
-----

The sign-off's power table gives each block's SRAMs (typical corner,
functional mode, sustained workload):

=====================  ==============  =============  ==========
SRAM                   echo_canceller  compact        change
=====================  ==============  =============  ==========
bulk delay             5.516 mW        5.516 mW
gain even              5.266 mW        5.264 mW
gain odd               5.269 mW        5.273 mW
``xd`` line            9.602 mW        7.624 mW       -1.978 mW
``u`` line             0.853 mW        0.741 mW       -0.112 mW
``v`` line             0.866 mW        0.752 mW       -0.114 mW
magnitude line         0.739 mW        0.445 mW       -0.294 mW
all seven              28.110 mW       25.614 mW      -2.496 mW
block                  149.2 mW        147.0 mW       -2.2 mW
=====================  ==============  =============  ==========

The memories save 2.5 mW against the budget's 2.73 mW and the plan's estimate
of about 4 mW, which counted the sparse lines' accesses at their real rate
(specification, Power budget). The clock tree draws 15.2 mW against 14.7 mW.
The block draws 147.0 mW, which meets the goal of less than
``echo_canceller``'s 149.2 mW but misses the budget set before the first
layout, 146.5 mW, by 0.5 mW: the four lines save 0.23 mW less than
estimated, and the clock tree takes 0.54 mW more, of which the rest of the
block makes up 0.24 mW.

Not run or open
---------------

* The kit's extra DRC and density rules, as on the other levels.
* The RTL comparison's random runs stay a ``tool:`` row, shown again on this
  layout (run record: the RTL comparison's random runs, rows 47 to 50).
