Compact level's history lines
=============================

The compact level ``echo_canceller_compact`` keeps the four regressor-history
lines in 64-word SRAMs, where the base block has 256-word ones. The bulk delay
and the gain banks stay 256x32. Each line writes at the cycle address and
reads a fixed offset behind the write. At 8 taps (two lanes) the lines are:

=========  ======================  ======  ===============  ===========
line       macro                   offset  phases (w, r)    spare words
=========  ======================  ======  ===============  ===========
xd         RM_IHPSG13_2P_64x32_c2  37      every cycle      26
u          RM_IHPSG13_2P_64x32_c2  25      3, 0             38
magnitude  RM_IHPSG13_2P_64x22_c2  19      1, 0             44
v          RM_IHPSG13_2P_64x32_c2  2       3, 1             61
=========  ======================  ======  ===============  ===========

The phases are those of the cycle address modulo 4 in which a sparse line
writes and reads.

Why 64 words are enough
-----------------------

A line with offset D reads at cycle c the address (c - D) mod 64, which was
written at cycle c - D. That address is written next at cycle c - D + 64, so
the word is still there when it is read as long as D is at most 63. The two
ports never meet at one address either, because that would need D to be a
multiple of 64. A sparse line writes only in its own phase, and 64 is a
multiple of 4, so its next write to the address falls in the same cycle and
the same bound holds. The cycle address counts modulo 256, which 64 divides,
so its six low bits wrap with it. The deepest line is xd at 37, which leaves
26 words. Its offset 4L + 29 stays below 64 up to eight lanes.

During memory initialisation port A writes zeros at every cycle address,
which covers each word four times, while port B is idle. The models' meeting
check is therefore armed nine cycles into initialisation, well before the
first read.

SRAM models
-----------

``tb/models/sram_2p_checked.v`` is a two-port array with its width and
address bits as parameters. On a same-address meeting it behaves as the
256-word model does. A write that meets any access of the other port inverts
the stored word and the read data and raises ``$error`` once the check is
armed, which happens after eight cycles in a row with one port idle. An
enabled port whose DLY pin is low raises ``$error`` as well.
``RM_IHPSG13_2P_64x32_c2.v`` and ``RM_IHPSG13_2P_64x22_c2.v`` carry the kit
macros' port lists (6-bit addresses, no bit mask, no BIST ports) and
instantiate the array. The 256-word model is unchanged.

Every simulation script compiles all of ``tb/models``. Verilator's lint
(``-Wall``) of the testbench on all three levels finds no warning class in the
new files that the 256-word model does not already have (``PROCASSINIT`` and
``TIMESCALEMOD``), and the simulator compiles them in every run below.

Collision check
---------------

``tests/sram_collision_tb.sv`` drives both models with the same traffic. It
fills each array, then writes and reads 37 addresses apart for 192 cycles.
Last, it writes address 12 while port B reads the same address on the model
under test and address 13 on the other. Every read is compared with the
bench's own copy of the arrays, and on a met model the inverted words are
expected. ``tests/sram_collision.sh`` builds the bench in Verilator and runs it
five times. A run passes when it ends with the bench's pass line and raises
exactly the model errors listed for it, each once. The error limit is raised
(``+verilator+error+limit+100``), so a run goes on past the planted errors and
checks the inverted words too.

::

    make collision-check BUILD_DIR=build/verif40/mk

======  ===============================================  ======  ======
run     planted                                          errors  result
======  ===============================================  ======  ======
none    nothing                                          0       PASS
early   a meeting on both models before arming           0       PASS
wide    a meeting on the 64x32 after arming              2       PASS
narrow  a meeting on the 64x22 after arming              2       PASS
delay   A_DLY low on the 64x32 and B_DLY on the 64x22    2       PASS
======  ===============================================  ======  ======

From the wide run's log::

    [2695000] %Error: sram_2p_checked.v:58: Assertion failed in sram_collision_tb.u_wide.u_array: sram_collision_tb.u_wide.u_array: port A meets port B at address 12
    [2695000] %Error: sram_2p_checked.v:72: Assertion failed in sram_collision_tb.u_wide.u_array: sram_collision_tb.u_wide.u_array: port B meets port A at address 12
    sram_collision wide: PASS, 388 reads checked

Failing on a bad model
~~~~~~~~~~~~~~~~~~~~~~

``COLLISION_MODELS`` names another models folder. Three scratch copies of
``tb/models`` each had one change in ``sram_2p_checked.v``, and the check
failed on every one:

==============  ==================================  ============  ==================
copy            change                              failing runs  verdict
==============  ==================================  ============  ==================
unchecked       ``armed`` is never set              wide, narrow  3 passed, 2 failed
armed at start  ``armed`` starts at 1               early         4 passed, 1 failed
not inverted    a met word is kept as written       wide, narrow  3 passed, 2 failed
==============  ==================================  ============  ==================

The first copy through make::

    make collision-check BUILD_DIR=build/verif40/mk_bad COLLISION_MODELS=build/verif40/bad/unchecked

    collision wide: FAIL, 'u_wide.u_array: port A meets port B at address 12' raised 0 times, 'u_wide.u_array: port B meets port A at address 12' raised 0 times, 0 errors where 2 are planted (log /var/cache/sicily-v20/verif40/mk_bad/collision/wide.log)
    collision narrow: FAIL, 'u_narrow.u_array: port A meets port B at address 12' raised 0 times, 'u_narrow.u_array: port B meets port A at address 12' raised 0 times, 0 errors where 2 are planted (log /var/cache/sicily-v20/verif40/mk_bad/collision/narrow.log)
    collision: 3 passed, 2 failed
    make: *** [Makefile:499: collision-check] Error 1

The third copy raised its errors but failed on the data::

    MISMATCH 64x32 read at the planted cycle: read 5a3ccc33, expected a5c333cc at 2696000
    MISMATCH 64x32 word written at the planted cycle: read a5c333cc, expected 5a3ccc33 at 2706000

Bench runs
----------

All twelve runs of ``design_compact.json`` pass in the simulator with the
8-tap cases::

    DESIGN_FILE=design_compact.json BENCH_DIR=build/verif40/bench_compact tools/bench.sh

=====================================================================  ======
run                                                                    result
=====================================================================  ======
test=workload                                                          PASS
test=latency                                                           PASS
test=registers,then=clipped                                            PASS
test=reset_core                                                        PASS
test=reset_axi                                                         PASS
test=reset_minimum,seed=1,verilator+rand+reset+2,verilator+seed+11     PASS
test=reset_minimum,seed=2,verilator+rand+reset+2,verilator+seed+29     PASS
test=freeze                                                            PASS
test=delay                                                             PASS
test=fullscale                                                         PASS
test=input_fir                                                         PASS
test=scan                                                              PASS
=====================================================================  ======

The figures are the base block's::

    test=workload  FIGURE samples_per_cycle 1.0000
    test=workload  FIGURE residual_reduction_db 31.6
    test=latency   FIGURE tx_latency_cycles 20
    test=latency   FIGURE rx_latency_cycles 2

In a scratch copy of the RTL whose line wrappers print their module at time
0, the workload run showed the four lines as 64x32 and 64x22 and the bulk
delay and both gain banks as 256x32.

The sign-off's design and bench checks, which build the bench in Verilator,
also pass on the compact level (14 and 16 items, the same figures) with a
scratch configuration that includes the base block's limits and the common
configuration and lists both new models as macros, each with
``sram_2p_checked.v``::

    signoff run build/verif40/compact_bench.toml --only design,bench --out build/verif40/signoff_compact -j 4

A line too shallow for its offset
---------------------------------

In a scratch copy of the repository (``build/verif40/shallow/``) the xd line
was given a 32-word memory. A wrapper ``sram_2p_32x32`` drives the 64x32 macro
with address bit 5 held at 0, and ``u_line_xd`` uses it under ``COMPACT``.
With offset 37 the read address (c - 37) mod 32 equals (c - 5) mod 32, so the
line returns the xd of five cycles before instead of 37. All twelve runs
fail::

    cd build/verif40/shallow && DESIGN_FILE=design_compact.json BENCH_DIR=$PWD/bench tools/bench.sh

=====================  ====================  =================
run                    mismatches (out_*)    first core cycle
=====================  ====================  =================
workload               23,540 (23,528)       341
latency                4,685 (4,673)         336
registers, clipped     2,209 and 6,722       346
reset_core             8,825 (8,760)         347
reset_axi              2,919 (2,871)         343
reset_minimum, seed 1  2,788 (2,752)         351
reset_minimum, seed 2  2,746 (2,710)         331
freeze                 12,644 (12,605)       342
delay                  14,637 (14,613)       343
fullscale              68,517 (68,467)       328
input_fir              37,861 (37,738)       324
scan                   2,307 (2,283)         343
=====================  ====================  =================

The first failing lines::

    bench test=workload: FAIL (exit 0, 0 errors, log /var/cache/sicily-v20/verif40/shallow/bench/test=workload.log)
    MISMATCH slot 356 (core cycle 341): out_valid 1 out_i 821 out_q 712, expected 1 821 713
    MISMATCH slot 364 (core cycle 349): out_valid 1 out_i -181 out_q 277, expected 1 -181 276
    MISMATCH slot 368 (core cycle 353): out_valid 1 out_i -2169 out_q -590, expected 1 -2169 -591
    bench test=latency: FAIL (exit 0, 0 errors, log /var/cache/sicily-v20/verif40/shallow/bench/test=latency.log)
    MISMATCH slot 351 (core cycle 336): out_valid 1 out_i 604 out_q -1140, expected 1 605 -1140
    MISMATCH slot 354 (core cycle 339): out_valid 1 out_i 971 out_q -286, expected 1 970 -286
    MISMATCH slot 362 (core cycle 347): out_valid 1 out_i -793 out_q -847, expected 1 -792 -847
    ...
    bench: 0 passed, 12 failed

Note that the latencies still read 20 and 2 and the workload's residual
reduction reads 31.9 dB, because the block adapts around the wrong history.
Only the sample-by-sample comparison with the model shows the fault, which
starts about 80 cycles after initialisation ends at cycle 256.

Reset and access checks
-----------------------

``tools/reset_x.sh`` and ``tools/access_check.sh`` built their file lists from
the description's files alone. On ``design_compact.json`` they compiled
``echo_canceller`` without ``COMPACT`` and so checked the 256-word lines, and
passed. Both now pass the description's ``defines`` to the simulator, as
``tools/bench.sh`` does. The copy of the RTL that prints each wrapper's module
shows the difference:

=====================  ======================  ==========================
script                 lines before the fix    lines after
=====================  ======================  ==========================
``reset_x.sh``         four 256x32             three 64x32 and one 64x22
``access_check.sh``    four 256x32             three 64x32 and one 64x22
=====================  ======================  ==========================

Both pass on the compact RTL after the fix::

    DESIGN_FILE=design_compact.json RESET_X_DIR=build/verif40/reset_x_after tools/reset_x.sh
    DESIGN_FILE=design_compact.json ACCESS_DIR=build/verif40/access_after tools/access_check.sh

    reset_x both: PASS, 2103 cycles checked
    reset_x core: PASS, 402 cycles checked
    reset_x axi: PASS, 402 cycles checked
    access: 2998 cycles checked; writes u 621, magnitude 621, v 621; reads u 623, magnitude 623, v 621; tap updates 611 611 611 613
    access: PASS

Base block
----------

With the new models in ``tb/models`` all twelve runs of ``design.json`` pass in
the simulator, and the sign-off's design and bench checks pass (14 and 16
items) with unchanged figures. The derivative's workload and latency runs
pass as well::

    DESIGN_FILE=design.json BENCH_DIR=build/verif40/bench_base12 tools/bench.sh
    signoff run signoff/echo_canceller.toml --only design,bench --out build/verif40/signoff_bench -j 4
    DESIGN_FILE=design_long.json BENCH_DIR=build/verif40/bench_long tools/bench.sh +test=workload +test=latency

What was not checked
--------------------

* The compact level has no sign-off configuration yet, so its coverage,
  mutants and gate-level runs were not run. The gate-level run will need both
  new models as macros, each with ``sram_2p_checked.v``.
* ``tools/lockstep.sh`` still compiles without the description's defines, so
  a lockstep run on the compact level would use the 256-word lines.
* The collision check is neither among CI's steps nor among the sign-off's
  own checks.
* The models hold no timing, and their behaviour on a meeting follows the
  256-word model, not the kit's own models, whose port lists alone were read.
