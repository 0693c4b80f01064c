Runs
====

One row for each recorded run, newest last. Slack is at the worst corner and
area is the standard cells' without fill. Slack is sign-off's where the run
had a sign-off timing check, and the router's own reading otherwise
(clone-pairing, and eco-test's table). The rtl-random-runs row gives the
release 1.1 layout's figures; its scratch copies were not timed, and its
rows for releases 1.2 to 1.4 and 2.0 were added later. The
surviving-mutants row simulates the RTL alone. The clip-count-eco row is the
working build of the ECO, and release-1.2 its clean build, with the same
layout. The unit-synthesis row is the first 160 MHz candidate's whole
sign-off, which failed on its structure check, on two faults whose own
checks failed without them, and on its record of figures, before each was
mended. Overflow
counts the global-route edges over their tracks, not over the adjusted
capacity. The release-3.0 rows are the derivative's layouts in the order of
its run record: the first layout, the lane bands, the bands sized for 62%
(the router's own reading), the working build's whole sign-off (its spares
check and ECO test failed) and the clean release build. The release-3.1 rows
are the clean builds of the base block and the derivative. The
compact-history row simulates the compact level's RTL alone. The
release-4.0 rows are the compact block's first layout (its working build's
whole sign-off, which failed on the RTL comparison before its pending row
and on its record of figures before its first row), the power recovery that
was dropped (the router's own reading), and the clean builds of the compact
block, the base block and the long-span derivative. The release-4.1 rows
are the clean builds of the base and compact blocks with their fill, whose
DRC column counts the markers of the main and extra rules, the density
rules aside. The step-sizes row runs the model alone. The bus-interface rows
are the clean builds of the base, compact and long-span blocks on the mended
RTL, with the same DRC column. The bulk-delay-address rows are the base
block's first layout with the registered address (the router's own
reading, stopped at its per-stage report) and the clean builds of the base,
compact and long-span blocks, with the same DRC column. The constant-sram-pins
rows are the clean builds of the base, compact and long-span blocks with
the SRAMs' constants tied at the top, with the same DRC column. The
clock-tree-power rows are the clean builds of the base, compact and
long-span blocks with the registers lined up for their clock, with the same
DRC column; the attempts before them were judged by the power check alone
and stand in their run record's own table.

==================  ================  =========  =========  =========  ==========  =======  ==========
run                 stage reached     WNS (ns)   TNS (ns)   hold (ns)  overflow    DRC      area (mm2)
==================  ================  =========  =========  =========  ==========  =======  ==========
first-synthesis     cloned placement  +0.219     0          not timed  not routed  not run  1.26
layout-to-gds       sign-off          +0.094     0          +0.048     0           0        1.31
rtl-freeze          sign-off (PASS)   +0.259     0          +0.040     0           0        1.31
clone-pairing       RTL comparison    +0.111     0          +0.036     0           not run  1.30
eco-stage           ECO test          +0.116     0          +0.165     0           not run  1.31
ir-feeds            IR check only     +0.259     0          +0.040     0           not run  1.31
own-check-faults    faults only       not timed  not timed  not timed  0           not run  1.30
antenna-strict      strict antennas   +0.124     0          +0.058     0           0        1.30
release-1.0         sign-off (PASS)   +0.124     0          +0.058     0           0        1.30
power-recovery      sign-off checks   +0.191     0          +0.097     0           not run  1.28
release-1.1         sign-off (OPEN)   +0.191     0          +0.097     0           0        1.28
rtl-random-runs     RTL comparison    +0.191     0          +0.097     0           not run  1.28
clip-count-eco      sign-off (OPEN)   +0.176     0          +0.097     0           0        1.29
release-1.2         sign-off (OPEN)   +0.176     0          +0.097     0           0        1.29
surviving-mutants   RTL simulation    not timed  not timed  not timed  not routed  not run  not built
release-1.3         sign-off (OPEN)   +0.147     0          +0.093     0           0        1.30
release-1.4         sign-off (OPEN)   +0.147     0          +0.093     0           0        1.30
unit-synthesis      sign-off (FAIL)   +0.316     0          +0.068     0           0        1.32
release-2.0         sign-off (OPEN)   +0.305     0          +0.051     0           0        1.32
release-3.0         sign-off timing   +0.233     0          +0.068     0           not run  not read
release-3.0         sign-off timing   +0.259     0          +0.030     0           not run  not read
release-3.0         routed (flow)     -0.012     -0.019     +0.023     0           0        not read
release-3.0         sign-off (FAIL)   +0.214     0          +0.085     0           0        2.04
release-3.0         sign-off (OPEN)   +0.254     0          +0.095     0           0        2.03
release-3.1         sign-off (OPEN)   +0.152     0          +0.089     0           0        1.30
release-3.1         sign-off (OPEN)   +0.176     0          +0.089     0           0        1.99
compact-history     RTL simulation    not timed  not timed  not timed  not routed  not run  not built
release-4.0         sign-off (FAIL)   +0.232     0          +0.064     0           0        1.30
release-4.0         routed (flow)     +0.097     0          +0.022     0           0        not read
release-4.0         sign-off (OPEN)   +0.147     0          +0.035     0           0        1.28
release-4.0         sign-off (OPEN)   +0.152     0          +0.089     0           0        1.30
release-4.0         sign-off (OPEN)   +0.176     0          +0.089     0           0        1.99
release-4.1         sign-off (OPEN)   +0.152     0          +0.089     0           0        1.30
release-4.1         sign-off (OPEN)   +0.147     0          +0.035     0           0        1.28
step-sizes          model simulation  not timed  not timed  not timed  not routed  not run  not built
bus-interface       sign-off (FAIL)   +0.244     0          +0.092     0           0        1.30
bus-interface       sign-off (FAIL)   +0.168     0          +0.061     0           0        1.29
bus-interface       sign-off (OPEN)   +0.204     0          +0.104     0           0        2.00
bulk-delay-address  per-stage (FAIL)  +0.167     0          +0.039     0           not run  not read
bulk-delay-address  sign-off (OPEN)   +0.190     0          +0.044     0           0        1.29
bulk-delay-address  sign-off (OPEN)   +0.182     0          +0.075     0           0        1.29
bulk-delay-address  sign-off (FAIL)   +0.107     0          +0.082     0           0        2.00
constant-sram-pins  sign-off (OPEN)   +0.150     0          +0.080     0           0        1.29
constant-sram-pins  sign-off (OPEN)   +0.227     0          +0.054     0           0        1.29
constant-sram-pins  sign-off (OPEN)   +0.164     0          +0.081     0           0        2.01
clock-tree-power    sign-off (OPEN)   +0.108     0          +0.063     0           0        1.29
clock-tree-power    sign-off (OPEN)   +0.164     0          +0.043     0           0        1.29
clock-tree-power    sign-off (OPEN)   +0.121     0          +0.043     0           0        1.99
==================  ================  =========  =========  =========  ==========  =======  ==========
