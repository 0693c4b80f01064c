Release 4.1: fill and the whole DRC deck
========================================

Release 4.1 takes the three released layouts through the kit's whole DRC
deck, its extra rules included, and gives each block fill of its own
(specification, Tape-out verification: fill and the whole DRC deck). No
RTL, constraint, synthesis or netlist changed, and the routed databases
carry no fill, so the final DEFs are the released ones:
``echo_canceller`` and ``echo_canceller_long`` release 3.1's, and
``echo_canceller_compact`` release 4.0's. Only the delivered GDS changes.

The whole deck before fill
--------------------------

The sign-off's DRC ran with the extra rules on each released layout as it
stood, before any fill, each level alone with its own output folder::

    signoff run signoff/echo_canceller.toml --only drc --out build/drc41_base

The compact and long-span runs read the released GDS through a build folder
of their own (``-D build=...``) and, unlike the base block's, also ran the
density rules, which the project had turned on by then.

==========================  ===========  ===========  ====================  ======  ====================
level                       main rules   extra rules  density rules         time    largest process
==========================  ===========  ===========  ====================  ======  ====================
``echo_canceller``          0 markers    0 markers    not run               42 min  4.6 GB
``echo_canceller_long``     0 markers    0 markers    12 rules fail         78 min  7.2 GB
``echo_canceller_compact``  0 markers    0 markers    8 rules fail          43 min  4.5 GB
==========================  ===========  ===========  ====================  ======  ====================

The extra rules run in six parts side by side, and one of them, on a single
core, sets the time: 38 to 39 minutes on the base and compact blocks and
73 on the long-span block. The parts held about 13 GB together while they
ran (read with ``ps``). No marker of the main or the extra rules was found,
so no flow stage had to change and no layout was made again. The density rules that failed on the
bare compact block were AFil.g (Activ 34.79% against 35%), M1.j to M5.j
(Metal1 to Metal5 at 14.5 to 29.1% against 35%), TM1.c (TopMetal1 15.82%
against 25%) and TM2.c (0%). On the bare long-span block Activ passed
(35.64%), and the window minimums M1Fil.h to M5Fil.h failed besides, since
its die is the only one high enough for the deck's 800 um windows. The SRAMs are the
kit's and are read as black boxes.

Fill
----

``make fill`` draws each block's fill with the kit's three procedures on
scratch copies (specification, Fill procedure). On the working build:

==========================  ==============  ==============  ==============  ===========
level                       Activ, GatPoly  Metal1 to 5     TopMetal1       peak memory
==========================  ==============  ==============  ==============  ===========
``echo_canceller``          632 s           211 s           11 s            11 GB
``echo_canceller_long``     859 s           290 s           11 s            14 GB
``echo_canceller_compact``  609 s           206 s           10 s            9 GB
==========================  ==============  ==============  ==============  ===========

The procedures run side by side, so the stage takes as long as the Activ
and GatPoly one. The first fill of the base block put 37 Activ squares
inside the top SRAMs' outlines, in the empty margin along their far edge,
which ``make check-fill`` reported::

    FAULT Activ fill inside an SRAM outline: 37 shapes, at (520.800, 775.000), (2000.800, 775.000), ...

The fill region now leaves out each SRAM's outline and its strip to the die
edge, and the check passes on all three blocks.

Metal density: three attempts
-----------------------------

The kit's global minimum of 35% on Metal1 to Metal5 was the bar that fill
could not simply meet. The routed wires cover 15 to 19% of Metal2 to
Metal5, in strips between them a few microns wide. Compact block, global
density in percent:

============================================  ======  ======  ======  ======  ======
fill                                          Metal1  Metal2  Metal3  Metal4  Metal5
============================================  ======  ======  ======  ======  ======
none                                          29.13   14.51   17.68   15.71   19.27
1. procedure in batch mode (1.5 and 2 um)     33.29   19.21   21.33   20.57   22.74
3. procedure at 0.42 um                       38.17   27.45   30.04   34.69   31.89
3a. as 3, with the SRAMs' strips filled       38.45   27.74   30.32   34.98   32.18
============================================  ======  ======  ======  ======  ======

1. The procedure in batch mode keeps its squares 1.5 um (Metal1, Metal2)
   or 2 um (Metal3 to Metal5) apart, so a 1 um square takes a pitch of
   2.5 or 3 um and covers a sixth or a ninth of the space it reaches.
2. A second pass of the procedure over a copy that held the first pass's
   fill, shifted by half the small pitch (1.25 um) so that its lattice fell
   between the first one's squares, added 0.02, 0.17, 0.28, 0.60 and
   0.37 points on the base block. The first pass leaves no gap that a
   second square fits into.
3. The procedure's own dialog sets the distance down to 0.42 um (MnFil.b),
   where a 1 um square takes a pitch of 1.42 um. Run offscreen with the
   dialog answered (``flow/fill_distances.py``), it passes M1.j on the
   compact block and brings Metal2 to Metal5 within 0.3 to 7.6 points of
   35%. The flow keeps this.

Filling the metal layers also in the strips between the SRAMs and the die
edge (3a, with metal nofill shapes over the outlines in the scratch copy)
added under 0.3 points and left Metal4 at 34.98%, so the flow leaves those
strips empty on every layer. What limits the figure is the free space at
0.42 um from every wire: a 1 um square fits only where 1.84 um is free in
both directions, and the block's wiring leaves little of that on Metal2 and
Metal3. The rules that stay missed stand in ``signoff/pending`` with their
figures (specification, Tape-out verification, Density).

.. image:: ../doc/layout/compact-fill-logic-4.1.png
   :width: 400

The picture shows the compact block's Metal2, Metal3 and Activ with
GatPoly in a 40 by 30 um window of its logic, wires dark and fill light:
1 um fill squares fit only where the wires leave 1.84 um free.

Timing and power with the fill
------------------------------

``make fill-timing`` extracts each routed database without and with its
fill, each fill shape a grounded shape of VSS, and times both modes at the
slow corner (setup) and the fast corner (hold) with the sign-off's
libraries and the constraints' derates and uncertainties. The added
capacitance is priced at the typical corner with the activity of the
sign-off run of the same layout. Slack in ns, from the working build:

==========================  ==================  =============  ==========  ================
level                       check               without fill   with fill   change
==========================  ==================  =============  ==========  ================
``echo_canceller``          func setup, slow    0.158          0.135       -0.024
                            func hold, fast     0.088          0.087       -0.001
``echo_canceller_long``     func setup, slow    0.179          0.152       -0.027
                            func hold, fast     0.089          0.102       +0.013
``echo_canceller_compact``  func setup, slow    0.115          0.030       -0.085
                            func hold, fast     0.037          0.039       +0.002
==========================  ==================  =============  ==========  ================

The shift mode keeps over 23 ns of setup and the same hold on every block.
Without fill these figures come within 6 ps of the sign-off's, except the
compact block's setup, which reads 33 ps low on the same endpoint (lane
1's ``sum_q[27]``): the router's extraction gives about 4% more
capacitance than the sign-off's. Taken against the sign-off's own figures,
the compact block keeps 0.147 - 0.085 = +0.062 ns of setup. The fill costs
no path more than its slack, so no wider distance is kept from any net.

==========================  ===========  ===========  ===========  ======
level                       sign-off     added        with fill    limit
==========================  ===========  ===========  ===========  ======
``echo_canceller``          149.21 mW    1.38 mW      150.58 mW    160
``echo_canceller_long``     220.17 mW    1.86 mW      222.02 mW    230
``echo_canceller_compact``  147.03 mW    1.36 mW      148.39 mW    149.1
==========================  ===========  ===========  ===========  ======

Treating the fill as grounded bounds the capacitance that it adds. It does
not bound crosstalk, which no limit asks for. The extraction sees every
box: the count inserted into the database equals the fill's, per layer,
and the extraction without fill gives the same SPEF byte for byte on a
second run.

TopMetal2 over the block. A grounded TopMetal2 sheet over the whole die,
added to the fill in the extraction, bounds what the chip's TopMetal2 wiring
and fill can add. It gives Metal5 wires 0.78 to 0.81 fF more per mm. With
the compact block's final fill it takes setup from +0.030 to +0.022 ns
(8.6 ps) and power from 148.39 to 148.44 mW, and hold does not move
(``make fill-timing FILL_TIMING_DIR=... FILL_BOXES_OPTIONS="--sheet
TopMetal2 --def ..."``). With the batch-distance fill of the first attempt
it moved the three blocks' setup by at most 6.9 ps and their power by at
most 0.07 mW.

IR drop is unchanged: fill connects to nothing, and the sign-off's IR
figures are those without it.

Metal-only change
-----------------

The metal-only procedure was shown once on scratch copies of release 1.4's
change: release 1.3's layout was filled by the fill stage (``flow/fill.py``
of commit ``5a8019f``, 11 minutes, 11 GB), and release 1.4's layout, release
1.3 with the change wired on its spares, was filled with ``--base-fill``,
which takes the Activ and GatPoly fill from release 1.3's filled GDS and
draws the metal and TopMetal1 fill again (4 minutes). ``scripts/check_fill.py``
passes on both. ``scripts/gds_layer_diff.py``, with the change's mask layers
and their metal fill allowed, names 12 of 42 layers, all allowed::

    gds_layer_diff: 42 layers compared, 12 differ: Metal2.drawing Metal2.filler Metal3.drawing Metal3.filler Metal4.drawing Metal4.filler Metal5.drawing Metal5.filler Via1.drawing Via2.drawing Via3.drawing Via4.drawing

================  =============  ===========  ======================
layer             shapes differ  area (um2)   where
================  =============  ===========  ======================
Metal2 wires      258            40.5         the change
Metal3 wires      186            123.5        the change
Metal4 wires      58             106.0        the change
Metal5 wires      22             66.8         the change
Metal2 fill       80             238.5        within 1 um of a new wire
Metal3 fill       50             137.6        within 1 um of a new wire
Metal4 fill       279            660.5        within 1 um of a new wire
Metal5 fill       20             73.3         within 1 um of a new wire
================  =============  ===========  ======================

Activ, GatPoly, their fill, every other base layer, Metal1 and the
TopMetal1 fill are identical. The first run of ``--base-fill`` stopped on a
call that the layout library lacks, which commit ``5a8019f`` mends.

The sign-off's DRC with the extra rules passed on the same demonstration
made with the stage of commit ``1f41910`` (batch-mode metal distances, the
narrower bands): 0 markers of the 862 main and extra rules, in 42 minutes
with a largest process of 4.6 GB. Its density rules failed on M1.j to M5.j
(32.6, 20.9, 23.9, 22.5 and 23.2%) and TM2.c, as on the base block. The DRC
was not run again on the final stage's fill of the change; the three full
sign-offs read that stage's fill on every block.

Sign-off
--------

Release 4.1 is what ``make signoff`` builds from commit ``ec94f51``. That
commit was cloned into a fresh folder beside the project with an empty
build folder linked and an empty HOME. Each block was first built to its
filled GDS with ``make fill``, side by side, and the sign-offs then ran one
after another::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make signoff DESIGN=echo_canceller_compact THREADS=8 SIGNOFF_FLAGS=--record
    make strict-antenna THREADS=8
    make strict-antenna DESIGN=echo_canceller_compact THREADS=8

The base block's ``make strict-antenna`` ran beside the compact block's sign-off.

==========================  ===============================  ==============  ======  ===============
level                       verdict                          own checks      time    final DEF
==========================  ===============================  ==============  ======  ===============
``echo_canceller``          SIGNOFF OPEN, ``rtl`` and        22 of 22 pass   90 min  ``8cfe0226...``
                            ``drc`` (pending rows only)
``echo_canceller_compact``  SIGNOFF OPEN, ``rtl`` and        21 of 21 pass   59 min  ``94ffd6f0...``
                            ``drc`` (pending rows only)
==========================  ===============================  ==============  ======  ===============

::

    SIGNOFF OPEN echo_canceller (not signed off): 29 passed; open: rtl, drc; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_compact (not signed off): 28 passed; open: rtl, drc; not applicable: frozen, rebuilt, levels, record

On the base block the sign-off's DRC ran the main rules, the extra rules and
the density rules on the filled GDS in 51 minutes, with 0 markers of the
main and extra rules; its open items are the four density rules that
``signoff/pending`` lists (M2.j, M3.j, M5.j and TM2.c). LVS passed on the
filled GDS (10 of 10 items, 15 minutes), so no fill shape forms a device or
touches a net. The ``rtl`` item is the random runs' ``tool:`` row, again
43 differences under the default draw. Setup (+0.152 ns), hold
(+0.089 ns), power (149.2 mW) and IR drop (0.066%) are release 3.1's, since
the database carries no fill, and the record of figures equals the
committed ``runs/signoff.csv``. Among the own checks, ``make fill-timing``
read +0.135 ns of setup and +0.087 ns of hold with the fill and 150.58 mW,
and ``make check-fill`` and ``make fill-case`` passed.

On the compact block the DRC took 47 minutes, its extra rules' longest
part 37 of them, again with 0 markers of the main and extra rules; its open
items are the five density rules in ``signoff/pending`` (M2.j to M5.j and
TM2.c). LVS passed (12 of 12 items). The ``rtl`` item gives 30 differences,
as at release 4.0. Setup (+0.147 ns), hold (+0.035 ns) and power
(147.0 mW) are release 4.0's, ``make fill-timing`` read +0.030 ns and
+0.039 ns with the fill and 148.39 mW, and the compact level's own checks,
``make survivors-compact`` among them, all passed. The compact block's time
excludes its fill, which was drawn beforehand (11 minutes); the base block's
includes its fill and the build of release 2.0.

Both records of figures equal the committed ``runs/signoff.csv``, and both
final DEFs hash as released. ``make strict-antenna`` found 0 markers on the
base block's filled GDS (22 minutes) and 0 on the compact block's
(19 minutes).

``make release-4.0``, run in the working build, rebuilt the compact block
from ``cfee9fe`` and matched its final DEF, ``94ffd6f0...``.

What was not run or failed
--------------------------

- ``echo_canceller_long``'s release 4.1 sign-off (``make signoff
  DESIGN=echo_canceller_long``) was not run. Its extra rules alone took
  73 minutes on the bare GDS, and with its fill and the rest of the run it
  would have ended past the session. Its filled GDS passed, run one by one
  in the working build, ``make check-fill``, ``make topmetal2``, ``make
  fill-timing`` and the sign-off's LVS alone (``signoff run ... --only lvs
  --out build/lvs41_long``), and its bare GDS passed the main and extra
  rules. The sign-off's DRC has not read its filled GDS, so its density rows
  in ``signoff/pending`` rest on ``make density-table``, which agreed with
  the deck to 0.02 points on every global figure that both read (the bare
  compact block and the filled base block).
- No release run (``--release``) of release 4.1 was made. The last release
  runs are release 3.1's (base and long-span blocks) and release 4.0's
  (compact block), on the same final DEFs without fill. Release runs leave
  the extra rules out, and every release 4.1 run would fail on the pending
  rows.
- The long-span block's strict antenna reading was not run on its filled
  GDS.
- The sign-off's DRC of the metal-only demonstration read the fill of the
  stage at commit ``1f41910`` (batch distances), not the final stage's.
- A fill run that was stopped part way left its metal output in the work
  folder, and the next run of the stage in the same folder took that
  output after its metal session ended early. This struck the release
  clone's long-span fill once, before its sign-off; the fill was drawn
  again from an empty folder. Commit ``cfb4f59`` removes old outputs and
  ends a session only on an output written during it. A clean build never
  met the fault, so release 4.1's builds stand.
- The deck reads no 800 um window on ``echo_canceller`` or the compact
  block, whose dies are under 800 um high, and so passes their window
  minimums. ``make density-table`` reads windows clipped to the die, under
  25% on Metal2 and Metal3 there; these are listed in the specification
  and the README, not in ``signoff/pending``, since no check fails on them.
- The timing with fill takes every fill shape as grounded, which bounds the
  added capacitance but not crosstalk, and extracts with the router's
  rules, which read about 4% more capacitance than the sign-off's.
- ``make check-fill`` and ``flow/fill.py`` each read the SRAM outlines from
  the DEF with code of their own, on purpose, so that the check does not
  share the stage's reading.
