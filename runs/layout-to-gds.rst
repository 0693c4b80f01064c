Clock trees, routing and GDS
============================

This run took the 8-tap netlist from cloned placement through the clock
trees, global and detailed routing, fill and the GDS, and then through the
whole sign-off. The flow and the RTL are those of commit ``5666ac7``.
Synthesis to routed layout took about two minutes on 8 threads, the GDS 15
seconds and the sign-off 20.5 minutes.

Results
-------

The sign-off passed every check but ``record``, which fails because
``runs/signoff.csv`` has no row for the block yet. That row is written with
``--record`` once the layout is accepted, so the failure stands in
``signoff/pending``.

==========================  ===============  =================
figure                      placed           routed (sign-off)
==========================  ===============  =================
worst setup slack (ns)      +0.219           +0.094
worst hold slack (ns)       not timed        +0.048
placed cells                102,664          106,348
cell area (mm2)             1.26             1.31
utilization                 67.4%            68.8%
clock latency, slow (ns)    ideal            1.63
clock skew (ns)             ideal            0.141
router markers              no routing       0
power, typical (mW)         not run          175.4
static IR drop              not run          0.08%
==========================  ===============  =================

The placed figures are those of the first synthesis run, with ideal clocks.
Setup is worst at the slow corner in the functional mode, and hold at the fast
corner. Both clocks reach their registers within 35 ps of each other at every
corner (1.629 and 1.643 ns slow, 0.720 and 0.687 ns fast). Global routing
ended with 23 gcell edges over the adjusted capacity, all with free tracks,
and detailed routing converged to zero markers by its fourth iteration.

From the report::

    PASS  slack        30 of 30 items passed, 146 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  rtl          7 of 7 items passed, 1219 s
            note: not a full proof: 1873 of 18478 compare points rest on 20000 random cycles
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for echo_canceller: run once with --record, and commit it
    SIGNOFF FAIL echo_canceller (not signed off): 29 passed; failed: record

Problems found on the way
-------------------------

Scan chains broken by cloning
    The copies made by the cloning stage took their original's scan input, so
    some scan inputs were left undriven and four chains shifted only X. The
    chains are now stitched after cloning, every copy has its own place on a
    chain, and the shift test passes on all eight chains with 5,349 flops.

Synchronizer first stage at the end of the AXI chain
    Stitching now follows the port buffers, which placement had already put
    in, so it no longer found the synchronizers' first stages. The AXI chain
    then ended on ``u_bus_reset.chain[0]`` and the crossings check failed.
    The stage is now found behind the buffers, and the stitching stops if it
    does not find both.

Scan ports without buffers
    The same late stitching joined the scan ports straight to flops, which
    the electrical check failed on six ports. Each scan port now gets a
    buffer of its own.

axi_clk far ahead of core_clk
    The first trees reached the AXI registers at 0.9 ns and the core registers
    at 2.9 ns. Hold repair then padded every crossing by the difference and
    routed setup missed by 0.32 ns. Delay buffers at the ``s_axi_aclk`` port
    now bring its mean arrival to core_clk's (9 buffers).

Deep core_clk tree
    The tree of ``sg13g2_buf_1`` cells 200 um apart had 24 levels and 2.9 ns
    of latency, and the 5% derates on it cost about 0.3 ns on every path.
    With ``sg13g2_buf_8`` and ``sg13g2_buf_16`` 600 um apart it has 10 levels
    and 1.6 ns, and routed setup went from -0.025 to +0.212 ns.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run, and the SRAMs
are black boxes in DRC and LVS. The shift mode was only searched along the
chains, and scan capture is not timed as a mode of its own. Antennas were
checked by ``check_antennas`` and the kit's deck, not by the stricter copy of
the antenna deck.
