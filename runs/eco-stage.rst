Post-route ECO stage
====================

The flow now runs an ECO stage between routing and the final stage. It
extracts the routed layout at the slow and the fast corner, repairs what
misses the stage's margins and routes only the nets it touched. These runs
used the flow at commit ``07c5799``, with the ECO stage's Makefile lines not
yet committed, on 4 threads in the build folder ``build/h-eco``.

Nothing to fix
--------------

With the released settings (setup margin 0.0 ns, hold margin 0.0 ns) the
routed layout has no miss, and the stage passes the routed database on as it
was written. Command: ``make final BUILD_DIR=build/h-eco THREADS=4``.

::

    Misses: setup 0, hold 0, limits 0
    ECO: no change

The stage took about 10 seconds. The final DEF is byte for byte the same as
that of ``build/frz``, the signed-off layout (``cmp`` found no difference).

The route stage's hold margin of 0.03 ns was left out of the stage's defaults.
On extracted wires the routed layout reads +0.026 ns at the fast corner, and a
margin of 0.03 ns would have padded a layout that sign-off passes with
+0.040 ns.

A real miss
-----------

``make eco-test BUILD_DIR=build/h-eco THREADS=4`` copies the routed database
into ``build/h-eco/eco_test`` and runs the stage there with a hold margin of
0.15 ns. Routing reached +0.026 ns, so 415 endpoints missed the margin. The
hold repair added 1,413 cells (1,279 buffers and 134 delay cells, 0.6% more
cell area) and resized 168. Detailed routing of the 2,787 touched nets took
5 seconds and left no violation. The whole target took 24 seconds.

::

    [INFO RSZ-0046] Found 415 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1413 hold buffers.
    eco-test: PASS, 1413 cells added, 168 resized, 2 moved, 2787 nets rerouted, hold +0.165 ns, setup +0.116 ns

==========================  =======  =======  ==================  =================
figure                      before   after    sign-off before     sign-off after
==========================  =======  =======  ==================  =================
setup slack, slow (ns)      +0.128   +0.116   +0.259              +0.257
hold slack, slow (ns)       +0.165   +0.477
setup slack, fast (ns)      +2.414   +2.225
hold slack, fast (ns)       +0.026   +0.165   +0.040              +0.155
cells added                          1,413
cells resized                        168
cells moved                          2
nets rerouted                        2,787
router violations                    0
==========================  =======  =======  ==================  =================

The stage's own figures come from its table, ``eco/eco_changes.rpt`` in the
test folder. The sign-off figures before are those of the run record "RTL
freeze and the frozen outline". The figures after come from ``signoff run
signoff/echo_canceller.toml -D build=build/h-eco/eco_test --only
slack,electrical --out build/signoff/h-eco -j 4``, which passed both checks
in 217 seconds. For it the final stage script was run by hand in the test
folder, with the Makefile's settings and ``BUILD_DIR=build/h-eco/eco_test``.
That stage counted 0 router violations, wiring faults, antenna violations and
unrouted nets.

The two moved cells (a tie cell and an earlier hold buffer) were shifted by
one site, 0.48 um, by the hold repair itself to make room. Every other cell
that kept its size kept its place.

The released layout
-------------------

After the cloning stage kept chain links on their source registers (run
record: pairing the cloned registers with the RTL), the routed layout read
-0.055 ns of setup at the slow corner on the stage's extraction, and the stage
made its first change in a normal build. It resized 8 cells and rerouted 20
nets, and setup read +0.003 ns after it. Sign-off reads +0.124 ns on that
layout (run record: release 1.0).

On that routed layout the test's hold repair first cost setup: with the setup
repair at a margin of 0.0 ns the stage ended at -0.015 ns after rerouting the
hold buffers, and ``eco-test`` failed. The stage now guards setup during the
hold repair and repairs setup once more after it, and the test repairs setup
with 0.05 ns of room for the new wires::

    eco-test: PASS, 1466 cells added, 267 resized, 4 moved, 3132 nets rerouted, hold +0.166 ns, setup +0.035 ns

Notes
-----

* The stage reads setup 0.13 to 0.14 ns worse than sign-off at the slow corner,
  from its own extraction. Its hold figures are within 0.014 ns of sign-off's.
  The stage is therefore safe for setup, and its setup repair may act on
  paths that sign-off passes.
* Both corners are timed in one session. That holds only while the
  constraints have no generated clock.
* The test checks the stage's table and not the whole sign-off. Equivalence,
  DRC and LVS were not run on the repaired layout.
