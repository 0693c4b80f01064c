RTL freeze and the frozen outline
=================================

The RTL was frozen at commit ``1a933e1``, after the first whole pass had run
every stage and every check on it. Later RTL changes need a reason from a
report, a review or a failing test.

Measured area
-------------

==========================================  ================
figure                                      value
==========================================  ================
standard cells after synthesis              1,121,755 um2
standard cells with scan flops swapped in   about 1,192,700 um2
SRAMs (seven)                               673,866 um2
core at 62% (cells with scan and SRAMs)     3,000,908 um2
core outline at 5:1                         3872.64 x 774.90 um
die outline                                 3882.24 x 782.46 um
==========================================  ================

The area with scan flops is read from the floorplan check on the design after
the scan swap, which gives 62.2% over the frozen core. The core width is a
whole number of 0.48 um sites and the height a whole number of 3.78 um rows
(8068 sites, 205 rows). The flow's setting ``CORE_SIZE`` now holds this
outline, so later netlists no longer move it.

Before the freeze the outline was derived at every run from the synthesized
area without scan, which put the floorplan at 62.1% before the swap and 64.3%
after it.

Effect on the layout
--------------------

The frozen outline is 1.8% wider and 2.0% taller than the last derived one.
The flow at commit ``1a933e1`` (build folder ``build/frz``) gave:

==============================  ===============  ===============
figure                          derived outline  frozen outline
==============================  ===============  ===============
placed setup slack (ns)         +0.206           +0.195
routed setup slack, flow (ns)   +0.220           +0.246
routed hold slack, flow (ns)    +0.032           +0.025
utilization after placement     66.5%            64.1%
router markers                  0                0
==============================  ===============  ===============

The flow's own slack uses nominal parasitics and is not the sign-off figure.
The per-stage report on the routed layout passes all 20 stages of the
transmit path, the shortest stage with logic using 5.13 ns, and 294 registers
with more than 32 sinks were cloned into 406 copies (worst slack of a cloned
register 0.258 ns before and 0.333 ns after). Both reports are kept beside
this record.

Sign-off
--------

Two whole sign-off runs were made on this layout (build folder
``build/frz``). The first, with ``--record``, wrote ``runs/signoff.csv``
and failed on ``rtl``: the comparison with the RTL found no partner for 13
registers that the cloning stage had copied (the update flight flags, the
table's read and write strobes and the lanes' phase rings), started both sides
from different states and reported 2,536 registers as different. The
equivalence proof of the same layout passed (RTL to synthesis netlist 24 s,
synthesis netlist to final 2 s, 406 copies folded). Those registers are now
listed as moved in the sign-off configuration, with the proof as the reason,
and the second run, at commit ``44dc855``, passed every check::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 10 s
    PASS  coverage     3 of 3 items passed, 11 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  crossings    4 of 4 items passed, 143 s
    PASS  macros       7 of 7 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 199 s
    PASS  electrical   19 of 19 items passed, 205 s
    PASS  slack        30 of 30 items passed, 207 s
    PASS  corners      12 of 12 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 356 s
    PASS  constrained  19 of 19 items passed, 357 s
    PASS  clocks       16 of 16 items passed, 357 s
    PASS  sdc          21 of 21 items passed, 357 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  power        4 of 4 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 506 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  rtl          7 of 7 items passed, 839 s
    PASS  lvs          10 of 10 items passed, 872 s
    PASS  drc          3 of 3 items passed, 895 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup slack +0.259 ns (func, slow corner), hold slack +0.040 ns
(fast corner), 106,013 placed cells, 1.31 mm2 of cell area, 66.1%
utilization, 0.104 ns clock skew, 174.2 mW at the typical corner and 0.06%
static IR drop. 1,849 of 18,421 compare points of the RTL comparison rest on
20,000 random cycles. The kit's extra DRC rules, density and the SRAMs'
insides were not checked.
