Step sizes over transmit level
==============================

The reset step sizes (``SW`` 6, ``SG`` 0, ``SH`` 6) are stable only while
the transmit stays well below full scale. We ran the bit-exact model on a
linear echo with eight transmit signals from -6.2 dBFS to +3.0 dBFS, at 8
and 16 taps, and looked for a setting that converges on all of them. The
reset values diverge on every signal at full scale at both tap counts, and
at 16 taps also on 16-QAM at -1.2 dBFS and on the tone at -3.3 dBFS.
``SW`` 8, ``SG`` 4, ``SH`` 10 converged in every run, at 39.5 to 56.2 dB
with ``h0`` held at unity.

The runs used the model at commit ``8ccef44`` and
``model/step_runs.py``. The RTL was not simulated.

Echo path and stimulus
----------------------

* The echo is a linear FIR of eight taps, 0.30, -0.15+0.10j, 0.08, 0.05j,
  -0.03, 0.02+0.01j, 0.01 and -0.01j (power gain 0.133, or -8.8 dB, and a sum
  of magnitudes of 0.68, so no receive sample clips).
* It is applied to the samples the transmitter sent, which are zero while
  ``tx_valid`` is low, delayed by the canceller's lag of 19 cycles. With
  ``DELAY`` at 0, echo tap k then lines up with canceller tap k.
* Uniform noise of +-1 LSB is added to each part before the receive sample is
  rounded and clipped to 12 bits signed. ``rx_valid`` is high in every cycle.
* ``tx_valid`` is high from cycle 256, the first cycle after memory
  initialization, and ``STEP`` is written in that cycle.
* The figure is the echo power (16 times the receive power, because ``out_*``
  carries 4 r) over the power of ``out_i`` and ``out_q`` while ``out_valid``,
  over the last 8,192 cycles of the run. "mid" is the same figure for the
  window in the middle of the run.
* ``h0`` is held when it reads (4096, 0) at the end of every window in the
  second half of the run.

===========  ===================================================  ==========  ===========
name         transmit                                             power       noise floor
                                                                  (dBFS)      (dB)
===========  ===================================================  ==========  ===========
qam16-2047   16-QAM, I and Q each from +-682 and +-2047           +0.5        58.7
qam16-1700   16-QAM, I and Q each from +-566 and +-1700           -1.2        57.1
qam16-1200   16-QAM, I and Q each from +-400 and +-1200           -4.2        54.1
qpsk-1447    QPSK, I and Q each +-1447 (magnitude 2046)           0.0         58.2
qpsk-2047    QPSK, I and Q each +-2047 (the corners)              +3.0        61.3
tone-2047    complex tone of amplitude 2047, 0.0371 cycles per    0.0         56.7
             sample
tone-1400    the same tone at amplitude 1400                      -3.3        53.4
tone-1000    the same tone at amplitude 1000                      -6.2        50.4
===========  ===================================================  ==========  ===========

Symbols are drawn at random for each cycle, and the tone starts at a random
phase. Power is the mean power against 2047^2, that of a complex tone of
amplitude 2047. The noise floor is the echo power over the receive noise and
rounding (0.83 LSB^2), with the tone's echo gain at its frequency (-10.4 dB).

Commands
--------

Each command runs at most four processes. ``--step`` settings must reach
30 dB in every run or the script exits with 1, and ``--survey`` settings are
printed only::

  python3 model/step_runs.py --survey 6,0,6 --transmit qam16-2047 qam16-1200 --cycles 60000
  python3 model/step_runs.py --survey 6,0,6 --transmit qam16-1700 qpsk-1447 --cycles 100000
  python3 model/step_runs.py --survey 6,0,6 --transmit tone-1400 tone-1000 --cycles 80000
  python3 model/step_runs.py --survey 6,0,6 --cycles 200000
  python3 model/step_runs.py --survey 6,0,6 --transmit qam16-1700 --taps 8 --seed 3 4 5 6 7 8
  python3 model/step_runs.py --survey 6,0,6 --transmit qam16-1700 --taps 8 --cycles 600000
  python3 model/step_runs.py --step 8,4,10 --transmit qam16-2047 qam16-1200 qpsk-1447 qpsk-2047 tone-1400 tone-2047
  python3 model/step_runs.py --step 6,0,6 --transmit qam16-2047 --seed 1 --cycles 60000
  python3 model/step_runs.py --survey 8,0,6 6,4,6 6,0,10 --transmit qam16-2047 qpsk-2047 tone-1400 tone-2047 --seed 1
  python3 model/step_runs.py --survey 7,2,8 --transmit qam16-2047 qam16-1200 qpsk-1447 qpsk-2047 tone-1400 tone-2047
  python3 model/step_runs.py --survey 7,4,10 8,3,10 8,4,9 --transmit qam16-2047 qpsk-2047
  python3 model/step_runs.py --step 7,4,10 8,3,10 --taps 8 --transmit qam16-2047 qam16-1200 qpsk-1447 qpsk-2047 tone-1400 tone-2047
  python3 model/step_runs.py --step 9,5,11 --taps 16 --transmit qam16-2047 qam16-1200 qpsk-1447 qpsk-2047 tone-1400 tone-2047

Seeds are 1 and 2 unless given, and the length is 200,000 cycles unless
given. The check at the reset values fails as it should::

  qam16-2047     8 6,0,6       1   60000   -10.6   -10.4 7116,-8192     11478      no  2619  8192  FAIL (1 s)
  qam16-2047    16 6,0,6       1   60000   -11.0   -10.8 8191,905       12288      no  7167  8191  FAIL (2 s)
  2 runs in 2 s, 2 held runs below 30.0 dB

Reset values
------------

Figures are seed 1 / seed 2, in dB. "sat." marks runs in which ``h`` (and at
16 taps or on the tones ``w``) reached the 14-bit limit.

===========  =========  ==========================  ===========================
transmit     cycles     8 taps                      16 taps
===========  =========  ==========================  ===========================
qam16-2047   60,000     -10.4 / -10.4, sat.         -10.8 / -10.8, sat.
qam16-2047   200,000    -10.6 / -10.6, sat.         -11.0 / -11.0, sat.
qam16-1700   100,000    42.1 / 42.6                 -12.6 / -12.5, sat.
qam16-1700   200,000    36.2 / 45.4                 -12.6 / -12.6, sat.
qam16-1200   60,000     48.9 / 47.8                 46.8 / 46.4
qam16-1200   200,000    49.7 / 48.0                 47.5 / 47.0
qpsk-1447    100,000    -11.0 / -10.9, sat.         -11.4 / -11.3, sat.
qpsk-1447    200,000    -11.1 / -11.0, sat.         -11.4 / -11.4, sat.
qpsk-2047    200,000    -8.0 / -8.0, sat.           -8.4 / -8.4, sat.
tone-2047    200,000    -13.0 / -13.0, sat.         -13.2 / -13.1, sat.
tone-1400    80,000     52.9 / 52.9                 -16.5 / -16.5, sat.
tone-1400    200,000    53.2 / 53.1                 -16.5 / -16.5, sat.
tone-1000    80,000     50.1 / 50.2                 49.9 / 47.9
tone-1000    200,000    50.2 / 50.2                 50.1 / 49.6
===========  =========  ==========================  ===========================

* A diverged run reaches its figure within the first 60,000 cycles and stays
  there, with the mid and last windows within 0.3 dB.
* On qam16-1200 ``h0`` moves by about 160 LSB at 8 taps (75 to 90 LSB at
  16) while ``w`` settles, and then leaks back to 4096 at 1 LSB per 1,024
  cycles. Wherever a tone converges, ``h0`` is held.
* qam16-1700 at 8 taps is the marginal row. In eight seeds of 200,000 cycles
  it read 36.2, 45.4, 47.1, 50.0, 36.3, 43.0, 48.9 and 40.0 dB, and none
  diverged, but ``h0`` ended between 2382 and 3747 in every seed, with
  ``|w|`` up to 1989 to make up for it. Seed 1 falls from 42.2 dB at the middle
  to 36.2 dB, and seeds 1 and 2 read 38.4 and 48.2 dB after 600,000 cycles.

SW 8, SG 4, SH 10
-----------------

All 24 runs pass the 30 dB bar, and ``h0`` is held in every one. It moves by
at most 35 LSB in the first windows. ``|w|`` stays at or below 1394.

===========  ==================  ==================
transmit     8 taps (dB)         16 taps (dB)
===========  ==================  ==================
qam16-2047   49.3 / 46.1         43.6 / 44.7
qam16-1200   44.4 / 45.5         44.1 / 43.5
qpsk-1447    48.7 / 48.8         48.9 / 49.0
qpsk-2047    43.1 / 45.2         40.9 / 39.5
tone-1400    52.6 / 52.8         52.2 / 52.2
tone-2047    56.1 / 56.2         54.3 / 54.4
===========  ==================  ==================

Over the first 100,000 cycles of the same runs every one is above 30 dB by
cycle 9,888 and stays there.

Nearby settings
---------------

To see which field limits, we reduced one field at a time from the reset
values and then stepped back by one from (8, 4, 10) in each field. The
figures are seed 1 / seed 2 except for the first three settings (seed 1
alone).
"h0 moved" marks a run above the bar whose ``h0`` was not held.

==========  ===========  ==========================  ==========================
setting     transmit     8 taps (dB)                 16 taps (dB)
==========  ===========  ==========================  ==========================
8, 0, 6     qam16-2047   -3.1                        -9.2
8, 0, 6     qpsk-2047    -4.1                        -6.8
8, 0, 6     tone-1400    53.0                        52.9
8, 0, 6     tone-2047    56.5                        27.9, h0 moved
6, 4, 6     qam16-2047   41.1, h0 moved              -11.0
6, 4, 6     qpsk-2047    -7.8                        -8.4
6, 4, 6     tone-1400    52.9                        -16.5
6, 4, 6     tone-2047    52.4, h0 moved              -13.2
6, 0, 10    qam16-2047   -10.6                       -11.0
6, 0, 10    qpsk-2047    -8.0                        -8.4
6, 0, 10    tone-1400    53.1                        35.4, h0 moved
6, 0, 10    tone-2047    47.6, h0 moved              -13.2
7, 2, 8     qam16-2047   6.0 / 6.6                   16.7 / 26.5
7, 2, 8     qpsk-2047    -6.8 / -6.8                 -8.0 / -8.0
7, 4, 10    qpsk-2047    38.1 / 44.1                 21.3 / 18.0
8, 3, 10    qpsk-2047    40.2 / 43.3                 18.6 / 15.0
8, 4, 9     qpsk-2047    37.1 / 36.0, h0 moved       30.8 / 38.8, h0 moved
9, 5, 11    qpsk-2047    not run                     43.8 / 45.5
==========  ===========  ==========================  ==========================

* No single field makes the reset values stable at full scale. ``SW``,
  ``SG`` and ``SH`` all have to be raised.
* At (7, 2, 8) qam16-1200, qpsk-1447 and the tones converge (46.4 to 56.4
  dB), but at 16 taps tone-2047 lets ``h0`` move (48.7 / 49.7 dB).
* At 8 taps (7, 4, 10) and (8, 3, 10) also pass on all six signals of the
  table above (38.1 to 56.3 dB, ``h0`` held), so 8 taps has one step of
  margin in ``SW`` and in ``SG``.
* At 16 taps square QPSK at +-2047 is the hardest signal, and (8, 4, 10) is
  the largest step of the settings tried that passes it. ``SW`` 7 or ``SG``
  3, each a step twice as large, leaves it at 15 to 21 dB, and ``SH`` 9 lets
  ``h0`` move.
* (9, 5, 11) passes at 16 taps on all six signals at 40.9 to 54.4 dB with
  ``h0`` held. It reads lower on the 16-QAM signals and on qpsk-1447 (40.9
  to 42.5 dB against 43.5 to 49.0 dB at (8, 4, 10)), and tone-1400 falls
  from 50.6 dB in the middle of the run to 45.1 dB.

Speed and run length
--------------------

The model alone steps about 45,000 cycles per second at 8 taps and 40,000 at
16 taps in one process. With the stimulus and echo a 200,000-cycle run takes
5 s at 8 taps and 6 s at 16 taps. The commands above took 287 s of wall time
on four processes. Every run of the tables is 200,000 cycles long except the
rows given at the shorter lengths of an earlier reading, and the two
600,000-cycle runs of qam16-1700. That length is ample, because a settling
run is above 30 dB by cycle 9,888 and a diverging one has saturated by the
middle of the run.

Not run or not checked
----------------------

* An earlier reading gave one of two seeds of qam16-1700 at 8 taps as
  diverged (-12.2 dB). We did not reproduce it in eight seeds, so we take
  that row to diverge for some draws and not for others.
* Only the linear echo was run. The nonlinear echo of the model's own checks,
  a nonzero ``DELAY``, echo gains other than -8.8 dB and invalid samples were
  not run.
* The tone was run at one frequency, 0.0371 cycles per sample.
* Two seeds were run per row, except for the marginal row (eight) and the
  first three nearby settings (one).
* Settings between (8, 4, 10) and (9, 5, 11) at 16 taps, and settings larger
  than (7, 4, 10) or (8, 3, 10) at 8 taps, were not tried.
