Surviving mutants 22 and 94
===========================

The sign-off's mutant draw on the RTL leaves four survivors. Two of them only
cost power and the access check catches them. The other two were taken to be
invisible at the block's ports on the strength of a side-by-side simulation
that was never kept:

* 22, ``rtl/input_fir_update.v:73``: bit 2 of the value after
  ``if (flight[4])`` is inverted in the logic of ``delta_q_5``, so the
  register toggles that bit at every edge of the update clock.
* 94, ``rtl/gain_update.v:167``: ``flight[2]`` is stuck at 1 as the enable of
  ``pair_weight_odd``, so the weight follows ``weight_odd_held`` at every edge
  of the update clock.

This record is the attempt to prove both invisible. Neither proof finished,
so both mutants are still unshown.

Why they should be invisible
----------------------------

Anchors reach the two units only in cycles of phase 2, one a period. For 22,
``delta_q_5`` is loaded with the inverted bit in the cycle after
``flight[4]``, inverted back one edge later, and read by the input FIR error
only in the ``flight[6]`` cycle, when it holds the right value. The
``scaled_error`` registers that follow take wrong values in other cycles,
but ``error_held`` takes them only under ``flight[7]``. For 94,
``pair_weight_odd`` takes the new anchor's weight one edge early. The input
FIR update reads it into ``gain_i`` and ``gain_q`` in every cycle, but uses
them only in the ``flight[6]`` cycle of its own anchor, by which time both
versions hold the same weight. Both arguments need the spacing of anchors: two
``delta_apply`` pulses in consecutive cycles make 22 visible.

What was built
--------------

Each mutant is a patch against ``rtl/`` in ``tests/survivors/`` that names
its scope, a wrapper in ``tests/survivors/scopes.v`` that wires the units as
``echo_canceller`` does, with the cycle counter of ``memory_init``:

============  =========================  ==========================================
mutant        scope                      units
============  =========================  ==========================================
22            ``fir_update_scope``       input FIR update
94            ``table_update_scope``     gain update and input FIR update, the
                                         pair weights internal
0 (control)   ``output_fir_scope``       output FIR with the adaptation control
============  =========================  ==========================================

``tests/survivors/prove.sh`` applies the patch to a copy of the RTL, builds a
miter of the two copies in Yosys that compares every output of the scope in
every cycle, and hands it to ABC (signal correspondence over 16 frames, then
``dprove``). The wrappers assume a core reset in the first cycle and
``delta_apply`` only in cycles of phase 2 after it. ``delta_apply_check`` in
the same file states the second as a property of the output FIR, which was
not run. The clock gates become clock enables (``formalff -declockgate``).
Registers that no reset sets power up in any state, the same in both copies,
as ``share_power_up.py`` arranges.

Results
-------

======================================  ===========  ==================================
run                                     time         answer
======================================  ===========  ==================================
22, whole block, equivalence checker    712 s, 4     inconclusive at its budget
with free registers after reset         threads
22, scope miter, PDR (assumed equal     1,200 s      no answer, still in frame 3
power-up)
22, scope miter, ``prove.sh``           1,204 s      no answer
22, correspondence using the            420 s        no answer
constraints (``scorr -c -F 4``)
94, scope miter, ``prove.sh``           577 s        undecided (ABC's own limits)
0, ``prove.sh`` (600 s budget)          600 s        no answer, so FAIL
======================================  ===========  ==================================

The equivalence checker found the mutated register and no trace to a port::

    diagnosis: suspect: u_input_fir_update.delta_q_5[2]$_DFF_P_ ... a change here can mend all
    diagnosis: no trace: runs made paired registers differ, but no port showed it

Its log is under ``tools/``. On the scope miter, correspondence merges only
117 of 1,474 latches of mutant 22::

    model: i/o =  693/    2  lat = 1474  and =  57744  lev = 70
    model: i/o =  693/    2  lat = 1357  and =  46793  lev = 70
    Reached local conflict limit (2000).

Without the constraints the two copies do differ (consecutive anchors), so
correspondence cannot pair the registers behind ``delta_q_5``, and every
product behind them stays in two copies that the SAT engines have to prove
equal. With the constraints it had no answer in 7 minutes at 4 frames. Mutant 94
fares a little better, 2,368 latches down to 1,448, and ``dprove`` then gives
up with ``Networks are UNDECIDED`` after 309 s.

What is open
------------

* Neither mutant is shown invisible. ``prove.sh`` fails on both, correctly,
  because a proof without an answer is a failure.
* The script fails on mutant 0 only by running out of time. That mutant was
  never seen to give a counterexample here, so the check has not been seen to
  fail for the right reason.
* ``delta_apply_check``, the anchor spacing that both proofs assume, was not
  proved.
* The fallback, the design and each mutant side by side under the testbench
  for 2 million cycles, was not built. The testbench runs one case of at most
  100,000 slots from reset, so that length needs a stimulus of its own.
* A likely way to a proof is a stronger invariant written out by hand (for
  22: the two ``delta_q_5`` differ by 4 in the ``flight[5]`` cycle and agree
  in the ``flight[6]`` cycle, all other registers equal, no two anchors
  closer than four cycles), proved by induction, so that no engine has to
  find it.
