Release 1.3
===========

Release 1.3 is the layout that ``make signoff`` builds from commit
``b7e8361``: the RTL of release 1.2 laid out again through every stage of
the flow, with tie cells on every constant pin and islands of spare cells
over the rows (specification, Tie cells and Spare cells). That commit was
cloned into a fresh folder beside the project with an empty build folder
linked, and these commands were run with an empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/echo_canceller.toml --release --out build/signoff/release -j 8

The first command built release 1.1 from its own commit (its final DEF has
the SHA-256 of the release 1.1 record, ``82815602...``), laid out release
1.3 from synthesis to GDS, wrote the hand-off views, ran the whole sign-off
with the figures recorded, and then every own check, in 33 minutes. Its
final DEF has the SHA-256 of the working build (``e57c0f5a...``), whose GDS
differs only in the stream's date stamps, and the ``runs/signoff.csv`` that
it wrote equals the committed one. The second command ran the release bars
on the same build in 20 minutes and compared the figures with that
file (18 of 18 within 2%).

A clean clone of the same commit, with an empty HOME, passed ``.ci/run``
(``make ci``: 21 passed, 0 failed) in 10 minutes. ``make strict-antenna``
on the working build's GDS found 0 markers in 27 minutes. ``make
release-1.2`` rebuilt release 1.2 from its commit in 3 minutes, with the
final DEF of its record (``91e4819f...``).

.. image:: ../doc/layout/spares-1.3.png
   :width: 600

Verdicts
--------

The block is not signed off. Every check passes except the random runs of
the RTL comparison, which stay pending with a reason that starts with
``tool:``; the reason holds on this layout (below). Every own check passes,
the spare and tie check and the lockstep comparison of the surviving
mutants among them. A release run allows no pending item, so it fails on
that one check::

    PASS  equiv        6 of 6 items passed, 459 s
    PASS  frozen       4 of 4 items passed, 468 s
    OPEN  rtl          6 of 7 items passed, 955 s
            fail random: 39 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, ...
    PASS  faults       23 of 23 items passed, 241 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN echo_canceller (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record
    signoff: passed: views check-floorplan check-route check-clones check-spares eco-test scan-shift reset-x access-check equivalence topmetal2 antenna-case check-views stages model-check cases-check survivors; failed: sign-off (SIGNOFF OPEN)

The release run::

    PASS  equiv        6 of 6 items passed, 423 s
    PASS  frozen       4 of 4 items passed, 457 s
    FAIL  rtl          6 of 7 items passed, 948 s
            fail random: 39 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, ...
    PASS  faults       23 of 23 items passed, 158 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL echo_canceller (not signed off): 31 passed; failed: rtl; not applicable: rebuilt, levels

The frozen check compares ports, pin shapes, pin order and outline with
release 1.1's final DEF and finds them equal. The structure, equivalence,
RTL, gate-level, timing and power checks pass with the spare cells in the
netlist and no entry of their own.

How the layout is built
-----------------------

Two steps are new. After the grid, ``flow/spares.tcl`` places the spare
islands from the rows that the floorplan left once the SRAMs and their halos
were cut out. It puts an island on the free row pair nearest each point of
a lattice whose Manhattan circles tile the core, adds an island wherever a
stretch of row is still out of reach, and drops islands that cover nothing
that the others leave uncovered. Each row point is tested against the reach
less half a sample step and half a row, so that the points between the
samples are covered too. The islands are fixed and do-not-touch before any
logic is placed, and every later stage flows round them.

``flow/ties.tcl`` runs in the placement stage, after the port buffers, and
again in the cloning stage, after the copies and the chains. It takes the
constant trees apart down to their pins, groups the pins 7 at most within
65 um of a row point, places a tie at each group's Manhattan centre, and
after legalization gives a tie of its own to any pin beyond 75 um. The
synthesis netlist holds one ``tiehi`` and one ``tielo``, and without this
step the placement's design repair put 1,427 buffers and inverters behind
them::

    Ties: 2 tie cells and 1427 buffers or inverters on constant nets replaced by 1066 tie cells for 6788 pins, the farthest 64.9 um before legalization
    Ties: 36 pins beyond 75 um after legalization, 24 ties added
    Ties: 1090 tie cells and 0 buffers or inverters on constant nets replaced by 1128 tie cells for 7193 pins, the farthest 64.7 um before legalization
    Spares: 90 islands, 1620 spare cells and 720 ties, 30863 um2: 1.50% of the rows and 2.64% of the netlist's cells

The cloning stage sees more pins than placement, because each copy of a
register takes its source's reset tie.

What changed on the way
-----------------------

* The first layout tested coverage at the middles of the rows only, and the
  new check found 8 rows with a point 150.48 um from the nearest island.
  The flow now tests every sample against 143.3 um, and the islands grew
  from 86 to 90.
* A review of the first layout (design review, rows 28 to 39) found that
  any change that used a spare would fail the own checks, that the fix cost
  was underestimated, that pins held high had few free ties within reach,
  and that the check passed with an island missing. The islands gained a
  tie-high with its output open, ties hold 7 pins at most, a change lists
  the spares it uses in ``SPARES_USED``, the check holds the island count,
  the island ties, each tie net's routed length and a port buffer's output,
  and each spare's cost is read from Liberty (``make spare-cost``).

Each step of this rebuilt the layout from the spare stage on, in under
three minutes a time.

Figures
-------

=================================  ===============  ===============
figure                             release 1.2      release 1.3
=================================  ===============  ===============
placed cells                       105,331          105,377
  of them spare cells and ties     none             2,340
cell area                          1.289 mm2        1.301 mm2
  of it spare cells and ties       none             0.031 mm2
function tie cells                 1,818            1,128
buffers and inverters on constant  1,106            0
nets, port buffers aside
constant pins of the function      7,205            7,193
power, typical corner              139.3 mW         138.3 mW
  leakage                          0.018 mW         0.018 mW
  clock tree                       14.0 mW          13.0 mW
setup slack, slow corner           +0.176 ns        +0.147 ns
hold slack, fast corner            +0.097 ns        +0.093 ns
core_clk latency, slow corner      1.740 ns         1.828 ns
clock skew, core_clk               0.175 ns         0.187 ns
wire length                        4.19 m           4.01 m
IR drop, VDD and VSS               0.066%, 0.062%   0.054%, 0.061%
registers cloned, copies           317, 427         306, 413
scan chains                        756 to 774, 76   756 and 757, 76
coverage, lines and branches       100%, 99.6%      100%, 99.6%
mutants, all and control           29/30, 17/20     29/30, 17/20
=================================  ===============  ===============

The function's own cells fell by about 2,300 to 103,037, most of them the
buffers and extra ties of the constant trees, so the block with its spares
places about as many cells as release 1.2 did. The spares and their ties
add 0.1 uW of leakage and no switching power, since none of their nets
switches. The 1 mW less than release 1.2 is the new clock tree's.

The spare and tie check on the final layout::

    PASS  islands        90 islands of 18 cells (90 expected), 1620 spare cells, 0 of them in use
    PASS  island ties    630 tie-lows and 90 tie-highs, 7 tie-lows an island for 43 inputs at 7 a tie, at most 7 pins on one
    PASS  coverage       300 rows, 0 of them beyond 150 um, farthest point 143.58 um from an island centre (ROW_47 at 2296.0, 181.44 um)
    PASS  constant nets  1760 constant nets, 2 buffers or inverters on them, 2 of them port buffers
    PASS  tie cells      1848 tie cells, largest fanout 7 (spare_000_tie01), farthest pin 71.5 um (tie_high_00675 to u_line_v.u_macro A_BM[26]), 90 with the output open (limits 8 pins, 80 um)
          re-tie reach: 24 of 7193 function constant pins have no other tie of their value with a free slot within 80 um
    PASS  tie wires      1758 routed tie nets, 107035 um in all, longest tie_high_00338_net at 201.5 um (limit 250 um)

With one spare listed as used (``spare_000_01`` with input A moved onto
``rx_valid`` in a copy of the DEF), the check passes with the list and fails
without it (``net rx_valid of the spare inputs also holds port rx_valid``).
With ``SPARES_USED`` naming ``spare_000_00``, which is on no chain, ``make
scan-shift`` fails (``1 scan flops and 0 plain flops are on no chain``).

``make endpoint-slack`` on the same layout::

    endpoint_slack: 314 of 16548 setup endpoints below 0.410 ns
    endpoint_slack: 1301 of 16548 setup endpoints below 0.680 ns

Worst paths
-----------

The worst setup path is a read of the ``v`` line's SRAM into
``u_v_history.read_data[4]`` (+0.147 ns), the same kind of path as in
releases 1.1 and 1.2. The worst hold path is a shift path into the input
FIR update, from a copy of ``flight[4]`` to ``delta_q_5[10]`` (+0.093 ns),
and the closest port is ``scan_in[7]`` (+0.106 ns).

Release 1.2's worst path (``u_v_history.read_data[1]``, +0.176 ns against
+0.191 ns in release 1.1) was traced by comparing the two sign-off path
reports. Every cell on it is the same. The launch clock reached the SRAM
13 ps later because two trunk buffers above its leaf drove more wire
(``clkbuf_7_42_0_clk`` 100.0 fF to 107.3 fF, ``clkbuf_8_45__f_clk``
58.2 fF to 60.5 fF), which the clip count's rerouted trunk nets to its new
flops' leaves added; the capture clock arrived 2 ps earlier.

RTL comparison
--------------

The random runs report 39 differences in cycle 0 in ``gain_i`` and
``gain_q``, as on releases 1.1 and 1.2. With the loads of the gain update's
19 copies moved to their sources on a scratch copy of this layout, the
comparison passes under the default draw and with ``--seed 2`` (run record:
the RTL comparison's random runs, rows 21 to 23), so the pending reason
holds on this layout.

Not run
-------

* The kit's extra DRC rules and density rules.
* A metal-only change on the islands, so the procedure in the integration
  notes has not been through a sign-off.
* Coupling noise on the tie nets, which the extraction cannot give.

The clone table in ``runs/`` (``clone_report.txt``) is that of this clean
build, which release 1.4 keeps; the per-stage report there is release
1.4's.
