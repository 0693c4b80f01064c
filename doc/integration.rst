Integration notes
=================

``echo_canceller`` is a hard block for the chip's four band segments. It sits
as a 5:1 strip between the transmit front end to the north and the receive
front end to the south. This note lists what the chip must provide and what
the block's views assume. The port list and the register map are in the
interface specification.

Clocks
------

* ``clk`` is the 150 MHz core clock. ``s_axi_aclk`` must be ``clk`` divided by
  two from the same source, with each rising edge within 100 ps of a rising
  edge of ``clk`` at the block's pins, at every corner. The block's timing
  adds those 100 ps to the uncertainty between the two clocks in both
  directions, and the paths between them are ordinary timed paths.
* In scan shift both clocks run at 25 MHz.
* ``clk`` enters on the north edge east of the north SRAM row, ``s_axi_aclk``
  on the west edge. The block's own trees start at these pins.

Resets
------

* ``rst_n`` and ``s_axi_aresetn`` are active low, sampled by synchronizers in
  the block, and must each be held low for at least four ``s_axi_aclk``
  periods with both clocks running.
* After ``rst_n`` the block needs 256 cycles of ``memory_init`` before the
  AXI side accepts a transfer and transmit samples are taken. ``STATUS``
  shows ``init_done``.
* The AXI outputs fall within three ``s_axi_aclk`` edges of the AXI reset's
  assertion, so the master must not sample them during its own reset.

Port timing
-----------

The block is timed against these outside delays, counted from the mean clock
arrival at the block's registers. Every port is driven by the equivalent of
``sg13g2_buf_4`` and loaded with 20 fF.

=============================  ==========  ============  ============
ports                          clock       input (ns)    output (ns)
=============================  ==========  ============  ============
``tx_*``, ``rx_*``, ``rst_n``  ``clk``     2.7
``out_*``                      ``clk``                   3.0
``s_axi_*``                    axi         6.7           6.7
``scan_*`` (functional mode)   by chain    2.7           3.0
every port (shift mode)        both        10.0          10.0
=============================  ==========  ============  ============

Pins
----

* Transmit pins: the north edge, in the 150 um window west of the north SRAM
  row.
* Receive and cancelled-sample pins: the south edge, at the east end.
* AXI4-Lite and scan pins: the west edge.
* ``clk`` and ``rst_n``: the north edge, east of the north SRAM row.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS). It
draws no TopMetal2, which is the chip's. The block's IR-drop figures assume
the chip's TopMetal2 straps cross the TopMetal1 straps every 100 um in both
directions and feed the grid only at those crossings. Signals use Metal1 to
Metal5.

Scan
----

Eight chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the
``clk`` registers, chain 7 the ``s_axi_aclk`` registers, so no chain changes
clock. In shift mode ``scan_mode`` and ``scan_en`` are high. ``scan_mode``
enables every clock gate and takes both resets straight from their ports.

Hand-off views
--------------

The hand-off is the GDS, the LEF, Liberty at the slow and fast corners, the
netlist, the SPEF and the SDC of each mode, all written from the routed
database. The README's table of results says which of them the latest run
produced. Figures that rest on the SRAMs' Liberty are estimates from the
kit's model of the macro.

Later changes
-------------

The signed-off layout is frozen. A later functional or metal-only change
will be made on its routed database rather than by running the flow again
from the RTL, so that everything the change does not need keeps its cells and
wires. None of this is built yet.

Each change will get a folder of its own under ``eco/``, holding:

* for a functional change, a patch of the RTL. Make applies it to a copy of
  the RTL in the build folder and synthesizes that copy, so the committed RTL
  stays as it was frozen.
* a script that edits the frozen database
* its own sign-off configuration

A functional change copies the fan-in cones of the changed registers from the
new synthesis netlist into the database (register names match, gate and net
names do not) and removes the gates left driving nothing. A metal-only change
only rewires cells that are already placed, tie cells included, because the
layout holds no spare cells. Both then route the touched nets as the ECO stage
does: unchanged cells are locked, the wires of every net whose pins changed or
moved are removed, and global routing runs incrementally before detailed
routing. The ECO stage and the final stage then run on the result as in a
normal build.

The configuration includes the block's limits unchanged, and its design
description lists the patched copy of the RTL. For a functional change the
new synthesis netlist is its ``synth`` file. A ``[frozen]`` table compares the
final layout with the signed-off DEF:

==========  ==============================================  =========================
change      ``keep``                                        ``except``, ``layers``
==========  ==============================================  =========================
functional  ``ports``, ``pins``, ``pin_order``,             removed gates and added
            ``outline``, ``placement``, ``clock_tree``      registers, with the reason
metal-only  ``ports``, ``pins``, ``pin_order``,             the metal and via layers
            ``outline``, ``base_layers``, ``clock_tree``    that the change rewires
==========  ==============================================  =========================

The check records the cells added, removed, resized and moved and the nets
rerouted, which the change's run record then quotes.
