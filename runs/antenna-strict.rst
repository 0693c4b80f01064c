Antennas, strict reading
========================

The kit's antenna deck, as sign-off runs it, grants a gate the limits with a
diode as soon as any diode lies on its net, even where that diode joins the
net only on a higher metal than the layer being judged. A long net into an
SRAM pin or along the broadcast and residual nets that span the strip could
then break the rule in the GDS while every check passes. A stricter reading of
the same deck was run on the block's GDS twice, outside CI.

Method
------

``scripts/strict_antenna.py`` writes a run-time copy of the kit's deck into
the build folder with three edits. Each layer's ratio reads zero where a
diode already joins the net at that layer and is judged against the limits
without a diode otherwise, and the net-wide diode flag is cleared. The script
stops if any edit does not apply exactly once, and it fails when the run
writes no report or the report has no items section. ``make strict-antenna``
runs it on the build's GDS, and ``make antenna-case`` (in CI) runs it on a kit
inverter whose input reaches a 1 mm Metal2 line, where it must exit 1 with
Ant.b markers. That case gave 12 markers (Ant.b from Metal2 up) and its
twin without the line gave none.

Runs
----

=====================================  ========================  =======  ========
layout                                 build folder              markers  run time
=====================================  ========================  =======  ========
RTL freeze, commit ``1a933e1``         ``build/frz``             0        26 min
closure, commit ``28866a7``            ``build/echo_canceller``  0        28 min
=====================================  ========================  =======  ========

Both ran on one thread with the command::

    python3 scripts/strict_antenna.py GDS --top echo_canceller --work FOLDER --summary FOLDER/summary.txt

The marker database of each run holds all 31 rule categories of the deck and
no item, so no net needed a diode or a layer change. The second run read the
layout that ``make signoff`` then rebuilt from a clean checkout of commit
``28866a7``: the two final DEFs are equal byte for byte, and KLayout's layout
comparison finds the two GDS files equal (their checksums differ only by the
time stamps in the header).

Not checked
-----------

* The inside of the SRAMs is read as drawn in the kit's GDS. The deck counts
  the gate area behind each SRAM pin from that drawing.
* The deck's other rules (Ant.a, Ant.c, Ant.g, Ant.h) are read as the kit
  wrote them.
