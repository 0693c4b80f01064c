Clip count ECO
==============

The clip count (CLIP_COUNT at 0x014) and ID revision 2 were made as a
functional ECO on the routed release 1.1 layout, not by a new run of the
flow. This record covers how the change was made and what it cost. The
figures come from ``make signoff SIGNOFF_FLAGS=--record`` in the working
checkout on the ECO build, the run whose ``runs/signoff.csv`` was committed
with this record; the release run from a clean checkout is recorded in the
release 1.2 record.

How the layout is built
-----------------------

``make`` first rebuilds release 1.1 in ``build/echo_canceller.base``: it
applies ``eco/clip_count/change.patch`` in reverse to a copy of ``rtl/``,
checks the copies against the released checksums, and runs every stage from
synthesis as for release 1.1. That build is byte for byte the released one:
its final DEF has the SHA-256 of the clean release 1.1 build
(``82815602...``). The ECO build then takes these steps:

#. Synthesis of the changed RTL, with the released run's operator choices,
   so that most operators come out as before (142 of 158 follow them).
#. ``scripts/eco_cones.py`` lists the new registers and the fan-in cones of
   the changed registers (``eco/clip_count/registers.txt``: bits 15:0 of the
   read data, the read and write error flags) from the new netlist. A cone
   stops at registers, ports, SRAM pins and at any net that also feeds an
   unchanged register, which the layout has at that register's pin.
#. ``scripts/eco_netlist.py`` makes the same edit in the released synthesis
   netlist. That netlist is what the layout implements, and the sign-off's
   ``equiv`` proves the layout against it.
#. ``eco/clip_count/eco.tcl`` edits the released final database: fill out,
   new cells in, changed registers rewired, gates left driving nothing
   removed. Every released net that gains a load of the new logic drives it
   through one ``sg13g2_buf_2`` beside its driver, or, for a buffer tree
   such as the resets, beside the branch nearest to the new loads. The new cells are
   placed with every released cell locked and every released net held,
   sized and buffered alone, and routed with only the touched nets removed.
   The new flops are scan flops on the nearest core chain, clocked from the
   nearest leaf of the ungated core tree at the common depth with fewer than
   8 sinks, and their scan enable comes from the nearest branch of the
   ``scan_en`` tree.
#. The ECO stage and the final stage run as in a normal build. Every
   released cell is marked do-not-touch and fixed, so their repairs touch
   only the new logic.

Size of the change
------------------

From the sign-off's ``frozen`` check against the release 1.1 final DEF,
beside the block's totals:

=====================  ==========  ==========================
figure                 change      block
=====================  ==========  ==========================
cells added            752         105,331 placed
cells removed          117
cells resized          0
cells moved            0
nets rerouted          1,298
registers added        18          4,961 in the netlist
=====================  ==========  ==========================

The added cells are the 18 flops, 526 gates of the cones, 185 isolating
buffers and the buffers that the sizing of the new logic added. The removed
cells are the old read-data and error-flag logic, which ``frozen`` lists as
``except`` entries with the new flops' clock sinks.

New registers
-------------

The flops sit between x = 823 and 884 um and y = 506 and 533 um, beside the
control registers and the output stage. Each got a leaf 34 to 363 um away,
because the nearest leaves reached their limit of 8 sinks as the 16 bits of
the count were added. All 18 are on chain 4 (774 flops).

Worst slack into and out of them on the hand-off views
(``make new-register-paths``):

==========================  ==========  ==========  ==========  ==========
register                    setup in    setup out   hold in     hold out
                            (slow)      (slow)      (fast)      (fast)
==========================  ==========  ==========  ==========  ==========
``clipped_i``               +0.153      +3.886      +0.210      +0.185
``clipped_q``               +0.393      +3.898      +0.228      +0.116
``clip_count``, worst bit   +0.565      +1.153      +0.116      +0.121
==========================  ==========  ==========  ==========  ==========

What was tried first
--------------------

* A cone of one flop behind the subtraction, with the valid terms in its
  data, missed setup by up to 7.7 ns: the copied adder was placed near far
  inputs. Flags for I and Q apart with the valid terms from ``error_valid``
  (the same clip(c)), placement of the new cells by the placer with their
  flops clocked from the start, and sizing of the new logic before routing
  closed it.
* New loads on released nets slowed a released path by 0.2 ns (the gain
  table's ``port_b_odd`` into ``gain_i``). The isolating buffers and holding
  the released nets during placement removed it.
* Matching the new cones to released nets by structure reused 136 nets, but
  some of those names had not kept their function through the layout's
  repairs, so ``equiv`` saw 8 read-data bits differ. The match was dropped.
* With the whole new synthesis as the sign-off's synthesis netlist,
  ``equiv`` left 516 registers undecided, and 408 with the released run's
  choices: input FIR products and output FIR lane products, which the new
  synthesis builds otherwise. ``make equivalence`` from the changed RTL to
  the layout through the new synthesis was likewise undecided (154 points),
  and from the changed RTL to the change's netlist with the released run's
  stages it was undecided on 4,585 points. The change's netlist is therefore
  the sign-off's synthesis netlist.

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 408 s
    PASS  frozen       7 of 7 items passed, 448 s
    OPEN  rtl          6 of 7 items passed, 825 s
    PASS  faults       15 of 15 items passed, 134 s
    SIGNOFF OPEN echo_canceller (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, record

Every own check passed in the same run. The strict antenna reading of the
ECO layout's GDS (``make strict-antenna``, 23 minutes) found 0 markers::

    strict antenna reading of build/echo_canceller/final/final.gds: 0 markers

The random runs of ``rtl`` report 35 differences, the first in ``gain_i`` of
the input FIR update in cycle 0, as on release 1.1. With the loads of the
gain update's 20 copies moved to their sources on a scratch copy of this
layout (``tools/rtl_random/compare.sh`` with ``copy_loads.tcl`` and
``UNLOCK=1``), the comparison passes under the default draw and with
``--seed 2``; those rows are in the run record of the RTL comparison's
random runs.

What was not run or is weak
---------------------------

* No single proof runs from the changed RTL to the layout. ``make
  equivalence`` proves the layout equal to the change's netlist and the
  changed RTL equal to its own synthesis, and the two netlists are not
  compared. The sign-off's ``rtl`` check compares the layout with the
  changed RTL and proves 3,588 of 5,440 registers' next states; the rest,
  with the SRAM data inputs, rests on its random cycles (1,855 of 18,538
  points), as on release 1.1.
* The clock leaves of the count's upper bits lie up to 363 um from their
  flops.
* The kit's extra DRC rules and density rules were not run.
