Release 3.0: the long-span derivative
=====================================

Release 3.0 adds ``echo_canceller_long``, the block at 16 output taps (four
lanes) for nodes on longer cables, at the 160 MHz grade, beside
``echo_canceller``, which stays release 2.0. Both are what ``make signoff``
builds from commit ``7718738``. That commit was cloned into a fresh folder
beside the project with an empty build folder linked, and these commands
were run one after the other with an empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make signoff DESIGN=echo_canceller_long THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/echo_canceller.toml --release --out build/signoff/release -j 8
    signoff run signoff/echo_canceller_long.toml --release --out build/signoff/release_long -j 8

The first command built release 1.4 from its own commit, laid out
``echo_canceller`` from synthesis to GDS, wrote its views, ran its whole
sign-off and every own check in 26 minutes: SIGNOFF OPEN with only ``rtl``
open on its ``tool:`` row, all 18 own checks passing, and the final DEF of
release 2.0 byte for byte (``ac8ca39b...``). The second did the same for the
derivative in 31 minutes: SIGNOFF OPEN with only ``rtl`` open on its own
``tool:`` row and all 15 own checks passing, with a final DEF equal to the
working build's (``655ecda1...``). Both release runs fail on ``rtl`` alone,
with their records of figures 18 of 18 within 2% (14 and 19 minutes)::

    SIGNOFF FAIL echo_canceller (not signed off): 31 passed; failed: rtl; not applicable: rebuilt, levels
    SIGNOFF FAIL echo_canceller_long (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` is the one that the derivative's run wrote, with the
base block's rows unchanged. A clean clone of ``1c48312``, whose code is
``7718738``'s with the derivative's placed-slack check moved after the tree,
passed ``.ci/run`` with an empty HOME in 16 minutes, and ``make
strict-antenna DESIGN=echo_canceller_long`` on the clean build's GDS found 0
markers in 30 minutes. CI's result::

    ci: 22 passed for echo_canceller and 12 for echo_canceller_long, 0 failed Commits after ``7718738`` change documents and
records, and the stage at which ``make check-slack`` holds the derivative's
slack in CI (section Fixes).

.. image:: ../doc/layout/long-routed.png
   :width: 600

The picture shows the routed derivative with the SRAM rows in the west half
and the four lanes, densest, east of the north row.

Function at 16 taps
-------------------

The derivative's twelve bench runs are the base block's, on cases that
``tests/make_cases.py --taps 16`` writes from the model into
``tests/cases/long``. Its workload's echo path has a second reflection, as
strong as the first, on taps 9 to 16. On a scratch copy whose wrapper set
``OUT_TAPS`` to 8, all twelve runs failed against these cases, the workload
with::

    MISMATCH slot 317 (core cycle 302): out_valid 1 out_i -43 out_q 620, expected 1 -45 620
    FIGURE residual_reduction_db 8.2
    23704 mismatches in case workload, 23683 of them at out_*

Two cases were added at 16 taps alone, since the 8-tap cases are held as
released: table reads after a lone core reset at either parity of
``s_axi_aclk``, and a long stretch at ``SW = 0`` with low transmit level.
They catch mutants 22 and 25 of the derivative's draw, which the first set
left, and the freeze case gained the five freezes of design review row 59.

First layout
------------

The first layout was laid out from the first 16-tap netlist through every
stage with the flow as it served release 2.0, only the level's settings
apart, on an outline that a miscounted scan area had made 0.9 points too
small (4426.08 by 884.52 um, 62.9% with scan flops; specification, Outline).
Sign-off's timing found no failing endpoint::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    figures: period_ns=6.25 setup_slack_ns=0.2326 hold_slack_ns=0.067947

The flow's own repair had met the stages' estimates too (+0.143 ns of setup
and +0.013 ns of hold after routing). What failed was the floorplan. The
placer put the lanes in reverse order, with the subtractor in the middle of
the strip, 1.6 mm from the receive pins. The table gives the mean x of
each unit's cells in the final DEFs; in the first layout a lane's logic
carried no lane name, so its registers stand for it:

==================================  ==========  ================
unit                                first (mm)  release 3.0 (mm)
==================================  ==========  ================
gain update                         1.15        1.63
output FIR lane 0                   2.15        4.21
subtractor                          2.30        4.41
output FIR lane 1                   2.84        3.73
output FIR lane 2                   3.57        3.25
output FIR lane 3                   4.08        2.67
==================================  ==========  ================

Lane 0 was pulled towards the ``v`` line and the gain multiply, and the
subtractor followed it, since the error goes to every lane. The lanes' sums
then left lane 3 at the east end and crossed 2.9 mm back to the table
update.

Fixes
-----

Each fix went into the flow in turn, and each layout was judged at sign-off
timing (``--only timing``) before the whole sign-off:

* **Lane bands.** Synthesis builds each lane as a unit of its own, so that
  its cells carry its name, and global placement holds each lane's cells to
  a band of equal free area between the north row's east end and the core's
  east edge, lane 0 and the subtractor in the east band. The bands are taken
  away after global placement. The lanes then lay in data-flow order, and
  the flow's routed setup slack rose from +0.143 to +0.181 ns.
* **Outline.** The core was set to 62% of the cells with scan flops and the
  SRAMs from the scan DEF's cell area, 9281 sites by 236 rows (4454.88 by
  892.08 um).
* **Port buffer.** On the banded layout sign-off's electrical check failed
  on one item: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: rst_n``. Setup repair in the clone stage had removed the buffer
  that followed the port. The clone stage now gives any port that had a
  buffer after placement and lost it a buffer of its own, kept from later
  repairs.
* **SRAM clock stage.** With that buffer the clock-tree stage stopped on
  ``dbNet_getName: the object was destroyed``: it dropped idle trunk nets
  from the SRAMs' trunk lists by name after destroying them. It now keeps
  their handles.
* **Ties.** The whole sign-off's own checks then failed the spares check on
  one tie pin, ``farthest pin 96.3 um (tie_high_00498 to
  u_core.u_output_fir.g_lane\[3\].u_lane.sum_i\[18\]$_DFF_P_ RESET_B)``,
  against 80 um. The clock tree's legalization had moved the register. The
  clock-tree and routing stages now repair pins beyond the limit, and the
  farthest pin is 79.7 um.

The plan's review (design review, row 58) found the bands too dense, with
the lanes at about 73% of their bands' free area. Bands sized to hold the
lanes at 62% were laid out as well: they start at x = 1.85 mm, push the
``v`` line's read registers 0.6 mm west of their SRAM, and the flow's routed
setup slack fell to -0.012 ns on those reads. The bands east of the north
row were kept:

==============================  ===========  ===========  ===========  ===========  ===========
figure                          first        bands        bands at     port buffer  release
                                layout                    62%                       3.0
==============================  ===========  ===========  ===========  ===========  ===========
flow, routed setup (ns)         +0.143       +0.181       -0.012       +0.171       +0.163
flow, routed hold (ns)          +0.013       +0.026       +0.023       +0.007       +0.057
sign-off setup (ns)             +0.233       +0.259       not run      +0.214       +0.254
sign-off hold (ns)              +0.068       +0.030       not run      +0.085       +0.095
sign-off electrical             pass         1 port       not run      pass         pass
farthest tie pin (um)           not read     not read     not read     96.3         79.7
router violations               0            0            0            0            0
lanes in data-flow order        no           yes          yes          yes          yes
==============================  ===========  ===========  ===========  ===========  ===========

Density across the strip on the release layout, as cell area over the free
rows in each 500 um column (a scratch count from the final DEF):

============  ==========
x (um)        density
============  ==========
0 to 500      27%
500 to 2500   42 to 51%
2500 to 4000  69 to 71%
4000 to 4464  66%
============  ==========

On the release layout the flow's estimates before each stage's repair failed
117 endpoints at the clone stage, 1,109 after the clock tree (propagated
clocks, the SRAMs ahead) and 199 at global routing, and the repair of each
stage closed them but at the clone stage. There 20 stayed, all
multiply-add results: 13 in lane 1's update products (``update_k1``), 3 in
lane 3's tap products, 3 in the gain update's products and 1 in the input
FIR's. Sign-off found none.

CI's first run from a clean clone failed on the derivative's placed slack
(``make check-slack``, -0.275 ns in the clone stage's report). The clone
stage's repair leaves lane 1's update multiplier, a single-cycle product of
about 35 gates, 0.27 ns short on placement estimates, and the clock tree
stage's repair closes it (+0.159 ns there, +0.163 ns routed and +0.254 ns at
sign-off). The derivative's check now reads the stage after the tree
(``SLACK_STAGE``), and the base block's still reads the clone stage.

The ECO stage's own test (``make eco-test``, a hold margin of 0.15 ns) failed
on the port-buffer layout with the flow's setup slack at -0.014 ns after its
2,433 hold cells, and passed on the release layout at +0.040 ns. The test
has little room on this block.

Sign-off
--------

The derivative's whole sign-off (``make signoff DESIGN=echo_canceller_long``
in the clean clone) gave::

    PASS  electrical   19 of 19 items passed, 244 s
    PASS  slack        30 of 30 items passed, 247 s
    PASS  power        4 of 4 items passed, 610 s
    PASS  equiv        6 of 6 items passed, 620 s
    PASS  ir           2 of 2 items passed, 977 s
    OPEN  rtl          6 of 7 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1043 s
    PASS  lvs          10 of 10 items passed, 1104 s
    figures: ... power_mw=223.21 period_ns=6.25 setup_slack_ns=0.25392 hold_slack_ns=0.095468 ...
    SIGNOFF OPEN echo_canceller_long (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record
    signoff: passed: views check-floorplan check-route check-clones check-spares eco-test scan-shift reset-x access-check equivalence topmetal2 check-views stages sram-clocks cases-check; failed: sign-off (SIGNOFF OPEN)

==================================  ===========================  ===========================
figure                              ``echo_canceller``           ``echo_canceller_long``
==================================  ===========================  ===========================
setup slack, slow corner            +0.305 ns                    +0.254 ns
hold slack, fast corner             +0.051 ns                    +0.095 ns
power, typical corner               150.2 mW                     223.2 mW (budget 230)
IR drop, VDD and VSS                0.056%, 0.064%               0.069%, 0.088%
clock latency and skew, slow        1.848 ns, 0.324 ns           2.216 ns, 0.355 ns
port skew, slow                     0.162 ns                     0.239 ns
SRAM advance, slow and fast         0.59 to 0.70, 0.23 to 0.28   0.53 to 0.67, 0.21 to 0.28
shortest stage with logic           3.158 ns                     4.316 ns
clone table                         341 registers, 465 copies    456 registers, 680 copies
spare islands, farthest reach       90, 143.6 um                 147, 143.6 um
farthest tie pin, longest tie net   75.1 um, 193.3 um            79.7 um, 197.3 um
utilization, floorplan and final    61.0%, 66.4%                 61.7%, 68.1%
wire length                         4.00 m                       6.01 m
coverage, mutants                   100/99.6%, 29/30 17/20       100/100%, 28/30 20/20
==================================  ===========================  ===========================

The derivative's two surviving mutants cannot be seen at the ports: one
holds lane 1's backpropagation gate open, which costs only power, and one
moves STATUS ``frozen`` within the four cycles after a CONTROL write, which
no read reaches. Each ran 2,000,000 cycles beside the block in a scratch
lockstep bench with no port difference while its own signal differed.

Worst paths of the release layout, from its sign-off run
(``scripts/path_summary.py``):

=====  =====  ===============  ==========  ====================  =============================================================================  ================================================================================
mode   check  corner           slack (ns)  class                 startpoint                                                                     endpoint
=====  =====  ===============  ==========  ====================  =============================================================================  ================================================================================
func   setup  slow_1p08V_125C  +0.254      SRAM read             ``u_core.u_line_v.u_macro``                                                    ``u_core.u_v_history.read_data[23]$_SDFF_PP0_``
func   setup  slow_1p08V_125C  +0.278      SRAM read             ``u_core.u_line_v.u_macro``                                                    ``u_core.u_v_history.read_data[21]$_SDFF_PP0_``
func   setup  slow_1p08V_125C  +0.281      SRAM read             ``u_core.u_line_v.u_macro``                                                    ``u_core.u_v_history.read_data[31]$_SDFF_PP0_``
func   hold   fast_1p32V_m40C  +0.096      register to register  ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[3].g_present.k1[6]$_DFF_P_``      ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[1].g_present.w_sum[12]$_SDFF_PP0_``
func   hold   fast_1p32V_m40C  +0.103      register to register  ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[2].g_present.w_q[4]$_SDFF_PP0_``  ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[1].g_present.w_q[4]$_SDFF_PP0_``
func   hold   fast_1p32V_m40C  +0.105      port                  ``rx_q[6]``                                                                    ``u_core.u_canceller_output.receive_q[6]$_SDFF_PP0_``
shift  setup  slow_1p08V_125C  +24.236     port                  ``rst_n``                                                                      ``u_core.u_input_fir_update.h_q[0][7]$_SDFF_PP0__clone0``
shift  setup  slow_1p08V_125C  +24.238     port                  ``rst_n``                                                                      ``u_core.u_input_fir_update.h_q[1][7]$_SDFF_PP0__clone0``
shift  setup  slow_1p08V_125C  +24.267     port                  ``rst_n``                                                                      ``u_core.u_input_fir_update.h_q[2][7]$_SDFF_PP0__clone0``
shift  hold   fast_1p32V_m40C  +0.096      register to register  ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[3].g_present.k1[6]$_DFF_P_``      ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[1].g_present.w_sum[12]$_SDFF_PP0_``
shift  hold   fast_1p32V_m40C  +0.103      register to register  ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[2].g_present.w_q[4]$_SDFF_PP0_``  ``u_core.u_output_fir.g_lane[3].u_lane.g_tap[1].g_present.w_q[4]$_SDFF_PP0_``
shift  hold   fast_1p32V_m40C  +0.105      port                  ``rx_q[6]``                                                                    ``u_core.u_canceller_output.receive_q[6]$_SDFF_PP0_``
=====  =====  ===============  ==========  ====================  =============================================================================  ================================================================================

The worst setup paths are the reads of the ``v`` line, whose SRAM sits at
the east end of the south row with its read registers beside lane 3, and
the worst hold paths lie inside lane 3 and at the receive port.

Cells
-----

Placed cells by kind, from each release layout's final DEF
(``scripts/cell_census.py``), with the timing repair broken down by what it
does:

====================================  ============  ============
kind                                   release 2.0    derivative
====================================  ============  ============
registers                                    4,990         7,454
register copies                                465           680
logic from synthesis                        77,884       122,870
port buffers                                   184           184
timing repair                               18,565        24,969
hold repair                                    314           282
clock tree                                   1,365         2,770
ties of the function                         1,152         1,602
spare cells and their ties                   2,340         3,822
antenna diodes                                   3            13
SRAMs                                            7             7
placed cells                               107,269       164,653
of them the function                       104,922       160,824
====================================  ============  ============

====================================  ============  ============
timing repair, by what it does        release 2.0    derivative
====================================  ============  ============
repeaters and rebuffered nets                7,885        12,447
fanout splits                                2,176         3,437
logic rebuilt by repair                      8,504         9,085
other repair cells                               0             0
gates resized by repair                      3,057         6,703
inverters of register copies                   754         1,053
synthesis gates not in the netlist               1             5
====================================  ============  ============

The function grew by 55,902 cells (53%). Two lanes add about 52,000 cells of
synthesis logic, and timing repair grows with them. Repair works inside the
arithmetic: attributing each repair cell to the unit of the synthesis cells
on its nets (a scratch count over the final DEFs), the output FIR holds 49%
of release 2.0's repair cells and 65% of the derivative's, the input FIR
update, input FIR and gain update most of the rest, and only 9% and 7% sit
on nets between units. The multiply-add stages are close to the period at
the slow corner, where synthesis, timing on ideal wires, already misses by
1.67 and 1.78 ns at its worst (magnitude and interpolation registers), and repair
rebuilds those cones (8,504 and 9,085 gates) and resizes 3,057 and 6,703
more. The long strip's wires take a smaller share than the logic depth.

Not run or left open
--------------------

* The RTL comparison's random runs stand in ``signoff/pending`` for both
  levels (run record: the RTL comparison's random runs, rows 35 to 38).
* The derivative's configuration lists no faults of its own. Its own
  checks are the base block's scripts, which the base block's faults show
  failing on bad inputs.
* Unit synthesis keeps 28 registers that nothing reads on both levels, the
  same 28 names under ``u_core`` on the derivative (bits 15 to 12 of the bus
  write data, and the low 12 bits of lane 0's first partial sums in I and
  Q).
* The placed picture of the derivative is drawn without its cells, and the
  routed one stands in.
