IR drop against the chip's feed pitch
=====================================

The sign-off IR figure assumes that the chip feeds the block where its
TopMetal2 straps, 100 um apart, cross the block's TopMetal1 straps. To find
how much margin that leaves if the chip's TopMetal2 grid is sparser, the IR
check was run alone on the frozen layout (build folder ``build/frz``) with the
feed points at 200 um and 400 um as well.

Setup
-----

Each run used a scratch copy of the sign-off configuration, kept out of the
repository. The copy equals the committed one except for three lines: it
sets ``name = "echo_canceller"``, keeps the include of the locked limits, and
replaces ``sources.VDD`` and ``sources.VSS`` in ``[power]`` with the output
of ``scripts/ir_sources.py`` at the pitch under test::

    python3 scripts/ir_sources.py build/frz/final/final.def --pitch 200

``--pitch`` sets the spacing of the chip's straps in both directions. The
default of 100 um gives exactly the feed points that the committed
configuration holds. With ``pitch-200.toml`` standing for the copy, each
figure came from::

    signoff run pitch-200.toml -D build=build/frz --only ir --out build/signoff/h-ir-200 -j 4

run from the repository's root, one pitch at a time, each with its own
output folder. The 100 um row was run in the same way as a control.

Results
-------

The power of the workload is that of the sign-off run (174.2 mW at the
typical corner, 1.2 V). The per-instance power file of each run equals the
sign-off run's, so only the feed points differ.

=========  ===========  ============================  ============================  ============
pitch      points/net   VDD drop                      VSS drop                      output
=========  ===========  ============================  ============================  ============
100 um     312          0.055% (0.657 mV)             0.061% (0.736 mV)             ``h-ir-100``
200 um     80           0.091% (1.10 mV)              0.089% (1.06 mV)              ``h-ir-200``
400 um     20           0.304% (3.64 mV)              0.261% (3.13 mV)              ``h-ir-400``
=========  ===========  ============================  ============================  ============

From the reports::

    h-ir-100  drop/VDD  0.05475 % (at most 3), 0.657 mV at _143852_ (1384.69, 536.428)
    h-ir-100  drop/VSS  0.061333 % (at most 3), 0.736 mV at rebuffer20099 (1980.11, 344.227)
    h-ir-200  drop/VDD  0.091333 % (at most 3), 1.1 mV at _143852_ (1384.69, 536.428)
    h-ir-200  drop/VSS  0.08875 % (at most 3), 1.06 mV at clkbuf_7_5_0_clk (3537.84, 397.289)
    h-ir-400  drop/VDD  0.3035 % (at most 3), 3.64 mV at clkbuf_leaf_113_clk (3869.72, 574.107)
    h-ir-400  drop/VSS  0.261 % (at most 3), 3.13 mV at clkbuf_9_42__f_clk (1892.6, 434.397)

The 100 um control gives the sign-off run's figures to the last digit. From
100 to 200 um the worst rail's drop grew about 1.5 times, and from 200 to
400 um about 3.3 times more. At 400 um the worst VDD point moved to the east
end, because the last VDD strap with a feed is at x = 3642.3 um and the east
240 um are fed only through the TopMetal1 and Metal5 grid. Even at 400 um the drop is a tenth of the 3% limit, so the block does
not need the chip's 100 um pitch to pass. The stated assumption stays at
100 um, since that is what the sign-off ran.

What was not checked
--------------------

* The feeds are ideal supplies. The resistance of the chip's own TopMetal2
  grid, its bumps or pads and the package are not modelled, so these figures
  are the block's share of the drop only.
* The analysis is static, at the workload's mean power. Dynamic drop and
  current density were not judged.
* Only the pitch was varied. The first strap stays at y = 25 um for VDD,
  with VSS half a pitch above it, so a chip grid at another offset gives
  other feed points.
