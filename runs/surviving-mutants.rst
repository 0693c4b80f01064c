Surviving mutants 22 and 94
===========================

The sign-off's mutant draw on the RTL leaves four survivors. Two of them only
cost power and the access check catches them. The other two were taken to be
invisible at the block's ports on the strength of a side-by-side simulation
that was not kept at the time:

* 22, ``rtl/input_fir_update.v:73``: bit 2 of the value after
  ``if (flight[4])`` is inverted in the logic of ``delta_q_5``, so the
  register toggles that bit at every edge of the update clock.
* 94, ``rtl/gain_update.v:167``: ``flight[2]`` is stuck at 1 as the enable of
  ``pair_weight_odd``, so the weight follows ``weight_odd_held`` at every edge
  of the update clock.

Proofs that both are invisible were attempted, and no proof finished. The
block and each mutant were then run side by side for 2 million core cycles per
seed over 20 seeds, and no port ever differed, while the mutated signal
differed in 16% to 43% of the cycles. That is strong evidence, but it is not a
proof.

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

Proofs
------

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

Proof results
~~~~~~~~~~~~~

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

Lockstep simulation
-------------------

``tools/lockstep.sh`` copies ``rtl/``, applies the patch and gives every
module of the copy the prefix ``mutant_`` at its declaration and at each
instance. The block and the mutant then elaborate together under one
testbench, ``tests/survivors/lockstep_tb.sv``, and share the SRAM and clock
gate models of ``tb/models``. The copy must first elaborate alone, which it
cannot while an instance still names a module of the original.

Both copies get the same inputs from reset. Every output port is compared at
every rising edge of ``clk``, X included, and the first difference ends the run
with an error that gives the cycle and the port. Each seed runs twice, once
with every register starting unknown and once with all starting at zero, the
same in both copies. A run passes only when it reaches its full length with no
port difference and the signal that the patch names has differed inside the
copy at least once, so a mutation that never acts cannot pass.

The stimulus is seeded, and each process has its own generator, so a seed
gives the same run in any simulator:

* Transmit segments of 500 to 30,000 cycles: Gaussian at 100 to 1,000 rms,
  near full scale (1,000 to 1,600 rms, clipped), constant envelope at 1,500
  to 2,047 so that the top table entries are reached, ``tx_valid`` at 60% to
  95%, and silence.
* Receive: the echo of what was sent, through a Wiener-Hammerstein path
  (input FIR, compression and phase turn with the envelope, a soft limit in
  one of three paths, output FIR), 20 + D to 22 + D cycles late, plus noise
  of 1 to 20 rms. ``rx_valid`` runs at 50% to 100%, and invalid slots carry the
  echo or random data.
* Registers: after each core reset DELAY is set to the echo's D and STEP at
  random. Writes then come every 200 to 12,000 cycles, some back to back:
  freezes held for 4 to 6,000 cycles, STEP (one in eight with any field
  value), DELAY away from the echo and back, CLIP_COUNT clears with random
  strobes, and writes to random addresses. Reads cover ID to CLIP_COUNT, H,
  W (past ``OUT_TAPS`` too), G and random addresses, with bursts of up to 80
  table reads. Ready lags are random, and reads and writes run in separate
  processes, so they sometimes meet at one edge.
* Resets: a core reset held 8 to 30 cycles at a random phase ends each epoch
  of 120,000 to 360,000 cycles, with a new echo path and delay. The second one
  resets the AXI side as well, and a third of the epochs get an AXI reset
  alone.

Lockstep results
~~~~~~~~~~~~~~~~

``make survivors`` runs mutants 22 and 94 at seed 1 with 8 output taps, the
top's default, on 4 threads. It passed in 19 s of wall time::

    lockstep mutant_22 seed 1, x start, 8 taps: PASS, 2000000 core cycles with no port difference, u_input_fir_update.delta_q_5 differed in 857858, 5 s
    lockstep mutant_94 seed 1, zero start, 8 taps: PASS, 2000000 core cycles with no port difference, u_gain_update.pair_weight_odd differed in 327658, 4 s

Each of those runs had 8 core resets, 4 AXI resets, 97 freezes (283,553 frozen
cycles), 1,832,456 valid transmit samples, 428,382 applied anchors, 428,376
table writes, 483 register writes and 10,807 reads. No two anchors came
closer than four cycles. The cycles in which a register of the mutant
differed from the block's were these:

=====================================  ==========  =========  ==========  ==========
register                               22, X       22, zero   94, X       94, zero
=====================================  ==========  =========  ==========  ==========
``delta_q_5``                          857,858     858,133    0           0
``pair_weight_odd`` (gain update)      0           0          327,659     327,658
``gain_i``, ``gain_q``                 0           0          327,658     327,658
``scaled_error_i``, ``_q``             1,139,370   1,139,370  316,543     316,543
``error_held_i``, ``_q``               0           0          0           0
``h_i``, ``h_q``                       0           0          0           0
table write data                       0           0          0           0
=====================================  ==========  =========  ==========  ==========

The difference reaches the ``scaled_error`` registers in both mutants and
stops at the ``flight[7]`` load of ``error_held``, as the argument above says.

A sweep over seeds 1 to 20 (``SEEDS="$(seq -s ' ' 1 20)"``) passed all 80
runs in 349 s. Per mutant and start that is 40 million cycles with 153 core
resets, 84 AXI resets, 1,844 freezes and 8,615,807 anchors, never closer
than four cycles, with 9,735 writes and 197,586 reads, of which 38 were
dropped by an AXI reset. ``delta_q_5`` differed in 17,262,088 cycles and
``pair_weight_odd`` in 6,425,692 (unknown start), and ``error_held``,
``h`` and the table write data never did. With ``LOCKSTEP_TAPS=16`` and
``LOCKSTEP_TAPS=20`` both mutants also passed at seed 1 (25 s for the three
patches at each tap count).

Control and bad inputs
~~~~~~~~~~~~~~~~~~~~~~

Mutant 0 fails in under a second at either start. From an unknown start the
mutant's ``out_i`` and ``out_q`` are unknown in cycle 270, where the block's
have values. From zero it gives a counterexample with values::

    lockstep: port out_i differs in cycle 303 (293 after the last core reset release): original 3a9f, mutant 39bd
    lockstep: port out_q differs in cycle 303 (293 after the last core reset release): original 3d35, mutant 3b7e

The script was also run on inputs made to be wrong, and failed on each:

================================================  ===========================================
input                                             verdict
================================================  ===========================================
a patch that changes only a comment               FAIL, ``delta_q_5`` never differed
a patch that drops a semicolon                    FAIL, the copy does not elaborate
an instance with a comment after the module name  FAIL, the copy names a module of the
(the rename misses it)                            original and does not elaborate alone
``OUT_TAPS`` kept from the testbench              FAIL, the run had 8 taps, not 16
================================================  ===========================================

What the simulation does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It is a simulation, so it shows only the values and timings that the
  stimulus reached. No anchor came closer than four cycles in 8.6 million,
  but that spacing, which both arguments need, is still unproved.
* The scan inputs stay low. In scan mode every gate is open and
  ``delta_q_5`` of mutant 22 toggles in every cycle, but adaptation is not
  specified there.
* Only two power-up states were run, all unknown and all zero, each the same
  in both copies. Registers without a reset that power up differently in the
  two copies were not tried.
* Only the RTL was run, at 8, 16 and 20 output taps, with ``s_axi_aclk`` at
  half the core clock and aligned, as the interface specification requires.
  A netlist of a mutant was not simulated.

What is open
------------

* Neither mutant is proved invisible. ``prove.sh`` still fails on both,
  correctly, because a proof without an answer is a failure. The lockstep runs
  are the evidence that both are invisible, within the limits above.
* ``prove.sh`` fails on mutant 0 only by running out of time. The lockstep
  run shows that mutant's port difference, so the side-by-side check has been
  seen to fail for the right reason, while the proof has not.
* ``delta_apply_check``, the anchor spacing that the proofs and the argument
  assume, was not proved.
* A likely way to a proof is a stronger invariant written out by hand (for
  22: the two ``delta_q_5`` differ by 4 in the ``flight[5]`` cycle and agree
  in the ``flight[6]`` cycle, all other registers equal, no two anchors
  closer than four cycles), proved by induction, so that no engine has to
  find it.
