Constant SRAM pins: new layouts of the three blocks
===================================================

The long-span block's sign-off on the layout with the registered bulk delay
address failed its ``electrical`` check on one pin's slew (run record: bulk
delay read address)::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_line_v.u_macro/A_REN 1.008 ns (at most 0.5952)

The pin is port A's read enable of the ``v`` history line, which that port
never reads, so the net is held low. The SRAM wrappers form each port's
enables from their ``enable`` and ``write`` inputs (``a_enable &
~a_write`` and so on), and the delay lines gave those values through their
own ports, which synthesis keeps. A constant that crosses a kept port
leaves the port's buffer on a tie cell, and the wrapper's AND2 or NOR2B
after it, so a gate with a constant input drove the macro pin. The layout's
repair takes such a net as a constant and leaves it unbuffered, and the
sign-off times its slew.

The fault
---------

The same structure stood on every block, on more pins than that one. A new
own check, ``make check-macro-pins`` (``scripts/check_macro_pins.py``),
reads a flat netlist with the Liberty files of its cells and macros, finds
the constant nets (tie cells, literal constants and gates whose inputs are
all constant), and fails on every macro input pin bit that a gate with a
constant input drives; a register's tied reset does not count. Run on the
layouts of commit ``e344ecc``:

==========================  ==================  ================
level                       synthesis netlist   layout netlist
==========================  ==================  ================
``echo_canceller``          249 pin bits        20 pin bits
``echo_canceller_compact``  229 pin bits        20 pin bits
``echo_canceller_long``     249 pin bits        18 pin bits
==========================  ==================  ================

In the synthesis netlists these were the port buffers on the data bits
above each unit's word (the bulk delay's 8, the history lines' 8, 2 and
18 on the 256-word macros) and on the constant write data of the gain
banks' port A and of every history line's port B (32 bits each), the
``xd`` line's port A enable, and an AND2 and a NOR2B on every read-only or
write-only port's enables. The layout's repair took the buffers out where
it could, and the gates on the enables stayed: on the long-span block the
gain banks' port A, every history line's ports A and B, and the ``v``
line's ``A_REN`` among them. The check also fails on a missing netlist, on
a statement that it cannot read and on a netlist without the seven
macros.

The sign-off's own test of the fault is its ``electrical`` check with no
pending row. With the row taken out, the check alone on the long-span
block's layout of ``e344ecc`` fails as the whole run had::

    signoff run signoff/echo_canceller_long.toml --only electrical --out build/signoff/long_electrical_norow

    FAIL  electrical   15 of 19 items passed, 466 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_line_v.u_macro/A_REN 1.008 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_line_v.u_macro/A_REN 0.5839 ns (at most 0.476)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.u_line_v.u_macro/A_REN 1.008 ns (at most 0.5952)
            fail slew/shift/typ_1p20V_25C: 1 pins over; worst u_core.u_line_v.u_macro/A_REN 0.5839 ns (at most 0.476)

The fix
-------

Commit ``e77828e`` ties every SRAM pin that never changes where the SRAM
is instantiated, in the top module: the history lines' port A write and
port B write and write data, the ``xd`` line's port A enable (it writes in
every cycle), the gain banks' port A write and write data, and the bits
above each unit's word. The delay lines, the gain table and the bulk delay
lose those constant ports; the ``xd`` history unit keeps its port A enable
port, left open at the top. Synthesis folds the constants into the
wrappers, so each macro pin is driven by a tie cell, a register or the
unit's own logic. The function does not change: the sign-off's bench,
coverage and mutants passed on all three levels with the same surviving
mutants as before (base 22, 94, 99 and 105; compact 15, 20, 24 and 26;
long-span 18 and 19), and so did the four-state reset check and the access
check. The access check's fault (the sparse lines written in every cycle)
and the compact block's surviving mutant 109 carry their patches on the
new lines.

``make check-macro-pins`` passes on the synthesis netlists of every level
(2,156 input pin bits read on the base and long-span blocks, 1,248 on the
compact block) and on the layouts' netlists. The synthesis netlist still
holds one buffer on a constant, behind the ``xd`` history unit's open port,
which drives nothing; no layout netlist holds it.

Runs
----

A clean clone of ``6fec425`` (the fix and the pending list without the
slew row), its build folder empty and HOME empty (the frozen checks'
starts, release 2.0's base block and release 3.0's long-span block, were
copied from the previous clean build and hashed as released), built every
level to its fill with ``make fill ... THREADS=8``, the three side by side
(13, 13 and 17 minutes). The clone then took the later commits, which add
the own check, change the pending list and the documents, but no input of
a layout stage, and ran::

    make signoff DESIGN=<level> THREADS=8 SIGNOFF_FLAGS=--record

for the three levels one after another, with ``make strict-antenna`` beside
them. Each level's density rows were brought to its new fill from ``make
density-table`` before its sign-off: the same rules fail on every level as
before, with new figures.

==========================  ===================  =====================  ======  ==============
level                       verdict              own checks             time    final DEF
==========================  ===================  =====================  ======  ==============
``echo_canceller``          SIGNOFF OPEN:        23 of 23 pass          63 min  ``74df76c3...``
                            ``rtl`` and ``drc``
                            pending
``echo_canceller_long``     SIGNOFF OPEN:        19 of 19 pass, and     85 min  ``3030aa73...``
                            ``rtl`` and ``drc``  check-macro-pins
                            pending              alone
``echo_canceller_compact``  SIGNOFF OPEN:        21 of 21 pass, and     52 min  ``c616f95e...``
                            ``rtl`` and ``drc``  check-macro-pins
                            pending              alone
==========================  ===================  =====================  ======  ==============

::

    SIGNOFF OPEN echo_canceller (not signed off): 29 passed; open: rtl, drc; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_long (not signed off): 29 passed; open: rtl, drc; not applicable: rebuilt, levels, record
    SIGNOFF OPEN echo_canceller_compact (not signed off): 28 passed; open: rtl, drc; not applicable: frozen, rebuilt, levels, record

The long-span block's ``electrical`` check passes with no pending row::

    PASS  electrical   19 of 19 items passed, 291 s

The derivatives' own lists of checks, which replace the base block's,
lacked ``check-macro-pins`` when their sign-offs began (commit ``7dadf93``
adds it), so it ran alone on each of their builds after the run::

    check-macro-pins: pass, 7 macros, 2156 input pin bits, none behind a gate with a constant input
    check-macro-pins: pass, 7 macros, 1248 input pin bits, none behind a gate with a constant input

(the long-span block's synthesis and layout netlists, then the compact
block's). The rtl item is the random runs' ``tool:`` row on all three
levels, with 28, 44 and 24 differences on the base, long-span and compact
blocks (run record: the RTL comparison's random runs, rows 57 to 59). The
drc item is the density rules that the fill cannot meet: 4, 8 and 5 rules,
each under its row. Every other check of the layouts passed: slack,
clocks, constraints, electrical, equivalence with the resynthesised RTL, the
frozen outline and pins, power, IR drop against 1%, routing, LVS on the
filled GDS, and 0 markers of the DRC deck's main and extra rules on the
filled GDS.

CI (``.ci/run``) ran on a clean clone of ``4566ba0`` with an empty HOME,
beside the base and long-span sign-offs, and passed in 4,301 s::

    ci: 27 passed for echo_canceller, 17 for echo_canceller_long and 24 for echo_canceller_compact, 0 failed

Its three layouts' final DEFs hash as the sign-offs' (``74df76c3...``,
``3030aa73...``, ``c616f95e...``), so the layouts repeat from the committed
files with the same thread count.

The picture shows the base block's routed layout (``make
routed-picture``), with the bulk delay and the gain banks in the north row
and the four history lines in the south row.

.. image:: ../doc/layout/base-routed-constant-sram-pins.png
   :width: 600

Figures
-------

Sign-off figures are at the slow corner for setup and the fast corner for
hold; the timing with fill is ``make fill-timing``'s, with the router's
extraction. The previous layouts' figures are in the run record of the bulk
delay read address.

=====================================  ==================  ==================  ==================
figure                                 ``echo_canceller``  compact             long-span
=====================================  ==================  ==================  ==================
setup, hold (sign-off)                 +0.150, +0.080 ns   +0.227, +0.054 ns   +0.164, +0.081 ns
power, typical corner                  150.99 mW           146.57 mW           223.36 mW
of it the clock tree                   16.64 mW            15.21 mW            25.54 mW
power with fill                        152.37 mW           147.91 mW           225.32 mW
IR drop, VDD and VSS (limit 1%)        0.057%, 0.070%      0.070%, 0.085%      0.068%, 0.079%
setup, hold with fill, own extraction  +0.122, +0.079 ns   +0.143, +0.056 ns   +0.101, +0.084 ns
write stage (m-19)                     no logic            no logic            no logic
shortest stage with logic              4.807 ns            4.882 ns            4.246 ns
function cells                         102,616             101,433             159,272
clock tree cells                       1,480               1,192               2,214
timing repair                          7,613               6,545               13,051
synthesis slack, ideal wires           +0.184 ns           +0.230 ns           +0.186 ns
synthesis's own slack                  -1.35 ns            -1.58 ns            -1.60 ns
router's slack at the clone stage      +0.083 ns           +0.123 ns           -0.261 ns
router's slack at the tree stage                                               -0.209 ns
router's slack, routed                 +0.143 ns           +0.159 ns           +0.156 ns
SRAM clock advance, slow corner        0.59 to 0.70 ns     0.52 to 0.67 ns     0.56 to 0.69 ns
registers cloned, copies               323, 442            331, 448            432, 657
mutants, all and control               29 of 30, 17 of 20  26 of 30, 20 of 20  28 of 30, 20 of 20
strict antenna, filled GDS             0 markers, 20 min   0 markers, 23 min   0 markers, 35 min
=====================================  ==================  ==================  ==================

The base block's power rose by 1.67 mW against its previous layout, 1.40
mW of it in the clock tree, which holds 1,480 cells against 1,280; the
long-span block's rose by 1.00 mW, 0.99 mW of it in the clock tree with
2,214 cells against 2,646, and
the compact block's fell by 0.82 mW, its clock tree by 0.55 mW. The tied
pins change only the cells in front of the SRAM pins, so the change is the
layouts' own spread.
The base block's 151.0 mW and the long-span block's 223.4 mW lie within
their limits of 160 and 230 mW but over release 3.1's recovery targets of
150.2 and 223.2 mW (specification, Recovery: release 3.1), which the
previous layouts met; no layout was tried to win it back. The long-span
block's placed slack reads -0.261 ns at the clone stage and -0.209 ns at
the tree stage, against -0.086 and -0.103 ns before, on the input FIR
update's products and the output FIR lanes' sums; the routing stage's
repair closes both, and ``make check-slack``'s row gives the new figures.
The density rows follow ``make density-table`` on each new fill, and the
same rules fail as before.

What was not run or failed
--------------------------

- No release run was made. A release run takes no pending rows, so each
  would fail on the ``rtl`` and ``drc`` items.
- ``check-macro-pins`` ran alone on the long-span and compact builds, not
  within their ``make signoff``, as above.
- CI ran on ``4566ba0``; the later commits change rows of the pending list,
  the derivatives' lists of own checks and the documents, which CI does
  not read beyond ``make check-slack``'s row, unchanged since.
- ``make synth-slack`` and the cell census ran alone on the same builds.
- The record of figures, ``runs/signoff.csv``, was put together from the
  three runs: a ``git stash`` in the clone between the long-span and the
  compact runs set the file back, so the compact run wrote its lines onto
  the committed copy, and the base and long-span lines were taken from the
  copy saved after the long-span run, which equals the stashed file.
- The power rise of the base and long-span blocks was not investigated
  further than the cell census and the power breakdown above.
