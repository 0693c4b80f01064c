Clock tree power: new layouts of the three blocks
=================================================

The layouts with the SRAMs' constants tied at the top (run record: constant
SRAM pins) missed two power targets that the layouts before them met, and
the long-span block's placed slack fell further below its listed figures:

==========================================  ===========================  =============  ==========  =============
figure                                      block                        layout before  tied pins   stated
==========================================  ===========================  =============  ==========  =============
power, typical corner (sign-off ``power``)  ``echo_canceller``           149.32 mW      150.99 mW   at most 150.2
power, typical corner (sign-off ``power``)  ``echo_canceller_long``      222.36 mW      223.36 mW   at most 223.2
router's slack at the clone stage           ``echo_canceller_long``      -0.086 ns      -0.261 ns   at least 0
router's slack at the tree stage            ``echo_canceller_long``      -0.103 ns      -0.209 ns   at least 0
==========================================  ===========================  =============  ==========  =============

The targets are the specification's (Recovery: release 3.1, Targets).

The goal that holds them
------------------------

The sign-off's goal on ``power_mw`` held the base block to its limit of
160 mW and the long-span block to its budget of 230 mW, so neither miss
failed a check. Commit ``df37393`` holds them to the targets, 150.2 and
223.2 mW. On the layouts with the tied pins (the builds of ``6fec425``),
``signoff run ... --only power,goals`` then fails on both::

    FAIL  goals        0 of 5 items passed, 0 s
            fail power_mw: 150.99 (at most 150.2)

    FAIL  goals        0 of 5 items passed, 0 s
            fail power_mw: 223.36 (at most 223.2)

(The other four items of the check fail there only because a run of two
checks measures no bench figure and no die area.)

Where the power went
--------------------

``scripts/power_breakdown.py`` on the sign-off runs of the two base block
layouts puts the rise in the clock tree (16.35 mW against 14.94 mW, 1,473
cells against 1,273) and 0.48 mW in the buffers off the tree. The tree
builder's own report gives 1,439 buffers and 1,030 leaves on ``core_clk``
against 1,243 and 945, and 138 mm of clock wire against 129 mm.

The extra buffers sit behind the clock gates. The input FIR update's shared
gate clocks 389 registers on both layouts, spread over the same area (757 by
318 um against 768 by 340 um), but its branch holds 142 buffers against 68:
one level deeper, with 117 leaves of one to five registers where the layout
before had 55 leaves, most of them of eight. The gain update's gate (307
registers) went from 54 to 87 buffers in the same way. The tree builder
balances each gated branch against the rest of the tree; where a branch needs
one more level to reach the tree's latency, it spreads the same registers
over more, smaller leaves. Which branches take a level follows from the
registers' placement, which the tied pins' netlist changed in detail.

On the long-span block the tree lost cells (2,207 against 2,639) but drew
more (25.13 mW against 24.14 mW): it holds 429 eight-strength and 1,136
four-strength buffers against 286 and 594.

Attempts
--------

Every attempt below was built from the working tree of ``207a933`` with
``THREADS=8``, through the final stage, with only the router's settings
(``tools/layout_setup.tcl``) changed, and judged by the sign-off's ``power``
check alone on the final DEF (``--only power``, an output folder of its own)
and by the router's slack at the clone and tree stages. Tree cells are the
tree builder's buffers on ``core_clk`` at the tree stage.

===  =============================================  ===========  ===========  ===========  ==================  ========================
run  settings beyond the committed ones             base         compact      long-span    long-span clone,    tree cells: base,
                                                                                           tree stage slack    long-span
===  =============================================  ===========  ===========  ===========  ==================  ========================
--   none (the layouts with the tied pins)          150.99 mW    146.57 mW    223.36 mW    -0.261, -0.209 ns   1,439, 2,172
A    price on power: registers lined up for         148.74 mW    146.13 mW    219.99 mW    -0.689, -0.700 ns   1,205, 1,869
     their clock
C    period priced at 10% of area a percent         149.89 mW                 224.02 mW    -0.054, -0.098 ns   1,669, 2,198
     in every stage
B    A and C                                        150.07 mW                 219.31 mW    -0.235, -0.364 ns   1,116, 2,149
D    A, period priced at 30 in every stage                                                 -0.204, -0.222 ns   2,015 (long-span)
E    half the price on power, period at 10                                                 -0.147, -0.039 ns   2,964 (long-span)
G    A in global placement only                                                            -0.198, -0.299 ns   2,132 (long-span)
H    A in placement and the tree stage only                                                -0.198, -0.555 ns   2,132 (long-span)
I    B at high effort                                                                      -0.403, -0.217 ns   2,258 (long-span)
J    A at high effort                               149.65 mW    146.18 mW    222.85 mW    -0.063, -0.122 ns   1,216, 2,074
L    A, high effort from the clone stage on                                                -0.689, -0.596 ns   1,869 (long-span)
M    L, period at 10 at the tree stage                                                     -0.689, -0.439 ns   1,869 (long-span)
K    J, period at 10 at the tree stage              149.77 mW    146.15 mW    223.29 mW    -0.063, +0.124 ns   1,216, 2,074
--   J, period at 3 at the tree stage                                                      -0.063, -0.187 ns   2,074 (long-span)
P5   J, period at 5 at the tree stage (kept)        149.42 mW    146.18 mW    222.77 mW    -0.063, +0.130 ns   1,216, 2,074
===  =============================================  ===========  ===========  ===========  ==================  ========================

One more run on the long-span block gave every stage a price on power of
zero, where G's test of the stage failed: -0.179 and -0.282 ns, 1,946 tree
cells. A blank cell was not measured.

* **A**, the price on power, prices each register's clock pin by its clock
  and has global placement line the registers of one clock net up. The tree
  builder then fills its leaves (the input FIR update's branch: 74 buffers,
  leaves of six to eight registers), and the base block's tree falls to
  13.95 mW. It cut every block's power, but on the long-span block the
  lined-up registers lie farther from the lanes' products, and the placed
  slack fell to -0.69 ns.
* **C**, a higher price on period, lets the placed repair go on where the
  default price stopped it. It recovered the long-span block's placed slack
  but cost it 0.7 mW. **B, D, E, I** combined the two and left the
  long-span block 0.2 to 0.4 ns short at one stage or the other. **G** and
  **H** kept the price on power to the stages that place; the line-up
  itself costs the slack.
* **J**, high effort, gives setup repair more rounds, and global placement
  at high effort wins the long-span block's clone stage back to -0.063 ns.
  The repair after the tree still stopped at its price, 0.12 ns short.
  **L** and **M** show that the gain is placement's: at normal effort there
  the clone stage stays at -0.689 ns.
* **K**, **P5** and the run at 3 raise the price of period at the tree stage
  alone, where the repair stopped. At 10 the long-span block drew 223.29 mW,
  0.09 mW over its target; at 3 the stage stayed short; at 5 the stage
  reads +0.130 ns and the block 222.77 mW.

The committed settings are P5's (commit ``d762606``): the price on power and
high effort in every stage, and a percent of period priced at five percent of
area at the tree stage, where every other stage keeps the default. The flow
names each stage to the settings (``0ecc822``). By the power breakdown of
P5's sign-off power runs against those of the layouts with the tied pins,
the base block's tree draws 14.47 mW (1.88 mW less) and the cells off the
tree 0.27 mW more; the compact block's tree 14.27 mW (0.64 mW less); and
the long-span block's tree 24.60 mW, only 0.53 mW less, since most of what A
took off it came back with the placement at high effort.

A test mode net
---------------

The sign-off's ``electrical`` check on P5's long-span layout failed::

    FAIL  electrical   17 of 19 items passed, 217 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_output_fir.g_lane[0].u_lane.u_back_gate_2.u_cell/SCE 2.708 ns (at most 2.507), rebuffer638/Y 2.572 ns (at most 2.507)

An inverter of the smallest size drove 1.8 mm of wire from the test mode
port's buffer tree to lane 0's second clock gate. The constraints hold
``scan_mode`` at 0, so no stage of the flow propagated a slew into that
tree, and the router's extraction, with the port free, reads 2.303 ns. The
ECO stage (commit ``fc03769``) now judges slew, capacitance and fanout with
the test mode port free, counts a pin within 20% of its slew limit as a miss,
and repairs with that room. On the long-span block it found 2 slew and 2
capacitance misses and sized both inverters up, and the check passed::

    PASS  electrical   19 of 19 items passed, 187 s

The base and compact layouts have no such pin (least slew room 21.7% and
38.6%), and their ECO stages made the same changes as before.

Runs
----

A clean clone of ``2cd1059`` (the settings, the ECO stage's slew room, the
goals and the pending list without the long-span block's slack row), its
build folder empty and HOME empty (the frozen checks' starts, release 2.0's
base block and release 3.0's long-span block, copied from the previous
clean build and hashed as released), built every level to its fill with
``make fill ... THREADS=8``, the three side by side (15, 19 and 15
minutes), and the base block ran::

    make signoff DESIGN=echo_canceller THREADS=8 SIGNOFF_FLAGS=--record

Its ``make eco-test`` failed::

    eco-test: FAIL, hold reached +0.020 ns of the 0.150 ns margin (1366 cells added, 223 resized, 1 moved, 2917 nets rerouted, hold +0.020 ns, setup +0.028 ns)

The test runs the ECO stage with a hold margin of 0.15 ns. Its first round
met hold, and the second round's slew and setup repairs took it back to
+0.020 ns, which the stage did not read again. Commit ``6306899`` has the
stage read hold after those repairs; the test then passed alone on the same
build (``make -o .../route.odb eco-test``)::

    eco-test: PASS, 1464 cells added, 223 resized, 1 moved, 3041 nets rerouted, hold +0.169 ns, setup +0.015 ns

and on the long-span and compact layouts' routed databases in a scratch
build (hold +0.167 and +0.166 ns). The stage's normal runs, with no hold
margin, give the three levels the same final DEFs at both commits. The
long-span and compact blocks' build folders were copied to a second clean
clone, of ``6306899``, which ran their ECO stage onwards again (the same
final DEFs, and fill with the same shape counts) and then their sign-offs,
one after another.

==========================  ===================  =====================  ======  ==============
level                       verdict              own checks             time    final DEF
==========================  ===================  =====================  ======  ==============
``echo_canceller``          SIGNOFF OPEN:        22 of 23 pass;         67 min  ``0f613eeb...``
                            ``rtl`` and ``drc``  eco-test passes alone
                            pending
``echo_canceller_long``     SIGNOFF OPEN:        20 of 20 pass          88 min  ``f77293a8...``
                            ``rtl`` and ``drc``
                            pending
``echo_canceller_compact``  SIGNOFF OPEN:        22 of 22 pass          51 min  ``4795bf54...``
                            ``rtl`` and ``drc``
                            pending
==========================  ===================  =====================  ======  ==============

::

    SIGNOFF OPEN echo_canceller (not signed off): 29 passed; open: rtl, drc; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_long (not signed off): 29 passed; open: rtl, drc; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_compact (not signed off): 28 passed; open: rtl, drc; not applicable: frozen, rebuilt, levels, record

The sign-off's ``goals`` check passed on all three, with the base block's
power at 149.42 mW against 150.2 mW and the long-span block's at 222.77 mW
against 223.2 mW; ``electrical`` passed on all three with no pending row.
The rtl item is the random runs' ``tool:`` row on every level, with 37, 32
and 27 differences on the base, long-span and compact blocks (run record:
the RTL comparison's random runs, rows 60 to 62). The drc item is the density
rules that the fill cannot meet: 4, 8 and 5 rules, each under its row, with
the figures of ``make density-table`` on these fills. Every other check
passed. ``make strict-antenna`` ran beside the sign-offs: 0 markers on each
filled GDS.

CI (``.ci/run``) ran on a clean clone of ``6306899`` with an empty HOME,
beside the sign-offs, and passed in 4,223 s::

    ci: 27 passed for echo_canceller, 17 for echo_canceller_long and 24 for echo_canceller_compact, 0 failed

Its three layouts' final DEFs hash as the sign-offs'. A first CI run, on
``2cd1059``, had failed on the base block's ``make eco-test`` as above.
The synthesis netlists of all three levels are byte for byte those of the
layouts with the tied pins, so the synthesis slack figures stand and
``make synth-slack`` was not run again.

The picture shows the base block's routed layout (``make
routed-picture``).

.. image:: ../doc/layout/base-routed-clock-tree-power.png
   :width: 600

Figures
-------

Sign-off figures are at the slow corner for setup and the fast corner for
hold; the timing with fill is ``make fill-timing``'s, with the router's
extraction. The previous layouts' figures are in the run record of the
constant SRAM pins.

=====================================  ==================  ==================  ==================
figure                                 ``echo_canceller``  compact             long-span
=====================================  ==================  ==================  ==================
setup, hold (sign-off)                 +0.108, +0.063 ns   +0.164, +0.043 ns   +0.121, +0.043 ns
power, typical corner                  149.42 mW           146.18 mW           222.77 mW
of it the clock tree                   14.78 mW            14.60 mW            25.01 mW
power with fill                        150.76 mW           147.48 mW           224.60 mW
IR drop, VDD and VSS (limit 1%)        0.053%, 0.067%      0.069%, 0.078%      0.058%, 0.073%
setup, hold with fill, own extraction  +0.036, +0.062 ns   +0.088, +0.033 ns   +0.022, +0.064 ns
shortest stage with logic              4.504 ns            4.863 ns            4.375 ns
function cells                         102,353             101,509             157,812
clock tree cells                       1,251               1,227               2,111
timing repair                          7,675               6,570               11,853
router's slack at the clone stage      +0.094 ns           +0.099 ns           -0.063 ns
router's slack at the tree stage       +0.115 ns           +0.165 ns           +0.130 ns
router's slack, routed                 +0.115 ns           +0.148 ns           +0.119 ns
SRAM clock advance, slow corner        0.545 to 0.635 ns   0.565 to 0.745 ns   0.544 to 0.589 ns
registers cloned, copies               323, 442            331, 448            432, 657
mutants, all and control               29 of 30, 17 of 20  26 of 30, 20 of 20  28 of 30, 20 of 20
strict antenna, filled GDS             0 markers, 18 min   0 markers, 22 min   0 markers, 34 min
=====================================  ==================  ==================  ==================

What was not run or failed
--------------------------

- No release run was made. A release run takes no pending rows, so each
  would fail on the ``rtl`` and ``drc`` items.
- ``make eco-test`` failed within the base block's sign-off and passed
  alone after the fix, as above.
- The attempts were judged by the power check and the router's slacks; only
  the kept settings were signed off in full.
- The price of period at the tree stage was read at three values (3, 5 and
  10), the last step a small sweep of one setting.
- ``make synth-slack`` was not run again (the netlists are unchanged).
