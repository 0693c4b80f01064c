Release 1.4
===========

Release 1.4 is the layout that ``make signoff`` builds from commit
``a80e4f0``: release 1.3's routed layout, rebuilt from commit ``b7e8361``
with that commit's flow, carrying revision 3 of the register map (the sticky
``clipped`` flag in STATUS bit 2 and ID revision 3) on seven of its spare
cells, wired in the metal and via layers alone. That commit was cloned into
a fresh folder beside the project with an empty build folder linked, and
these commands were run with an empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run eco/status_clipped/echo_canceller.toml --release --out build/signoff/release -j 8

The first command built release 1.3 from its own commit (its final DEF has
the SHA-256 of the release 1.3 record, ``e57c0f5a...``), synthesized the
changed RTL, planned the change again and found the committed map, wrote
the change's netlist, wired the change on release 1.3's routed database,
wrote the GDS and the hand-off views, ran the whole sign-off with the
figures recorded, and then every own check, in 39 minutes. Its final DEF
has the SHA-256 of the working build (``f98e0901...``), and
``runs/signoff.csv`` is the one that it wrote. The second command ran the
release bars on the same build in 24 minutes and compared the figures with
that file (18 of 18 within 2%).

A clean clone of commit ``7cd47f0``, whose code is that of ``a80e4f0``,
passed ``.ci/run`` with an empty HOME (``make ci``: 22 passed, 0 failed) in
14 minutes, building release 1.3 from its commit and the change on it.
``make strict-antenna`` on the working build's GDS, from the same DEF, found
0 markers in 21 minutes.

.. image:: ../doc/layout/change.png
   :width: 600

The picture shows islands 017 (upper left) and 019 (lower right) in pink,
their used spares dark red, among the cells around the control registers,
and every wire segment that the change added, coloured by layer: Metal1
blue, Metal2 red, Metal3 green, Metal4 orange and Metal5 purple (``make
change-picture``).

Verdicts
--------

The block is not signed off. Every check passes except two, both pending
with reasons that start with ``tool:`` that hold on this layout: the random
runs of the RTL comparison (below) and the equivalence check against the
whole new synthesis (section Equivalence). Every own check passes, the mask
list among them::

    PASS  frozen       11 of 11 items passed, 369 s
    OPEN  rtl          6 of 7 items passed, 911 s
            fail random: 41 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, ...
    OPEN  equiv        5 of 6 items passed, 1094 s
            error registers: 488 of 5425 registers' next states are undecided: u_input_fir.product_i[0][10], ...
    PASS  faults       25 of 25 items passed, 461 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN echo_canceller (not signed off): 29 passed; open: equiv, rtl; not applicable: rebuilt, levels, record
    signoff: passed: views check-floorplan check-route check-clones check-spares eco-test scan-shift reset-x access-check equivalence topmetal2 antenna-case check-views stages model-check cases-check survivors mask-list; failed: sign-off (SIGNOFF OPEN)

A release run allows no pending item, so it fails on those two checks::

    PASS  frozen       11 of 11 items passed, 378 s
    FAIL  rtl          6 of 7 items passed, 889 s
            fail random: 41 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, ...
    ERROR equiv        5 of 6 items passed, 1083 s
            error registers: 488 of 5425 registers' next states are undecided: u_input_fir.product_i[0][10], ...
    PASS  faults       25 of 25 items passed, 336 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL echo_canceller (not signed off): 30 passed; failed: equiv, rtl; not applicable: rebuilt, levels

The faults include the two of this change: a stream cut short stops the
mask list, and a gate changed in the layout fails the proof of the change's
netlist against it. The figures against release 1.3's record:

==========================  ================  ================
figure                      release 1.3       release 1.4
==========================  ================  ================
setup slack, slow corner    +0.147 ns         +0.147 ns
hold slack, fast corner     +0.093 ns         +0.093 ns
power, typical corner       138.30 mW         138.31 mW
IR drop, VDD and VSS        0.054%, 0.061%    0.054%, 0.061%
core_clk latency, slow      1.828 ns          1.828 ns
clock skew, port skew       0.187, 0.112 ns   0.187, 0.112 ns
placed cells                105,377           105,377
wire length                 4.012 m           4.013 m
vias                        751,347           751,401
scan chains                 756 and 757, 76   756 to 758, 76
RTL comparison, proved      3,576 of 5,424    3,579 of 5,425
==========================  ================  ================

The change
----------

The RTL change is one register and two read values in
``control_registers`` (``eco/status_clipped/change.patch``, written against
``b7e8361``; the build applies it in reverse to the RTL and checks the
released checksums). Its logic is written in ``eco/status_clipped/logic.txt``
as signals, each an expression of the released registers, and six gates:

===============  =========  ===================================================
gate             cell       function
===============  =========  ===================================================
``flag``         sdfrbpq_1  the flag, D = ``flag_next``
``flag_hold``    a22oi_1    not (flag and keep, or clipped and reset_n)
``flag_next``    inv_1      the flag's next state
``status_load``  and2_1     register read of offset 0x008
``status_data``  mux2_1     STATUS bit 2 into ``read_data[2]``, the released
                            data net on A0
``id_data``      or2_1      ID bit 8 into ``read_data[8]``
===============  =========  ===================================================

``keep`` is the core reset released and no clear, so the flag follows the
RTL: zero in reset, the clipped sample in a clear's cycle, set by a clipped
sample, held otherwise. The released read mux puts zero on ``read_data[2]``
whenever offset 0x008 is read, and the flop's enable is active then, so the
multiplexer on the D pin changes nothing else. ID bit 8 is taken from the
net that the released netlist already builds for an ID read
(``_038694_``, the register read of offset 0x000, which feeds the gates of
the ID bits that read 1), so no tie slot was needed; the 24 constant pins
without a free tie within reach were not touched.

``scripts/spare_change_plan.py`` found candidate nets for each signal in
release 1.3's final netlist by simulating it over 16,384 random register
states, in six blocks drawn with different densities of ones and half of
them with the bus address taken from the listed register offsets, scan mode
free and clone copies holding their sources' values. It took the candidate
nearest each gate and then compared that net with its signal in every state
of the registers and ports that either depends on. It took each gate from
the island nearest the pins that it joins, except that a gate driving a
released pin stays by that pin, and chose the flop's clock leaf, scan
enable branch and chain link, each with room under the fanout limit of 8::

    # gate status_data: spare_017_05 (sg13g2_mux2_1), island 126.7 um from the gate's home
    # _023671_ carries keep in all 131072 states of its 17 inputs
    # _002509_ carries reset_n in all 8 states of its 3 inputs
    # _038694_ carries id_read in all 2048 states of its 11 inputs
    # flag/CLK: clknet_leaf_343_clk, 7 sinks before, nearest sink 65.9 um away
    # flag/SCE: net18352, 6 loads before, nearest cell 5.2 um away
    # flag/SCD: chain 4, from u_gain_multiplier.u_delay[0][29] ahead of u_control_registers.read_data[24]$_DFFE_PP_, 5.2 um away
    spare_change_plan: 7 spare cells, 7 new nets, 27 connections

With a signal that no net carries (the clipped flag's OR of I and Q written
as an XOR), the planner stops with ``spare_change_plan: FAIL, no net of the
layout carries clipped``, and a net that the simulation would take but that
differs in some state fails the comparison (``net _023672_ does not carry
keep in every state of its 17 inputs``). The first map put the STATUS
multiplexer in island 019 with the other gates. Moved to island 017, 36 um
nearer ``read_data[2]`` each way, it raised that path's sign-off slack at the
slow corner from +0.293 to +0.522 ns. The map and the list of used spares
are committed, and the build writes them again and stops if they differ.

The spare and tie check of the clean build counts the used spares, every
unused input on its island's ties and no input open::

    PASS  islands        90 islands of 18 cells (90 expected), 1620 spare cells, 7 of them in use
    PASS  spare inputs   3870 spare inputs, 3853 on island tie-lows over 630 nets, 17 of used cells

The flag's flop holds its asynchronous reset off through the island's
open tie-high, as the function registers hold theirs through their ties; the
core reset acts through D, as in every register of the block. It joins the
leaf ``clknet_leaf_343_clk``, which then drives 8 sinks.

Layout
------

``flow/spare_change.tcl`` moved 27 pins on the routed database of release
1.3, with the spares' and ties' do-not-touch lifted for each move and set
again. Of the 24 nets touched, 15 only gained a pin or are new and were
routed as branches or afresh, and 9 lost one (six island tie nets, the two
data nets now on the multiplexer and the OR gate, and the chain link now on
the flag) and were routed again. The incremental global and detailed route
took about a minute with no violation::

    Spare change: 27 pins connected, 24 nets touched
    Spare change: cells added 0, removed 0, moved 0, resized 0
    Routing checks: 0 router violations, 0 wiring faults, 0 antenna violations, 0 unrouted nets

Two attempts to hold the change to fewer masks did not work. Restricting the
signal layers to Metal2 and Metal3 applies to every net of the design, and
detailed routing was left with 171,645 violations. Restricting only the
incremental global route and restoring the range for detailed routing still
put the change's longer nets on Metal4 and Metal5. The first layout, which
took the wires off every touched net, rerouted the clip signal's 2 mm net
as well; keeping the wires of nets that only gain a pin left it with a
branch.

The sign-off's frozen check compares the final DEF with release 1.3's::

    PASS  frozen       11 of 11 items passed, 369 s
            note: clock_tree: frozen.except allows 1 changes

Its items ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers``,
``clock_tree`` and ``layer/TopVia1`` to ``layer/TopMetal2`` each find 0
changes.

The figures read ``cells_added`` 1, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, and ``nets_rerouted`` 24. The one added cell is the flag's
flop counted into the core clock tree, which ``except`` names; the cell
lists of the two layouts are equal, which ``base_layers`` shows, and the
stage's own comparison of every cell's master, place and orientation finds
no difference. The special nets of the two DEFs (power grid) are equal byte
for byte.

Masks
-----

``make mask-list`` compares the two GDS streams layer by layer, each layer
flattened through a hierarchical shape store (about 4 minutes)::

    gds_layer_diff: Metal2.drawing (10/0) differs: 258 shapes of difference, 40.487 um2, 0 labels
    gds_layer_diff: Via1.drawing (19/0) differs: 25 shapes of difference, 0.629 um2, 0 labels
    gds_layer_diff: Via2.drawing (29/0) differs: 65 shapes of difference, 2.347 um2, 0 labels
    gds_layer_diff: Metal3.drawing (30/0) differs: 186 shapes of difference, 123.521 um2, 0 labels
    gds_layer_diff: Via3.drawing (49/0) differs: 24 shapes of difference, 0.866 um2, 0 labels
    gds_layer_diff: Metal4.drawing (50/0) differs: 58 shapes of difference, 105.990 um2, 0 labels
    gds_layer_diff: Via4.drawing (66/0) differs: 13 shapes of difference, 0.469 um2, 0 labels
    gds_layer_diff: Metal5.drawing (67/0) differs: 22 shapes of difference, 66.840 um2, 0 labels
    gds_layer_diff: 34 layers compared, 8 differ: Metal2.drawing Metal3.drawing Metal4.drawing Metal5.drawing Via1.drawing Via2.drawing Via3.drawing Via4.drawing

The masks of the re-spin are Via1 to Via4 and Metal2 to Metal5. Metal1's
drawn shapes do not change, because every new via's Metal1 landing lies
inside the pin that it lands on, and no layer below Metal1 changes. With a
stream cut short the comparison stops (``gds_layer_diff: FAIL, cannot
read``, fault ``mask_list_stream_cut``), and with two small streams that
differ in an Activ shape it fails (``layers outside the allowed list
differ: Activ.drawing``).

Timing of the new flop
----------------------

``make new-register-paths`` times the hand-off netlist with the views'
SPEF, whose capacitance is the nominal extraction scaled by 1.12 at the slow
corner and 0.88 at the fast one (times in ns):

======================  =======  ========  =========  =======  ========
register, mode, corner  latency  setup in  setup out  hold in  hold out
======================  =======  ========  =========  =======  ========
flag, func, slow        1.940    1.607     5.039      0.501    0.694
flag, func, fast        0.770    4.502     5.934      0.166    0.223
flag, shift, slow       1.940    25.968    38.372     0.501    0.694
flag, shift, fast       0.770    28.389    39.267     0.166    0.223
======================  =======  ========  =========  =======  ========

The clip count's 16 flops have a latency of 1.920 to 1.930 ns at the slow
corner and 0.760 to 0.780 ns at the fast one. The change's tightest paths
are the bus reads into ``read_data[2]`` and ``read_data[8]``, whose released
data nets, driven by an ``o21ai_1`` and an inverter, now run to the
multiplexer in island 017 and to the OR gate in island 019 and back:

==================  ===========  ==================  ==================
setup, func, slow   release 1.3  1.4, first map      release 1.4
==================  ===========  ==================  ==================
``read_data[2]``    +0.750 ns    +0.063 ns           +0.292 ns
``read_data[8]``    +0.552 ns    +0.145 ns           +0.165 ns
==================  ===========  ==================  ==================

With the multiplexer in island 019, as the first map had it, the read into
``read_data[2]`` lost 0.687 ns, about the dearest spare's estimated cost
(specification, Spare cells), which counts the spare's own delay and wire
but not the slower edge of the released driver that must reach the island.
The worst setup slack of the hand-off views is +0.079 ns in the functional
model and +0.018 ns in the slow view's own derated reading, against +0.084
and +0.024 ns for release 1.3; with the first map they read +0.062 and
+0.001 ns, on the STATUS read. The sign-off's own extraction finds the
block's worst setup path elsewhere.

Hand-off views
--------------

The LEF equals release 1.3's byte for byte. The Liberty views differ only
in the input pins ``scan_in[3]`` and, at the slow corner, ``tx_q[9]``, whose
port wires pass the change's new wires, and in the tables that follow their
capacitance (0.3015 to 0.3016 pF at the slow corner), by at most 0.1 ps or
0.1 fF. The written SDCs name another register's clock pin as the port
budgets' reference pin, since the flag's flop joined the tree. The GDS,
netlist and SPEF carry the change.

Equivalence
-----------

A whole new synthesis of the changed RTL builds the multipliers otherwise
than release 1.3's synthesis, whose netlist the layout carries. The
sign-off's equivalence check then leaves 488 of 5,425 registers' next states
undecided (1,094 s in the clean run), and on the first map ``make
equivalence``'s step from that synthesis to the layout had no answer after
726 s. Every undecided register is a multiplier product: 185 of the input
FIR and 303 of the output FIR's lanes and their update (the check's
``points.txt``). The registers that the change alters, ``read_data[2]``,
``read_data[8]`` and the flag, are decided equal. A new synthesis with
release 1.3's operator choices left 440 undecided, all products too.

``scripts/change_netlist.py`` writes release 1.3's synthesis netlist with
the change's six gates and two moved pins, the netlist that the layout
implements. The same check, given that netlist in a run of its own on this
layout, proves the layout equal to it (``PASS equiv 6 of 6 items passed,
38 s``). ``make equivalence`` proves the changed RTL equal to
the new synthesis (23 s) and the change's netlist equal to the layout (2 s).
The step between the two netlists was not decided. The changed RTL against
the change's netlist had no answer within 1,800 s with release 1.3's
synthesis stages as hints, whose chain stops at ``read_data[2]`` and
``read_data[8]``, the two registers that the change alters. With the
stages' three middle netlists patched with the change's logic and the flag's
flop added to their register list, a run of 240 s showed the chain stopping
at the same two registers, and a full run was stopped after 900 s. Hint
stages that took the early word-level stages from a synthesis of the changed
RTL with release 1.3's operator choices and the late ones patched as above
did worse: no answer in 1,800 s, the chain stopping at 314 points. The
sign-off therefore reads the new synthesis, as after any functional change,
and its undecided registers stand in ``signoff/pending`` with a reason that
starts with ``tool:``. The flag's
cases pass at gate level on the layout netlist (sign-off ``gatesim``).

RTL comparison
--------------

The random runs report 41 differences in cycle 0 in ``gain_i`` and
``gain_q``, as on releases 1.1 to 1.3. With the loads of the gain update's
19 copies moved to their sources on a scratch copy of this layout, the
comparison passes under the default draw and with ``--seed 2`` (run record:
the RTL comparison's random runs, rows 24 to 26), so the pending reason
holds on this layout. The comparison proves 3,579 of 5,425 registers' next
states, three more than on release 1.3.

Not run
-------

* The kit's extra DRC rules and density rules.
* Holding the unchanged nets as special wires in a scratch session to keep
  the change on fewer masks.
* A sweep of a core reset across a clear or a STATUS read in the clipped
  case (the reset runs sweep it for the other registers).

The per-stage report in ``runs/`` (``stage_report.txt``) is that of this
clean build. Its stages moved by at most 6 ps against release 1.3's, and the
shortest stage with logic is still 4.72 ns. The clone table
(``clone_report.txt``) is release 1.3's, which this layout keeps.

