Release 3.1: recovery of timing repair and unread registers
===========================================================

Release 3.1 lays out ``echo_canceller`` and ``echo_canceller_long`` again
from one change, with nothing at the ports altered (specification, Recovery:
release 3.1). Both are what ``make signoff`` builds from commit
``30dace8``. That commit was cloned into a fresh folder beside the project
with an empty build folder linked, and these commands were run one after the
other with an empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make signoff DESIGN=echo_canceller_long THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/echo_canceller.toml --release --out build/signoff/release -j 8
    signoff run signoff/echo_canceller_long.toml --release --out build/signoff/release_long -j 8

The first command built release 2.0 from its own commit (the frozen
check's start), laid out ``echo_canceller`` from synthesis to GDS, wrote its
views, ran its whole sign-off and every own check in 26 minutes: SIGNOFF
OPEN with only ``rtl`` open on its ``tool:`` row, and all 19 own checks
passing, the new unread-register check among them. The second did the same
for the derivative, with release 3.0 built from its commit as the frozen
start, in 37 minutes: SIGNOFF OPEN on ``rtl`` alone and all 16 own checks
passing. The final DEFs equal the working builds' (``8cfe0226...`` and
``056a8f40...``)::

    SIGNOFF OPEN echo_canceller (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_long (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record

The two release runs, on the same builds, fail on ``rtl`` alone, with their
records of figures 18 of 18 within 2% (18 and 21 minutes)::

    SIGNOFF FAIL echo_canceller (not signed off): 31 passed; failed: rtl; not applicable: rebuilt, levels
    SIGNOFF FAIL echo_canceller_long (not signed off): 31 passed; failed: rtl; not applicable: rebuilt, levels

``runs/signoff.csv`` is the one that the derivative's run wrote, with the
base block's rows from the first run. ``make strict-antenna`` found 0
markers on each GDS (21 and 34 minutes). A clean clone of ``937e186``,
whose code is ``30dace8``'s, passed ``.ci/run`` with an empty HOME in 22
minutes::

    ci: 23 passed for echo_canceller and 13 for echo_canceller_long, 0 failed

The first release run of the base block failed its ``views_slow_spef``
fault, because a strict antenna reading started beside it at another
thread count rebuilt the build underneath it, and the fault's clean copy
then found a GDS that no longer matched the views. The build was rebuilt at
the sign-off's thread count (the same final DEFs) with its views, and both
release runs were repeated with nothing else writing to the build.

.. image:: ../doc/layout/long-routed-3.1.png
   :width: 600

The picture shows the routed derivative, with the SRAM rows in the west
half and the four lanes, densest, east of the north row. The base block's
is ``doc/layout/routed-3.1.png``.

Causes
------

Release 3.0's census (run record: release 3.0) put 18,565 cells of timing
repair into the base block's function of 104,922, and 24,969 into the
derivative's 160,824. Of these, 8,504 and 9,085 were logic that the
layout's repair rebuilt. Counting the base block's release layout stage by
stage shows where they came from::

    timing repair by stage       place    clone      cts    route
    repeaters                    7,183    6,351    7,887    7,885
    fanout splits                  348    1,497    1,354    2,176
    logic rebuilt by repair      3,565    4,072    8,502    8,504

Placement buffered the trees that synthesis hands over (synthesis builds
every tree of a design this large as buffers that placement replaces), and
the tree stage rebuilt 4,430 more cells of logic to reach its setup target
of 0.15 ns, on a placement whose worst slack before repair was -0.126 ns
against that target.

Synthesis's own report had read -1.67 ns (magnitude) and -1.78 ns
(interpolation), which the specification had called the slack on ideal
wires. That report estimates every wire from the die's area and adds no
buffer. Timed on ideal wires at the slow corner, with the locked
uncertainty and derates (``make synth-slack``, OpenSTA without
parasitics), release 3.0's netlists met the period already. Each unit's
worst setup slack in ns, on ideal wires and in synthesis's own report:

=======================  ===========  ===========  ===========  ===========
unit (base block)        3.0 ideal    3.1 ideal    3.0 report   3.1 report
=======================  ===========  ===========  ===========  ===========
magnitude                1.175        1.320        -1.666       -1.328
gain interpolator        1.019        1.335        -1.663       -1.335
gain update              1.012        1.341        -1.648       -1.431
input FIR update         1.120        1.404        -1.547       -0.892
output FIR               1.104        1.247        -1.435       -1.134
input FIR                1.043        1.419        -1.427       -0.959
canceller output         0.778        1.249        -1.418       -1.101
gain multiplier          1.287        1.513        -1.456       -1.047
gain table               0.329        0.329        -1.043       0.291
control registers        2.029        2.953        -0.679       0.958
SRAM read registers      0.184        0.184        0.093        0.093
whole design             0.184        0.184        -1.666       -1.431
=======================  ===========  ===========  ===========  ===========

The derivative's netlists read +0.205 ns on ideal wires at release 3.0 and
+0.186 ns now, both at an SRAM read. The report's slack would reach 0 only
with wires that no placement of these units has: at an aim of 70% of the
period it still read -1.09 ns.

Unread registers
----------------

Bits 15:12 of the bus write data and the low 12 bits of lane 0's tap-0
partial sums are no longer stored (commit ``f5dee41``). ``make
check-unread`` found exactly these 28 on release 3.0's final netlists (the other unread
registers are the listed spare flops)::

    check_unread: 5635 registers in build/t7/final/final.v, 208 unread
    check_unread: FAIL, 28 unread registers not listed
    check_unread: 8428 registers in build/long_l6/final/final.v, 322 unread
    check_unread: FAIL, 28 unread registers not listed

and passes on both release 3.1 layouts (5,591 and 8,502 registers, the
spare flops listed). Its fault, a register that holds itself and drives a
buffer that goes nowhere, is planted by the sign-off's ``faults`` check on
both levels.

Attempts
--------

Every attempt below is a whole layout from synthesis to the final stage,
judged by the census and the flow's final slack, then by the sign-off's
power check (``--only power``) for the candidates. The base block first:

===============================================  ======  ========  =======  ========
attempt (base block)                             repair  function  power    flow
                                                 cells   cells     mW       slack ns
===============================================  ======  ========  =======  ========
release 3.0 settings, rebuilt                    18,565  104,922   150.2    +0.220
synthesis aimed at 90%                           12,956  103,509   not run  +0.176
synthesis aimed at 88%                           15,341  105,373   not run  +0.159
synthesis aimed at 92%                           15,988  105,967   not run  +0.215
aimed at 90%, tree margin 0.05 ns                13,501  103,459   not run  +0.215
aimed at 90%, no repair in global placement      17,353  105,870   not run  +0.193
repair keeps the logic, synthesis at 100%        9,834   103,948   153.3    +0.153
repair keeps the logic, synthesis at 90%         7,936   104,107   151.3    +0.188
the same at high effort                          8,598   103,653   151.4    +0.191
and the update's pre-sums in the copy registers  8,569   102,348   151.9    +0.149
and synthesis prices power                       9,382   104,835   152.9    +0.248
pre-sums, repair spends spare slack              7,955   101,589   150.4    +0.179
pre-sums, spare slack, tree margin 0.10 ns       8,567   102,223   150.6    +0.129
no pre-sums, repair spends spare slack (3.1)     7,648   102,591   149.2    +0.160
===============================================  ======  ========  =======  ========

As long as repair may rebuild logic, a different aim moves repair by 1,000
to 3,000 cells either way, and the aims beside 90% (88% and 92%) lose what
90% gained. With the synthesis logic kept, repair falls below 10,000 cells
under both aims tried, and it is left with repeaters (4,306), fanout splits
and sizing. The logic that synthesis builds draws about 1 mW more than the
cones that repair rebuilt, which giving spare slack back to area and power
recovers. The update's pre-sums in the lanes' copy registers cost the base
block 1.2 mW in flops and clock load and gain it no needed slack, so the
base block keeps them ahead of the products.

The derivative, with the repair keeping the logic:

===============================================  ======  ========  =======  ========
attempt (derivative)                             repair  function  power    clone
                                                 cells   cells     mW       stage ns
===============================================  ======  ========  =======  ========
release 3.0                                      24,969  160,824   223.2    -0.275
repair keeps the logic, synthesis at 100%        15,378  161,550   not run  not read
synthesis at 90%, high effort                    12,833  160,470   223.4    -0.199
and the update's pre-sums in the copy registers  13,127  159,115   220.1    -0.114
pre-sums, repair spends spare slack              11,951  158,113   222.2    -0.292
no pre-sums, repair spends spare slack           13,010  161,023   not run  -0.250
pre-sums past 8 taps, spare slack (3.1)          11,830  157,680   220.2    -0.117
and the forward pre-sum in the broadcast copy    11,850  155,797   not run  -0.232
===============================================  ======  ========  =======  ========

The derivative's update products (``update_k1``, the product of
``eI - eQ`` and ``aI + aQ``) were the clone stage's worst endpoints, with
both pre-sums ahead of a 15 by 17 bit product. The stage that copies the
residual and the anchors into each lane had 1.8 ns to spare, so past 8 taps
the sums are formed there. Without them the tree stage read -0.51 ns and
repair added 3,000 fanout splits there. A third attempt also moved the
forward products' ``vI + vQ`` into the broadcast copy of each lane, past 8
taps only. Its clone stage read -0.232 ns, now at the scan-enable pins of
the broadcast copies and update products, and its tree stage -0.379 ns, so
it was not kept. (An earlier try of that move on both levels stopped in
placement on a constant pin 113 um from the nearest row, and on the base
block it would turn the broadcast stage, a stage without logic at 2.6 ns,
into one that the per-stage report judges.) The clone stage's slack on the
derivative therefore stays open at -0.117 ns, at lane 2's forward products
(``k1``), the input FIR update's scaled error and one SRAM read copy; the
tree stage's repair closes them (+0.145 ns), and ``make check-slack`` reads
that stage on the derivative as at release 3.0.

Targets
-------

=====================================  ==============  ==============  ==============  ==============
target                                 base target     base 3.1        deriv. target   deriv. 3.1
=====================================  ==============  ==============  ==============  ==============
synthesis slack, ideal wires, slow     at least 0      +0.184 ns       at least 0      +0.186 ns
timing repair                          12,376          7,648           16,646          11,830
function cells                         under 104,922   102,591         under 160,824   157,680
power, sign-off ``power``              150.2 mW        149.2 mW        223.2 mW        220.2 mW
placed slack at the clone stage        at least 0      +0.085 ns       at least 0      -0.117 ns
=====================================  ==============  ==============  ==============  ==============

All are met but the derivative's clone stage, which stays open after three
attempts (section Attempts), so ``make check-slack`` holds the derivative's
slack after the tree stage (+0.145 ns) as at release 3.0.

Census
------

``scripts/cell_census.py --repair`` on the final DEFs, against each
build's synthesis netlist (release 3.0 from its run record):

====================================  ========  ========  ==========  ==========
kind                                  base 3.0  base 3.1  deriv. 3.0  deriv. 3.1
====================================  ========  ========  ==========  ==========
registers                             4,990     4,962     7,454       7,554
register copies                       465       449       680         654
logic from synthesis                  77,884    86,665    122,870     133,615
port buffers                          184       180       184         180
timing repair                         18,565    7,648     24,969      11,830
hold repair                           314       284       282         324
clock tree                            1,365     1,251     2,770       1,910
ties of the function                  1,152     1,148     1,602       1,605
spare cells and their ties            2,340     2,340     3,822       3,822
antenna diodes                        3         4         13          8
SRAMs                                 7         7         7           7
placed cells                          107,269   104,938   164,653     161,509
of them the function                  104,922   102,591   160,824     157,680
====================================  ========  ========  ==========  ==========

====================================  ========  ========  ==========  ==========
timing repair, by what it does        base 3.0  base 3.1  deriv. 3.0  deriv. 3.1
====================================  ========  ========  ==========  ==========
repeaters and rebuffered nets         7,885     4,306     12,447      6,403
fanout splits                         2,176     3,338     3,437       5,424
logic rebuilt by repair               8,504     4         9,085       3
gates resized by repair               3,057     2,845     6,703       4,352
inverters of register copies          754       774       1,053       1,072
====================================  ========  ========  ==========  ==========

The few cells that the census counts as rebuilt logic are repeaters that
repair sized to delay cells (``sg13g2_dlygate4sd1_1``); no cone was
rebuilt. Synthesis now carries the logic that repair used to rebuild, so
its share grows by 8,781 and 10,745 cells, while repair falls by 10,917 and
13,139. The derivative's 128 more registers are its lanes' pre-sums.

Derivative lanes
----------------

Lane order and density from the final DEF, by 250 um column of the strip
(cell area over the free area of the rows, a scratch count), with each
lane's cell centroid:

===================  =======  ===================  ===================
columns (x, um)      density  lane                 centroid x (um)
===================  =======  ===================  ===================
250 to 2500          40-62%   (west units)
2500 to 3000         73-74%   lane 3               2,679
3000 to 3500         73-75%   lane 2               3,250
3500 to 4000         74-75%   lane 1               3,735
4000 to 4250         75%      lane 0               4,215
4250 to 4464         62%      subtractor           4,399
===================  =======  ===================  ===================

The lanes are in data-flow order, lane 0 and the subtractor at the east end
by the receive pins. They stand at 73 to 75% of their columns' free area
(release 3.0: 66 to 71%), since synthesis's own logic is now what stays
there. Bands sized to hold the lanes at 62% were not tried again: at
release 3.0 they cost 0.19 ns of routed setup, and this layout's flow slack
is +0.157 ns. The layout routes with no violation and meets timing at
sign-off.

Sign-off
--------

Each level's worst paths at sign-off, from the slow corner's setup report
and the fast corner's hold report of the functional mode:

=================  ==========  ==================================================
path               slack (ns)  from -> to
=================  ==========  ==================================================
base, setup        +0.152      ``u_line_u`` SRAM -> ``u_u_history.read_data[0]``
base, hold         +0.089      ``u_magnitude...pending_hold[10]`` ->
                               ``u_input_fir_update.delta_i_1[11]``
derivative, setup  +0.176      ``u_line_v`` SRAM -> ``u_v_history.read_data[12]``
derivative, hold   +0.089      ``s_axi_aresetn`` -> ``u_bus_reset.chain[0]``
=================  ==========  ==================================================

===============================  =========================  =========================
figure                           ``echo_canceller``         ``echo_canceller_long``
===============================  =========================  =========================
power, typical corner            149.2 mW (3.0: 150.2)      220.2 mW (3.0: 223.2)
IR drop, VDD and VSS             0.066%, 0.058%             0.073%, 0.077%
clock latency, skew (slow)       1.870 ns, 0.283 ns         1.911 ns, 0.324 ns
port skew                        0.143 ns                   0.173 ns
shortest stage with logic        4.069 ns (3.0: 3.158)      4.411 ns (3.0: 4.316)
registers cloned, copies         333, 449                   431, 654
copies negative at the clone     0                          10
stage (its estimate)
SRAM advance, slow and fast      0.59-0.69, 0.23-0.28 ns    0.55-0.70, 0.22-0.30 ns
coverage, lines and branches     100%, 99.6%                100%, 100%
mutants, all and control         29 of 30, 17 of 20         28 of 30, 20 of 20
ECO test (0.15 ns hold margin)   hold +0.168, setup +0.058  hold +0.166, setup +0.055
DRC, LVS, antennas               0, pass, 0                 0, pass, 0
frozen outline, pins, pin order  0 changes                  0 changes
===============================  =========================  =========================

The RTL comparison's random runs differ on both levels as on every earlier
layout, and with the gain update's 11 copies' loads moved to their sources
they pass under two draws (run record: the RTL comparison's random runs,
rows 39 to 46). The sign-off ran with the pending reasons of release 3.0;
commit ``937e186`` gives them the release 3.1 figures.

The clone tables and per-stage reports in ``runs/`` (``clone_report.txt``,
``clone_report_long.txt``, ``stage_report.txt`` and
``stage_report_long.txt``) are those of these clean builds.

Not run or left open
--------------------

* The RTL comparison's random runs on both levels (``tool:`` rows).
* The derivative's placed slack at the clone stage (-0.117 ns), after three
  attempts (section Attempts).
* Synthesis's own report, which estimates wires from the die's area, reads
  -1.43 and -1.59 ns; on ideal wires both levels meet.
* Bands sized for 62% on the derivative were not tried again (section
  Derivative lanes).
* The AXI4-Lite ports use up to 5.6 of the 5.8 ns that their budget leaves
  for clock-to-output, since the layout gives spare slack back to power
  (integration notes, Release 3.1).
* The kit's extra DRC rules and density rules were not run.
