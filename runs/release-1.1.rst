Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` builds from commit
``8f63921``, the release 1.0 block with the power changes (run record: power
recovery). That commit was cloned into a fresh folder beside the project with
an empty build folder linked, and these commands were run with an empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/echo_canceller.toml --release --out build/signoff/release -j 8

The first command rebuilt every level from synthesis to GDS, wrote the
hand-off views, ran the whole sign-off with the figures recorded, and then
every own check, in 25 minutes. The ``runs/signoff.csv`` that it wrote is the
committed one. The second command ran the release bars on the same build in
17 minutes and compared the figures with that file.

Verdicts
--------

The block is not signed off. Every check passes except the random runs of
the RTL comparison, which are listed as pending with a reason that starts
with ``tool:`` (run record: power recovery). The equivalence proof stands in
for them and passes. A release run allows no pending item, so it fails on
that one check::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       14 of 14 items passed, 168 s
    OPEN  rtl          6 of 7 items passed, 770 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN echo_canceller (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, record
    signoff: passed: views check-floorplan check-route check-clones eco-test scan-shift reset-x access-check equivalence topmetal2 antenna-case check-views stages model-check cases-check; failed: sign-off (SIGNOFF OPEN)

The release run::

    PASS  faults       14 of 14 items passed, 168 s
    FAIL  rtl          6 of 7 items passed, 672 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL echo_canceller (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, levels

Figures
-------

=============================  ===============  ===============
figure                         release 1.1      release 1.0
=============================  ===============  ===============
power, typical corner          138.6 mW         175.6 mW
setup slack, slow corner       +0.191 ns        +0.124 ns
hold slack, fast corner        +0.097 ns        +0.058 ns
placed cells                   104,696          106,112
cell area                      1.283 mm2        1.304 mm2
wire length                    4.119 m          4.136 m
clock latency, slow corner     1.739 ns         1.750 ns
clock skew                     0.169 ns         0.086 ns
IR drop, VDD and VSS           0.066%, 0.062%   0.053%, 0.082%
registers cloned, copies       317, 427         294, 400
scan flops                     5,370            5,343
mutants, all and control       29/30, 17/20     29/30, 20/20
DRC markers, LVS               0, pass          0, pass
=============================  ===============  ===============

The per-stage report has 20 stages and none failing. The shortest stage with
logic is stage 0 at 4.35 ns, the path from ``init_active`` to the bulk delay
SRAM's read port, where release 1.0 had 5.25 ns.

Worst paths
-----------

From ``scripts/path_summary.py`` on the sign-off run's timing folder::

    func   setup  slow_1p08V_125C  +0.191  SRAM read             u_line_v.u_macro -> u_v_history.read_data[1]
    func   setup  slow_1p08V_125C  +0.211  SRAM read             u_line_v.u_macro -> u_v_history.read_data[0]
    func   hold   fast_1p32V_m40C  +0.097  register to register  u_gain_multiplier.u_delay[6][28] -> u_input_fir_update.gain_i[6] (scan data pin)
    func   hold   fast_1p32V_m40C  +0.097  port                  scan_in[7] -> u_bus_reset.chain[0]

The worst setup path is still an SRAM read, now into the ``v`` line's read
register, whose new clock gate adds no logic to the data path. The worst
hold paths are a scan link and the scan input into the AXI reset
synchronizer.

Surviving mutants
-----------------

The mutants run draws from the changed RTL, so the draw differs from release
1.0's. Four survive: number 22, the inverted error register bit of release
1.0; number 94, the table update's ``flight[2]`` stuck at 1 as the load of
``pair_weight_odd``; and numbers 99 and 104, a sparse line's write enable
stuck at 1 and the shared input FIR update gate's reset term inverted. The
last two only cost power, and ``make access-check`` fails on both. The
testbench was held fixed in this work, so number 94 has no better test yet.

Not run
-------

The kit's extra DRC rules and density rules, as in release 1.0 (the release
run leaves them out at this size). The strict antenna reading (``make
strict-antenna`` in the same clean build, 24 minutes) found 0 markers in
this layout's GDS::

    strict antenna reading of build/echo_canceller/final/final.gds: 0 markers
