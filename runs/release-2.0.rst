Release 2.0
===========

Release 2.0 is the 160 MHz speed grade of the block: the RTL of release 1.4
(revision 3 of the register map) laid out again through every stage at a
core clock of 6.25 ns and an AXI4-Lite clock of 12.5 ns, under release 1.4's
outline and pins. It is the layout that ``make signoff`` builds from commit
``5b7d434``. That commit was cloned into a fresh folder beside the project
with an empty build folder linked, and these commands were run with an
empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/echo_canceller.toml --release --out build/signoff/release -j 8

The first command built release 1.4 from its own commit (release 1.3 from
``b7e8361`` with the clipped flag on its spares, final DEF ``f98e0901...`` as
in the release 1.4 record), laid out release 2.0 from synthesis to GDS,
wrote the hand-off views, ran the whole sign-off with the figures recorded,
and then every own check, in 28 minutes. Its final DEF has the SHA-256 of
the working build (``ac8ca39b...``), and ``runs/signoff.csv`` is the one that
it wrote. The second command ran the release bars on the same build in 17
minutes and compared the figures with that file (18 of 18 within 2%).
``make strict-antenna`` on the working build's GDS, from the same DEF, found
0 markers. A clean clone of commit ``977fc7e``, whose code is that of
``5b7d434``, passed ``.ci/run`` with an empty HOME (``make ci``: 22 passed,
0 failed) in 11 minutes, building release 2.0 at full size.

.. image:: ../doc/layout/routed.png
   :width: 600

Where release 1.4 stood
-----------------------

Release 1.4's routed layout was timed with its own sign-off parasitics at
the slow corner under the functional constraints with the new periods (a
session of the timer on the release 1.4 record's database and SPEF, not a
sign-off run)::

    tns max -12.38
    wns max -0.27

112 endpoints failed, and the 705 with less than 0.3 ns fell into these
classes:

================================  =========  =======  ===========
class                             under 0.3  failing  worst (ns)
================================  =========  =======  ===========
SRAM read into its register       254        109      -0.270
bus address decode into the       22         3        -0.154
core's read register
input FIR                         81         0        +0.074
input FIR update                  83         0        +0.088
gain multiply                     18         0        +0.123
output FIR lanes                  215        0        +0.139
magnitude, gain update, table,    32         0        +0.132
interpolation, subtractor
================================  =========  =======  ===========

The worst path is the ``v`` line's read into ``u_v_history.read_data[4]``:
the SRAM's clock reached it at 1.93 ns, its clock-to-output took 5.60 ns
with the derate, and the register, 1.72 ns down its own gated branch,
needed 0.32 ns of setup and 0.2 ns of uncertainty. The read has no logic to
take out, so no change of the RTL can help it. The other classes lie within
what repair reaches at a new layout, and the broadcast operand, the
residual and the freeze enable, which span the strip, were already cloned
and met.

What was done
-------------

Each step was judged on a full layout, which takes under two minutes from
synthesis to the routed database.

=====  =========================================  ===============  ===============
step   change                                     router, final    sign-off setup
=====  =========================================  ===============  ===============
1      new periods, flow as in release 1.4        -0.249 ns        not run
2      SRAMs clocked from the trunk, ahead of     +0.217 ns        +0.308 ns
       the registers
3      synthesis unit by unit                     +0.167 ns        +0.316 ns
4      SRAM advance held to a window, ideal       +0.220 ns        +0.305 ns
       latency on the SRAMs before the tree
=====  =========================================  ===============  ===============

* Step 1 failed on the SRAM reads alone (48 endpoints in the router's
  report, all ``read_data`` registers of the delay lines and the table).
* Step 2 moves both clock pins of each SRAM from its leaf to a
  ``sg13g2_buf_8`` beside it, fed from a trunk net, so that the SRAM
  clocks earlier than the registers. The first version took the first trunk
  net that was early enough.
* Step 3 synthesizes each unit on its own (run record: unit synthesis).
  The estimate then misses 6.25 ns by 0.33 ns between the gain table and
  the interpolator, which placement repairs.
* The review of the timing plan (design review, rows 52 to 57) found that
  step 2 left the SRAMs 0.61 to 0.92 ns ahead with no bound. Step 4 moves
  and trims the SRAMs in rounds until each lies 0.5 to 0.65 ns ahead of the
  registers' mean on placement estimates, and gives placement an ideal
  latency of -0.5 ns on the SRAM clock pins, which lifted the cloned
  placement from -0.251 ns to +0.182 ns. A window of 0.1 ns failed on one
  layout, where a delay buffer's 0.13 ns swung two SRAMs across it in every
  round. The clock-tree stage of the release::

    SRAM clocks, round 1: mean 1.693 ns, window 1.043 to 1.193 ns, u_bulk_delay.u_macro 1.630 up, ...
    SRAM clocks, round 4: mean 1.776 ns, window 1.126 to 1.276 ns, u_line_v.u_macro 1.083 more delay
    SRAM clocks, round 5: mean 1.776 ns, window 1.126 to 1.276 ns, settled
      u_bulk_delay.u_macro       before 1.654 ns, now 1.130 ns (advance 0.646 ns), from clknet_leaf_0_clk with 0 delay buffers
      u_line_v.u_macro           before 1.668 ns, now 1.215 ns (advance 0.562 ns), from clknet_3_0__f_clk with 1 delay buffers

On the extracted layout the advance reads 0.03 to 0.11 ns more than on the
estimates, so ``make sram-clocks`` holds it to 0.4 to 0.75 ns (``B_CLK``
rows; ``A_CLK`` reads the same)::

    func mode, slow corner, 5649 register clock pins at 1.849 ns on average, SRAM clock window 1.099 to 1.449 ns
    SRAM clock pin                       latency   advance  setup in setup out   hold in  hold out
    u_bulk_delay.u_macro/B_CLK             1.148     0.701     1.875     0.396     0.415     4.260
    u_gain_even.u_macro/B_CLK              1.176     0.674     1.137     0.754     0.530     4.197
    u_gain_odd.u_macro/B_CLK               1.171     0.679     0.400     0.559     0.644     4.296
    u_line_magnitude.u_macro/B_CLK         1.168     0.681     1.695     0.621     0.643     4.363
    u_line_u.u_macro/B_CLK                 1.175     0.674     1.962     0.277     0.544     4.373
    u_line_v.u_macro/B_CLK                 1.261     0.588     1.370     0.529     0.489     4.462
    u_line_xd.u_macro/B_CLK                1.149     0.701     2.601     0.308     0.453     4.329

At the fast corner the SRAMs are 0.23 to 0.28 ns ahead, the worst hold into
an SRAM is +0.125 ns and out of one +1.458 ns. The shift mode reads the
same hold. Those are the hand-off views' figures; sign-off's slack check
reads the SRAM reads at +0.305 ns.

The per-stage report first failed the bulk delay's read address (2.58 ns
against the half period of 3.125 ns): it took the least-slack path into the
SRAM's port B, a one-gate enable, while the SRAM's address setup is below
zero and differs by edge. The report now takes each capturing pin's worst
rising and falling path apart and judges a stage by the longest, and the
address from the delay register reads 3.158 ns through 10 gates, the
shortest stage with logic, 33 ps over the half period.

No three attempts were needed: the grade met at step 2 and stayed met.

Verdicts
--------

The block is not signed off. Every check passes except the random runs of
the RTL comparison, which stay pending with a reason that starts with
``tool:`` and holds on this layout (run record: the RTL comparison's random
runs, rows 31 to 34). Every own check passes::

    PASS  slack        30 of 30 items passed, 203 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  frozen       4 of 4 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  power        4 of 4 items passed, 492 s
    OPEN  rtl          6 of 7 items passed, 724 s
            fail random: 50 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, ...
    PASS  ir           2 of 2 items passed, 718 s
    PASS  lvs          10 of 10 items passed, 816 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  faults       24 of 24 items passed, 128 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN echo_canceller (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record
    signoff: passed: views check-floorplan check-route check-clones check-spares eco-test scan-shift reset-x access-check equivalence topmetal2 antenna-case check-views stages sram-clocks model-check cases-check survivors; failed: sign-off (SIGNOFF OPEN)

A release run allows no pending item, so it fails on that check alone::

    FAIL  rtl          6 of 7 items passed, 710 s
            fail random: 50 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, ...
    PASS  faults       24 of 24 items passed, 144 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL echo_canceller (not signed off): 31 passed; failed: rtl; not applicable: rebuilt, levels

The equivalence check compares the layout with release 2.0's own synthesis
again and decides every register, so release 1.4's pending row on it is
gone. The frozen check compares ports, pin shapes, pin order and outline
with release 1.4's final DEF and finds them equal.

Worst paths
-----------

The worst setup path is still an SRAM read, the ``u`` line into
``u_u_history.read_data[11]`` (+0.305 ns). The SRAM clocks at 1.24 ns, the
register at 2.07 ns behind its read gate::

     2   17.4304    0.0463    0.2756    1.2367 ^ u_line_u.u_macro_clock_buffer/X (sg13g2_buf_8)
                    0.0618    0.0018    1.2385 ^ u_line_u.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
     1    6.6091    0.0718    5.5634    6.8019 ^ u_line_u.u_macro/B_DOUT[11] (RM_IHPSG13_2P_256x32_c2_bm_bist)
     1   45.5618    0.2938    0.3025    7.1044 ^ rebuffer22515/X (sg13g2_buf_1)
     1    3.7764    0.0544    0.2355    7.3399 ^ u_u_history._604988508386_/X (sg13g2_and2_1)
                    0.0544    0.0003    7.3402 ^ u_u_history.read_data[11]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        7.6456   data required time
                                        0.3054   slack (MET)

The worst hold path is ``scan_in[7]`` into the first stage of the AXI reset
synchronizer at the fast corner (+0.051 ns, 0.106 ns in release 1.3), in both
modes. The worst bus path runs from the core reset synchronizer into
``s_axi_rdata[17]`` with 2.28 ns to spare.

Figures
-------

=================================  ===============  ===============
figure                             release 1.4      release 2.0
=================================  ===============  ===============
core clock                         6.667 ns         6.25 ns
setup slack, slow corner           +0.147 ns        +0.305 ns
hold slack, fast corner            +0.093 ns        +0.051 ns
power, typical corner              138.3 mW         150.2 mW
  SRAMs, flops, clock tree         26.3, 50.1,      28.1, 53.7,
                                   13.0 mW          15.0 mW
core_clk latency, slow corner      1.828 ns         1.848 ns
clock skew, core_clk               0.187 ns         0.324 ns
port registers' spread             0.112 ns         0.150 ns
clock slew, typical corner                          64 ps
IR drop, VDD and VSS               0.054%, 0.061%   0.056%, 0.064%
synthesis cells                    93,874           93,635
placed cells                       105,384          107,262
wire length                        4.01 m           4.00 m
registers cloned, copies           306, 413         341, 465
shortest stage with logic          4.72 ns          3.158 ns
RTL comparison, proved             3,579 of 5,425   3,630 of 5,485
coverage, lines and branches       100%, 99.6%      100%, 99.6%
mutants, all and control           29/30, 17/20     29/30, 17/20
=================================  ===============  ===============

``scripts/cell_census.py`` on the two final DEFs:

==========================  ============  ============
kind                        release 1.4   release 2.0
==========================  ============  ============
registers                   4,961         4,990
register copies             413           465
logic from synthesis        82,790        77,884
port buffers                181           184
timing repair               11,752        18,565
hold repair                 585           314
clock tree                  1,222         1,365
ties of the function        1,128         1,152
spare cells and their ties  2,340         2,340
antenna diodes              5             3
of them the function        103,037       104,922
==========================  ============  ============

The function grew by 1,885 cells (1.8%). Timing repair took 6,813 more
buffers and sized gates and the clock tree 143 more cells, while synthesis
unit by unit built 4,906 fewer gates and hold repair took 271 fewer. The 29
more registers include the 28 bits that the unit build keeps. Power rose by
8.6% against the 6.7% of the clock, and stays 9.8 mW under its limit.

The abstract LEF equals release 1.4's in its size, pins, pin shapes and
obstructions (``make check-views RELEASE_LEF=...``). Antenna figures differ
on 184 pins, because every port net is routed anew and some ports have
another first or last cell (integration notes, Hand-off views).

Not run or open
---------------

* The random runs of the RTL comparison, as above.
* Release 1.4 was rebuilt only as far as the sign-off needs it (its final
  DEF and, for the LEF comparison, its views), and releases 1.3, 1.2 and 1.1
  only to their GDS: in the same clean clone, ``make release-1.3``, ``make
  release-1.2`` and ``make release-1.1`` gave the final DEFs of their records
  (``e57c0f5a...``, ``91e4819f...``, ``82815602...``) in about two minutes
  each. None of the earlier releases was signed off again.
* The kit's extra DRC and density rules, as on every release.
* The handed-off SDCs state one insertion for each side, so they are exact
  for setup at the slow corner and hold at the fast one only.
