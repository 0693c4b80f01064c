Pairing the cloned registers with the RTL
=========================================

The first whole sign-off of the frozen layout failed only its comparison with
the RTL, and passed once 13 registers were listed as retimed. Copies are not
moves, so the reason the comparison left exactly those registers without a
partner was looked into and fixed in the cloning stage.

What the comparison saw
-----------------------

The comparison was run alone on the frozen layout, with the retimed entry
taken out of a scratch copy of the configuration
(``signoff run ... --only rtl``). The list of points that were not proved
names the same registers on both sides::

    only in the final netlist: u_gain_update.flight[1]
    ...
    only in the final netlist: u_output_fir.g_lane[1].u_lane.phase_ring[3]
    only in the RTL: u_gain_update.flight[1]
    ...
    only in the RTL: u_gain_table.update_write

So the names were there, but the pairs were not accepted. The 13 are the whole
shift chain ``flight[1]`` to ``flight[5]`` of the gain update (``flight[3]``
and ``flight[5]`` go by ``update_read`` and ``update_write`` in the RTL) and
the one-hot phase rings of both output FIR lanes. The other 280 cloned
registers and their 399 copies were paired.

Reading the routed DEF showed what sets these apart. The copies themselves are
plain: each copy has the master of its source and shares every input net,
including the data input. But the links of the chain and the ring ran through
copies. In lane 0, for example, ``phase_ring[1]`` took its data from
``phase_ring[0]$_DFF_P__clone1``, and ``phase_ring[3]`` from
``phase_ring[2]$_DFF_P__clone0``, so the ring closed through two copies. The
cloning stage handed each group of sinks to the nearest copy, and the data
inputs of the next register in a chain were just sinks like any other.

Fix
---

The cloning stage now keeps on the source register every sink whose gate leads,
within three gates, to the data input of another cloned register. A register's
own hold loop does not count. The copies still take all other sinks, so no
register is left with more than 32 sinks beyond those links.

Runs
----

Each row is a full rebuild from synthesis with the clone stage shown, followed
by the comparison alone (``--only rtl``) without the retimed entry. Slack is
the router's own reading after extraction at the slow corner.

=====================================  ==========  ===========  =========  ===============================
clone stage                            copies      setup (ns)   hold (ns)  comparison with the RTL
=====================================  ==========  ===========  =========  ===============================
as frozen (commit ``1a933e1``)         406         +0.246       +0.025     fails, 13 registers unpaired
links kept on the source, own loops    399         +0.229       +0.039     pairs all, random runs differ
too                                                                        at cycle 0 (44 points)
links kept on the source (committed)   400         +0.111       +0.036     PASS, 7 of 7 items
=====================================  ==========  ===========  =========  ===============================

The middle row also kept each enable register's own hold loop on its source.
Every register was then paired, but the random runs reported 44 differences
in ``u_input_fir_update.gain_i`` in cycle 0, although the equivalence proof
(``make equivalence``) found that layout equal to the RTL. That row was not
looked into further, since the committed rule avoids it.

With the committed rule the clone table lists 294 registers with 400 copies.
The post-route ECO stage then found a setup miss of 0.055 ns on the extracted
wires of the full build and resized 8 cells (ECO table of the build). The
whole sign-off of the resulting layout is recorded in the closure run record.

Not checked
-----------

* The rule keeps all links on the source, not only those that close a ring or
  chain of copies, so some sources keep up to 64 sinks more than before. The
  setup slack at routing fell from +0.246 to +0.111 ns on the router's
  reading, with new worst paths in the output FIR lane update and the input
  FIR products. Whether they pass the registers that keep their links was not
  traced.
* 1,851 of 18,397 compare points still rest on random cycles, as before.
