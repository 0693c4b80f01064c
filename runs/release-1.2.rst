Release 1.2
===========

Release 1.2 is the layout that ``make signoff`` builds from commit
``b7fc26f``: release 1.1 with the clip count made as a functional ECO (run
record: clip count ECO). That commit was cloned into a fresh folder beside the
project with an empty build folder linked, and these commands were run with an
empty HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run eco/clip_count/echo_canceller.toml --release --out build/signoff/release -j 8

The first command rebuilt release 1.1 from the reversed patch, made the
change on it, wrote the hand-off views, ran the whole sign-off of the
change's configuration with the figures recorded, and then every own check,
in 27 minutes. Its final DEF has the SHA-256 of the working build
(``91e4819f...``), the base's that of the clean release 1.1 build
(``82815602...``), and the ``runs/signoff.csv`` that it wrote equals the
committed one. The second command ran the release bars on the same build
in 18 minutes and compared the figures with that file (18 of 18 within
2%).

A clean clone of the same commit, with an empty HOME, passed ``.ci/run``
(``make ci``: 19 passed, 0 failed) in 11 minutes.

Verdicts
--------

The block is not signed off. Every check passes except the random runs of
the RTL comparison, which stay pending with a reason that starts with
``tool:``; the reason holds on this layout (run record: the RTL comparison's
random runs, rows 18 to 20). A release run allows no pending item, so it
fails on that one check::

    PASS  frozen       7 of 7 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 431 s
    OPEN  rtl          6 of 7 items passed, 775 s
            fail random: 35 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, ...
    PASS  faults       15 of 15 items passed, 187 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN echo_canceller (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record
    signoff: passed: views check-floorplan check-route check-clones eco-test scan-shift reset-x access-check equivalence topmetal2 antenna-case check-views stages model-check cases-check; failed: sign-off (SIGNOFF OPEN)

The release run::

    PASS  frozen       7 of 7 items passed, 434 s
    PASS  equiv        6 of 6 items passed, 441 s
    FAIL  rtl          6 of 7 items passed, 790 s
            fail random: 35 differences from the RTL in 64 random runs of 20000 cycles: u_input_fir_update.gain_i[0] in cycle 0, u_i ...
    PASS  faults       15 of 15 items passed, 123 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL echo_canceller (not signed off): 31 passed; failed: rtl; not applicable: rebuilt, levels

Figures
-------

=============================  ===============  ===============
figure                         release 1.2      release 1.1
=============================  ===============  ===============
power, typical corner          139.3 mW         138.6 mW
setup slack, slow corner       +0.176 ns        +0.191 ns
hold slack, fast corner        +0.097 ns        +0.097 ns
clock skew, core_clk           0.175 ns         0.169 ns
placed cells                   105,331          104,696
synthesis netlist cells        95,349           94,915
IR drop, VDD and VSS           0.066%, 0.062%   0.066%, 0.062%
DRC markers, LVS               0, pass          0, pass
coverage, lines and branches   100%, 99.6%      100%, 99.2%
mutants, all and control       29/30, 17/20     29/30, 17/20
=============================  ===============  ===============

The worst setup path is a read of the ``v`` line's SRAM into
``u_v_history.read_data[1]`` (+0.176 ns); release 1.1's worst path had
+0.191 ns. The ECO touched no cell of this path, and where its 15 ps went was
not traced. The worst hold path is still ``scan_in[7]`` into the AXI reset
synchronizer's first stage (+0.098 ns). The synthesis netlist is the change's
netlist: the released one with the change's cones.

Not run
-------

The kit's extra DRC rules and density rules, and any proof that joins the
changed RTL's own synthesis to the layout (release 1.2 README, open
points).
