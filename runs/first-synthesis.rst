First synthesis and the choice of OUT_TAPS
==========================================

The first synthesis of the full RTL, at the planned ``OUT_TAPS`` of 16, gave
147,540 cells against the specification's size of about 105,000 placed cells.
The RTL was at commit ``319ac84``, synthesized at the slow corner with the
process's wire model.

=========================  ===========  ===========
figure                     16 taps      8 taps
=========================  ===========  ===========
synthesized cells          147,540      96,532
registers                  7,407        4,943
standard-cell area (mm2)   1.70         1.12
placed cells               about 151k   102,664
placed worst setup slack   +0.022 ns    +0.219 ns
=========================  ===========  ===========

Cause
-----

Synthesis of the units alone showed where the plan's estimate was low:

* A forward tap costs about 4,100 cells (plan 3,400), with three real
  multipliers per complex product.
* A lane's update, backpropagation, copies and readback cost about 8,400 cells
  (plan 6,500).
* The table, interpolation, gain multiply and the two update units came to
  24,500 cells (plan 18,000), and the input FIR to 12,400 (plan 10,000).

With about 48,000 cells outside the output FIR, the total is about
``48,000 + 4,100 T + 8,400 ceil(T/4)``. That gives 98,000 at 8 taps and
110,500 at 9, before placement adds about 6,000 buffers, clones and ties.

Decision
--------

``OUT_TAPS`` is 8 (two lanes), the value inside the accepted range of 8 to 20
that comes nearest 105,000 placed cells. The model's checks and every bench
case were regenerated for 8 taps, and the full-scale case's echo was moved to
start at tap 0 so that it fits the shorter span.

The placed figures at 8 taps come from the flow at commit ``1f8a1ea``:
102,671 components (seven of them SRAMs), a die of 3808.3 by 767.3 um at 62%
utilization after the floorplan and 67.4% after placement and cloning, and a
worst setup slack of +0.219 ns at the slow corner with ideal clocks, scan,
clock gates, 5% OCV and the specification's uncertainty. No routing was run.
