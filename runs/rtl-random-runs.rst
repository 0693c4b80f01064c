The RTL comparison's random runs
================================

The release run of release 1.1 fails on one item alone: the random runs of
the sign-off's comparison with the RTL (``rtl``) report differences in cycle
0 in the gain registers ``gain_i`` and ``gain_q`` of the input FIR update,
which the comparison leaves undecided and judges on 64 random runs of 20,000
cycles. The item stands in ``signoff/pending`` with a reason that starts with
``tool:``. This record follows it down to the registers involved.

How the runs were made
----------------------

Each row is the comparison alone (``signoff run ... --only rtl``) on the
layout named, with the RTL of that layout's commit. The scratch layouts are
copies of the release 1.1 layout (the clean build of ``8f63921`` from the
release 1.1 run record) that one of the scripts in ``tools/rtl_random/``
changed in the router's database; ``tools/rtl_random/compare.sh`` makes the
copy and runs the comparison. They were neither timed nor routed again, and
none is a candidate layout. The seed is the sign-off command's ``--seed``;
"default" is a run without it. The copies are the 427 clone copies of 317
registers in the clone table.

=====  ===========================================================  =======  ================================================
row    layout                                                       seed     random runs
=====  ===========================================================  =======  ================================================
1      release 1.1, as built                                        default  28 differences: ``gain_i``, ``gain_q``, cycle 0
2      release 1.1, as built                                        2        17 differences: ``gain_i``, ``gain_q``, cycle 0
3      release 1.0 (clean build of ``f4fb9d8``), as built           default  0 differences (the release 1.0 runs)
4      release 1.0 (clean build of ``f4fb9d8``), as built           2        46 differences: ``gain_i``, ``gain_q``, cycle 0
5      release 1.0 (clean build of ``f4fb9d8``), as built           3        48 differences: ``gain_i``, ``gain_q``, cycle 0
6      1, every clock pin hung on its tree's root                   default  28 differences, as row 1, with the same
                                                                             18,484 compare points
7      1, the loads of all 427 copies moved to their sources        default  0 differences
8      as row 7                                                     2        0 differences
9      1, the loads of the 19 copies of ``gain_i``, ``gain_q``      default  41 differences: ``gain_i``, ``gain_q``, cycle 0
       moved
10     1, the loads of the 3 copies of undecided ``h_i``, ``h_q``   default  20 differences: ``gain_i``, ``gain_q``, cycle 0
       bits moved
11     1, the loads of all copies moved but one quarter of them     default  the quarter of 117 copies that holds the gain
       (four runs)                                                           update's fails (29 differences, ``gain_i``,
                                                                             cycle 0); the other three pass
12     1, as row 11 within that quarter (four runs of 27 to 32      default  two fail: 32 copies (``gain_i``, cycle 0) and
       copies kept)                                                          27 copies (``scaled_odd``, cycle 268); two pass
13     1, as row 11 within those two (eight runs of 6 to 10 copies  default  four fail; each kept a copy of a pair weight or
       kept)                                                                 of a weight hold of the gain update (below)
14     1, the loads of the gain update's 20 copies of
       ``pair_weight_even[0]``, ``pair_weight_odd[0]``,
       ``weight_even_held``, ``weight_odd_held`` and ``step_held``
       moved, the other 407 copies kept                             default  0 differences
15     as row 14                                                    2        0 differences
16     1, those 20 copies each given a hold loop of its own         default  50 differences: ``gain_i``, ``gain_q``, cycle 0
       (51 cells added)
17     1, the pair weights' sinks split so that the copy alone      default  23 differences: ``gain_i``, ``gain_q``, cycle 0
       feeds ``gain_i`` and the source alone ``gain_q`` (67 pins)
18     release 1.2 (the clip count ECO), as built                   default  35 differences: ``gain_i`` first, cycle 0
19     18, the loads of the gain update's 20 copies moved, as row   default  0 differences
       14 (82 loads, ``UNLOCK=1``)
20     as row 19                                                    2        0 differences
21     release 1.3 (the new base-layer layout), as built            default  39 differences: ``gain_i`` first, cycle 0
22     21, the loads of the gain update's 19 copies moved, as row   default  0 differences
       14 (78 loads)
23     as row 22                                                    2        0 differences
24     release 1.4 (release 1.3 with the clipped flag on its        default  41 differences: ``gain_i`` first, cycle 0
       spares), as built
25     24, the loads of the gain update's 19 copies moved, as row   default  0 differences
       22 (78 loads)
26     as row 25                                                    2        0 differences
27     release 2.0 candidate (160 MHz grade, each unit synthesized  default  52 differences: ``gain_i`` first, cycle 0
       apart), as built
28     as row 27                                                    2        32 differences: ``gain_i`` first, cycle 0
29     27, the loads of the gain update's 11 copies moved, as row   default  0 differences
       25 (52 loads)
30     as row 29                                                    2        0 differences
31     release 2.0 (``5b7d434``), as built                          default  50 differences: ``gain_i`` first, cycle 0
32     as row 31                                                    2        53 differences: ``gain_i`` first, cycle 0
33     31, the loads of the gain update's 11 copies moved, as row   default  0 differences
       29 (56 loads)
34     as row 33                                                    2        0 differences
35     release 3.0 derivative ``echo_canceller_long``, as built     default  25 differences: ``gain_i`` first, cycle 0
36     as row 35                                                    2        0 differences
37     35, the loads of the gain update's 11 copies moved, as row   default  0 differences
       33 (35 loads)
38     as row 37                                                    2        0 differences
39     release 3.1 (final DEF ``8cfe0226...``), as built            default  43 differences: ``gain_i`` first, cycle 0
40     as row 39                                                    2        39 differences: ``gain_i`` first, cycle 0
41     39, the loads of the gain update's 11 copies moved, as row   default  0 differences
       33 (56 loads)
42     as row 41                                                    2        0 differences
43     release 3.1 derivative (final DEF ``056a8f40...``), as       default  47 differences: ``gain_i`` first, cycle 0
       built
44     as row 43                                                    2        27 differences: ``gain_i`` first, cycle 0
45     43, the loads of the gain update's 11 copies moved, as row   default  0 differences
       37 (70 loads)
46     as row 45                                                    2        0 differences
47     release 4.0 compact block (final DEF ``94ffd6f0...``), as    default  30 differences: ``gain_i`` first, cycle 0
       built
48     as row 47                                                    2        0 differences
49     47, the loads of the gain update's 11 copies moved, as row   default  0 differences
       37 (61 loads)
50     as row 49                                                    2        0 differences
51     base block on the mended bus interface (final DEF            default  41 differences: ``gain_i`` first, cycle 0
       ``3aa17293...``), as built
52     compact block on the mended bus interface (final DEF         default  34 differences: ``gain_i`` first, cycle 0
       ``6a92125a...``), as built
53     long-span block on the mended bus interface (final DEF       default  49 differences: ``gain_i`` first, cycle 0
       ``7b296b3e...``), as built
54     base block with the registered bulk delay address (final     default  25 differences: ``gain_i`` first, cycle 0
       DEF ``b82f02c1...``), as built
55     compact block with the registered bulk delay address         default  49 differences: ``gain_i`` first, cycle 0
       (final DEF ``7332253f...``), as built
56     long-span block with the registered bulk delay address       default  46 differences: ``gain_i`` first, cycle 0
       (final DEF ``71cb8edc...``), as built
57     base block with the SRAMs' constants tied at the top (final  default  28 differences: ``gain_i`` first, cycle 0
       DEF ``74df76c3...``), as built
58     compact block with the SRAMs' constants tied at the top      default  24 differences: ``gain_i`` first, cycle 0
       (final DEF ``c616f95e...``), as built
59     long-span block with the SRAMs' constants tied at the top    default  44 differences: ``gain_q`` first, cycle 0
       (final DEF ``3030aa73...``), as built
60     base block with the registers lined up for their clock       default  37 differences: ``gain_i`` first, cycle 0
       (final DEF ``0f613eeb...``), as built
61     compact block with the registers lined up for their clock    default  27 differences: ``gain_i`` first, cycle 0
       (final DEF ``4795bf54...``), as built
62     long-span block with the registers lined up for their clock  default  32 differences: ``gain_q`` first, cycle 0
       (final DEF ``f77293a8...``), as built
=====  ===========================================================  =======  ================================================

Rows 51 to 53 are the clean sign-offs of the new layouts that the bus
interface fixes needed (run record: bus interface fixes). They fail as the
released layouts did, every list beginning with ``gain_i`` of the input FIR
update in cycle 0. The loads of the copies were not moved on them, and
``--seed 2`` was not run. Rows 54 to 56 are the clean sign-offs of the
layouts with the registered bulk delay address (run record: bulk delay read
address), with the same first difference and the same omissions. Rows 57 to
59 are the clean sign-offs of the layouts with the SRAMs' constants tied at
the top (run record: constant SRAM pins), with the same omissions; on the
long-span block the list begins with ``gain_q`` of the input FIR update in
cycle 0, and the sign-off's note gives only the first five of its 44.
Rows 60 to 62 are the clean sign-offs of the layouts with the registers
lined up for their clock (run record: clock tree power), with the same
omissions.

Rows 18 to 20 are of the release 1.2 layout, in which every released cell is
marked do-not-touch; ``UNLOCK=1`` clears that on the scratch copy before the
loads move. Rows 21 to 23 are of the release 1.3 layout, whose clone table
gives the same registers 19 copies (``weight_even_held[0]`` and
``weight_odd_held[0]`` have none there); row 21 is the sign-off run of the
release 1.3 record, and rows 22 and 23 were made with the command below.
Rows 24 to 26 are of the release 1.4 layout, the same cells with the
change's wires; row 24 is the sign-off run of the release 1.4 record, and
rows 25 and 26 were made with the same command on that layout::

    PATTERN='^u_gain_update\.(pair_weight_(even|odd)\\\[0|weight_(even|odd)_held|step_held)' \
        tools/rtl_random/compare.sh gain tools/rtl_random/copy_loads.tcl [2]

Rows 27 to 30 are of the release 2.0 candidate layout (final DEF
``95bdcc7b...``), routed from a new synthesis that builds each unit on its
own. Its clone table holds 465 copies of 341 registers and gives the gain
update's registers 11 of them: one each for ``pair_weight_even[0]``,
``pair_weight_odd[0]``, ``weight_even_held[0]`` and ``weight_odd_held[0]``,
and seven for ``step_held[0..3]``. The pattern above leaves the end of a
register's name open, so it catches these copies whatever suffix the unit
synthesis gives them (``$_DFFE_PP_`` here), and rows 29 and 30 were made
with the same command on that layout. Both draws as built begin their lists
with ``gain_i`` of the input FIR update in cycle 0 (the report names the
first five differences only). With the 11 copies' 52 loads moved to their
sources, both pass. The sign-off run of an earlier candidate layout of the
same synthesis reported 11 differences beginning with ``scaled_odd[12]`` in
cycle 268, so the weight holds show on this synthesis as well. The
comparison proves 3,630 of the layout's 5,485 registers' next states as
built under the default draw.

Rows 31 to 34 are of the release 2.0 layout itself (final DEF
``ac8ca39b...``), whose clock tree was built after the candidate's with the
SRAMs' window of 0.5 to 0.65 ns; placement and the clone table are the
candidate's. Row 31 is the sign-off run of the release 2.0 record, and rows
32 to 34 were made on a working build with the same final DEF, row 32 by
the comparison alone with ``--seed 2`` and rows 33 and 34 with the command
above. The gain update's 11 copies carry 56 loads there. The comparison
again proves 3,630 of 5,485 registers' next states as built, and 1,855 of
its 18,673 compare points rest on the random runs.

Rows 35 to 38 are of the derivative's layout (16 taps, the wrapper's
instance ``u_core`` before every name), built by the committed flow in a
working folder whose final DEF equals the release 3.0 build's. Row 35 is the
comparison alone under the default draw and row 36 under ``--seed 2``.
Rows 37 and 38 were made with the same command as rows 33 and 34, with the
pattern and the level's configuration set for the derivative::

    PATTERN='^u_core\.u_gain_update\.(pair_weight_(even|odd)\\\[0|weight_(even|odd)_held|step_held)' \
        SIGNOFF_CONFIG=signoff/echo_canceller_long.toml BUILD_DIR=build/long_l6 \
        tools/rtl_random/compare.sh gain tools/rtl_random/copy_loads.tcl [2]

The gain update's registers have the same 11 copies as on release 2.0, with
35 loads. Under the default draw the comparison leaves 3,113 of its 27,019
compare points to the random runs.

Rows 39 to 46 are of the release 3.1 layouts of both levels (final DEFs
``8cfe0226...`` and ``056a8f40...``). Their RTL has the same function with
28 unread registers removed, synthesis aims at 90% of the period, and the
router's repair keeps the synthesis logic. Rows 39, 40, 43 and 44 are the
comparison alone on copies of each level's final DEF and synthesis netlist,
and rows 41, 42, 45 and 46 were made with the commands of rows 33 and 37,
with ``BUILD_DIR=build/echo_canceller_long`` for the derivative. Written
back with no load moved, each level's routed database gives its final DEF
byte for byte, so the scratch layouts differ from the release layouts in the
moved loads alone. Row 39 repeats the base block's clean sign-off: 43
differences, 3,615 of 5,469 registers' next states proved and 1,855 of
18,625 compare points on the random runs.

Rows 47 to 50 are of the compact block's release 4.0 layout (final DEF
``94ffd6f0...``), built from the same RTL under the level's define
``COMPACT``. Row 47 is its clean sign-off, row 48 the comparison alone with
``--seed 2`` on the same build, and rows 49 and 50 were made with the
command of row 37 with ``SIGNOFF_CONFIG=signoff/echo_canceller_compact.toml``
and ``BUILD_DIR=build/echo_canceller_compact``. The gain update's registers
have the same 11 copies, with 61 loads. As built the comparison leaves 1,908
of its 17,693 compare points to the random runs, and with the loads moved
1,908 of 17,654. Like the derivative on release 3.0 (rows 35 and 36), the
layout fails under the default draw and passes under ``--seed 2``, and with
the loads on their sources it passes under both.

The clone tables hold 449 copies of 333 registers on the base block and 654
copies of 431 registers on the derivative. The gain update's registers have
the same 11 copies on both levels as on release 2.0, with 56 loads on the
base block and 70 on the derivative (35 on release 3.0). Each copy's data pin
reads its source's data net, and its clock pin a leaf of the same gated
clock. Both levels fail as built under both draws, every list beginning
with ``gain_i`` of the input FIR update in cycle 0, and both pass under
both draws with the 11 copies' loads on their sources. The derivative's
27 differences under ``--seed 2`` (row 44) follow its pass on release 3.0
under that draw (row 36), so that pass was the draw, as release 1.0's under
the default one was. As built under the default draw the derivative proves
5,277 of 8,372 registers' next states and leaves 3,095 of 27,334 compare
points to the random runs. With the loads moved the comparison counts 13
registers fewer on each level (5,456 and 8,359).

The four failing runs of row 13 kept these copies:

* ``flight[1..3]`` copies and ``pair_weight_even[0]``'s: ``gain_i``, cycle 0;
* ``pair_weight_odd[0]``'s and ``step_held[0..2]``'s: ``gain_i``, cycle 0;
* ``step_held[3]``'s and ``weight_even_held[0..5]``'s: ``scaled_even``,
  cycle 268;
* ``weight_odd_held[1..5]``'s and three ``xd_older`` copies of the input
  FIR: ``scaled_odd``, cycle 268.

What the rows show
------------------

* The comparison does not see the clock tree: with every clock pin on its
  tree's root (row 6) it reports what it reports on the layout as built. The
  new tree of release 1.1 acts only through placement, that is, through
  which sinks each copy takes and which logic the router rebuilt.
* The differences follow the copies of five groups of the gain update's
  registers: the pair weights ``pair_weight_even[0]`` and
  ``pair_weight_odd[0]`` and the weight holds ``weight_even_held`` and
  ``weight_odd_held``, with the step hold ``step_held`` beside them (rows 11
  to 13). With their 82 loads moved to the sources and all 407 other copies
  kept, the comparison passes under both seeds tried (rows 14 and 15).
* These registers have no reset, sit behind the gain update's clock gate and
  load on an enable, so they change only when an anchor passes. In the random
  runs the first anchor comes after the table's initialisation of 256 cycles,
  which is where the weight holds show (cycle 268, in ``scaled_even`` and
  ``scaled_odd``). The input FIR update's gain registers load from the pair
  weights in every cycle of a core reset, since their gate is held open
  then, and show in cycle 0.
* Each of the 20 copies shares its source's data net and gated clock. The
  equivalence proof requires of every copy that its clock, reset and enable
  pins read its source's nets, and that its data pin reads the same net or
  one proved equal to it. From a
  start state in which a copy equals its source, the two are equal at every
  edge, and moving the copy's loads to the source changes nothing. Rows 1 and
  14 differ, so the random runs must start some of these copies apart from
  their sources. Until its first load, such a copy keeps a value that the RTL
  register does not have.
* A hold loop of the copy's own (row 16) or a split of the sinks by
  destination register (row 17) leaves the differences in place.
* Release 1.0's signed-off layout shows the same differences under seeds 2
  and 3 (rows 4 and 5). Its pass under the default seed was the draw, and the
  item did not come with the power work.

The reason in ``signoff/pending`` says this in short. ``make equivalence``
stands in for the item. It checks the copies as above, then proves the
layout's netlist with the copies folded into their sources equal to the
synthesis netlist, and that equal to the RTL. It leaves out power-up states
in which a copy differs from its source, as a comparison from matching start
states should.

Not run
-------

* Seeds beyond 3, and any seed on the earlier layouts of the power work.
* On release 3.1, draws other than the default and ``--seed 2``, and runs
  that keep some of the 11 copies (as rows 11 to 13) to see which of them
  each level's differences follow.
* A timed layout without these copies: the requirements have every datapath
  register of over 32 sinks cloned, and these have 34 to 89.
* Why the random runs start these copies apart from their sources was not
  found, nor why the other 407 copies show nothing; most of those load on
  every edge or during a core reset, so a start value does not last, but that
  was not tested further.
