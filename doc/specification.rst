SicilyStrait-EC specification
=============================

SicilyStrait-EC is the nonlinear transmit-echo canceller of a full-duplex cable
node. It models the echo path as a Wiener-Hammerstein chain, a linear input
FIR, a memoryless complex gain that depends on the signal envelope and a linear
output FIR, and subtracts its estimate from the receive stream at one complex
sample per 160 MHz clock. All three parts adapt by delayed LMS. The chip
carries four copies, one per band segment, so each may draw at most 160 mW
at the typical corner (1.2 V, 25 C) in the functional mode, on the
testbench's sustained workload.

The block is one level, ``echo_canceller``, in IHP SG13G2 with seven two-port
256x32 SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``). Release 3.0 adds a second
level, ``echo_canceller_long``, which is the same RTL at 16 output taps (see
`Derivative: the long-span block`_). Release 4.0 adds a third,
``echo_canceller_compact``, which is the base block with its regressor
history in 64-word SRAMs (see `Derivative: the compact block`_). Ports,
registers and the outcome of every conflict are in the interface
specification. This document fixes the arithmetic and the cycle of every
event, so that the reference model is bit-exact with the RTL.

Notation
--------

Cycles are counted on ``core_clk`` from cycle 0, the first cycle in which the
core is out of reset (see `Resets`_). A value "in cycle c" is the output of a
register during cycle c. All quantities are two's complement integers.

* ``round(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1`` (half up).
* ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1)-1]``.
* Complex values have an in-phase (I) and a quadrature (Q) part, and every
  operation on them applies per part. ``a * b`` is the exact complex product,
  ``conj(a)`` negates Q.
* ``T`` is ``OUT_TAPS`` (8 to 20) and ``L = ceil(T/4)`` the number of output
  FIR lanes. ``echo_canceller`` is built with ``T = 8`` and ``L = 2``, and
  ``echo_canceller_long`` with ``T = 16`` and ``L = 4``.
* ``ph(c) = c mod 4`` is the phase of cycle c. A period is four cycles that
  start at a cycle of phase 0.

Number formats
--------------

============================  =======  ==========================================
quantity                      bits     scale
============================  =======  ==========================================
``tx``, ``rx`` samples        12       integer, full scale 2047
bulk-delayed sample ``xd``    12       as ``tx``
input FIR coefficient ``h``   14       1.0 = 4096 (range -2 to 2)
input FIR output ``u``        15       ``xd`` times 8 at ``h0 = 1.0``
magnitude ``mag``             14 (u)   ``min(16383, floor(sqrt(uI^2+uQ^2)))``
gain entry ``G``              16       1.0 = 16384
interpolated gain ``g``       16       as ``G``
gain output ``v``             16       as ``u`` at unity gain
output FIR coefficient ``w``  14       1.0 = 8192
cancelled sample ``e``        14       ``rx`` times 4
backpropagated error ``d``    16       as ``e``
input FIR error ``du``        16       as ``e``
============================  =======  ==========================================

Forward path
------------

A sample is followed through the forward path under its index m, the cycle in
which its tap-0 product reaches the subtractor. A transmit sample presented in
cycle ``m - 20`` gets index m.

Transmit port
    ``x(c)``, the transmit port register in cycle c, holds ``tx`` of cycle
    ``c - 1`` when ``tx_valid`` was high and ``c - 1 >= 256``, and zero
    otherwise.

Bulk delay
    ``xd(m) = x(m - 19 - D)``, where ``D`` is the bulk delay register (0 to
    255) in cycle ``m - 19``, and ``x`` of a negative cycle is zero. The bulk
    delay SRAM is written with ``x(c)`` at address ``c mod 256`` in cycle c and
    read at ``(c - D) mod 256`` in the same cycle. At ``D = 0`` the read would
    meet the write, so the read is not issued and the registered write data is
    returned in its place. The read address and enable are registered at the
    edge that starts cycle c, from the count and ``D`` that cycle c holds, so
    no logic lies between a register and the SRAM's pins. ``xd(m)`` is
    available in cycle ``m - 17``.

Input FIR
    ``u(m) = sat15(round(sum_{j=0..3} h_j * xd(m - j), 9))``, with ``h_j`` as
    held in cycle ``m - 17``. ``u(m)`` is in a register in cycle ``m - 15``.

Magnitude
    ``mag(m) = min(16383, isqrt(uI^2 + uQ^2))``, exact, in a register in cycle
    ``m - 9``. The table index is ``k = mag >> 5`` (0 to 511), the fraction
    ``f = mag mod 32``. When ``k = 511`` the fraction ``fe`` is 0, otherwise
    ``fe = f``.

Table read
    The even bank holds entries 0, 2, ... 510 at address ``n >> 1``, the odd
    bank entries 1, 3, ... 511. In cycle ``m - 9`` port A reads the even bank
    at ``((k + 1) >> 1) mod 256`` and the odd bank at ``k >> 1``, which give
    ``Gk = G[k]`` and ``Gk1 = G[k+1]``. At ``k = 511`` the even address wraps
    to entry 0, whose value is not used. The read returns the table content
    including every port B write of cycles up to and including ``m - 9``. A
    port B write to the entry being read in the same cycle is returned by
    bypass, and the SRAM read is then not issued.

Interpolation
    ``g(m) = Gk + round((Gk1 - Gk) * fe, 5)``, in a register in cycle
    ``m - 5``. The result lies between ``Gk`` and ``Gk1``, so it needs no
    saturation.

Gain multiply
    ``v(m) = sat16(round(g(m) * u(m), 14))``, in a register in cycle ``m - 3``.

Output FIR and subtractor
    ``v(m)`` is copied into a register at every lane in cycle ``m - 2``. The
    FIR is in transposed form: tap k forms ``w_k * v`` when ``v`` arrives and
    its partial sum reaches the subtractor k cycles later. The estimate in
    cycle s is

    ``S(s) = sum_{k=0..T-1} w_k(s - 2 - k) * v(s - k)``

    where ``w_k(c)`` is the coefficient register in cycle c. The subtractor
    computes

    ``e(s) = sat14(4 * r(s) - y(s))``, ``y(s) = round(S(s), 13)`` for
    ``s >= 256`` and 0 before,

    where ``r(s)`` is the receive data presented in cycle ``s - 1``, whatever
    ``rx_valid`` was. Bits 11:0 of ``S`` cannot change ``y``, so tap 0's
    partial sum, which is ``S``, is held from bit 12 up. Its adder still forms
    the carry into bit 12. ``e(s)`` drives ``out_i`` and ``out_q`` in cycle
    ``s + 1``, and ``out_valid`` in cycle ``s + 1`` is ``rx_valid`` of cycle
    ``s - 1``. The receive port registers and the output registers are reset,
    so ``r(0)`` is zero, ``rx_valid`` of cycle -1 counts as low and
    ``out_valid`` is low in cycle 1.

Latency
~~~~~~~

The transmit latency is counted from the cycle in which a sample is presented
at ``tx_*`` to the cycle in which its tap-0 product is at the subtractor. It is
20 cycles at zero bulk delay (limit 32), and the product drives ``out_*`` one
cycle later. The receive latency is counted from the cycle in which a sample is
presented at ``rx_*`` to the cycle in which its cancelled sample is at
``out_*``. It is 2 cycles (limit 4). Both are fixed: no input, register or
state changes them, and every cycle carries one sample, so the throughput is
one sample per cycle.

The forward stages are placed from logic depth at the slow corner, and the
numbers above are the unit boundaries.

=======================  ==================  ====================
unit                     output register     stages after input
=======================  ==================  ====================
transmit port            ``m - 19``          1
bulk delay               ``m - 17``          2 (SRAM read)
input FIR                ``m - 15``          2
magnitude                ``m - 9``           6
table read               ``m - 7``           2 (SRAM read)
interpolation            ``m - 5``           2
gain multiply            ``m - 3``           2
broadcast                ``m - 2``           1
output FIR               ``m``               2
subtractor               ``m + 1``           1 (output register)
=======================  ==================  ====================

Clip count
~~~~~~~~~~

The subtraction clips in cycle ``s >= 256`` when ``4 * r(s) - y(s)`` of I or
of Q lies outside -8192 to 8191, the range of ``sat14``. The clip count
``K`` is a 16-bit register of the core clock domain:

    ``K(c + 1) = clip(c)`` if a clear acts in cycle c, else
    ``K(c + 1) = min(65535, K(c) + clip(c))``,

where ``clip(c)`` is 1 when ``out_valid`` is high in cycle c and the sample
at ``out_*`` in cycle c clipped, that is when ``rx_valid`` of cycle ``c - 2``
was high and the subtraction of cycle ``c - 1 >= 256`` clipped. Samples before
the end of memory initialization are not cancelled and never count. ``K`` is
zero after a core reset, holds at 65535, and is read and cleared through the
CLIP_COUNT register (interface, Registers). A clear acts in the cycle before
the one in which a write changes a register, so a clipped sample at the
outputs in that cycle is the first one counted after the clear and ``K``
then reads 1, not 0. An AXI reset does not change ``K``.

Revision 3 of the block adds the clipped flag ``F``, a register of the same
domain that STATUS reads in bit 2:

    ``F(c + 1) = clip(c)`` if a clear acts in cycle c, else
    ``F(c + 1) = F(c) or clip(c)``.

``F`` is zero after a core reset and an AXI reset does not change it. A clip
sets it also while ``K`` holds at 65535, and the clear's own cycle decides
it as it decides ``K``, so ``F`` is 1 exactly when ``K`` is not zero.

Adaptation
----------

Errors
~~~~~~

The error used for adaptation is ``ee(s) = e(s)`` when ``rx_valid`` of cycle
``s - 1`` was high and ``s >= 256``, and zero otherwise. ``e`` drives the
output register in cycle ``s + 1``, and one copy of that register reaches every
lane in cycle ``s + 2``. In the following, lane cycle ``c`` is the cycle in
which error ``ee(c - 2)`` is at the lanes.

Lanes and anchors
~~~~~~~~~~~~~~~~~

Lane g (0 to L-1) holds taps ``4g`` to ``4g + 3``. Lane 0 lies at the
subtractor, lane L-1 at the west end. In lane cycle c, lane g works on tap
``k = 4g + ph(c)`` only. A tap with ``k >= T`` does not exist and contributes
nothing.

Every lane holds an anchor regressor for the whole period. In the period that
starts at cycle ``c0``, lane g holds ``v(c0 - 2 - 4g)``, so that for each of
its taps ``v(c - 2 - k)`` is the anchor. Lane 0 loads its anchor from the v
delay line at the end of the cycle before the period, and lane g loads lane
``g - 1``'s anchor at the same edge. Anchors are never gated.

Freeze
~~~~~~

``Fz(c0)``, the freeze state of the period starting at cycle ``c0``, is the
freeze bit of the control register as held in cycle ``c0 - 2``. A period with
``Fz = 1`` is frozen.

Output FIR update
~~~~~~~~~~~~~~~~~

In lane cycle c of an unfrozen period, tap ``k = 4g + ph(c)`` is updated by

``w_k <- sat14(w_k + round(ee(c - 2) * conj(v(c - 2 - k)), 12 + SW))``

where ``SW`` is the output FIR step field in cycle c. The new value is held
from cycle ``c + 3``, before the tap's next update at ``c + 4``. No update is
formed in a frozen period's lane cycles, but one formed in the last three lane
cycles of an unfrozen period still lands in cycle ``c + 3``.

Backpropagation
~~~~~~~~~~~~~~~

In the same lane cycle the lane forms ``conj(w_k(c)) * ee(c - 2)``, with the
coefficient before that cycle's update, and adds it to the partial sum of its
anchor. Partial sums move one lane west per period with their anchor, so for
anchor ``p`` (``p mod 4 = 2``)

``d(p) = sat16(round(sum_{k=0..T-1} conj(w_k(p + 2 + k)) * ee(p + k), 13))``

is held at the west end in cycle ``tp = p + 4L + 4`` when it is applied.
Partial sums hold during a frozen period, so the value of a ``d`` that is not
applied is not specified.

``d(p)`` is applied to the table and the input FIR only when ``p + 2 >= 256``
and none of the L periods in which it was summed (those starting at
``p + 2 + 4g``, g = 0 to L-1) was frozen. Once applied, its table and input
FIR updates complete even if a later period is frozen. After a freeze ends,
the first L anchors are therefore not applied, because their partial sums were
held over the freeze.

Table update
~~~~~~~~~~~~

For an applied ``d(p)``, with ``k``, ``fe`` and ``u(p)`` of the same index and
``SG`` the table step field in cycle ``tp``:

* ``P = d(p) * conj(u(p))``, exact.
* ``inc_lo = round(P * (32 - fe), 15 + SG)`` and ``inc_hi = round(P * fe, 15 + SG)``.
* Port B reads ``Gk`` and ``Gk1`` in cycle ``tp + 3``, and writes
  ``sat16(Gk + inc_lo + leak(Gk))`` and ``sat16(Gk1 + inc_hi + leak(Gk1))``
  back in cycle ``tp + 5``. At ``k = 511`` only entry 511 is written.

Port B therefore reads in cycles of phase 1 and writes in cycles of phase 3.
The next anchor's read comes after the write, so updates never overlap.

Leakage
    ``(h, G, w)`` and ``(h, G/c, c w)`` give the same estimate for any complex
    c, so nothing in the error opposes a slow drift of scale between the table
    and the output FIR, and rounding drives one. A weak pull towards unity pins
    the table's scale, and one on ``h0`` pins the input FIR's. For anchors with
    ``((p + 2) / 4) mod 256 = 0``, ``leak(x)`` moves each part of an entry one
    LSB towards unity (I towards 16384, Q towards 0); for other anchors it is
    zero. The pull acts at most once per 1024 cycles on one table pair, far
    below the adaptation rate.

Input FIR update
~~~~~~~~~~~~~~~~

The input FIR error uses the gain interpolated again from the pair that port B
read, before its update:

* ``gb = Gk + round((Gk1 - Gk) * fe, 5)``
* ``du = sat16(round(conj(gb) * d(p), 14))``

With ``SH`` the input FIR step field in cycle ``tp``, for i = 0 to 3 the tap
``j = 3 - i`` is updated by

``h_j <- sat14(h_j + round(du * conj(xd(p - j)), 8 + SH) + lk)``

and holds the new value from cycle ``tp + 11 + i``. ``lk`` moves each part of
``h0`` one LSB towards (4096, 0) for ``j = 0`` in a leak anchor, computed from
``h0`` before the update, and is zero otherwise. The ``xd`` line is read at a fixed
offset, so it returns ``xd(p - 3 + i)`` in the i-th cycle, which is why the
taps are taken from 3 down to 0.

Delay lines and offsets
~~~~~~~~~~~~~~~~~~~~~~~

Four two-port SRAMs hold the regressor history. A line is written on port A
at address ``c mod 256`` in cycle c and read on port B at a fixed offset o
behind it. A word written in cycle w and read in cycle ``w + o`` is in the
read register two cycles later.

The ``xd`` line is written and read in every cycle, because the input FIR
update reads four consecutive words for each anchor. The ``u``, magnitude and
``v`` lines are each read for one word a period, so their other words never
reach the data path. These lines are written only in the phase ``(r - o) mod
4`` and read only in the phase r given below, and their read registers hold
their word between reads behind a clock gate, so each word is in the register
from cycle ``r + 2`` to ``r + 5``. Outside ``memory_init`` each port of these
macros is idle in three cycles of four.

=================  ============  ==============================  ==========
line               read phase r  word used                       write phase
=================  ============  ==============================  ==========
``xd``             every cycle   ``tp + 8`` to ``tp + 11``       every cycle
``u``              0             ``u(p)`` at ``tp``              3
magnitude          0             ``mag(p)`` at ``tp``            1
``v``              1             anchor load at the end of       3
                                 phase 3
=================  ============  ==============================  ==========

The phases follow from the offsets in the table below, which are 1 and 3
modulo 4 for ``u`` and magnitude at every lane count L.

=================  ===========  ================  ==============  ==========
line               written      value             read offset     T = 16
=================  ===========  ================  ==============  ==========
``xd``             ``m - 16``   ``xd(m)``         ``4L + 29``     45
``u``              ``m - 15``   ``u(m)``          ``4L + 17``     33
magnitude          ``m - 9``    ``mag(m)``        ``4L + 11``     27
``v``              ``m - 3``    ``v(m)``          2               2
=================  ===========  ================  ==============  ==========

Word layouts: ``xd`` and bulk delay words hold I in bits 11:0 and Q in bits
23:12; ``u`` holds I in 14:0 and Q in 29:15; magnitude in 13:0; ``v`` and
table entries hold I in 15:0 and Q in 31:16. Unused bits are written 0.

Adaptation schedule for anchor p
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ======================================
cycle                    event
=======================  ======================================
``p + 2 + 4g + j``       lane g, phase j: update and product
``tp = p + 4L + 4``      ``d(p)``, ``u(p)`` and ``mag(p)`` held
``tp + 3``               port B reads the pair
``tp + 5``               port B writes the pair
``tp + 8``               ``du`` held
``tp + 8 + i``           ``xd(p - 3 + i)`` held, i = 0 to 3
``tp + 11 + i``          ``h_(3-i)`` holds its new value
=======================  ======================================

Step sizes
~~~~~~~~~~

The step register holds three 4-bit fields, ``SW``, ``SG`` and ``SH``, reset
to 6, 0 and 6. A larger field is a smaller step. With the synthetic echo path
of the model's checks, a Gaussian transmit of 400 rms per part, the output FIR
settles within about 4,000 cycles at these values. With that echo path at 8
taps, ``SW = 2`` diverges and ``SH = 3`` lets ``h`` drift towards saturation,
so ``SW`` must be at least 3 and ``SH`` at least 4. The derivative's limit for
``SW`` is one higher (section `Derivative: the long-span block`_).

The reset values hold only for a transmit well below full scale. With a linear
echo of -8.8 dB power gain they converge for random 16-QAM up to -4.2 dBFS
(parts at +-400 and +-1200) and for a complex tone up to -3.3 dBFS (amplitude
1400), and diverge for every transmit at full scale, random or narrowband,
with ``h`` and the table saturating (run record: step sizes over transmit
level). For a transmit that can reach full scale, ``SW`` 8, ``SG`` 4 and
``SH`` 10 converge on 16-QAM, QPSK with both parts at +-2047 and tones up to
amplitude 2047, at 43 to 56 dB, with ``h0`` held at unity.

Reset values
~~~~~~~~~~~~

After a core reset ``h`` is a unit impulse (``h0 = 4096``, ``h1`` to ``h3``
zero), every table entry is unity (16384, 0) and ``w`` is zero. With ``h`` or
the table at zero every gradient would be zero and nothing would adapt. The
output FIR moves first, because ``v`` is nonzero from the first sample.

Memory initialization
---------------------

After a core reset the block runs ``memory_init`` in cycles 0 to 255. In cycle
c it writes unity into entry ``c`` of both table banks on port B and zero into
address c of the bulk delay and the four lines on port A, in every phase. During it:

* no transmit sample is accepted and the estimate is zero, so ``out_*`` carries
  ``sat14(4 r)`` with its ``rx_valid``;
* errors do not adapt (``ee`` is zero) and no ``d`` is applied;
* the forward table reads and all delay-line reads are not issued, and their
  read registers hold zero, so no uninitialized word reaches the data path;
* the AXI side accepts no transfer.

The status bit ``init_done`` is set from cycle 256. Registers in the forward
path need no reset of their own, because zero data flushes them during
``memory_init``. Coefficients, control state and valid flags are reset.

Clocks
------

==============  ================  ============  ===========
clock           port              func          shift
==============  ================  ============  ===========
``core_clk``    ``clk``           6.25 ns       40 ns
``axi_clk``     ``s_axi_aclk``    12.5 ns       40 ns
==============  ================  ============  ===========

Release 2.0 is the 160 MHz speed grade of the block. Releases 1.0 to 1.4
ran at 150 MHz (6.667 ns and 13.334 ns) with the same function, latencies,
outline and pins.

``axi_clk`` is divided from the same source outside the block and is phase
aligned with ``core_clk``: every ``axi_clk`` rising edge coincides with a
``core_clk`` rising edge. Transfers between the two are ordinary timed paths,
with no synchronizer. Only the AXI handshake registers run on ``axi_clk``.

Skew between the two clock ports
    The block's timing assumes that the two clock edges reach the ports within
    100 ps of each other at every corner. The constraints add those 100 ps to
    the uncertainty between ``core_clk`` and ``axi_clk`` in both directions,
    for setup and for hold, and chip integration must meet the figure.

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C.
Uncertainty is 200 ps for setup and 50 ps for hold, with 5% on-chip variation.

Timing budget
~~~~~~~~~~~~~

The budget is set at the slow corner, where a scan flop
(``sg13g2_sdfrbpq_1``) needs about 0.32 ns of setup and gives its output
0.45 to 1.1 ns after the clock, by load. No stage is added or removed for the
160 MHz grade, so every cycle of the Latency table and of the adaptation
schedule stays as it was, and the locked cases hold unchanged. Logic may
move between existing stages, and registers may be replicated.

==============================  =====================  ==========================
path                            budget at 6.25 ns      release 1.4 read at 6.25 ns
==============================  =====================  ==========================
register to register            about 5.2 ns of logic  worst +0.074 ns (input FIR
                                and wire               products), none failing
SRAM read into its register     clock-to-output of     109 endpoints failing,
                                5.25 to 5.39 ns, 5.6   worst -0.270 ns (``v``
                                with the derate, plus  line into
                                0.32 ns of setup       ``u_v_history``)
SRAM address, enables and       6.25 ns less the       0.75 ns spare at least
write data                      SRAM's setup and its   (gain bank write data)
                                clock advance
``axi_clk`` to ``core_clk``     6.25 ns less 0.3 ns    3 endpoints failing,
(register address decode)       of uncertainty and     worst -0.154 ns
                                the unshared trees
``axi_clk`` to the gain banks   6.25 ns less 0.3 ns,   met
(table readback)                the SRAM's setup and
                                its clock advance
transmit and receive inputs     6.25 ns less 2.7 ns    met
cancelled outputs               6.25 ns less 3.0 ns    met
==============================  =====================  ==========================

The figures of the right column come from release 1.4's routed layout timed
with its sign-off parasitics at the new periods (run record: release 2.0).
The endpoints with less than 0.3 ns are otherwise the input FIR, output FIR
lane and update multipliers, at +0.074 ns and more, which timing repair
covers without a change of the RTL.

A read can meet the period only if the SRAM's clock arrives before the
registers' clock: with 5.6 ns of clock-to-output, 0.32 ns of setup and
0.2 ns of uncertainty, the read and its register need 6.12 ns before any
wire or gate. The register is placed by timing, often some hundred um from
the pins behind a buffer, and the slower edge that it then sees raises its
setup to about 0.43 ns, so the read needs about 6.2 ns. Each SRAM is
therefore clocked 0.5 to 0.65 ns ahead of the registers' mean arrival at the
slow corner (see `Clock tree`_). That moves as much from the SRAM's input
paths, which had 0.75 ns or more to spare, to its read. At the fast corner
the advance shrinks with the tree's latency to about 0.23 to 0.28 ns, and
the read's clock-to-output of 1.9 ns leaves hold at the read registers far
from its limit, while hold at the SRAM's inputs gains the advance.

The AXI paths lose more than the period's 0.42 ns. A path from an
``axi_clk`` register to a ``core_clk`` register also pays for the two trees,
which share no buffer, so the late ``axi_clk`` arrival and the early
``core_clk`` arrival differ by up to about 0.13 ns beyond the 0.3 ns of
uncertainty between the clocks. The table readback goes from ``axi_clk``
registers straight to the gain banks' port B address and enables, and these
paths lose the SRAMs' advance as well. Both are repaired by sizing and
buffering, as no cycle of the bus may change.

Both clock pins of an SRAM move together, so the write of port A and the
read of port B keep their relation at every corner. Scan shift keeps its 40 ns
on both clocks. The SRAMs are on no scan chain, so the advance touches no
shift path, and the change from capture into shift sees the same clock tree
as before.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree spans the 3.9 mm strip and reaches about 5,300 register
and SRAM clock pins. Its latency is what the on-chip variation derate takes
from every path, so the trunk must cross the strip in few levels. Its power is
set by the leaves, which are most of its cells, so each level is sized to the
load that it drives.

=========================  ==================  ===================================
level                      cell                load
=========================  ==================  ===================================
root at ``clk``            ``sg13g2_buf_16``   the trunk, about 60 fF
trunk, about 8 levels      ``sg13g2_buf_8``    two to eight cells and their wire
root behind a clock gate   ``sg13g2_buf_16``   the gate's branch
leaf                       ``sg13g2_buf_2``    up to 8 sinks within 100 um,
                           or ``_4``           20 to 50 fF
=========================  ==================  ===================================

A leaf holds at most eight sinks, the kit's fanout limit. Eight neighbouring
flops lie within 50 um of each other in nine clusters of ten, so a cluster of
up to 100 um keeps the leaves near eight sinks, and a leaf load of 20 to
50 fF needs no cell stronger than ``buf_4``. A ``buf_8`` at every leaf gave the
same latency at 1.8 times the tree's power. The release 2.0 sign-off reads
a mean latency of 1.85 ns at the slow corner (1.15 ns typical, 0.75 ns
fast), a skew of 0.32 ns, a clock slew of at most 64 ps at the typical
corner, and 15.0 mW of the block's power at the typical corner. Release 1.1
read 1.74 ns, 0.17 ns, 60 ps and 13.8 mW at 150 MHz. ``axi_clk`` has its own
small tree, delayed at its port until its mean latency matches
``core_clk``'s.

The seven SRAMs leave the tree's leaves after the tree is built. Each is
clocked by a ``sg13g2_buf_8`` beside its clock pins, fed from a trunk net
above its old leaf, so that both pins arrive 0.5 to 0.65 ns ahead of the
registers' mean arrival at the slow corner. Both figures are midway between
the early and the late arrival, as the port budgets take them. The stage
moves an SRAM that is late one trunk net up, or takes off its last delay
buffer, and gives one that is early a ``sg13g2_buf_2`` of delay (about
0.13 ns, so the window is wider than one step), and measures again against the
mean that the new buffers leave, until every SRAM lies in the window. It
stops with an error if that takes more than 12 rounds or needs a trunk net
at the fanout limit. A leaf that served an SRAM alone is removed. The stage
reports each SRAM's latency before and after the move, and ``make
sram-clocks`` reports every skewed pin with its latency, its advance and the
worst slack into and out of its SRAM, in both modes at both corners. The
stage works on placement estimates, which read the advance 0.03 to 0.11 ns
short of the extracted layout, so the check fails on a pin outside 0.4 to
0.75 ns at the slow corner, the window widened by 0.1 ns.

Before the tree, placement and its repairs take the advance as an ideal
latency of -0.5 ns on the SRAMs' clock pins, so that they see the read paths
as the tree will leave them.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are
active low and both clocks run during reset. Each reset passes its own
synchronizer, so every register changes on an edge of its own clock.

* ``rst_n`` passes three ``core_clk`` registers. The AXI side sees the second
  stage, one cycle before the third stage resets the core. If edge R is the
  first rising edge of ``clk`` that samples ``rst_n`` high, cycle 0 starts at
  edge ``R + 2``. The assertion passes the same three registers. If edge Q is
  the first rising edge of ``clk`` that samples ``rst_n`` low, the core takes
  its reset at edge ``Q + 3``, and ``out_valid`` and the outputs are low from
  then.
* ``s_axi_aresetn`` passes two ``axi_clk`` registers. ``s_axi_bvalid`` and
  ``s_axi_rvalid`` also take the port itself, so they are low from the first
  ``s_axi_aclk`` edge that samples it low. Their release waits for the
  synchronizer like that of every other register.
* Each reset must be held low for at least four ``axi_clk`` periods, that is
  four consecutive ``s_axi_aclk`` rising edges and eight ``clk`` rising edges.
  That clears the synchronizers, the AXI side's view of the core reset and
  every pipeline that the reset reaches.

A core reset alone returns the configuration, the coefficients, the table and
the pipelines to their reset values and starts ``memory_init``. The AXI side
stops accepting when it sees the core reset, completes any transfer it holds
with SLVERR, and keeps a response that is already valid at the port unchanged.

An AXI reset alone returns the bus interface to idle. The configuration and
adaptation are untouched. A write whose handshake completes at the first
``s_axi_aclk`` edge that samples ``s_axi_aresetn`` low is dropped, since the
master may not have seen it. Every earlier write acts in its cycle ``c + 6``.

In scan mode (``scan_mode`` high) both resets come straight from their ports
and every clock gate is enabled.

Modes
-----

In ``func`` both scan inputs are low. In ``shift`` (25 MHz on both clocks)
``scan_en`` and ``scan_mode`` are high. The design is full scan with eight
chains, and the ``axi_clk`` registers are on chains of their own, so no chain
changes clock. With ``scan_mode`` high every clock gate is open, so the
registers behind them load in every cycle and adaptation is not defined. Only
the resets, which then act and release without the synchronizer delay, and
the shift path are specified in scan mode. Leaving scan mode needs a core
reset, because shift and capture overwrite every register (the clip count
and its flag included), and the input FIR
coefficients then load in every cycle while their gates are held open. The clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper) stop the lanes' update and backpropagation registers and the output
coefficients while frozen. The table update and the input FIR update are
clocked only for an applied ``d(p)``, from ``tp`` to ``tp + 3`` and from
``tp`` to ``tp + 13``, whatever the freeze state, so an update applied before
a freeze completes inside it. Each
input FIR coefficient ``h_j`` and each output coefficient has a gate that is
open only in its update cycle, and the read registers of the ``u``, magnitude
and ``v`` lines are clocked only in the cycle after their read and during
reset and ``memory_init``.

Floorplan
---------

The block is a 5:1 strip between the transmit front end to the north and the
receive front end to the south. Data flows west to east on the forward path and
east to west on the adaptation path.

* The seven SRAMs (702.8 um by 137.0 um) lie unrotated in two rows, pins facing
  the middle band, with a 40 um halo. The north row holds the bulk delay and
  the even and odd gain banks, the south row the ``xd``, ``u`` and magnitude
  lines and then the ``v`` line. Both rows start 150 um in from the west edge.
* The transmit pins use the window at the west end of the north edge, west of
  the north row. ``clk`` and ``rst_n`` sit on the north edge east of the north
  row. The receive and output pins are on the south edge at the east end, east
  of the south row. AXI4-Lite and scan pins use the west edge.
* The bulk delay, input FIR, magnitude, table, interpolation, gain multiply,
  table update and input FIR update lie in the west band between the rows,
  followed by lane L-1. The other lanes run east, lane 0 furthest east with
  the subtractor.
* Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5
  horizontal straps that also cross the SRAMs' Metal4 supply pins, and
  TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 is
  the chip's, and the block draws none.
* The outline was set at RTL freeze from the measured area at 62%
  utilization (standard cells with scan flops and the SRAMs over the core):
  the core is 3872.64 um by 774.90 um and the die 3882.24 um by 782.46 um.

Sizes and margins
~~~~~~~~~~~~~~~~~

The plan allowed 1.9 mm2 of cells and 0.67 mm2 of SRAMs, which at 62% needs
a core of about 4.2 mm2, a 5:1 strip of about 4.6 mm by 0.92 mm. At RTL freeze
with 8 output taps the cells with scan flops measured 1.19 mm2, so the core
is 3.0 mm2 and the strip 3.87 mm by 0.77 mm. The SRAMs stand 740 um
apart in their rows, so the north row of three ends 2.34 mm from the west
edge and the south row of four 3.08 mm from it. That leaves the east 1.5 mm
of the north side and 0.8 mm of the south side free for the lanes, the
subtractor and the receive pins.

An SRAM read leaves under 1 ns of the 6.25 ns period after its 5.3 ns
clock-to-output at the slow corner, so every read lands in a register with
at most one gate before it, and meets the period only with the SRAM's clock
advanced (see `Timing budget`_). The register is placed by timing, not at
the macro's pins.

IR drop
~~~~~~~

Static IR drop is at most 3% of the supply on each rail, counted from the
chip's supply bumps, so the drops of the chip's grid and of the block add.
The block takes 1% of it and leaves 2% to the chip, and the sign-off holds
the block to its 1% on each rail. The analysis feeds the grid where the
chip's TopMetal2 straps cross the block's TopMetal1 straps, at a pitch of
100 um in both directions. On the layouts with the SRAMs' constants tied
at the top the worse rail reads 0.070% on ``echo_canceller``, 0.079% on
``echo_canceller_long`` and 0.085% on the compact block (run record:
constant SRAM pins).

Tie cells
~~~~~~~~~

Every input pin that the netlist holds at a constant is driven by a tie cell
(``sg13g2_tiehi`` or ``sg13g2_tielo``) near it. This covers the reset pins of
the flops without a reset, the SRAMs' constant inputs (BIST, delay and
unused port pins, the write pins of a port that only reads or only writes,
the write data of a port that only reads, the data bits above the word of
the unit that writes, and the ``xd`` line's write enable), the spare cells' inputs and
the rest. No buffer or inverter stands on a constant net. The one exception
is a port's own buffer, which every port keeps: the two response bits that
are always low (``s_axi_bresp[0]``, ``s_axi_rresp[0]``) leave through
theirs.

The SRAMs' constants are tied where the SRAMs are instantiated, in the top
module, and not in the units that drive them: synthesis keeps each unit's
ports, so a constant that crossed one would reach the macro through a gate
with a tied input, a net that the layout's repair leaves unbuffered. ``make
check-macro-pins`` reads the synthesis netlist and the layout's for any
gate with a constant input in front of an SRAM pin. The synthesis netlist
holds one buffer on a constant behind the ``xd`` history unit's
unused write enable port, which drives nothing and which the layout
removes.

* A tie cell holds at most 8 pins, the kit's fanout limit in Liberty. The
  flow fills a tie with 7 at most, so that each keeps a slot for a later
  change.
* Each pin lies within 80 um of its tie cell's output (Manhattan).
* A tie net has at most 250 um of routed wire.

The distance is set by the SRAMs. Their constant pins (BIST, bit mask and
delay inputs) lie on the macro's edge behind the 40 um halo, so the nearest
tie stands at least 40 um away, and a group of seven neighbouring pins needs
about 25 um more along the edge. 80 um leaves room for legalization.

A tie cell's output device is about the size of ``buf_1``'s (PMOS 1.155 um
against 1.12 um, NMOS 0.88 um against 0.74 um), so it holds its net through
about 4.4 kohm at the slow corner, the slope of ``buf_1``'s rise table. A
neighbour that switches beside the net moves it by at most the coupled share
of the net's capacitance, reached only when the neighbour's edge is faster
than the net's time constant. With a neighbour along the whole net and half
of the wire's capacitance coupled to it, that share is under one half, and
the pins' own capacitance (2.6 to 4.8 fF on a flop) lowers it further. The
tie restores the net within a few time constants, about 0.1 to 0.3 ns on the
longest nets, which is far shorter than a reset pulse. This bound is weak,
because the extraction gives no coupling capacitance to measure it with, so
the routed length of every tie net is held as well.

Spare cells
~~~~~~~~~~~

Islands of spare cells over the standard-cell area let a metal-only change
reach new logic from any point of the block. An island holds two rows.

======================  =====  =================================================
cell                    count  serves
======================  =====  =================================================
``sg13g2_sdfrbpq_1``    2      a new state bit of the core clock, scan and reset
``sg13g2_nand2_1``      2      two-input logic
``sg13g2_nor2_1``       2      two-input logic
``sg13g2_and2_1``       1      two-input logic
``sg13g2_or2_1``        1      two-input logic
``sg13g2_xor2_1``       1      a count or compare bit
``sg13g2_xnor2_1``      1      a count or compare bit
``sg13g2_mux2_1``       1      a select or a hold
``sg13g2_a21oi_1``      1      and-or logic
``sg13g2_o21ai_1``      1      or-and logic
``sg13g2_a22oi_1``      1      a two-way select, as in the register read path
``sg13g2_inv_1``        2      polarity
``sg13g2_buf_4``        1      a clock leaf for new flops, or a data buffer
``sg13g2_buf_2``        1      the tree's other leaf kind, or a data buffer
``sg13g2_tielo``        7      holds the island's 43 inputs, 7 a tie
``sg13g2_tiehi``        1      output open, for a pin that a change holds high
======================  =====  =================================================

The mix follows the clip count change of release 1.2 by function. Besides
buffers it added 512 logic cells: 40% two-input gates (nand2 66, nor2 38,
nor2b 24, nand2b 15, xnor2 21, xor2 18, and2 17, or2 5), 30% and-or cells
(a22oi 60, a21oi 41, o21ai 38, a21o 15, a221oi 1), 21% inverters, 8% three-
and four-input gates, which two-input spares can build, one multiplexer,
and 18 scan flops with reset on the core clock. Its flops also needed
clock leaves, which the change could not add (run record: clip count ECO),
so every island has one buffer of each leaf kind of the core clock tree (in
release 1.2 ``buf_4`` leaves drove 4,498 sinks and ``buf_2`` leaves 890). A metal-only fix is far smaller, a few gates
around one or two state bits, which one island covers.

Spare inputs are held low by the island's own tie cells. The flops' clock
pins are therefore low, so no spare flop loads a clock tree, and their
reset pins are low, so they hold 0. Outputs are left open. Spare cells are
fixed, are named ``spare_NNN_PP`` (island ``NNN`` numbered west to east,
position ``PP``) with ties ``spare_NNN_tieKK``, and are placed from the
floorplan's rows after the grid, before any logic.

Every point of the standard-cell rows lies within 150 um (Manhattan) of an
island's centre, and an island's cells lie within 22 um of its centre. A fix
that puts a spare gate into a path therefore adds the gate and up to 172 um
of wire on each side of it. ``scripts/spare_cost.py`` (``make spare-cost``)
prices this from the slow-corner Liberty, with ``inv_1`` driving the wire
to the spare, the spare driving the wire back to a 3 fF input, and the
platform's 0.173 fF/um and 2.07 ohm/um:

==============================================  ============
spare                                           cost (ns)
==============================================  ============
``buf_2``, ``buf_4``, ``inv_1``                 0.41 to 0.44
``and2``, ``or2``, ``nand2``                    0.49 to 0.53
``nor2``, ``mux2``, ``a21oi``, ``a22oi``        0.60 to 0.63
``xnor2``, ``xor2``, ``o21ai``                  0.63 to 0.68
==============================================  ============

The worst is about a tenth of the period (0.667 ns), which we take as the
most that one spare may cost a fix at the farthest point. A fix near an
island costs less, about 0.27 to 0.47 ns at 100 um. On the release 1.3
layout 314 of 16,548 setup endpoints have less slack than the cheapest
spare's 0.41 ns at the slow corner, and 1,301 (8%) less than the dearest's
0.68 ns (``make endpoint-slack``, run record: release 1.3), so a fix on
those takes a nearer island or a faster spare. The cost leaves out the
released driver of a net that a spare now loads: when the multiplexer of
release 1.4's STATUS read sat 156 um from its register, the read lost
0.687 ns, and nearer, in another island, about 0.46 ns (run record: release
1.4). A gate that drives a released pin therefore takes the island nearest
that pin. The islands may take at most
2% of the standard-cell rows.

Derivative: the long-span block
-------------------------------

``echo_canceller_long`` is the second hard block of release 3.0, for nodes on
longer cables. It is ``echo_canceller`` at ``OUT_TAPS = 16`` (four lanes),
instantiated as ``u_core`` in ``rtl/echo_canceller_long.v``, at the 160 MHz
grade of release 2.0. It has the same seven SRAMs, ports, pin edges and pin
order, clocks, modes, register map and test modes. Only ID and the coefficient
readback follow the tap count (interface, Registers). ``echo_canceller`` stayed
release 2.0 at 8 taps until release 3.1 laid both blocks out again (section
`Recovery: release 3.1`_).

Both levels are built from one RTL and one flow, and the derivative's own
files set only what differs:

* ``flow/echo_canceller_long.mk`` names the design description, the outline,
  the macros under ``u_core``, the lane bands and the number of spare islands
  (147).
* ``design_long.json`` names the wrapper as top and the testbench's 16-tap
  cases.
* ``signoff/echo_canceller_long.toml`` is the sign-off configuration, with the
  derivative's locked limits and the power budget below.

Synthesis at 16 taps
~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative (``make synth
DESIGN=echo_canceller_long``) gave 145,812 cells with the seven SRAMs, 7,454
registers and 2,352,363 um2 (``results.rpt`` of its build). Release 2.0's
synthesis netlist at 8 taps has 93,642 cells with the SRAMs, 4,990 registers
and 1,757,912 um2. We counted both netlists by unit from the instance names,
which begin with the unit's path (under ``u_core`` in the derivative).
Registers are the flip-flops, not the clock gates.

Synthesis names a lane's registers and clock gates under ``g_lane[N]``, but
its multipliers and adders under the output FIR itself (``u_output_fir._N_``).
A lane by name therefore holds little more than its registers, and the cost of
a lane is read from the difference between the two netlists.

==================================  ========  =========  ========  =========
unit                                8 taps    registers  16 taps   registers
==================================  ========  =========  ========  =========
output FIR lane 0                   1,229     1,221      1,239     1,231
output FIR lane 1                   1,218     1,210      1,237     1,229
output FIR lane 2                                        1,231     1,223
output FIR lane 3                                        1,220     1,212
output FIR, rest                    48,422    61         97,922    61
input FIR                           13,006    318        13,006    318
input FIR update                    11,722    485        11,873    485
gain update                         6,098     301        6,131     301
gain multiply                       4,929     456        4,929     456
interpolation                       1,911     116        1,911     116
magnitude                           1,815     167        1,815     167
table                               891       223        891       223
delay line logic (four)             617       104        619       104
control registers                   469       77         470       77
subtractor                          422       57         422       57
AXI slave                           289       77         289       77
bulk delay logic                    244       74         243       74
transmit port and top-level gates   263       24         267       24
memory init, resets, freeze         90        19         90        19
SRAMs                               7                    7
total                               93,642    4,990      145,812   7,454
==================================  ========  =========  ========  =========

Two more lanes add 52,170 cells, 2,464 registers and 594,452 um2, so a lane
costs 26,085 cells (about 6,500 a tap), 1,232 registers and about
297,000 um2 before the scan swap. All but 95 cells of a lane are in the output
FIR. The input FIR update and the gain update take the lane count for their
leak timing and grew by 184 cells together, and every other unit is within
four cells of release 2.0. The first synthesis at an earlier RTL (run record:
first synthesis) counted 147,540 cells at 16 taps. The release netlist builds
each lane as a unit of its own, so that placement can find a lane's cells,
and has 145,356 cells.

Outline
~~~~~~~

The outline follows the base block's rule (section `Sizes and margins`_) on
the derivative's own netlist. The standard cells with scan flops and the
SRAMs fill 62% of a 5:1 core of whole 0.48 um sites and 3.78 um rows, and the
die adds margins of 4.8 um and 3.78 um.

=========================================  ================  ============================
figure                                     value             source
=========================================  ================  ============================
standard cells after synthesis             1,678,997 um2     floorplan stage, cell LEF
standard cells with scan flops             1,787,193 um2     ``scan/scan.def`` of the build
                                                             (7,454 flops, 14.52 um2 more
                                                             each)
SRAMs (seven)                              673,866 um2       same
core at 62%                                3,969,451 um2
=========================================  ================  ============================

At 5:1 in whole sites and rows this gives 9281 sites by 236 rows, which
``CORE_SIZE`` in ``flow/echo_canceller_long.mk`` holds from the derivative's
RTL freeze on.

===========================  ======================  ======================
figure                       derivative              release 2.0
===========================  ======================  ======================
sites by rows                9281 by 236             8068 by 205
core (um)                    4454.88 by 892.08       3872.64 by 774.90
core area                    3.974 mm2               3.001 mm2
utilization with scan flops  61.9%                   62.2% (RTL freeze)
aspect                       4.994                   4.998
die (um)                     4464.48 by 899.64       3882.24 by 782.46
===========================  ======================  ======================

The strip is 15% longer and 15% taller than release 2.0's, with 32% more
core area.

Macros, lanes and pins
~~~~~~~~~~~~~~~~~~~~~~

The macro rows follow the base block's rules and order (section `Floorplan`_).
The north row holds the bulk delay and the even and odd gain banks, and the
south row the ``xd``, ``u`` and magnitude lines and then the ``v`` line. Both
start 150.24 um from the west edge, 40 um apart, with a 40 um halo. They end
where they do in release 2.0, at x = 2339.15 um (north) and 3082.19 um
(south), so the free east part of the strip grows to 2.05 mm on the north side
and 1.31 mm on the south side, against 1.5 mm and 0.8 mm. The north row lies
at y = 748.44 um.

Lane 3 ends the backpropagated sum next to the table and input FIR updates,
and lane 0 hands the estimate to the subtractor. The plan therefore places
the lanes in data-flow order, lane 3 west after the updates and lane 0
furthest east by the subtractor and the receive pins. The placer does not
keep that order by itself. In release 2.0's final layout lane 1 lies east of
lane 0, with the subtractor between them. In the derivative's first layout
(no lane held to a region) the order is reversed
throughout, by the median x of each unit's cells in the final DEF:

======================================  ==========
unit                                    x (mm)
======================================  ==========
gain update                             1.15
output FIR lane 0                       2.10
subtractor                              2.30
output FIR lane 1                       2.86
output FIR lane 2                       3.57
output FIR lane 3                       4.10
======================================  ==========

The receive and output registers then lie at about x = 2.4 mm, 1.5 to 2.0 mm
west of their pins, and the west-end sum leaves lane 3 at the east end.

Global placement of the derivative therefore holds each lane's cells to a
band of the strip (``LANE_BANDS``), and synthesis builds each lane as a unit
of its own (``SYNTH_KEEP_MODULES``) so that its cells carry its name. The
bands run from the north row's east end plus its halo to the core's east
edge and hold equal free area, so the western bands, beside the ``v`` line,
are wider. Lane 0 and the subtractor share the east band. The bands are taken
away once global placement ends, so that repair, the tree and legalization
move cells freely. On the release 3.0 layout the lanes lie in order (mean x
of each lane's cells in the final DEF):

======================================  ==========
unit                                    x (mm)
======================================  ==========
gain multiply                           2.06
output FIR lane 3                       2.67
output FIR lane 2                       3.25
output FIR lane 1                       3.73
output FIR lane 0                       4.21
subtractor                              4.41
======================================  ==========

The lanes then take 66 to 71% of the free area east of x = 2.5 mm, and the
units west of them 27 to 51%. Bands sized to hold the lanes at 62% were
laid out too, and lost 0.19 ns of the flow's routed setup slack (design
review, row 58).

The pins keep the base block's edges, groups and order. The north-edge pins
keep their places, and the receive and output pins move east with the
wider die (integration notes, The long-span derivative):

=======================  ====  ======  ===========================
group                    pins  edge    placed (um)
=======================  ====  ======  ===========================
``tx_*``                 25    north   x = 12.00 to 108.00
``clk``, ``rst_n``       2     north   x = 2384.16 and 2394.24
``rx_*``, ``out_*``      54    south   x = 3969.12 to 4459.68
``s_axi_*``, ``scan_*``  126   west    y = 182.70 to 714.00
=======================  ====  ======  ===========================

The SRAM clocks keep the window of the base block (section `Clock tree`_).
Each SRAM is clocked 0.5 to 0.65 ns ahead of the registers' mean arrival at
the slow corner on placement estimates, and the routed layout is held to 0.4
to 0.75 ns. The trunk is longer than the base block's, and the registers'
mean arrival at the slow corner rises from 1.85 to about 2.1 ns.

Latency
~~~~~~~

The receive latency stays 2 cycles, because upstream ranging assumes a
constant node delay. The transmit latency stays 20 cycles at zero bulk delay
(limit 32). Neither depends on the lane count:

* The output FIR is in transposed form (``rtl/output_fir_lane.v``). Tap k's
  product enters the partial-sum chain at its own register and reaches the
  subtractor k cycles later through the registers of taps k-1 to 0.
* Tap 0 is in lane 0, whose chain output is the estimate
  (``rtl/output_fir.v``). The forward path to the subtractor is therefore the
  broadcast register (``m - 2``), the product registers (``m - 1``) and tap
  0's partial sum (``m``) at any lane count. Lanes 2 and 3 lengthen the chain
  at its far end and add no stage.
* The chain grows by one bit at tap 0, to 35 bits at 16 taps (34 at 8), which
  the estimate already carries in its bits 34:12.
* The receive path, from the receive port register to the subtractor's
  output register, passes no lane.

The lane count moves only the adaptation schedule. ``d(p)`` is held at ``tp =
p + 4L + 4``, that is ``p + 20`` at 16 taps and ``p + 12`` at 8, and the delay
lines are read at offsets that follow L (``rtl/echo_canceller.v``):

=================  ==============  ==========  ==========
line               read offset     T = 8       T = 16
=================  ==============  ==========  ==========
``xd``             ``4L + 29``     37          45
``u``              ``4L + 17``     25          33
magnitude          ``4L + 11``     19          27
``v``              2               2           2
=================  ==============  ==========  ==========

Every offset stays within a line's 256 words, and those of ``u`` and magnitude
stay 1 and 3 modulo 4, so their read and write phases do not move. The
testbench's latency case measures both latencies cycle-exact on the
derivative's 16-tap cases: 20 and 2 cycles.

Step sizes at 16 taps
~~~~~~~~~~~~~~~~~~~~~

Every error updates one tap in each lane, four at 16 taps against two at 8,
so the output FIR's step must be smaller for the same stability. We ran the
model with the synthetic echo path of its checks for 200,000 cycles with
three seeds, the other fields at their reset values, and read the echo to
residual ratio over the last 8,192 cycles:

=========  ======================  ======================
field      8 taps (dB)             16 taps (dB)
=========  ======================  ======================
SW = 2     diverges                diverges
SW = 3     31.9 to 33.4            diverges
SW = 4     31.5 to 32.9            23.9 to 32.4
SH = 3     13.9 to 15.8, drifting  diverges
SH = 4     30.2 to 33.3            26.4 to 29.4
reset      32.7 to 34.4            26.9 to 31.5
=========  ======================  ======================

On the derivative ``SW`` must therefore be at least 4, and ``SH`` at least 4
as on the base block. The reset values (6, 0, 6) meet both for that transmit.
At 16 taps they converge only up to about -4 dBFS (16-QAM at +-400 and
+-1200, a tone of amplitude 1000) and diverge on 16-QAM at -1.2 dBFS and on a
tone at -3.3 dBFS. ``SW`` 8, ``SG`` 4 and ``SH`` 10 converge on every transmit
up to full scale at 39.5 to 54.4 dB, least on QPSK with both parts at
+-2047, and ``SW`` 9, ``SG`` 5 and ``SH`` 11 keep one step of margin there
(run record: step sizes over transmit level).

Power budget
~~~~~~~~~~~~

The budget is set before the first layout is measured, from release 2.0's
sign-off power (typical corner, functional mode, sustained workload,
150.2 mW). We grouped its per-instance powers (``power/instances.tsv`` of the
release 2.0 sign-off) by the leading name of each instance and scaled each
group by what the 16 taps add:

================================================  =========  ========================  =========
group (instance names)                            release    scaled by                 added
                                                  2.0 (mW)                             (mW)
================================================  =========  ========================  =========
output FIR (``u_output_fir``)                     49.19      2, two lanes to four      49.19
clock tree (``clkbuf``, ``clock``)                14.66      registers 7,454 / 4,990   7.24
repair, port buffers, ties and other cells        14.45      cells 145,812 / 93,642    8.05
outside the units
SRAMs (28.10 mW) and the other units              71.92      unchanged                 0
total                                             150.22                               64.48
================================================  =========  ========================  =========

We expect the derivative to draw about 214.7 mW, and with 7% margin the budget is
230 mW. Within the output
FIR the two lanes take 14.33 and 14.22 mW by name and the cells named at its
own level 20.64 mW. Scaling the output FIR by its cells (50,869 to 102,849)
instead adds 50.27 mW, which the margin covers. The input FIR (11.78 mW), the
``xd`` line (9.61 mW), the input FIR update (8.03 mW) and the gain multiply
(7.91 mW) are the largest of the unchanged units.

The budget is the figure that integration gets for each copy of the
derivative: 230 mW, or 920 mW for four copies, against 160 mW (640 mW for
four) for the base block. The release 3.0 layout draws 223.2 mW in the
sign-off's power check, 8.5 mW above the estimate (run record: release
3.0). The sign-off's goal holds each level to the tighter of its figures:
the derivative to 223.2 mW and the base block to 150.2 mW, release 3.1's
recovery targets (section `Recovery: release 3.1`_), in
``signoff/echo_canceller_long.toml`` and ``signoff/echo_canceller.common.toml``.

Size
~~~~

The specification's size for the derivative is the locked planned size of
300,000 cells, twice the first estimate of about 150,000 placed cells. The
sign-off's size check allows 1.5 times the planned size in synthesis, that is
450,000 cells.

==========================================  ==============  ===============================
figure                                      cells           source
==========================================  ==============  ===============================
synthesized, with the SRAMs                 145,812         synthesis
placed function, estimate                   about 163,000   release 2.0's census by kind,
                                                            scaled by registers and cells
placed function, release 3.0                160,824         ``scripts/cell_census.py`` on
                                                            its final DEF
placed with 3,822 spare cells and ties and  164,653         same
the SRAMs
==========================================  ==============  ===============================

The sign-off command fits this machine up to about 150,000 synthesized cells
at 130 nm. The derivative's 145,356 cells are 97% of that (its whole
sign-off ran in 31 minutes and passed every check but the pending one, run
record: release 3.0), so a block of the planned 300,000 cells would lie far
past that size, and the size check would not warn of it. Growth of more than
about 4,000 cells takes the block past it. A fifth lane (``T`` of 17 to 20) alone would
add about 26,000.

Recovery: release 3.1
---------------------

Release 3.1 lays both blocks out again from one commit. Nothing at the ports
changes: the function is bit-exact against the released testbench and both
case sets, and latencies, register map, ID (revision 3), update schedule,
SRAMs, clocks, modes, scan and test modes, and each block's outline, pins
and pin order are those of its last release (release 2.0 for
``echo_canceller``, release 3.0 for the derivative, held by the sign-off's
``frozen`` check).

Release 3.0's census showed two causes of area. Timing repair made 17% of
the base block's function (18,565 cells, 8,504 of them logic that repair
rebuilt), and unit-by-unit synthesis kept 28 registers that nothing reads.

Registers that nothing reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bus interface stores write data bits 11:0 and 19:16 only. Bits 15:12
  belong to no writable field (interface, Registers).
* Lane 0's tap 0 stores its partial sums from bit 12 up. Its adder still
  forms the full sum, so the carry into bit 12 is kept, and the subtractor's
  rounding reads bits 34:12 of the estimate (section Output FIR and
  subtractor).

``make check-unread`` lists every register of the final netlist whose output
reaches no output port other than the scan outputs, through any cells but
the scan inputs, and fails on one that ``signoff/unread_registers.txt`` does
not give with its reason. The list holds the spare flops.

Synthesis aimed at the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis times the netlist in two ways. On ideal wires at the slow corner,
with the locked uncertainty and derates, release 3.0's netlists already met
the period (+0.184 ns on the base block, +0.205 ns on the derivative, both
at an SRAM read, ``make synth-slack``). Its own report estimates every
wire from the die's area and adds no buffer, and there the worst slack read
-1.67 ns (magnitude) and -1.78 ns (interpolation). The layout's repair then
rebuilt the multiply-add cones, most of them in the output FIR.

* Synthesis aims at 90% of the period and builds at its high effort. On
  the base block's placed layouts an aim of 90% against 100% took the clone
  stage's slack from +0.10 to +0.26 ns and repair from 9,834 to 7,936 cells.
  The tenth of the period is about what the routed layout spends on the
  clock tree's skew (0.32 ns) and the tree stage's setup margin (0.15 ns).
* Timing repair keeps the synthesis logic. It sizes and buffers, but
  rebuilds no cone, and slack beyond its target goes back to area and power.
* Past 8 taps the update's pre-sums (``eI - eQ`` and ``aI + aQ``) are formed
  as the residual and the anchors are copied into each lane, which has time
  to spare in that stage, at 32 registers a lane. On the base block the same
  move cost 1.2 mW for no needed slack, so there the sums stay ahead of the
  products.

Targets
~~~~~~~

=====================================  ==========================  ==========================
target, each block                     ``echo_canceller``          ``echo_canceller_long``
=====================================  ==========================  ==========================
synthesis slack, ideal wires, slow     at least 0                  at least 0
timing repair                          at most 12,376 cells        at most 16,646 cells
                                       (two thirds of 18,565)      (two thirds of 24,969)
function cells                         under 104,922               under 160,824
power, typical corner                  at most 150.2 mW            at most 223.2 mW
placed slack at the clone stage        at least 0                  at least 0
every other figure                     as released                 as released
=====================================  ==========================  ==========================

The measured figures are in the run record (release 3.1). The sign-off's
goal on power holds each block to its power target here.

Derivative: the compact block
-----------------------------

``echo_canceller_compact`` is the hard block of release 4.0. At its ports it
is ``echo_canceller`` bit for bit. It is built at ``OUT_TAPS = 8`` (two
lanes), instantiated as ``u_core`` in ``rtl/echo_canceller_compact.v``, and
keeps the base block's function, latencies (20 and 2 cycles), register map
and ID word, clocks (``core_clk`` 6.25 ns, ``axi_clk`` 12.5 ns), modes
(``func`` and ``shift``), scan chains, port names, the edges, groups and
order of its pins (not their coordinates, section `Macros and pins`_), and the
testbench's FIGURE names. Only the memories of the regressor history differ,
and the outline follows from them. Its design description,
``design_compact.json``, names the wrapper as top and sets the define
``COMPACT``, which every compile of its RTL must take (section
`Addressing`_).

The compact block departs from the requirements on purpose. They ask for the
regressor history in four two-port 256x32 delay lines, and the compact block
keeps it in lines 64 words deep. No line is read more than 49 words behind
its write at any tap count from 8 to 20, so 64 words hold every offset, and
the smaller macros make the die 11% smaller. ``echo_canceller`` and
``echo_canceller_long`` keep the 256x32 lines. The evidence is the offsets
table in `Memories`_, the twelve bench runs on the compact level, which match
the model bit for bit, and a run with a 32-word ``xd`` line, which fails all
twelve (run record: compact level's history lines).

Memories
~~~~~~~~

The bulk delay and the two gain banks hold 256 words and keep their macro.
The four delay lines move to the kit's 64-word two-port macros:

=================================  ===================================  ==================
memory                             macro                                size (um)
=================================  ===================================  ==================
bulk delay, gain even and odd      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 by 136.97
banks
``xd``, ``u`` and ``v`` lines      ``RM_IHPSG13_2P_64x32_c2``           702.83 by 74.87
magnitude line (14 bits)           ``RM_IHPSG13_2P_64x22_c2``           526.03 by 74.87
=================================  ===================================  ==================

The seven SRAMs cover 0.486 mm2, against 0.674 mm2 on ``echo_canceller``.

A line is written at address ``c mod N`` in cycle c and read at its fixed
offset o behind the write (section `Delay lines and offsets`_). A word
written in cycle w is overwritten in cycle ``w + N``, so a read at an offset
of at most ``N - 1`` returns it intact. The two ports meet on one address
only when o is 0 or N, which no offset is. The offsets follow the lane count:

=================  ==============  ==========  ==========  ==========
line               read offset     T = 8       T = 16      T = 20
=================  ==============  ==========  ==========  ==========
``xd``             ``4L + 29``     37          45          49
``u``              ``4L + 17``     25          33          37
magnitude          ``4L + 11``     19          27          31
``v``              2               2           2           2
=================  ==============  ==========  ==========  ==========

The largest offset is 37 at 8 taps and 49 at 20 taps, so 64 words serve
every tap count from 8 to 20 and leave 14 words spare at 20. The sparse
lines write an address again 64 cycles later, in the same phase because 64
is a multiple of 4, so their read and write phases do not move. The ``xd``
line is still read and written in every cycle, and the other three once a
period.

The kit's Liberty gives the new macros less energy per access and no later
read. Energies are at the typical corner, and clock-to-output is taken at
the lightest load, for the later edge at the slow corner and the earlier
edge at the fast corner:

===================================  =========  =========  ===========  ===========  ===========
macro                                read       write      leakage      slow clock   fast clock
                                     (pJ)       (pJ)       (nW)         to output    to output
                                                                        (ns)         (ns)
===================================  =========  =========  ===========  ===========  ===========
``RM_IHPSG13_2P_256x32_c2_bm_bist``  26.01      33.45      159          5.25         1.87
``RM_IHPSG13_2P_64x32_c2``           20.36      26.46      40           5.21         1.86
``RM_IHPSG13_2P_64x22_c2``           14.52      18.95      27           5.09         1.82
===================================  =========  =========  ===========  ===========  ===========

The Liberty's leakage unit is 1 nW, so leakage plays no part in the power.
The reads end no later than the 256-word macro's at the slow corner, so the
SRAM clock advance and the rule of at most one gate between a read and its
register stand (sections `Timing budget`_ and `Sizes and margins`_). At the
fast corner they end 0.016 ns (64x32) and 0.055 ns (64x22) earlier than the
256-word macro's reads. Hold at the read registers loses as much, and it held
with over 1.4 ns to spare on the base block (design review, row 57).

On the input side, the table gives the largest setup at the slow corner and
the largest hold at the fast corner in each pin's Liberty tables, over every
slew, both edges and both ports:

=========================  ===================  ========  ========  ========
pins                       check                256x32    64x32     64x22
                                                (ns)      (ns)      (ns)
=========================  ===================  ========  ========  ========
``ADDR``                   setup, slow corner   -0.073    -0.073    -0.073
                           hold, fast corner    0.642     0.642     0.642
``MEN``, ``WEN``, ``REN``  setup, slow corner   0.974     0.974     0.974
                           hold, fast corner    0.493     0.493     0.493
``DIN``                    setup, slow corner   -0.340    -0.292    -0.135
                           hold, fast corner    0.464     0.449     0.393
=========================  ===================  ========  ========  ========

The address and enable tables of the three macros are equal entry by entry,
at both corners. Only the write data differs. It needs 0.034 to 0.049 ns more
setup on a 64x32 macro and 0.190 to 0.205 ns more on the 64x22, and 0.013 to
0.018 ns and 0.070 to 0.075 ns less hold. The magnitude line's write data
therefore needs about 0.2 ns more of the input paths' margin, which already
pays for the SRAM clock advance (section `Timing budget`_).

The kit characterizes its fast SRAM Liberty at 1.32 V and -55 C, while the
block's fast corner is 1.32 V and -40 C (section `Clocks`_), and it has no
SRAM view at -40 C. ``echo_canceller`` is timed at its fast corner, in the
flow and at sign-off, with the -55 C view of its 256-word macro beside the
standard cells at -40 C. The same practice applies to the compact block's
three masters, so its fast-corner figures for the SRAMs, the clock-to-output
and hold figures above included, are estimates from a colder model.

Addressing
~~~~~~~~~~

The delay lines keep their logic and their 8-bit cycle address, ``c mod
256`` for the write and ``(c - o) mod 256`` for the read. The wrappers
``rtl/sram_2p_64x32.v`` and ``rtl/sram_2p_64x22.v`` take the ports of the
256-word wrapper and pass the low six bits of each address to the macro.
Since 256 is a multiple of 64, those bits are ``c mod 64`` and ``(c - o) mod
64`` exactly, also where the 8-bit address wraps. The wrappers drive only the
pins that the macros have, which carry no bit mask and no BIST port, and tie
``A_DLY`` and ``B_DLY`` high. The magnitude wrapper writes bits 21:0 and
returns zero in bits 31:22.

The define ``COMPACT`` chooses the 64-word wrappers in ``rtl/echo_canceller.v``
at compile time. A parameter would need a generate block, whose scope renames
the line instances on every level, and the released levels would then no
longer rebuild their release 3.1 layouts byte for byte (design review,
row 73).

The design description sets the define (``defines``, and the bench's own
``defines``), and every compile of the compact block's RTL must take it:

* synthesis
* the simulator's testbench runs, the reset and access checks and the
  lockstep runs
* equivalence, whose reference is compiled from the RTL
* the sign-off's runs on the RTL, which read the design description's
  ``defines``
* any simulation of the chip that includes the block's RTL

Without the define, ``rtl/echo_canceller_compact.v`` does not elaborate.
Under ```ifndef COMPACT`` it instantiates a module that does not exist, so a
compile that misses the define stops instead of building the 256-word lines
and passing (design review, row 78). A define is global to a compile, so one
compile cannot hold the compact block's RTL beside that of
``echo_canceller`` or ``echo_canceller_long``. A chip simulation with the
compact block and another level therefore takes their netlists.

Memory initialization
~~~~~~~~~~~~~~~~~~~~~

``memory_init`` runs in cycles 0 to 255 as on ``echo_canceller``, because the
bulk delay and the gain banks still hold 256 words. The lines are written
with zero at ``c mod 64`` in every cycle of it, so each of their words is
written four times, last in cycles 192 to 255, and no line is read. STATUS
reports ``init_done`` from cycle 256, as on the base block.

Same-address access
~~~~~~~~~~~~~~~~~~~

The testbench's models of the two new macros behave as its model of the
256-word macro (design review, row 7). A write that meets any access of the
other port on the same address inverts the stored word and the read data,
and raises an error. The check is armed once a port has been idle for eight
cycles in a row, which ``memory_init`` gives every line. A model that
returned X instead would pass under a two-state simulator, which turns X
into a constant that can look like data. A bench run plants a meeting in
each new model after arming and expects its error, and the same run without
the meeting must pass clean.

Synthesis
~~~~~~~~~

The first synthesis of the compact block (``make synth
DESIGN=echo_canceller_compact``) gave 93,823 cells with the seven SRAMs,
4,962 registers and 1,577,285 um2, against 94,936 cells, the same registers
and 1,774,064 um2 for ``echo_canceller`` at release 3.1 (``results.rpt`` of
each build). We counted both netlists by unit from the instance names, which
begin with the unit's path (under ``u_core`` in the compact block).

==================================  ==========  =========  ==========
unit                                base        registers  compact
==================================  ==========  =========  ==========
output FIR                          51,976      2,468      51,057
input FIR                           13,256      318        13,248
input FIR update                    11,653      485        11,402
gain update                         6,211       301        6,206
gain multiply                       4,940       456        4,965
interpolation                       1,891       116        1,896
magnitude                           1,732       167        1,729
table                               890         223        890
delay line logic (four)             620         104        620
control registers                   457         77         459
subtractor                          422         57         427
AXI slave                           279         73         277
bulk delay logic                    245         74         245
top level                           267         24         305
memory init, resets, freeze         90          19         90
SRAMs                               7                      7
total                               94,936      4,962      93,823
==================================  ==========  =========  ==========

The registers and the delay lines' logic are the same, since the wrappers
only pass the low six address bits on. Synthesis estimates every wire from
the die's area, and on the smaller die it built the output FIR 919 cells
smaller and the input FIR update 251 smaller. The top level holds 38 more
buffers, 33 of them ``sg13g2_buf_8``, on nets between the units. On ideal wires at the
slow corner the netlist meets the period with 0.231 ns to spare (``make
synth-slack``), against 0.184 ns on the base block.

Outline
~~~~~~~

The outline follows the base block's rule (section `Sizes and margins`_) on
the compact block's own netlist. The standard cells with scan flops and the
SRAMs fill 62% of a 5:1 core of whole 0.48 um sites and 3.78 um rows, and the
die adds margins of 4.8 um and 3.78 um.

=========================================  ================  ============================
figure                                     value             source
=========================================  ================  ============================
standard cells after synthesis             1,091,567 um2     floorplan stage, cell LEF
standard cells with scan flops             1,163,591 um2     ``scan/scan.def`` of the build
                                                             (4,962 flops)
SRAMs (seven)                              486,046 um2       same
core at 62%                                2,660,706 um2
=========================================  ================  ============================

At 5:1 in whole sites and rows this gives 7599 sites by 193 rows, which
``CORE_SIZE`` in ``flow/echo_canceller_compact.mk`` holds.

===========================  ======================  ======================
figure                       compact                 echo_canceller
===========================  ======================  ======================
sites by rows                7599 by 193             8068 by 205
core (um)                    3647.52 by 729.54       3872.64 by 774.90
core area                    2.661 mm2               3.001 mm2
utilization with scan flops  62.0%                   62.2% (RTL freeze)
aspect                       5.000                   4.998
die (um)                     3657.12 by 737.10       3882.24 by 782.46
die area                     2.696 mm2               3.038 mm2
===========================  ======================  ======================

The die is 11% smaller than ``echo_canceller``'s and within the
specification's 2.80 mm2. The band between the macro rows is 729.54 - 136.97
- 74.87 = 517.7 um tall before halos, against 500.96 um on the base block,
and 437.7 um within the 40 um halos.

Macros and pins
~~~~~~~~~~~~~~~

The macro rows follow the base block's rules and order (section
`Floorplan`_). The north row holds the bulk delay and the even and odd gain
banks, 137 um tall and 2.19 mm long as on the base block. The south row
holds the ``xd``, ``u`` and magnitude lines and then the ``v`` line, 75 um
tall and 2.75 mm long against the base block's 2.93 mm. Both start 150 um from the west edge,
with 40 um between macros and a 40 um halo. The lanes, the subtractor and
the receive pins lie east of the rows, at the south-east end of the strip.

The flow takes the level's list of SRAM masters and reads the LEF, GDS and
Liberty of each. It places every macro of a row by the instance's own size
and builds the macro grid over every master's supply pins. The shortest
supply stripe, ``VDDARRAY!`` of a 64-word macro, is 21.5 um tall, more than
the 20 um pitch of the Metal5 straps, so at least one strap crosses it.

The pins keep the base block's edges, groups and order, and are spread by
the same rules along the shorter die. The transmit pins use the window west
of the north row, ``clk`` and ``rst_n`` sit on the north edge east of it,
the receive and output pins lie at the east end of the south edge, and the
AXI4-Lite and scan pins use the west edge. Their coordinates are not
``echo_canceller``'s. The die is 225 um shorter and 45 um lower, so the
block is not a drop-in for ``echo_canceller``'s abstract. The integration
notes give its pin places, and its own LEF holds them.

The SRAM clocks keep the base block's window (section `Clock tree`_). Each
of the seven SRAMs, four of them 64-word macros, is clocked 0.5 to 0.65 ns
ahead of the registers' mean arrival at the slow corner on placement
estimates, and the routed layout is held to 0.4 to 0.75 ns. The clock stage
and ``make sram-clocks`` cover all seven.

Power budget
~~~~~~~~~~~~

The budget is set before the first layout from ``echo_canceller``'s release
3.1 sign-off power, 149.2 mW (typical corner, functional mode, sustained
workload). Only the four history macros change. We took each one's power
from the per-instance table of that sign-off and scaled it by the ratio of
the new macro's read and write energy to the old one's, (20.36 + 26.46) /
(26.01 + 33.45) = 0.7876 for the 64x32 macro and (14.52 + 18.95) / 59.46 =
0.5630 for the 64x22 macro:

=================  ==================  ==========  ==================
line               release 3.1 (mW)    ratio       compact (mW)
=================  ==================  ==========  ==================
``xd``             9.602               0.7876      7.56
``u``              0.853               0.7876      0.67
``v``              0.866               0.7876      0.68
magnitude          0.739               0.5630      0.42
total              12.06                           9.33
=================  ==================  ==========  ==================

The bulk delay and the gain banks (16.05 mW together) are unchanged, so the
macros draw 25.38 mW against 28.11 mW, and the block 149.21 - 2.73 =
146.5 mW.

Rate times energy gives a larger saving. With a read and a write in every
cycle (160 MHz) for ``xd`` and one of each a period (40 MHz) for the others,
the four lines draw 16.65 mW in 256-word macros and 12.58 mW in 64-word
ones, 4.07 mW less. For ``xd`` that agrees with the sign-off (9.51 mW
against 9.60 mW), but it puts each sparse line at 2.38 mW, where the
sign-off reads 0.74 to 0.87 mW, about a third. Leakage falls by under
0.5 uW in all and is left out.

The sign-off's power analysis sets every macro pin, the enables included, to
the toggle rate and the fraction of time high that the workload's gate-level
run gives it, and propagates no activity to them. The access energy sits on
the macro's clock pin under conditions on ``MEN``, ``WEN`` and ``REN``,
whose probability the analysis forms from those fractions as if the pins
were independent. A sparse line asserts ``MEN`` with ``WEN`` or ``REN`` in a
quarter of the cycles, so its accesses are counted in about a sixteenth.
Recomputed this way from the annotated fractions, the figure of each of
``echo_canceller``'s seven macros matches its release 3.1 sign-off to
0.1 uW. The gain banks' port B, which reads in one phase and writes in
another, is undercounted in the same way, by about 1.3 mW a bank. The
enables of ``xd`` and the bulk delay are high in almost every cycle, so those
macros are counted in full.

The budget stays 146.5 mW. It is the sign-off analysis's own measure,
comparable with ``echo_canceller``'s 149.2 mW from the same analysis, and
keeps the compact block 2.7 mW below it. Replacing the sign-off's figures
of the sparsely enabled macros by rate times energy gives the upper bound of
both blocks:

========================================  ==============  ==========
power, typical corner (mW)                echo_canceller  compact
========================================  ==============  ==========
sign-off analysis (compact: budget)       149.2           146.5
``u``, ``v`` and magnitude lines at rate  153.9           149.8
times energy
also the gain banks' port B (upper        156.4           152.3
bound)
========================================  ==============  ==========

Each gain bank draws 6.54 mW by rate times energy (a read in every cycle on
port A, a read and a write a period on port B) against 5.27 mW in the
sign-off. Rate times energy counts the accesses alone. On ``echo_canceller``
the sign-off gives the address and data pins of these macros 0.07 to 0.22 mW
a macro, which the bound leaves out. A smaller outline may also lower the
clock tree's and the wires' power, which neither figure counts.

The release 4.0 layout draws 147.0 mW in the sign-off, 0.5 mW over the
budget and 2.2 mW under ``echo_canceller``. Its SRAMs draw 25.61 mW, 2.50 mW
less than the base block's, and its clock tree 15.22 mW, 0.54 mW more (run
record: release 4.0).

Tape-out verification: fill and the whole DRC deck
--------------------------------------------------

Release 4.1 takes the three released layouts through the kit's whole DRC
deck, its extra rules included, and gives each block fill of its own on the
layers that it owns. Function, netlists, placement and routing are as
released: ``echo_canceller`` and ``echo_canceller_long`` on release 3.1's
layouts, ``echo_canceller_compact`` on release 4.0's. The fill lies in the
delivered GDS alone, so the routed database and its DEF keep their release
hashes.

Layers
~~~~~~

The block owns Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and fills
them. TopMetal2 is the chip's (section `Floorplan`_), so the block draws no
TopMetal2 fill and the chip may fill and route TopMetal2 over it.

==============  ==========  ===================================  ==============
layer           fill        pattern                              edge band (um)
==============  ==========  ===================================  ==============
Activ           1/22        3.4 by 3.4 um squares                1.5
GatPoly         5/22        5 by 1.4 um bars, one across each    1.5
                            Activ square
Metal1 to       8/22 to     2.42 and 1 um squares, 0.42 um       0.42
Metal5          67/22       apart
TopMetal1       126/22      5 by 10 um, 3.05 um apart            3.05
==============  ==========  ===================================  ==============

Fill procedure
~~~~~~~~~~~~~~

The fill is drawn by the kit's three fill procedures (Activ and GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2), run from where the kit keeps
them, as a flow stage after the GDS merge (``make fill``,
``flow/fill.py``). The procedures fill only the holes of a seal ring
(EdgeSeal), which a block has none of, and the TopMetal procedure draws
TopMetal2 together with TopMetal1. So each procedure runs on a scratch copy
of the block's GDS that carries a temporary ring around that procedure's
fill region, and only the fill shapes of the block's own layers are taken,
flat, into the design's top cell of ``build/DESIGN/fill/fill.gds``. The
ring and the TopMetal2 fill stay in the scratch copies. The three
procedures run side by side, and the Activ and GatPoly one sets the time:
10 to 11 minutes and 11 GB on the base block.

The metal procedure asks for its distance between fill squares in a dialog,
which only a session with a main window shows, and keeps 1.5 um (Metal1 and
Metal2) or 2 um (Metal3 to Metal5) in batch mode. It runs in an offscreen
session whose startup macro (``flow/fill_distances.py``) answers the dialog
with 0.42 um on every layer, MnFil.b's minimum and the smallest value that
the dialog accepts, and ends the session once the procedure has written its
output. Any other dialog, or none within 15 minutes, fails the stage, and
the stage fails unless the procedure's log shows the distance given. At
0.42 um the metal fill covers about half the free area between wires, against
a sixth at the batch distances (run record: release 4.1, attempts).

The fill region of a procedure is the die inset by its layer's edge band,
less each SRAM's outline together with the strip between the outline and the
nearest edge of the die. The band holds the kit's fill spacings to shapes
that the chip may draw up to the block's edge: 3.05 um on TopMetal1, the
procedure's own distance to TopMetal1 (TM1Fil.c asks for 3 um), 0.42 um on
Metal1 to Metal5 (MnFil.c), and 1.5 um on Activ and GatPoly (AFil.i to a
p-well block edge, which covers the 1.1 um to Activ, GatPoly and contacts).
The chip keeps its TRANS shapes 0.58 um outside the edge for the metal fill
(MnFil.d's 1 um less the band) and 1.85 um for the TopMetal1 fill
(TM1Fil.d's 4.9 um less the band).

Keep-outs
~~~~~~~~~

- No fill lies inside an SRAM's outline. The macros are the kit's and carry
  their own density. The procedure's spacings keep Activ fill out of the
  macros' cores, but on the base block they let 37 Activ squares into the
  empty margin along the top SRAMs' far edge. So the outlines are left out
  of the fill region itself, with their strips to the die edge, which keeps
  the temporary ring one polygon.
- No Activ or GatPoly fill lies over a standard-cell row. This follows from
  the procedure's own spacings to Activ, GatPoly, contacts, pSD and the
  n-well edges, which every row carries. No nofill shape is drawn on Activ or
  GatPoly, since one longer than 400 um would break GFil.i.
- Metal fill keeps 0.42 um from every wire of its layer and from other
  fill. TopMetal1 fill keeps 3 um from the straps. No wider distance to any
  net is kept, since the fill's capacitance leaves every path with positive
  slack (`Timing with fill`_).
- The Activ and GatPoly fill of a metal-only change is the release's, since
  those layers lie on the base masks. The metal and TopMetal1 fill is drawn
  again over the whole block, and comes out identical on every layer whose
  wires the change leaves alone.

``make check-fill`` fails on fill in a layer's edge band, fill inside an
SRAM's outline, Activ or GatPoly fill over a row, fill on any other layer
and a fill layer left empty. ``make fill-case`` runs it on a small block
whose fill keeps every keep-out, which must pass, and on seven copies that
each break one, which must fail on that fault.

Density
~~~~~~~

The kit's density rules are read on each block's GDS with its fill, over the
die, with 800 um windows stepped by 400 um. ``make density-table`` gives
every rule before and after fill (``scripts/density_table.py``, which
counts a layer's drawn, fill and mask shapes less its slits, as the deck
does). Each cell gives the figure before and after fill, in percent. A
window rule's figure is the lowest window for a minimum and the highest for
a maximum (run: ``make density-table`` on the release 4.1 layouts).

=======  ===============  ============  ==================  ==============  ===============
rule     layer            bound         ``echo_canceller``  ``..._long``    ``..._compact``
=======  ===============  ============  ==================  ==============  ===============
AFil.g   Activ            at least 35%  34.61 to 38.05      35.64 to 38.24  34.78 to 38.49
AFil.g1  Activ            at most 55%   34.61 to 38.05      35.64 to 38.24  34.78 to 38.49
AFil.g2  Activ (window)   at least 25%  32.83 to 37.00      31.82 to 36.07  33.14 to 37.56
AFil.g3  Activ (window)   at most 65%   36.96 to 38.81      40.08 to 40.11  37.42 to 39.07
GFil.g   GatPoly          at least 15%  19.38 to 21.46      19.69 to 21.27  18.78 to 21.03
M1.j     Metal1           at least 35%  28.71 to 37.50      29.53 to 37.17  29.13 to 38.17
M1.k     Metal1           at most 60%   28.71 to 37.50      29.53 to 37.17  29.13 to 38.17
M2.j     Metal2           at least 35%  15.61 to 29.90      14.51 to 28.78  14.51 to 27.45
M2.k     Metal2           at most 60%   15.61 to 29.90      14.51 to 28.78  14.51 to 27.45
M3.j     Metal3           at least 35%  18.80 to 32.29      17.46 to 30.85  17.68 to 30.04
M3.k     Metal3           at most 60%   18.80 to 32.29      17.46 to 30.85  17.68 to 30.04
M4.j     Metal4           at least 35%  16.76 to 36.50      15.93 to 35.08  15.71 to 34.69
M4.k     Metal4           at most 60%   16.76 to 36.50      15.93 to 35.08  15.71 to 34.69
M5.j     Metal5           at least 35%  18.92 to 33.02      19.20 to 34.05  19.27 to 31.89
M5.k     Metal5           at most 60%   18.92 to 33.02      19.20 to 34.05  19.27 to 31.89
M1Fil.h  Metal1 (window)  at least 25%  27.56 to 34.04      24.18 to 36.34  28.08 to 34.63
M1Fil.k  Metal1 (window)  at most 75%   30.30 to 39.23      34.80 to 38.82  30.50 to 39.87
M2Fil.h  Metal2 (window)  at least 25%  9.44 to 23.20       12.08 to 16.82  10.21 to 20.99
M2Fil.k  Metal2 (window)  at most 75%   19.01 to 33.92      15.86 to 38.62  16.99 to 30.68
M3Fil.h  Metal3 (window)  at least 25%  11.26 to 24.83      14.59 to 19.58  12.61 to 22.57
M3Fil.k  Metal3 (window)  at most 75%   22.52 to 36.76      20.00 to 39.68  20.26 to 34.35
M4Fil.h  Metal4 (window)  at least 25%  10.31 to 30.51      13.15 to 24.27  10.66 to 28.62
M4Fil.k  Metal4 (window)  at most 75%   20.30 to 40.60      17.62 to 43.51  18.64 to 39.18
M5Fil.h  Metal5 (window)  at least 25%  17.43 to 30.73      16.31 to 30.77  18.08 to 29.27
M5Fil.k  Metal5 (window)  at most 75%   21.96 to 37.12      23.15 to 39.26  21.52 to 33.92
TM1.c    TopMetal1        at least 25%  15.83 to 25.67      15.82 to 26.52  15.82 to 26.13
TM1.d    TopMetal1        at most 70%   15.83 to 25.67      15.82 to 26.52  15.82 to 26.13
TM2.c    TopMetal2        at least 25%  0.00 to 0.00        0.00 to 0.00    0.00 to 0.00
TM2.d    TopMetal2        at most 70%   0.00 to 0.00        0.00 to 0.00    0.00 to 0.00
=======  ===============  ============  ==================  ==============  ===============

After fill every rule on Activ, GatPoly and TopMetal1 passes, AFil.g on
``echo_canceller`` and the compact block and TM1.c on all three among them,
which failed before, and so do every maximum, M1.j and Metal1's windows
(M1Fil.h failed before on the long-span block). M4.j passes on
``echo_canceller`` and the long-span block. These stay missed:

- M2.j, M3.j and M5.j on every block, and M4.j on the compact block (27.5
  to 34.7% against 35%).
- On the long-span block, the lowest windows of Metal2 to Metal4 (16.8 to
  24.3% against 25%).
- TM2.c on every block (0%), since TopMetal2 is the chip's.

The routed wires cover 15 to 19% of Metal2 to Metal5 and leave the free
space in strips a few microns wide. The procedure puts a 1 um square only
where 1.84 um is free of the layer's wires, so even at its smallest distance
it adds about half of the space it can reach, and the blocks end 0.3 to
7.6 points short. Three attempts are recorded in the run record (release
4.1). The missed rules stand open in ``signoff/pending`` with their figures.

The kit's deck keeps only the windows that lie wholly inside the die. A
window 800 um high fits only the long-span block (899.64 um), so on
``echo_canceller`` (782.46 um) and the compact block (737.10 um) the deck
reads no window and passes every window rule. The table's windows are
clipped to the die and counted against the area inside it, and on those two
blocks they read under 25% on Metal2 and Metal3.

The lowest 800 um window of each layer after fill, in percent, at its
lower left corner (um):

=========  ==================  ==================  ================
layer      ``echo_canceller``  ``..._long``        ``..._compact``
=========  ==================  ==================  ================
Activ      37.00 at 3082, 0    36.07 at 0, 100     37.56 at 2857, 0
GatPoly    21.01 at 0, 0       18.42 at 3664, 0    20.55 at 0, 0
Metal1     34.04 at 3082, 0    36.34 at 3200, 0    34.63 at 2857, 0
Metal2     23.20 at 2800, 0    16.82 at 3664, 0    20.99 at 2800, 0
Metal3     24.83 at 2800, 0    19.58 at 3600, 0    22.57 at 2800, 0
Metal4     30.51 at 2800, 0    24.27 at 3664, 0    28.62 at 2800, 0
Metal5     30.73 at 2400, 0    30.77 at 2400, 0    29.27 at 2000, 0
TopMetal1  24.43 at 1200, 0    26.17 at 1200, 100  25.12 at 1200, 0
TopMetal2  0.00 at 0, 0        0.00 at 0, 0        0.00 at 0, 0
=========  ==================  ==================  ================

Timing with fill
~~~~~~~~~~~~~~~~

Floating fill adds coupling capacitance to the wires beside it. Setup at
the slow corner and hold at the fast corner must keep at least zero slack
in both modes with the fill's capacitance in, with the constraints' 5%
derates and full uncertainty, and power at the typical corner must stay
within each block's limit (160 mW, 230 mW, and under 149.2 mW for the
compact block) with it.

``make fill-timing`` extracts the routed database twice with the flow's
rules, once as it is and once with every Metal1 to TopMetal1 fill shape
added as a grounded shape, and times both with the libraries that the
sign-off reads. A grounded shape bounds the capacitance that a floating one
adds, since a floating shape couples in series. Power adds, for each net,
its toggle rate in the sign-off's activity times half the added capacitance
times the supply squared. The fill adds about 5% to the blocks' wire
capacitance. It costs the compact block 85 ps of setup, the most of the
three, and leaves it +0.062 ns against the sign-off's figure, while hold
moves by 2 ps or less; its power rises 1.36 mW to 148.4 mW (run record:
release 4.1). The fill costs no path more than its slack, so no wider
distance is kept from any net.

Fill connects to nothing, so the IR drop is the sign-off's figure without
it.

The deck
~~~~~~~~

Every level's limits turn on the kit's extra rules (``[decks] extra_rules
= true``), and the project's configuration turns on its density rules. The
sign-off runs the extra rules on every full run of ``make signoff`` and
leaves them out of release runs of a block this size, so the evidence for
them comes from the full runs. Their longest part runs on one core: on the
bare GDS it took 39 minutes on ``echo_canceller``, 38 on the compact block and
73 on the long-span block, and on the filled base block 42 minutes
(run record: release 4.1).
