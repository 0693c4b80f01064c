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
