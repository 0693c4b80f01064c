Integration notes
=================

``echo_canceller`` is a hard block for the chip's four band segments. It sits
as a 5:1 strip between the transmit front end to the north and the receive
front end to the south. This note lists what the chip must provide and what
the block's views assume. The port list and the register map are in the
interface specification. Release 1.2 adds CLIP_COUNT at 0x014, where earlier
releases answer SLVERR, and reads revision 2 in the ID register. Release 1.3
has release 1.2's function in a new layout with spare cells and tie cells,
under release 1.1's outline, ports and pin shapes, so the chip's LEF and pin
plan do not move. Release 1.4 is release 1.3's layout with revision 3 wired
on its spare cells in the metal and via layers alone, so every cell and
the LEF stay as they were. Revision 3 adds the sticky ``clipped`` flag in
bit 2 of STATUS. Software tells revisions 1, 2 and 3 apart by the revision field of
ID (bits 15:8). STATUS bit 2 reads zero before revision 3, and offset 0x014
is unmapped in revision 1, where a read answers SLVERR with zero data.

Release 2.0 is the 160 MHz speed grade. It has release 1.4's function,
register map (revision 3), latencies, outline and pins in a new base-layer
layout, and its LEF abstract differs from release 1.4's only in the antenna
figures of its pins (section Hand-off views).

Release 3.0 adds a second block, ``echo_canceller_long``, with a 16-tap
output FIR on a larger outline, and keeps ``echo_canceller`` as release 2.0
(section The long-span derivative).

Release 3.1 lays both blocks out again with the same function, register map,
latencies, outlines, pins and pin order (section Release 3.1).

Release 4.0 adds a third block, ``echo_canceller_compact``, which is
``echo_canceller`` at its ports with smaller history memories, a smaller
outline and pins of its own places (section The compact derivative).

Release 4.1 keeps all three layouts and their views, and adds fill to each
block's GDS (section Fill). The chip's fill keeps out of the blocks on every
layer but TopMetal2.

Clocks
------

==============  ================  ===================  ===========
clock           port              functional mode      shift mode
==============  ================  ===================  ===========
``core_clk``    ``clk``           6.25 ns (160 MHz)    40 ns
``axi_clk``     ``s_axi_aclk``    12.5 ns (80 MHz)     40 ns
==============  ================  ===================  ===========

Up to release 1.4 the functional periods were 6.667 ns (150 MHz) and
13.334 ns.

``s_axi_aclk`` must be ``clk`` divided by two from the same source and phase
aligned with it: each of its rising edges must reach its pin within 100 ps of
a rising edge of ``clk`` at the ``clk`` pin, at every corner (specification,
Clocks). Paths between the two clocks are ordinary timed paths with no
synchronizer, so the chip must meet this figure. The constraints (``constraints/common.sdc``, read
by both modes) add the 100 ps to the uncertainty of every crossing in both
directions, which gives 0.3 ns for setup and 0.15 ns for hold between
``core_clk`` and ``axi_clk``, against 0.2 ns and 0.05 ns within one clock.
Cell and net delays carry 5% on-chip variation.

The block's own trees start at the two pins. Their insertion delay is the
mean arrival at the registers, midway between early and late, with the SRAMs
and clock gates left out. Release 2.0's figures come from its sign-off run
(run record: release 2.0), and releases 1.3 and 1.4 read the same to the
picosecond in theirs (run records: release 1.3 and release 1.4).

==============  ============  ==========  ==========  ==========
clock           release       slow (ns)   typical     fast
==============  ============  ==========  ==========  ==========
``core_clk``    2.0           1.848       1.147       0.745
``axi_clk``     2.0           1.831       1.138       0.756
``core_clk``    1.3 and 1.4   1.828       1.135       0.740
``axi_clk``     1.3 and 1.4   1.857       1.160       0.781
==============  ============  ==========  ==========  ==========

The skew inside the block is the sign-off's spread of the registers'
arrivals on ``core_clk``, read at the slow corner, and the port registers'
spread is the largest distance from the mean of a register on a port path in
the functional mode. ``axi_clk``'s port registers spread by 0.03 ns or less
at every corner.

=======================  ============  ==========  ==========  ==========
figure                   release       slow (ns)   typical     fast
=======================  ============  ==========  ==========  ==========
skew                     2.0           0.324
port registers' spread   2.0           0.150       0.086       0.058
skew                     1.3 and 1.4   0.187
port registers' spread   1.3 and 1.4   0.112
=======================  ============  ==========  ==========  ==========

Release 1.2 had 0.175 ns of skew at the slow corner. The leaves of the tree
are small buffers (specification, Clock tree), so the skew is above release
1.0's (0.086 ns) at the same latency.

For a chip-level path into or out of the block, the Liberty views already
hold each port register's own arrival, so the skew inside the block costs a
chip path only the spread of the port registers about the mean. That spread
is 0.150 ns at the slow corner in release 2.0 (0.112 ns up to release 1.4),
which the block's port budgets were met with. A chip path that is timed
against the mean latency alone should keep that much of its setup and hold
margin for it.

SRAM clocks
~~~~~~~~~~~

Each SRAM takes its clock from a buffer of its own, ahead of the registers'
mean arrival (specification, Clock tree). Both clock pins of an SRAM arrive
together. In release 2.0 the seven SRAMs are ahead of the mean by:

==========  ===============
corner      advance (ns)
==========  ===============
slow        0.59 to 0.70
fast        0.23 to 0.28
==========  ===============

The chip sees nothing of this at the pins. No path from an input port ends
at an SRAM and no path to an output port starts at one, so neither the
Liberty views nor the port budgets carry the advance, and the insertion
delay above leaves the SRAMs out. Up to release 1.4 the SRAMs sat on the
tree's leaves like the registers.

Resets
------

Both resets are active low and pass synchronizers in the block, so every
register changes on an edge of its own clock. Both clocks must run during
reset.

===================  ==========  ============  ================================
port                 domain      synchronizer  minimum low time
===================  ==========  ============  ================================
``rst_n``            core        3 stages      4 ``s_axi_aclk`` periods
``s_axi_aresetn``    AXI         2 stages      4 ``s_axi_aclk`` periods
===================  ==========  ============  ================================

The low time is counted in consecutive rising edges of ``s_axi_aclk``, which
is twice as many edges of ``clk`` (specification, Resets). A shorter pulse
may leave the synchronizers or the AXI side's view of the core reset
uncleared.

If R is the first rising edge of ``clk`` that samples ``rst_n`` high, the
core's cycle 0 starts at edge R + 2. The block then runs ``memory_init`` for
256 cycles, in which it takes no transmit sample and the AXI side accepts no
transfer. ``init_done`` in ``STATUS`` is set from cycle 256. The AXI side
sees the core reset one cycle before the core does. In an AXI reset,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the first ``s_axi_aclk``
edge that samples ``s_axi_aresetn`` low, as AMBA AXI4 asks of a slave in
reset, and the slave's other outputs go low within three edges of the
assertion.

Port timing
-----------

The block is timed against the outside delays below. Each is the largest
delay that the chip may spend outside the block, counted from the clock's
mean arrival at the block's registers, not from the clock pin. The least
outside delay is 0 ns on every port, so the block meets hold even when the
chip adds no delay outside. The closest port is ``scan_in[7]``, into the
first stage of the AXI reset synchronizer, with 0.051 ns of hold at the fast
corner in release 2.0 (0.106 ns in release 1.3). The budgets are those of
``constraints/func.sdc`` and ``constraints/shift.sdc``, and sign-off compares
them with the locked limits. They are the same as in release 1.4.

=========  =============================================  ============  ==========  ===========
mode       ports                                          clock         input (ns)  output (ns)
=========  =============================================  ============  ==========  ===========
func       ``tx_*``, ``rx_*``                             ``core_clk``  2.7
func       ``rst_n``                                      ``core_clk``  2.7
func       ``out_*``                                      ``core_clk``              3.0
func       ``s_axi_*``                                    ``axi_clk``   6.7         6.7
func       ``scan_en``, ``scan_mode``, ``scan_in[6:0]``,  ``core_clk``  2.7         3.0
           ``scan_out[6:0]``
func       ``scan_in[7]``, ``scan_out[7]``                ``axi_clk``   2.7         3.0
shift      ``tx_*``, ``rx_*``, ``rst_n``, ``out_*``,      ``core_clk``  10.0        10.0
           ``scan_en``, ``scan_mode``, chains 0 to 6
shift      ``s_axi_*``, chain 7                           ``axi_clk``   10.0        10.0
=========  =============================================  ============  ==========  ===========

Every input is driven by the equivalent of ``sg13g2_buf_4`` and every output
is loaded with 20 fF. In the functional mode ``scan_en`` and ``scan_mode``
are held low by case analysis, and in the shift mode high.

The project's constraints count each budget from the clock pin of the
register that lies nearest the mean arrival, which a metal-only change can
move. The handed-off SDCs count it from the clock port instead. Each file
first states every clock's insertion delay as a comment, and each budget is
the table's figure with that insertion added for an input and taken off for
an output. The timer takes a reference pin's late arrival for setup and its
early arrival for hold, so the insertion for ``-max`` is the mean late
arrival at the slow corner and the one for ``-min`` the mean early arrival
at the fast corner. On release 2.0's layout:

==============  ===========  ===========  ========================  ========================
clock           ``-max``     ``-min``     input budget              output budget
                (slow, ns)   (fast, ns)   ``-max``, ``-min`` (ns)   ``-max``, ``-min`` (ns)
==============  ===========  ===========  ========================  ========================
``core_clk``    1.9616       0.6968       4.6616, 0.6968            1.0384, -0.6968
                                          (``tx_*``, ``rx_*``)      (``out_*``)
``axi_clk``     1.9431       0.7106       8.6431, 0.7106            4.7569, -0.7106
                                          (``s_axi_*``)             (``s_axi_*``)
==============  ===========  ===========  ========================  ========================

With these SDCs every port path has the slack that the project's
constraints give it, within 2 ps for setup at the slow corner and 0.5 ps
for hold at the fast corner. They are meant for setup at the slow corner
and hold at the fast corner: at the other corner each budget is off by the
change of the insertion, 1.1 to 1.2 ns. Up to release 1.4 the handed-off
SDCs kept the constraints' reference pin.

The Liberty views time the block from its clock pins, with the insertion
delay inside their arcs. At the slow corner, for example, ``out_i[0]``
follows ``clk`` by about 2.7 ns with no load and ``tx_i[0]`` needs about
0.9 ns of hold in release 2.0 (2.5 ns and 1 ns up to release 1.4), both
mostly the insertion delay given under Clocks.

Pins
----

The die is 3882.24 um by 782.46 um with its origin at the lower left corner.
The north SRAM row spans x = 150.24 to 2339.15 um and the south row x =
150.24 to 3082.19 um, both with a 40 um halo. Signal pins are placed on the
die edge in four groups, each spread evenly over its window in the
dictionary order of the port names. The figures below are read from the
routed DEF and are pin centres. The floorplan and the pins are the same in
the layout of the RTL freeze and in every release, which the sign-off's
frozen check of release 1.3 confirms against release 1.1. Release 2.0's
abstract has release 1.4's outline, pins, pin shapes and obstructions.

=======================  ====  ======  ======  =========================  =========================
group                    pins  edge    layer   window (um)                pins placed (um)
=======================  ====  ======  ======  =========================  =========================
``tx_*``                 25    north   Metal2  x = 10 to 110.24           x = 12.00 to 108.00
``clk``, ``rst_n``       2     north   Metal2  x = 2379.15 to 2399.15     x = 2384.16 and 2394.24
``rx_*``, ``out_*``      54    south   Metal2  x = 3382.24 to 3882.24     x = 3386.88 to 3877.44
``s_axi_*``, ``scan_*``  126   west    Metal3  y = 180.75 to 598.82       y = 182.28 to 597.24
=======================  ====  ======  ======  =========================  =========================

The windows follow from the layout settings:

* The transmit window runs from 10 um to the north row's west end less its
  halo. The row starts at ``MACRO_WEST_OFFSET`` (150 um, on the nearest
  site). The floorplan check also requires every transmit pin to lie within
  ``TRANSMIT_WINDOW`` (150 um) of the west edge.
* ``clk`` and ``rst_n`` take the 20 um just east of the north row's halo.
* The receive window is the east ``RECEIVE_WINDOW`` (500 um) of the south
  edge. It must also start east of the south row's halo, which ends at x =
  3122.19 um.
* The west window lies between the halos of the two rows, so no pin faces an
  SRAM. ``s_axi_aclk`` is the lowest pin on it.

Every pin is 0.2 um wide and 0.72 um deep. The LEF abstract obstructs Metal1
to TopMetal1 over the whole outline, so the chip reaches each pin from
outside the edge it sits on.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 4 um wide, which
run over nearly the whole height of the die. Each net has a strap every
50 um, and the two nets interleave.

=======  ======  ==============================
net      straps  strap centres (um)
=======  ======  ==============================
VDD      77      x = 42.3 to 3842.3
VSS      78      x = 17.3 to 3867.3
=======  ======  ==============================

Below them the grid has horizontal Metal5 straps and Metal1 rails. Signals
use Metal1 to Metal5.

At the typical corner, in the functional mode and on the testbench's
sustained workload, the block draws 150.2 mW in release 2.0 at 160 MHz.
The SRAMs take 28.1 mW of it, the flops 53.7 mW and the clock tree 15.0 mW,
and leakage 0.02 mW (run record: release 2.0). At 150 MHz the block drew
138.3 mW in releases 1.3 and 1.4, of which the SRAMs took 26.3 mW, the flops
50.1 mW and the clock tree 13.0 mW (run record: release 1.4), 139.3 mW in
release 1.2, 138.6 mW in release 1.1 and 175.6 mW in release 1.0.

TopMetal2
~~~~~~~~~

TopMetal2 is the chip's, and the block keeps out of it entirely. Its GDS
holds no TopMetal2 shape on any datatype, and its LEF abstract obstructs
Metal1 to TopMetal1 but not TopMetal2. The chip may therefore run TopMetal2
anywhere over the block, and it reaches the supply pins through TopVia2
where its straps cross them. ``make topmetal2`` checks the block's GDS with
``scripts/check_topmetal2.py`` and fails on any TopMetal2 shape. Given a
chip GDS and ``--allow-drawn``, the same script checks the kit's rule
TM2.bR, which asks for 5 um of space beside a TopMetal2 line wider than 5 um
over a run of more than 50 um.

Fill
~~~~

Each block carries its own fill on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1, drawn by the kit's fill procedures into the top cell of the
delivered GDS (specification, Tape-out verification: fill and the whole DRC
deck). The chip's fill must keep out of the block's outline on every layer
but TopMetal2. The block leaves a band along its edge free of fill, so that
the chip's wires may run up to the edge with the kit's fill spacing:

==============  ==========  ==================================================
layer           band (um)   rule that sets it
==============  ==========  ==================================================
TopMetal1       3.05        TM1Fil.c (3 um), at the fill procedure's distance
Metal1 to 5     0.42        MnFil.c
Activ, GatPoly  1.5         AFil.i, which covers AFil.c and GFil.d (1.1 um)
==============  ==========  ==================================================

The chip's TRANS shapes must stay 0.58 um outside the block's edge, and
1.85 um outside it where TopMetal1 fill lies, to keep MnFil.d and TM1Fil.d.

The block draws no TopMetal2, fill included. The chip may route and fill
TopMetal2 over the whole block. Each block's global density per layer after
fill, in percent:

=========  ==================  =======================  ==========================
layer      ``echo_canceller``  ``echo_canceller_long``  ``echo_canceller_compact``
=========  ==================  =======================  ==========================
Activ      38.05               38.24                    38.49
GatPoly    21.46               21.27                    21.03
Metal1     37.50               37.17                    38.17
Metal2     29.90               28.78                    27.45
Metal3     32.29               30.85                    30.04
Metal4     36.50               35.08                    34.69
Metal5     33.02               34.05                    31.89
TopMetal1  25.67               26.52                    26.13
=========  ==================  =======================  ==========================

Metal2, Metal3 and Metal5, and Metal4 on the compact block, stay below the
kit's global minimum of 35%, because the fill procedure reaches only the
space at least 1.84 um wide between the block's wires. On the long-span
block the lowest 800 um windows of Metal2 to Metal4 also stay below 25%
(specification, Tape-out verification, Density). The chip's own fill and
wiring around the block count toward the chip's global figures. The LEF
abstract and every other view are as released, and ``make check-views
RELEASE_LEF=...`` holds the abstract to the release's.

The chip's TopMetal2 can add capacitance to the block's upper wires. A
grounded TopMetal2 sheet over the whole die, added to the fill in the
block's extraction, bounds what any TopMetal2 wiring or fill above it can
add. It gives the block's Metal5 wires about 0.8 fF more per mm. On the
compact block with its fill it takes a further 8.6 ps of setup and 0.05 mW,
and hold does not move (run record: release 4.1).

Feed points and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The IR figure assumes that the chip's horizontal TopMetal2 straps are 100 um
apart for each net, the two nets half a pitch apart, and that they feed the
block only where they cross the block's own straps of the same net, taking
every second strap (100 um apart). ``scripts/ir_sources.py`` writes these
points from the routed DEF into ``[power]`` of the sign-off configuration,
and must be run again after any change of the outline or the grid.

=======  ===================================  ============================  ======
net      TopMetal1 straps fed (x, um)         TopMetal2 straps (y, um)      points
=======  ===================================  ============================  ======
VDD      42.3 to 3842.3, 39 straps            25 to 725, 8 straps           312
VSS      17.3 to 3817.3, 39 straps            75 to 775, 8 straps           312
=======  ===================================  ============================  ======

The analysis is static, with ideal supplies at the feed points and the power
of the sign-off workload. The specification gives the block 1% on each rail.
On the release 2.0 layout, at the assumed pitch, the sign-off reads 0.056% on
VDD and 0.064% on VSS at 150.2 mW (run record: release 2.0), and on the
release 1.3 and 1.4 layouts it read 0.054% and 0.061% at 138.3 mW (run
records: release 1.3 and release 1.4). The table shows what fewer feeds do on
the release 1.1 layout, whose grid releases 1.2 and 1.3 keep.

=========  ===============  =================  =================
pitch      points per net   VDD drop           VSS drop
=========  ===============  =================  =================
100 um     312              0.066% (0.79 mV)   0.062% (0.74 mV)
200 um     80               0.086% (1.03 mV)   0.080% (0.96 mV)
400 um     20               0.293% (3.52 mV)   0.227% (2.73 mV)
=========  ===============  =================  =================

The 100 um row is the whole sign-off run of release 1.1, which read the same
figures as release 1.2. The other rows come
from the IR check alone on the same layout, with a scratch copy of the
sign-off configuration whose feed points were written with ``--pitch 200`` or
``--pitch 400``, as in the run record on IR drop against the chip's feed
pitch (run record: power recovery)::

    python3 scripts/ir_sources.py build/echo_canceller/final/final.def --pitch 200
    signoff run pitch-200.toml --only ir --out build/signoff/h-ir-200 -j 4

Even at 400 um the drop stays far below the limit. The drop of the chip's own
TopMetal2 grid and supply comes on top of these figures.

Scan
----

The block is full scan. Every flip-flop of the function is a scan flop on
one of eight chains, chain n running from ``scan_in[n]`` to ``scan_out[n]``.
The lengths below are those of release 1.4, as the stitching after the
cloning stage of release 1.3 reports them with the change's flop added
(``clone/scan_chains.rpt`` of the build). Release 2.0 is stitched anew, and
its lengths are those of its own report. ``make scan-shift`` shifts a
pattern through every chain of the routed netlist at the lengths that its
build reports. The other 179 spare flops of release 1.4 are on no chain
(section Spare cells), nor is any spare flop of release 2.0.

=========  ==================  =======
chain      clock               flops
=========  ==================  =======
0          ``clk``             756
1 to 3     ``clk``             757
4          ``clk``             758
5 and 6    ``clk``             757
7          ``s_axi_aclk``      76
total                          5,375
=========  ==================  =======

The flop of STATUS bit 2 (``spare_019_00``) sits on chain 4 between
``u_gain_multiplier.u_delay[0][29]`` and ``u_control_registers.read_data[24]``.

No chain changes clock. To shift, the tester holds ``scan_mode`` and
``scan_en`` high and runs both clocks at the shift period. ``scan_mode``
opens every clock gate and takes both resets straight from their ports,
without the synchronizers. In the functional mode both are held low. Only the
resets and the shift path are specified with ``scan_mode`` high.

Hand-off views
--------------

``make views`` writes every hand-off file from one routed database into the
build folder's ``views/``, together with ``manifest.sha256``, and
``make check-views`` checks the folder. Both run in CI and in
``make signoff``. Each corner's timing view comes from a session of its own,
so the fast model never takes the slow corner's clock-to-output.

=============================  ======================================================
view                           what the check compares
=============================  ======================================================
``echo_canceller.gds``         equal to the filled GDS, which the TopMetal2 and fill
                               checks and sign-off's DRC and LVS read
``echo_canceller.lef``         size equal to the die, pins and directions equal to
                               the routed DEF's; with ``--release-lef``, header,
                               pins, pin shapes and obstructions equal to that
                               release's, and the pins whose antenna figures
                               differ counted
``echo_canceller_slow.lib``,   one cell with the DEF's signal pins, library name,
``echo_canceller_fast.lib``    voltage and temperature of its own corner, every
                               output faster at the fast corner
``echo_canceller.v``           no fill cell, instances and cell types equal to the
                               routed DEF's without fill
``echo_canceller_slow.spef``,  of the design, each connected net once, the slow
``echo_canceller_fast.spef``   capacitance above the fast
``echo_canceller_func.sdc``,   written by the timer after the project's constraints,
``echo_canceller_shift.sdc``   so port delays stand as numbers against the clock
                               ports; no sourced file, outside path, sign-off helper
                               or internal pin, cell or net; each clock's insertion
                               stated, within 5 ps of the mean late arrival at the
                               slow corner and the mean early arrival at the fast
                               corner; every budget the project's plus or minus that
                               insertion; each read alone by a fresh OpenROAD with
                               the netlist at both corners, with both clocks on their
                               ports and its mode's case analysis
``echo_canceller_stages.rpt``  the per-stage report of this layout with the slow
                               SPEF of the folder, complete
``echo_canceller_clones.txt``  equal to the build's clone table, every register and
                               copy present in the routed DEF
=============================  ======================================================

Each file must match its line of the manifest. The Liberty views are timing
models of the functional mode, so ``scan_en`` and ``scan_mode`` carry no arcs
in them. The written SDCs state their port budgets against the clock ports
(section Port timing). Up to release 1.4 they kept the timer's
``-reference_pin`` on one internal register's clock pin, so they needed the
netlist to be read. The SPEF capacitance is the nominal extraction scaled by
1.12 at the slow corner and 0.88 at the fast corner, the spread of the kit's
other rule sets. Figures that rest on the SRAMs' Liberty are estimates from
the kit's model of the macro.

Release 2.0's LEF abstract equals release 1.4's in its header, size, pins,
pin shapes and obstructions. Only antenna figures differ, on 184 of the 209
pins, because each pin's net is routed anew inside the block:

* the partial metal and cut areas and the antenna ratios follow the new
  wires;
* the gate areas follow the first cells at the inputs, which the new
  layout's repair chose anew: 27 inputs have a larger port buffer, 27 a hold
  delay cell, and ``scan_en`` and ``scan_mode`` other cells, while on the
  rest only the layer that reaches the gate moves;
* the diffusion areas follow the drivers and diodes. ``out_valid`` and two
  bits of ``s_axi_rdata`` have other drivers, and the router's diodes sit on
  ``s_axi_wdata[17]``, ``scan_in[0]``, ``scan_in[2]`` and ``scan_in[4]``
  instead of ``s_axi_wdata[0]``, ``s_axi_wdata[4]`` and ``scan_in[3]``.

The chip's antenna check must therefore read release 2.0's LEF, while its
floorplan and pin routing stay as they were.

Spare cells
-----------

The layout holds 90 islands of spare cells, 1,620 spare cells with their
720 tie cells, 30,863 um2 in all, 1.50% of the 2.05 mm2 of standard-cell
rows (specification, Spare cells). They are counted apart from the
function's cells in every figure of this note. Every point of the rows lies
within 150 um (Manhattan) of an island's centre. A script finds them by
name: every instance whose name starts with ``spare_`` is a spare cell or a
spare tie, and ``spare_NNN_`` selects island ``NNN``, numbered west to east
from 000 to 089. Each island is two rows, its positions in this order:

========  ==========================================================
row       positions and cells
========  ==========================================================
lower     00 ``sdfrbpq_1``, 01 ``nand2_1``, 02 ``nor2_1``, 03 ``and2_1``,
          04 ``xor2_1``, 05 ``mux2_1``, 06 ``a21oi_1``, 07 ``buf_4``,
          08 ``inv_1``
upper     09 ``sdfrbpq_1``, 10 ``nand2_1``, 11 ``nor2_1``, 12 ``or2_1``,
          13 ``xnor2_1``, 14 ``a22oi_1``, 15 ``o21ai_1``, 16 ``buf_2``,
          17 ``inv_1``
========  ==========================================================

The island's ties are ``spare_NNN_tie00`` to ``tie07``: seven
``sg13g2_tielo`` that hold its 43 inputs, 7 each at most and each input on
the nearest one with room, and one ``sg13g2_tiehi`` at the east end of the
upper row with its output open. An unused spare's output is open, and an
unused spare flop's clock and reset are low, so it loads no clock tree and
holds 0. Spare cells are fixed and do-not-touch, and every check of the
sign-off sees them: unused ones pass the structure, equivalence, RTL,
gate-level, timing and power checks with no entry of their own, and the
flop that release 1.4 uses needs one only in the frozen check's clock tree.
The scan shift test counts the 179 unused spare flops apart from the
chains.

Release 1.4 uses seven of them, six in island 019 and one in island 017,
for STATUS bit 2 and ID revision 3:

===================  ===========  ================================================
spare                cell         use
===================  ===========  ================================================
``spare_019_00``     sdfrbpq_1    the ``clipped`` flag, on a core clock leaf and
                                  chain 4
``spare_019_14``     a22oi_1      the flag's next state, inverted
``spare_019_08``     inv_1        the flag's next state
``spare_019_03``     and2_1       STATUS read select
``spare_017_05``     mux2_1       STATUS bit 2 into ``read_data[2]``
``spare_019_12``     or2_1        ID bit 8 into ``read_data[8]``
``spare_019_tie07``  tiehi        the flag's asynchronous reset held off
===================  ===========  ================================================

1,614 spare cells (179 flops) and 89 open tie-highs are left, and every island
but 017 and 019 is whole. ``eco/status_clipped/spares_used.txt`` lists the
seven, and ``SPARES_USED`` names that file in release 1.4's default build.
Release 2.0 has revision 3 in its RTL and uses no spare cell.

A metal-only change uses the islands as follows:

* Write the change's logic in its folder under ``eco/`` as signals, each an
  expression of the released netlist's registers, and gates, each a spare
  cell kind with its pins. ``scripts/spare_change_plan.py`` finds a net of
  the released layout that carries each signal, by simulating the released
  netlist over random register states with clone copies tied to their
  sources, and stops if none does.
* The planner takes each gate from the island nearest the pins that the
  gate joins, and writes the map of new nets and pin moves and the list of
  used spares. Both are committed in the change's folder, and the build
  writes them again and stops if they differ. One spare costs a path 0.41 to
  0.68 ns at the slow corner at the farthest point of the rows
  (specification, Spare cells).
* Each used input moves from its tie net to the logic's net, each used
  output gets a net, and every unused input stays on its tie. Spares, ties
  and their nets are do-not-touch, so the stage lifts that for the move and
  sets it again. A pin that the change holds at a constant goes to the
  island's ``tiehi`` or to a tie with a free slot.
* A new state bit is a spare flop. Its clock comes from a leaf of the core
  tree with fewer than 8 sinks, or from the island's ``buf_4`` (or
  ``buf_2``) made a new leaf on a branch net with fewer than 8 loads. Its
  reset pin goes to the island's ``tiehi``, as the function flops hold
  theirs high, and the core reset acts through its D logic, as in every
  register of the block. Its scan enable comes from a branch of the
  ``scan_en`` tree with fewer than 8 loads, and it goes into the nearest
  chain link whose net has room. The planner writes the stitching report
  with that chain one flop longer.
* Routing is incremental. A net that only gains a pin keeps its wires and
  gains a branch, and a net that loses one (a tie net, a moved data pin) is
  routed again, so no stub is left. The router takes one layer range for
  every net, so a change's nets cannot be held to fewer layers than the
  rest: they take Metal2 to Metal5 and their vias. ``make mask-list`` names
  the GDS layers that differ from the release's stream.
* Sign the change off with ``keep = ["ports", "pins", "pin_order",
  "outline", "base_layers", "clock_tree"]``, ``layers`` naming the layers
  that must not change (the four above Metal5), and ``except`` naming the
  flops and buffers that join the clock tree. The check counts such a flop
  in its ``cells_added`` figure, although ``base_layers`` finds every cell
  as it was.
* The sign-off's equivalence check compares the layout with a whole new
  synthesis of the changed RTL. The layout itself implements the released
  synthesis netlist with the change's gates (``scripts/change_netlist.py``),
  and ``make equivalence`` proves the changed RTL equal to the new synthesis
  and that netlist equal to the layout. Where the new synthesis builds the
  multipliers otherwise, as for release 1.4, the step between the two
  netlists is left undecided, and ``signoff/pending`` says so.
* Close timing without the post-route ECO stage's repairs, which add cells.
  A path that misses takes a nearer island or a faster spare instead.

It may not add, move, resize or remove a cell (fill included), leave an
input open, or move a tie cell. Logic wider than one island's mix takes the
next island's cells with that island's wire.

Tie cells
---------

Every constant input pin is driven by a tie cell near it, at most 8 pins a
tie and each pin within 80 um of its tie's output, with at most 250 um of
routed wire on a tie net (specification, Tie cells). The flow fills a tie
with 7 pins at most, so every tie keeps a slot for a later change. No buffer
or inverter carries a constant. The two constant response bits keep their
port buffers. The tie cells are named ``tie_high_NNNNN`` and
``tie_low_NNNNN`` and are do-not-touch, so no repair merges or buffers them.

=============================  ===========  ===========
figure                         release 1.2  release 1.3
=============================  ===========  ===========
constant input pins            7,205        7,193
tie cells                      1,818        1,128
buffers and inverters on       1,106        0
constant nets, port buffers
aside
pins a tie, at most            no bound     7
farthest pin from its tie      no bound     71.5 um
longest tie net                no bound     201.5 um
=============================  ===========  ===========

The counts leave the spare islands and their ties out.

The long-span derivative
------------------------

``echo_canceller_long`` (release 3.0) is a second hard block for nodes on
longer cables. It has release 2.0's function with a 16-tap output FIR (four
lanes), at the same 160 MHz grade. Its ports, their edges and order, the
clocks and their periods, the modes, the resets and their minimum lengths,
the port budgets and the register map are those of ``echo_canceller``, and
everything in the sections above holds for it except the figures below. ID
reads 0x5EC10310 (16 taps) and the output coefficients read back at 0x200
to 0x23C (interface, Tap count). The base block and the derivative are not
interchangeable in the floorplan: the derivative's die is larger, and its
receive and output pins lie further east.

Its views carry its name (``echo_canceller_long.gds``, ``.lef``,
``_slow.lib``, ``_fast.lib``, ``.v``, ``_slow.spef``, ``_fast.spef``,
``_func.sdc``, ``_shift.sdc``, ``_stages.rpt`` and ``_clones.txt``), and
``make views DESIGN=echo_canceller_long`` and ``make check-views
DESIGN=echo_canceller_long`` write and check them as above. Its figures come
from the clean sign-off run of release 3.0 (run record: release 3.0):

=====================================  ========================  ========================
figure                                 ``echo_canceller``        ``echo_canceller_long``
=====================================  ========================  ========================
die (um)                               3882.24 by 782.46         4464.48 by 899.64
``tx_*`` pins, north edge (um)         x = 12.00 to 108.00       x = 12.00 to 108.00
``clk``, ``rst_n``, north edge (um)    x = 2384.16 and 2394.24   x = 2384.16 and 2394.24
``rx_*``, ``out_*``, south edge (um)   x = 3386.88 to 3877.44    x = 3969.12 to 4459.68
``s_axi_*``, ``scan_*``, west (um)     y = 182.28 to 597.24      y = 182.70 to 714.00
``core_clk`` insertion, ``-max`` at    1.9616                    2.3126
slow, ``-min`` at fast (ns)            0.6968                    0.8274
``axi_clk`` insertion (ns)             1.9431, 0.7106            2.3534, 0.8277
skew at the slow corner (ns)           0.324                     0.355
port skew, sign-off figure (ns)        0.162                     0.239
SRAM advance, slow and fast (ns)       0.59 to 0.70, 0.23 to     0.53 to 0.67, 0.21 to
                                       0.28                      0.28
transmit and receive latency           20 and 2 cycles           20 and 2 cycles
power, typical corner                  150.2 mW                  223.2 mW (budget 230)
IR drop, VDD and VSS                   0.056%, 0.064%            0.069%, 0.088%
=====================================  ========================  ========================

The pins are placed by the same rules, so those of the north edge keep their
places and the receive window is the east 500 um of the longer south edge.
The SRAM rows are as in the base block, and the four lanes fill the strip
east of the north row. The insertion delay is 0.35 ns longer, from the
longer trunk, so the Liberty views' clock-to-output and hold figures at the
ports grow by about that much, and a chip path timed against the mean
latency should keep the port skew of 0.239 ns at the slow corner, against
the base block's 0.162 ns by the same measure. The chip must budget 230 mW for each copy, 920 mW for four, and its
own grid may take 2% of the supply against the block's 1% (specification,
IR drop).

Later changes
-------------

A released layout is not laid out again for a later change. The change is
made on its routed database, so that everything the change does not need
keeps its cells and wires. Each change has a folder under ``eco/`` holding
the RTL patch against the released commit (written by
``scripts/eco_patch.sh`` with the checksums of the released RTL) and its own
sign-off configuration. A functional change adds the list of registers whose
next state changes and the script that edits the database, and a metal-only
change its logic, the spare map and the list of used spares. ``rtl/`` holds the changed RTL, and make
gets the released RTL back by applying the patch in reverse.

For a functional change the steps are those of the clip count, release 1.2
(run record: clip count ECO):

* synthesis of the changed RTL with the released run's operator choices;
* the new registers and the fan-in cones of the changed ones, taken from
  that netlist (``scripts/eco_cones.py``) down to registers, ports, SRAM
  pins and nets that also feed an unchanged register;
* the same edit made in the released synthesis netlist
  (``scripts/eco_netlist.py``), the netlist the new layout implements;
* the edit of the released final database, with released nets isolated
  behind a buffer, new cells placed, sized and buffered with every released
  cell and net held, new flops on the nearest chain and leaf, and only the
  touched nets routed again;
* the ECO stage and the final stage as in a normal build, with the released
  cells fixed and kept.

From release 1.3 a metal-only change takes its new logic from the spare
islands (section Spare cells) and rewires it with the metal and via layers
alone, so no cell is added, moved or resized.

The configuration includes the block's limits unchanged. A functional
change's synthesis netlist is the released one with the change's cones, a
metal-only change's the whole new synthesis (section Spare cells), and a
``[frozen]`` table compares the final layout with the released DEF:

==========  ==============================================  =========================
change      ``keep``                                        ``except``, ``layers``
==========  ==============================================  =========================
functional  ``ports``, ``pins``, ``pin_order``,             removed gates and added
            ``outline``, ``placement``, ``clock_tree``      registers, with the reason
metal-only  ``ports``, ``pins``, ``pin_order``,             flops that join the clock
            ``outline``, ``base_layers``, ``clock_tree``    tree; the layers that must
                                                            not change
==========  ==============================================  =========================

The check records the cells added, removed, resized and moved and the nets
rerouted, which the change's run record quotes.

Release 3.1
-----------

Both blocks were synthesized and laid out again (run record: release 3.1).
The function is bit-exact, so software and the chip's test patterns for the
function stay as they are. Ports, LEF pin shapes, pin order, outlines, the
power straps and the SRAMs are those of the last release of each block
(release 2.0 and release 3.0). What the chip sees anew:

* The scan chains have new lengths, since the RTL stores 28 fewer bits, the
  derivative's lanes 32 more each, and the layout copies a different set of
  registers (run record: release 3.1, census). Chain n still runs from
  ``scan_in[n]`` to ``scan_out[n]`` on the same clocks.

  =========  ==================  ===================  ===================
  chain      clock               ``echo_canceller``   ``echo_canceller_long``
  =========  ==================  ===================  ===================
  0          ``clk``             761                  1,161
  1 to 5     ``clk``             762                  1,161
  6          ``clk``             762                  1,162
  7          ``s_axi_aclk``      78                   80
  total                          5,411                8,208
  =========  ==================  ===================  ===================

* The clock trees' insertion delays, which the handed-off SDCs state:

  ========================  =====================  =====================
  clock, block              ``-max`` slow (ns)     ``-min`` fast (ns)
  ========================  =====================  =====================
  ``core_clk``, base        1.9458 (was 1.9616)    0.6991 (was 0.6968)
  ``axi_clk``, base         1.9900 (was 1.9431)    0.7273 (was 0.7106)
  ``core_clk``, derivative  2.0041 (was 2.3126)    0.7129 (was 0.8274)
  ``axi_clk``, derivative   2.0286 (was 2.3534)    0.7162 (was 0.8277)
  ========================  =====================  =====================

* The Liberty views. The port budgets are unchanged (section Port
  timing), and every port meets them at sign-off, but the layout now gives
  slack beyond its target back to area and power, so the AXI4-Lite ports
  use more of their budget than before. At the slow corner the largest
  setup requirement of ``s_axi_araddr`` and ``s_axi_awaddr`` grew from about
  0.1 ns to 2.5 ns on both blocks, and the latest clock-to-output of the
  base block's ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_rdata``
  from 4.2, 4.5 and 4.9 ns to 5.6 ns, against the 5.8 ns that a 6.7 ns
  outside delay leaves in the 12.5 ns period. The core-clock ports moved
  by less than 0.5 ns, mostly earlier.
* The LEF's antenna figures on the pins. The largest partial area ratio of
  a pin fell from 218.8 to 195.7 on the base block and from 458.2 to 330.3
  on the derivative, and the gate areas are unchanged.
* Power at the typical corner, in the functional mode on the testbench's
  sustained workload: 149.2 mW on the base block (150.2 mW at release 2.0)
  and 220.2 mW on the derivative (223.2 mW at release 3.0). The budgets of
  160 and 230 mW stand.

The compact derivative
----------------------

``echo_canceller_compact`` is the hard block of release 4.0. At its ports it
is ``echo_canceller`` bit for bit, with the same function, latencies (20 and
2 cycles), register map and ID word, clocks and periods, modes, resets, scan
chains, port names, port budgets, and edges, groups and order of its pins.
Its four regressor-history lines are 64-word SRAMs, and the smaller outline
that follows from them moves its pins (specification, Derivative: the
compact block). Everything in the sections above holds for it except the
figures below.

Every compile of its RTL must set the define ``COMPACT``. A define holds for
a whole compile, so a chip simulation that has the compact block beside
``echo_canceller`` or ``echo_canceller_long`` takes their netlists
(specification, Addressing). Its views carry its name
(``echo_canceller_compact.gds``, ``.lef``, ``_slow.lib``, ``_fast.lib``,
``.v``, ``_slow.spef``, ``_fast.spef``, ``_func.sdc``, ``_shift.sdc``,
``_stages.rpt`` and ``_clones.txt``), and ``make views
DESIGN=echo_canceller_compact`` and ``make check-views
DESIGN=echo_canceller_compact`` write and check them. The shared RTL sits
in the wrapper as ``u_core``, so every instance and register name inside
begins with ``u_core.``.

The figures come from the compact block's sign-off of release 4.0's layout,
whose final DEF has a SHA-256 starting ``94ffd6f0``, and from the views of
that build. Those of ``echo_canceller`` are release 3.1's (section Release
3.1), from its sign-off and its views.

Outline and SRAMs
~~~~~~~~~~~~~~~~~

=====================  =======================  ============================
figure                 ``echo_canceller``       ``echo_canceller_compact``
=====================  =======================  ============================
die (um)               3882.24 by 782.46        3657.12 by 737.10
die area               3.038 mm2                2.696 mm2
core (um)              3872.64 by 774.90        3647.52 by 729.54
core origin (um)       (4.80, 3.78)             (4.80, 3.78)
rows                   205 of 8068 sites        193 of 7599 sites
=====================  =======================  ============================

Both blocks have margins of 4.80 um west and east and 3.78 um south and
north. The compact die is 225.12 um shorter and 45.36 um lower. The SRAMs
keep their rows, order and 40 um halos. The north row hangs from the core's
top, so it sits 45.36 um lower than on ``echo_canceller``, and the south row
is 75 um tall instead of 137 um. The places below are read from the final
DEF.

=====================================  ===================================  ==================  ================  ======
instance                               macro                                x (um)              y (um)            orient
=====================================  ===================================  ==================  ================  ======
``u_core.u_bulk_delay.u_macro``        ``RM_IHPSG13_2P_256x32_c2_bm_bist``  150.24 to 853.07    593.46 to 730.43  N
``u_core.u_gain_even.u_macro``         ``RM_IHPSG13_2P_256x32_c2_bm_bist``  893.28 to 1596.11   593.46 to 730.43  N
``u_core.u_gain_odd.u_macro``          ``RM_IHPSG13_2P_256x32_c2_bm_bist``  1636.32 to 2339.15  593.46 to 730.43  N
``u_core.u_line_xd.u_macro``           ``RM_IHPSG13_2P_64x32_c2``           150.24 to 853.07    3.78 to 78.65     FS
``u_core.u_line_u.u_macro``            ``RM_IHPSG13_2P_64x32_c2``           893.28 to 1596.11   3.78 to 78.65     FS
``u_core.u_line_magnitude.u_macro``    ``RM_IHPSG13_2P_64x22_c2``           1636.32 to 2162.35  3.78 to 78.65     FS
``u_core.u_line_v.u_macro``            ``RM_IHPSG13_2P_64x32_c2``           2202.24 to 2905.07  3.78 to 78.65     FS
=====================================  ===================================  ==================  ================  ======

On ``echo_canceller`` the north row spans y = 638.82 to 775.79 um, the south
row y = 3.78 to 140.75 um, and the ``v`` line x = 2379.36 to 3082.19 um. The
other x ranges are the same.

Pin places
~~~~~~~~~~

The compact block has ``echo_canceller``'s 209 signal pins with the same
edges, layers, groups, order and shapes (0.2 um wide, 0.72 um deep), spread by
the same rules along its own edges. The pins of the north edge keep their x
and move down with the edge. The receive and output pins keep their 9.256 um
pitch in the east 500 um of the south edge, which ends 225.12 um further west.
The west window lies between the two rows' halos, y = 118.65 to 553.46 um
against 180.75 to 598.82 um, so the AXI4-Lite and scan pins start 61.74 um
lower and stand 3.451 um apart instead of 3.320 um. The first and last pin of
each group, as pin centres from both LEF abstracts:

===============  ========================  ====================  ============================
pin              group, edge, layer        ``echo_canceller``    ``echo_canceller_compact``
                                           (um)                  (um)
===============  ========================  ====================  ============================
``tx_i[0]``      ``tx_*``, north, Metal2   (12.00, 782.10)       (12.00, 736.74)
``tx_valid``     ``tx_*``, north, Metal2   (108.00, 782.10)      (108.00, 736.74)
``clk``          ``clk``, ``rst_n``,       (2384.16, 782.10)     (2384.16, 736.74)
                 north, Metal2
``rst_n``        ``clk``, ``rst_n``,       (2394.24, 782.10)     (2394.24, 736.74)
                 north, Metal2
``out_i[0]``     ``rx_*``, ``out_*``,      (3386.88, 0.36)       (3161.76, 0.36)
                 south, Metal2
``rx_valid``     ``rx_*``, ``out_*``,      (3877.44, 0.36)       (3652.32, 0.36)
                 south, Metal2
``s_axi_aclk``   ``s_axi_*``, ``scan_*``,  (0.36, 182.28)        (0.36, 120.54)
                 west, Metal3
``scan_out[7]``  ``s_axi_*``, ``scan_*``,  (0.36, 597.24)        (0.36, 551.88)
                 west, Metal3
===============  ========================  ====================  ============================

The abstract is therefore not a drop-in for ``echo_canceller``'s. The chip's
floorplan, pin routing and antenna check must read
``echo_canceller_compact.lef``, which also has its own antenna figures. Its
obstructions cover Metal1 to TopMetal1 over the whole outline and leave
TopMetal2 to the chip, as on ``echo_canceller`` (section Power).

Clock insertion and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handed-off SDCs state each clock's insertion delay, the mean late
arrival at the slow corner for ``-max`` and the mean early arrival at the
fast corner for ``-min`` (section Port timing). The spread is the range of
the registers' clock arrivals, each midway between early and late, which we
timed on each block's hand-off netlist with the SPEF of that corner. The
sign-off measures its skew on its own extraction, and its port skew is the
largest distance of a port register from the mean in either mode.

=========================================  ======================  ============================
figure (ns)                                ``echo_canceller``      ``echo_canceller_compact``
=========================================  ======================  ============================
``core_clk`` insertion, ``-max`` (slow)    1.9458                  1.8476
``core_clk`` insertion, ``-min`` (fast)    0.6991                  0.6750
``axi_clk`` insertion, ``-max`` (slow)     1.9900                  1.8313
``axi_clk`` insertion, ``-min`` (fast)     0.7273                  0.6940
``core_clk`` spread, slow and fast         0.287, 0.134            0.286, 0.142
``axi_clk`` spread, slow and fast          0.033, 0.010            0.025, 0.013
sign-off skew, slow                        0.283                   0.282
sign-off port skew, slow                   0.143                   0.182
=========================================  ======================  ============================

The insertion is up to 0.16 ns shorter, and the skew inside the block is much
the same. The port skew of 0.182 ns comes from the shift mode, which counts
834 port registers on ``core_clk`` against 91 in the functional mode. In the
functional mode the compact block's port registers spread by 0.131 ns on
``core_clk`` and 0.018 ns on ``axi_clk`` at the slow corner. A chip path that
is timed against the mean latency alone should keep 0.182 ns of its margin for
it.

The SRAMs take their clocks ahead of the registers' mean arrival as on
``echo_canceller`` (section SRAM clocks). Both clock pins of each SRAM arrive
within 1 ps of each other, and the shift mode reads the same as the
functional mode. The registers' mean arrival is 1.741 ns at the slow corner
and 0.722 ns at the fast corner, against 1.834 and 0.748 ns, and every SRAM
lies within the 0.4 to 0.75 ns window at the slow corner. The advance, from
the SRAM clock reports:

==================  ==================  ==================  ==================  ==================
SRAM                ``echo_canceller``  compact, slow (ns)  ``echo_canceller``  compact, fast (ns)
                    slow (ns)                               fast (ns)
==================  ==================  ==================  ==================  ==================
bulk delay          0.615               0.649               0.235               0.243
gain, even bank     0.684               0.602               0.279               0.242
gain, odd bank      0.617               0.602               0.241               0.242
``xd`` line         0.613               0.641               0.232               0.237
``u`` line          0.686               0.576               0.281               0.234
magnitude line      0.594               0.608               0.243               0.248
``v`` line          0.628               0.651               0.250               0.271
==================  ==================  ==================  ==================  ==================

As on ``echo_canceller``, no port path starts or ends at an SRAM, so the
advance reaches neither the Liberty views nor the port budgets.

Port budgets and Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets, drives and loads are those of ``echo_canceller`` (section
Port timing). The handed-off SDCs count them from the clock ports with the
compact block's own insertion:

==============  ===========  ===========  ========================  ========================
clock           ``-max``     ``-min``     input budget              output budget
                (slow, ns)   (fast, ns)   ``-max``, ``-min`` (ns)   ``-max``, ``-min`` (ns)
==============  ===========  ===========  ========================  ========================
``core_clk``    1.8476       0.6750       4.5476, 0.6750            1.1524, -0.6750
                                          (``tx_*``, ``rx_*``)      (``out_*``)
``axi_clk``     1.8313       0.6940       8.5313, 0.6940            4.8687, -0.6940
                                          (``s_axi_*``)             (``s_axi_*``)
==============  ===========  ===========  ========================  ========================

Every port meets its budget at sign-off. Timed on the views in the
functional mode, the worst port path of each group keeps the slack below.

=============================  ==================  ==================  ==================  ==================
ports                          ``echo_canceller``  compact             ``echo_canceller``  compact
                               setup, slow (ns)    setup, slow (ns)    hold, fast (ns)     hold, fast (ns)
=============================  ==================  ==================  ==================  ==================
``tx_*``, ``rx_*``, ``rst_n``  1.660               1.507               0.128               0.071
``s_axi_*`` inputs             1.563               2.724               0.081               0.044
``scan_in``                    8.647               8.854               0.069               0.017
``out_*``                      1.672               1.010               0.159               0.286
``s_axi_*`` outputs            3.397               3.376               0.174               0.178
``scan_out``                   8.336               8.622               0.245               0.173
=============================  ==================  ==================  ==================  ==================

The closest port is again ``scan_in[7]``, into the first stage of the AXI
reset synchronizer, with 0.017 ns of hold at the fast corner. The Liberty
views differ most in the ports below, read at the sharpest clock and data
edges and the lightest load. For an output the figure is the latest
clock-to-output at the slow corner or the earliest at the fast corner, and
for an input its setup or hold requirement.

=====================  =====================  ==================  ============================
port                   figure                 ``echo_canceller``  ``echo_canceller_compact``
                                              (ns)                (ns)
=====================  =====================  ==================  ============================
``out_q[12]``          clock-to-output, slow  2.566               3.533
``s_axi_awready``      clock-to-output, slow  3.864               2.423
``out_q[12]``          clock-to-output, fast  0.979               1.244
``s_axi_awready``      clock-to-output, fast  1.373               0.976
``s_axi_araddr[2]``    setup, slow            2.047               1.039
``s_axi_araddr[5]``    setup, slow            -0.980              -0.251
``rx_q[0]``            setup, slow            -0.532              -0.013
``tx_i[9]``            setup, slow            -0.414              -0.823
``s_axi_araddr[3]``    hold, fast             0.589               0.405
``scan_in[5]``         hold, fast             0.444               0.587
=====================  =====================  ==================  ============================

The core-clock outputs leave the block up to 0.97 ns later at the slow
corner, and the receive inputs need up to 0.52 ns more setup, both within
the same budgets. A chip that timed its paths with ``echo_canceller``'s
Liberty views must time them again with these.

Scan chains
~~~~~~~~~~~

The chains keep their ports and clocks. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and the lengths are those of the build's stitching report
(``clone/scan_chains.rpt``). The block has ``echo_canceller``'s 4,962
registers, and its layout makes 442 copies of 324 registers against 449 of
333, so the chains hold 7 flops fewer.

=========  ==================  ===================  ============================
chain      clock               ``echo_canceller``   ``echo_canceller_compact``
=========  ==================  ===================  ============================
0          ``clk``             761                  760
1 to 6     ``clk``             762                  761
7          ``s_axi_aclk``      78                   78
total                          5,411                5,404
=========  ==================  ===================  ============================

The chip's test patterns must be generated for the compact block's own
netlist, whose flop names begin with ``u_core.``.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the typical corner, in the functional mode on the testbench's sustained
workload, the compact block draws 147.0 mW against ``echo_canceller``'s
149.2 mW. The SRAMs take 25.6 mW of it against 28.1 mW, and the clock tree
15.2 mW. The rest of the block draws 121.4 mW against 121.1 mW.

==================================  ==================  ============================
power, typical corner (mW)          ``echo_canceller``  ``echo_canceller_compact``
==================================  ==================  ============================
whole block                         149.2               147.0
bulk delay and gain banks           16.05               16.05
``xd`` line                         9.60                7.62
``u`` line                          0.85                0.74
``v`` line                          0.87                0.75
magnitude line                      0.74                0.44
all SRAMs                           28.11               25.61
==================================  ==================  ============================

The layout draws 0.5 mW more than the specification's budget of 146.5 mW,
which scaled each history macro of ``echo_canceller`` by its access energy
(specification, Derivative: the compact block). The four lines take 9.56 mW
against the budget's 9.33 mW, and the rest of the block the 0.3 mW above. The
sign-off configuration's goal of 149.1 mW, below ``echo_canceller``'s 149.2
mW, is met. The sign-off's power analysis undercounts the accesses of sparsely
enabled SRAMs. Taking rate times energy for the ``u``, ``v`` and magnitude
lines and for the gain banks' port B instead, as the specification does, this
layout's upper bound is 152.7 mW against 156.4 mW on ``echo_canceller``.

The supply pins are TopMetal1 straps as on ``echo_canceller``, 73 for VDD at
x = 42.3 to 3642.3 um and 73 for VSS at x = 17.3 to 3617.3 um, over nearly
the whole height of the die. The feed points follow the rule of section Feed
points and IR drop, every second strap of a net where the chip's TopMetal2
straps cross it. ``scripts/ir_sources.py`` on this final DEF writes the
points that the sign-off configuration holds. The chip's VSS strap at
y = 775 um lies above the shorter die, so VSS has seven straps and 259
points.

=======  ==========================  ====================  ======  ==================  ==================
net      TopMetal1 straps fed        TopMetal2 straps      points  ``echo_canceller``  compact drop
         (x, um)                     (y, um)                       drop
=======  ==========================  ====================  ======  ==================  ==================
VDD      42.3 to 3642.3, 37 straps   25 to 725, 8 straps   296     0.066%              0.057% (0.68 mV)
VSS      17.3 to 3617.3, 37 straps   75 to 675, 7 straps   259     0.058%              0.119% (1.43 mV)
=======  ==========================  ====================  ======  ==================  ==================

``echo_canceller`` is fed at 312 points on each net. Both drops stay far
below the block's 1% (specification, IR drop).

What differs from echo_canceller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline: a die of 3657.12 by 737.10 um, 225.12 um shorter and
  45.36 um lower, with the north SRAM row 45.36 um lower and a 75 um south
  row of 64-word macros.
* The pin coordinates, though not their edges, groups or order, so the
  block needs its own LEF abstract and pin plan.
* Instance and register names under ``u_core.``, and the define ``COMPACT``
  in every compile of the RTL.
* Insertion delays up to 0.16 ns shorter, port skew 0.182 ns against
  0.143 ns, and Liberty figures that differ by up to 1.4 ns on a port.
* Scan chains 7 flops shorter, 5,404 flops in all.
* Power of 147.0 mW against 149.2 mW, and 0.119% of IR drop on VSS against
  0.058% with the chip's straps at the assumed pitch.
