Surviving mutants
=================

The sign-off's mutant draw on echo_canceller's RTL leaves four survivors. Two
of them only cost power and the access check catches them. The other two were
taken to be invisible at the block's ports on the strength of a side-by-side
simulation that was not kept at the time:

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

The compact block's survivors
-----------------------------

On ``echo_canceller_compact`` the sign-off's mutant check
(``signoff run signoff/echo_canceller_compact.toml --only mutants``) passes
its bars, 26 of 30 in the full draw and 19 of 20 in the control draw, and
leaves five survivors. We gave each its own test. Two of them change the
ports and the bench had simply missed them, two only cost power, and one
changes a register that no transfer the bus allows can read in time.

======  =======  ===================================  ==========  ===================================
mutant  draw     change (sign-off's words)            class       test and result
======  =======  ===================================  ==========  ===================================
15      all      scan-mode net stuck at 1 at pin SCE  power only  enables bench: RTL passes, mutant
                 of lane 1's ``u_back_gate_1``                    fails; lockstep: no port difference
20      all      ``phase == 2'd3`` read as            invisible   proved at the bus scope; closest
                 ``phase == 2'd2`` in ``frozen``                  reads case and lockstep pass
24      all      lane 0's ``update_k1[0]`` stuck      visible     ``fine_step`` case: RTL passes,
                 at 0                                             mutant fails
26      all      ``~readback_read`` inverted in       visible     ``readback`` case: RTL passes,
                 ``readback_pending``                             mutant fails
109     control  ``~b_write`` stuck at 1 at           power only  enables bench: RTL passes, mutant
                 ``B_REN`` of ``u_gain_odd``                      fails; lockstep: no port difference
======  =======  ===================================  ==========  ===================================

What each one does
~~~~~~~~~~~~~~~~~~

* 15 holds the test enable of one clock gate high, so lane 1's
  backpropagation products (``back_k1`` to ``back_k3``) load in frozen
  periods too. The sum stage takes them only in the cycle after an unfrozen
  cycle (``back_valid_1``), when both versions hold the same product, so
  the ports cannot show it. The specification says the gates stop these
  registers while frozen, and the cost is their clock and load in every
  frozen cycle.
* 20 takes the freeze state at the end of phase 2 instead of phase 3. It
  feeds only STATUS. After a CONTROL write changes ``freeze`` in cycle h,
  the mutant's ``frozen`` differs from the block's in at most the cycles
  h + 2 to h + 4. The slave handles one transfer at a time, so the first read
  it can accept after that write takes STATUS in cycle h + 8, and a read
  accepted before the write takes it before h.
* 24 clears the lowest bit of lane 0's update product k1, which adds 1 to the
  Q gradient when k1 is odd. That moves the rounded increment only when the
  gradient's low 12 + SW bits sit just below the rounding point, about once
  in 2^(14 + SW) lane 0 updates. At the reset step (SW 6) that is once in a
  million, and no case of the bench happened to meet it. Once a weight is one
  step off, the outputs follow.
* 26 keeps a table read pending only in a cycle in which it reads. A request
  that arrives in phase 1 or 3 is dropped, and the read returns the word of
  the transfer before it. Requests arrive in those phases only when the core
  reset was released so that read handshakes end odd-numbered core cycles,
  which depends on the release edge against ``s_axi_aclk``. None of the
  bench's table reads meets that.
* 109 raises ``B_REN`` with ``B_WEN`` on the odd gain bank, so every write on
  port B (memory initialization and each table update) also reads, and the
  model returns the written word. The update reads the pair two cycles after
  its own read in phase 1, and the readback two cycles after its own read in
  phase 0 or 2, while writes come in phase 3, so no one reads that word. The
  cost is a read access with every write. We did not check what the kit's
  macro does with both enables high, so in silicon this may be worse than
  power.

Tests
~~~~~

Everything lives in ``tests/survivors/compact/``: the five patches, a case
generator, the enables bench and the proof of 20. ``make survivors-compact``
runs it all for ``design_compact.json``:

* ``make_survivor_cases.py`` builds three cases with the model, written into
  the run folder, and the bench (unchanged) runs them on the RTL and on the
  patched copy (``tools/survivor_check.sh``). A killing case passes only when
  the RTL passes and the mutant fails at a mismatch.

  - ``readback`` (26,000 slots) reads H0, G n, a W register and G n + 1 for
    ten entries, first as usual and again after a core reset held 13 slots,
    which turns the phase against ``s_axi_aclk``.
  - ``fine_step`` (12,000 slots) runs at SW 1, where the weights still
    settle, with a seed whose early lane 0 increments k1's lowest bit
    decides. ``seek_step_seed.py`` runs the case on the model and on a copy
    of the model whose lane 0 update clears that bit, and reports where the
    outputs part. For seed 40 it gives slot 1,687 and 9,600 differing slots,
    as the RTL mutant then did (seeds 41 and 42 give slot 3,948 and none).
  - ``freeze_status`` (9,000 slots) presents a CONTROL write and a STATUS
    read at one edge, eight times in each of two epochs, the second after a
    turned reset, so the write takes effect in each of the four phases and
    the read samples STATUS 8 cycles later. Both the RTL and mutant 20 must
    pass.

* ``enables_tb.sv`` binds a watcher to every ``clock_gate`` (a gated clock
  pulses only if its enable was high before the edge or ``scan_mode`` is
  high) and to every SRAM model (no port reads in a cycle in which it
  writes). It runs 60,000 cycles of random samples with freezes of 200 to
  2,000 cycles and G and W readback, and fails a run with fewer than 3,000
  frozen cycles, 3,000 table writes or 100 table reads.
* ``tools/lockstep.sh`` runs 15, 20 and 109 beside the block as for 22 and
  94. The patches keep the sign-off's ``u_core.`` paths, which the script now
  drops because the testbench runs ``echo_canceller`` itself.
* ``prove_status.sh`` builds a miter of two copies of ``status_scope``
  (cycle counter, AXI slave, control registers and adaptation control, wired
  as in the block) that compares every output at every step. The two clocks
  come from the solver's steps, ``clk`` every second step and
  ``s_axi_aclk`` with every other rising edge of ``clk``. The core reset,
  the bus reset and the bus side's view of the core reset are free inputs,
  which allows more than the block does. Every register powers up at zero in
  both copies. Signal correspondence leaves 130 of 660 latches, and PDR
  answers. A patch that leaves the copies alike leaves no latch, and a SAT
  check of the bare output answers instead.

Results
~~~~~~~

``make survivors-compact`` passed in 87 s of wall time on 4 threads::

    survivor mutant_15, enables g_lane[1].u_lane.u_back_gate_1.: PASS, the RTL passes and the mutant fails: enables: enables_tb.dut.u_core.u_output_fir.g_lane[1].u_lane.u_back_gate_1.u_gate_watch: gated clock 1 with enable 0 and scan_mode 0 at 17397000
    survivor mutant_20, keeps freeze_status: PASS, the RTL and the mutant both pass
    survivor mutant_24, kills fine_step: PASS, the RTL passes and the mutant fails: MISMATCH slot 1687 (core cycle 1672): out_valid 1 out_i 3 out_q -15, expected 1 2 -15
    survivor mutant_26, kills readback: PASS, the RTL passes and the mutant fails: MISMATCH read 80c (transfer 41, presented in slot 20046): response 0 data 00171187, expected 0 00004000
    survivor mutant_109, enables u_gain_odd.u_macro.u_sram_watch: port B: PASS, the RTL passes and the mutant fails: enables: enables_tb.dut.u_core.u_gain_odd.u_macro.u_sram_watch: port B reads while it writes at 128000
    prove mutant_20: PASS, every output of status_scope is equal, proved in 8 s
    survivors-compact: 7 passed, 0 failed

Its lockstep runs (seeds 1 to 3, 2,000,000 core cycles each, both starts)
all passed. In more detail:

* On the RTL the enables bench watched 25 clock gates and 7 SRAMs over
  22,901 frozen cycles, 9,193 table writes and 980 table reads. Mutant 15
  fails in lane 1's first frozen cycle, and mutant 109 in the first checked
  cycle, during memory initialization.
* Mutant 24 gets 9,600 outputs and 29 W reads wrong in ``fine_step``.
  Lockstep also shows it at seed 1, with ``out_i`` 000b against 000c in
  cycle 189,757.
* Mutant 26 answers all 20 table reads after the turned reset with an older
  word (20 mismatches, none at ``out_*``), and the 20 before it correctly.
  Lockstep shows it at seed 1 in cycle 5,611 (``s_axi_rdata`` 00004000
  against 01b7ffb7).

A lockstep sweep over seeds 1 to 20 (``SEEDS="$(seq -s ' ' 1 20)"``,
``DESIGN_FILE=design_compact.json``, 2,000,000 core cycles, 8 taps) passed
all 120 runs in 472 s of run time. Per mutant and start that is 40 million
cycles with 153 core resets, 84 AXI resets, 1,844 freezes (5,480,792 frozen
cycles), 9,734 writes and 197,549 reads:

=======  ==========================================  ========================  ========
mutant   signal                                      cycles in which it        port
                                                     differed (40 runs)        diffs
=======  ==========================================  ========================  ========
15       ``u_output_fir.g_lane[1].u_lane.back_k1``   10,401,860                0
20       ``u_adaptation_control.frozen``             10,182                    0
109      ``u_gain_odd.b_read_data``                  32,462,376                0
=======  ==========================================  ========================  ========

Every check was also run on inputs made to be wrong. Each failed, except
the proof, which rightly passes a patch that changes nothing:

==============================================  ===================================================
input                                           verdict
==============================================  ===================================================
a killing case with a patch that changes        FAIL, the mutant passes
only a comment
``readback`` with one expected output changed   FAIL, the RTL does not pass
mutant 26 as a case that the mutant must pass   FAIL, the mutant fails
enables bench on mutant 20                      FAIL, the mutant passes
mutant 109 against the gate that 15 names       FAIL, no fault at that gate
a patch that does not apply                     FAIL, the patch does not apply
a case that is not generated                    FAIL, no case
enables bench on ``design.json``                FAIL, the RTL does not elaborate
lockstep of the comment-only patch              FAIL, ``readback_pending`` never differed
lockstep of mutant 24                           FAIL, the ports differ
proof of a copy that inverts the freeze state   FAIL, the outputs differ in step 529 (core
                                                cycle 264, just after ``init_done``)
proof of the comment-only patch                 PASS, no latch left, the output is 0
``make survivors-compact`` with the             FAIL, 6 passed, 1 failed (lockstep)
comment-only patch as mutant 20
==============================================  ===================================================

The last two rows show why 20 needs its lockstep run. A mutant that never
acts passes ``freeze_status`` and the proof too, and only the lockstep run,
which requires ``frozen`` to differ, tells it apart.

What is open
~~~~~~~~~~~~

* 15 and 109 are not proved invisible. Their tests are the enables bench,
  which holds the block to the specification's gating, and the lockstep runs
  with the limits listed for 22 and 94. Neither was tried in scan mode or on
  a netlist.
* The proof of 20 covers its scope from a zero power-up that is the same in
  both copies, with ``s_axi_aclk`` exactly half of ``clk`` and aligned, as
  the interface requires. Nothing outside the scope reads ``frozen``.
* The case that kills 24 depends on its seed and on the model's random draw.
  If either changes, the mutant may pass it, and the check then fails rather
  than passing. ``seek_step_seed.py`` finds another seed.
* The sign-off's own bench is unchanged, so the sign-off still lists the five
  as survivors. ``survivors-compact`` is not yet a CI step.
