Design review
=============

The plan was reviewed against the requirements before any design work, with
concrete cases worked through it by hand. Each row below is a fault that the
review could show, with the fix that went into the
specification and the test or run that covers it. Rows 12 to 16 come from a
second reading of the plan. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ``xd`` line is read at a fixed offset, so phase j returned
       ``xd(p-a+j)`` while tap j needs ``xd(p-j)``. At most one tap in four
       got its own regressor, and a bit-exact model would have agreed.
     - high
     - Phase j updates tap ``3 - j``, which the fixed offset serves exactly
       (specification, Input FIR update).
     - Bench run ``input_fir``: an echo path whose input FIR is not a unit
       impulse, ``h`` read back and compared with the model.
   * - 2
     - A saturated magnitude gives ``k = 511``, and the even address
       ``(k+1)>>1 = 256`` wraps to entry 0, so the forward path interpolated
       towards ``G0`` and the update wrote into ``G0``.
     - high
     - A ``k = 511`` flag forces the fraction to 0 in interpolation and
       update, and suppresses the even-bank write.
     - Bench run ``fullscale``: full-scale input after convergence, then
       ``G0`` and ``G511`` read back and compared with the model.
   * - 3
     - With ``h = 0`` every gradient is zero, so the block never adapts.
     - high
     - Reset values are a unit impulse for ``h``, unity for the table and zero
       for ``w``.
     - Bench run ``workload``: the residual power falls after reset.
   * - 4
     - An asynchronous reset assertion cleared one domain inside the other's
       setup window, and a late core reset let the AXI side write registers
       held in reset.
     - high
     - Both resets are asserted and released through synchronizers, the AXI
       side stops one stage before the core's reset acts, and each reset lasts
       at least four ``axi_clk`` periods.
     - Bench runs ``reset_core`` and ``reset_axi``: each reset alone in every
       core cycle of a write and a read, at the minimum length. Bench run
       ``reset_minimum``: both resets together from a random start state.
       Bench run ``scan``: both resets taken straight from their ports in scan
       mode.
   * - 5
     - Gated anchor registers went stale during a freeze, so after ten frozen
       periods three lanes updated 24 taps with regressors 40 samples old.
     - medium
     - Anchor registers are never gated.
     - Bench run ``freeze``: freeze for ten periods at convergence, leave it,
       compare ``w`` with the model.
   * - 6
     - A core reset cleared a table read that was waiting for port B, and
       ``s_axi_rvalid`` never rose.
     - medium
     - On seeing the core reset the AXI side answers any held transfer with
       SLVERR.
     - Bench run ``reset_core``: a core reset in each cycle of a table read,
       with ``s_axi_rready`` low and high.
   * - 7
     - The kit's SRAM model returns the old word when both ports meet on one
       address, so a missing bypass passes simulation.
     - medium
     - The project's own SRAM model corrupts the data and fires an assertion
       on any same-address meeting.
     - Bench runs ``delay`` (D = 0 and 255), ``workload`` (forward read
       against update write) and ``input_fir`` (readback during adaptation).
   * - 8
     - North-edge pins over the north macro row could not be routed, since the
       macros block Metal1 to Metal4 and Metal5 carries straps.
     - high
     - Rows start 150 um in from the west edge, the transmit pins use that
       window, ``clk`` and ``rst_n`` sit east of the north row, and the ``v``
       line ends west of the receive pins.
     - The floorplan check in CI (no pin faces a macro) and a global route
       with no unrouted net.
   * - 9
     - Two macro rows of 2.2 mm did not fit the west third, and the band
       between them would have run at 70% while the east end sat at 47%.
     - medium
     - The macros fill the west half, and the outline's height keeps the band
       no denser than the east half.
     - The density map and layout picture of the first placed run.
   * - 10
     - The per-unit cell counts summed to 117,000, not 105,000, and tie cells
       and hold fixes on the SRAM inputs were not counted.
     - medium
     - The plan states 117,000 at 16 taps, the cost per tap and per lane, and
       a first outline of 4.6 by 0.92 mm.
     - The first synthesis count, recorded in the run table, sets
       ``OUT_TAPS``.
   * - 11
     - Four input-FIR stages for 7.2 ns of logic left two of them under half
       the period, and the gain multiply and output FIR had the same fault.
     - medium
     - Stage boundaries follow logic depth (3.4 to 5.5 ns a stage) and may
       cross unit boundaries.
     - The routed per-stage report along the transmit path.
   * - 12
     - ``(h, G, w)`` and ``(h, G/c, c w)`` give the same estimate, so rounding
       drives a random walk of scale between the table and the output FIR
       until one of them saturates, which no short test shows.
     - high
     - A weak pull towards unity on the table and on ``h0``, once per 1024
       cycles (specification, Leakage).
     - The model's drift check, run for millions of cycles, with the
       coefficients bounded.
   * - 13
     - A core reset between AW and W answered the write before its data, and
       the late W beat was paired with the next AW, so every later write
       landed one beat behind.
     - high
     - A write is accepted only with AW and W together, and a response
       already valid is kept through a core reset.
     - Bench run ``reset_core``: AW presented alone, a core reset, W later,
       then further writes checked.
   * - 14
     - The AXI side's early view of the core reset was the synchronizer's
       metastable first stage, which several registers could read
       differently.
     - medium
     - The core reset passes three stages, the AXI side reads the second and
       the core the third.
     - Bench run ``reset_core`` and the crossings check of the sign-off run.
   * - 15
     - The skew between ``s_axi_aclk`` and ``clk`` at the ports had no limit,
       while the paths between them had 50 ps of hold margin.
     - medium
     - The specification allows 100 ps between the clock ports, and the
       constraints add it to the uncertainty between the clocks both ways.
     - Sign-off timing in both modes at the slow and fast corners.
   * - 16
     - Clearing AXI ready directly by the reset let a write that the master
       never completed change the configuration.
     - medium
     - The outputs are registers, and an accepted write is committed only
       after the synchronized reset could have shown a reset present at
       acceptance.
     - Bench run ``reset_axi``: the AXI reset in every cycle of a write, with
       the configuration read back.

Power changes
-------------

The changes of the power recovery (sparse ``u``, magnitude and ``v`` lines,
and a clock gate for each input FIR coefficient) were reviewed from the
requirements, the specification and the change alone. The review ran the
release 1.0 RTL and the changed RTL in lockstep in the simulator, with the
same random traffic, bus transfers, freezes, bulk delay changes and resets
at random cycles, for about 24 million cycles at seven values of
``OUT_TAPS`` (8 to 20). Every port, the input FIR coefficients and both
table banks matched in functional mode. That comparison was a review run and
is not part of the repository. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - In scan mode the coefficient gates are held open, and the input FIR
       coefficients load in every cycle where the shared gate of release 1.0
       loaded them only in their update cycle. Leaving scan mode without a
       core reset kept an input FIR far from its reset value.
     - low
     - The specification (Modes) requires a core reset after scan mode,
       which shift and capture need in any case.
     - Scan behaviour outside the shift path is not specified, so no test
       compares it. The review's directed run showed the difference.
   * - 18
     - A sparse line written or read in every cycle, or a coefficient gate
       held open, is correct at the ports and only costs power. Neither the
       bit-exact bench nor the lockstep comparison sees it, and such mutants
       survive.
     - medium
     - An access check watches the enables in the RTL.
     - ``make access-check``: every port of the three lines only in its
       phase, each read register clocked only after a read, each
       coefficient gate only in its update cycle. A line written in every
       cycle fails it (a fault of the sign-off configuration).
   * - 19
     - The specification did not say how long a sparse line's word stays in
       its read register, and its idle ports ignored ``memory_init``.
     - low
     - Specification, Delay lines and offsets.
     - Documents only.


Clip count
----------

The clip count and the ID revision 2 were reviewed from the requirements,
the specification and the RTL change alone. The count's limit, a clear
against an increment, the strobes, each reset alone, scan mode and the read
path between the clocks were worked through the text and the RTL. Where a case holds, the row says so and names
the test that pins it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A clear that acts in two core cycles would lose a clipped sample at
       the outputs in cycle ``c + 5``, so the count would read 0 where the
       interface says 1. The review could not see the write enable.
     - holds
     - The clear is qualified by the write enable, which is high in the
       first core cycle of the commit only.
     - Bench run ``registers``: clears meeting a clip in ``c + 5`` only
       (reads 1), in ``c + 4`` only (0), in both (1) and in neither (0).
   * - 21
     - The change came with no model or bench of the count, and the bench
       still expected revision 1.
     - high
     - The model gains the count, the clear and revision 2, with a check of
       its own; the cases exercise every rule of the count.
     - ``make model-check`` (the clip check fails on a model that clears to
       zero, has no hold, ignores ``out_valid`` or clears on any strobe),
       ``make cases-check`` and the bench runs below.
   * - 22
     - The text called the count undefined after scan mode while the core
       reset that leaving scan mode needs clears it.
     - low
     - Specification, Modes: the reset after scan mode clears the count.
     - Documents only; the reset itself is covered by ``reset_core``.
   * - 23
     - The range that counts as a clip was not pinned at its limits, so a
       flag off by one at 8191, 8192, -8192 or -8193 would pass.
     - medium
     - None needed in the RTL.
     - Bench run ``registers``: samples whose difference is exactly 8191,
       8192, -8192 and -8193 in I and then in Q, each followed by a read
       (0, 1, 1, 2, 2, 3, 3, 4). Flags off by one at each limit, tried by
       hand, fail the read after their sample.
   * - 24
     - The clip count section sat between the latency text and the stage
       table that text introduces, and a sentence of the core reset case
       took the core reset as its subject.
     - low
     - Specification, Clip count, and interface, Core reset during a
       transfer.
     - Documents only.
   * - 25
     - The edge at which an AXI reset starts to drop a clear is not named at
       the ports.
     - low
     - The interface keeps the rule for every write (accepted less than two
       edges before the synchronized reset appears) and adds that a dropped
       clear leaves the count counting.
     - Bench run ``reset_axi``: an AXI reset at offsets 0 to 3 of a clear,
       dropped at 0 and 1, acting at 2 and 3.
   * - 26
     - The clip flag crosses the 3.9 mm strip into a 16-bit increment in
       one cycle.
     - medium
     - I and Q are flagged at their own subtractions, and the valid terms
       come from ``error_valid``, so each flag waits on nothing from afar;
       the count takes the whole next cycle.
     - Sign-off ``slack`` on the ECO layout (run record: clip count ECO).
   * - 27
     - The count at 0xFFFE and 0xFFFF, a clear at 0xFFFF, the strobes,
       reserved bits, 0x018 and 0x01C, a read and a clear at one edge, each
       reset alone with a clear in flight, samples with ``out_valid`` low and
       before ``init_done``, and ID revision 2.
     - holds
     - None needed.
     - Bench runs ``fullscale`` (65,535 clips to the hold, then a clear
       there), ``registers`` (strobes, one edge, revision, responses),
       ``reset_core`` and ``reset_axi`` (each reset alone in traffic and an
       access in the first accepting cycle after it).

Spare cells and tie cells
-------------------------

The tie cells and spare islands of release 1.3 were reviewed from the
specification, the integration notes, the flow scripts, the check and a
built layout. Each derivation was worked again from Liberty, the check was
probed with damaged copies of the layout, and a metal-only change was
followed through the own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The cost of a fix took 4.4 kohm for every spare, but ``nor2``,
       ``xor2`` and the and-or cells pull up through 9 to 10.6 kohm, the
       spare's input sees the slew of 150 um of wire, and an island's pins
       lie up to 22 um from its centre. The stated 0.32 ns was 1.3 to 2
       times too low.
     - medium
     - Each spare's cost is read from the slow-corner Liberty at 172 um of
       wire each way (0.41 to 0.68 ns), and the reach is judged against the
       worst, about a tenth of the period (specification, Spare cells).
     - ``make spare-cost``; ``make endpoint-slack`` gives the endpoints with
       less slack than the dearest and cheapest spare (run record: release
       1.3).
   * - 29
     - The tie distance bounds how far a pin lies from its tie, not how much
       wire the net has: 483 tie nets had over 80 um, the longest 192 um,
       and the linear coupling estimate then passes 70% of VDD.
     - medium
     - The estimate is the charge-sharing bound, which does not grow with
       length, and is called weak, since the extraction has no coupling
       capacitance; the routed length of every tie net is held to 250 um.
     - ``make check-spares``, tie wire part, which fails a tie net without routing.
   * - 30
     - Any change that used a spare failed ``make check-spares``, which
       held every spare's inputs on its ties and its output open.
     - high
     - A change lists the spares that it uses in ``SPARES_USED``; the check
       exempts them from those two rules and still counts them in their
       island.
     - ``make check-spares`` with a list, in the run record of release 1.3.
   * - 31
     - A spare flop put on a chain failed the scan shift test, which
       counted every spare flop as off the chains.
     - high
     - The test expects the flops listed in ``SPARES_USED`` on a chain.
     - ``make scan-shift SPARES_USED=...`` with one listed flop that is on
       no chain fails (run record: release 1.3).
   * - 32
     - The metal-only procedure left out the new leaf buffers from the
       frozen check's ``except``, the ``layers`` key and the fanout of the
       branch that feeds a new leaf, and the post-route ECO stage would add
       cells on any miss.
     - medium
     - The integration notes (Spare cells) name them, and a metal-only
       change closes timing without the ECO stage's repairs.
     - Documents only; the next metal-only change's sign-off.
   * - 33
     - Islands held only tie-lows and function ties were full, so 2,516
       pins held high had no tie with a free slot within 80 um.
     - medium
     - Every island gains a tie-high with its output open, and function
       ties hold 7 pins at most.
     - ``make check-spares``, re-tie reach figure (run record: release 1.3).
   * - 34
     - With 143 um used for placement against a limit of 150 um, deleting
       any of ten islands still passed the check.
     - medium
     - The check holds the island count (``SPARE_ISLANDS``) and numbering.
     - Fault ``spares_island_removed``.
   * - 35
     - A constant pin moved onto the output net of an allowed port buffer
       passed every check, equivalence included.
     - medium
     - An allowed port buffer's output net may hold its port alone.
     - Fault ``ties_pin_on_port_buffer``.
   * - 36
     - The check took any tie master in an island, did not count the ties,
       counted antenna diodes as tie loads, and had no fault for a tie over
       its fanout.
     - low
     - Island tie masters and counts are checked, diodes are left out of
       the fanout, and a tie with 9 loads is a fault.
     - Faults ``spares_tie_high_made_low`` and ``ties_nine_loads``.
   * - 37
     - The documents named island ties ``tieKK`` while the code numbered
       them across the block, and said each input took the nearest tie.
     - low
     - Ties are numbered within each island, and each input takes the
       nearest tie with room.
     - ``make check-spares``, island part.
   * - 38
     - ``tie_repair`` gave up after three rounds without an error, and no
       stage after cloning repairs ties.
     - low
     - The flow stops when a pin stays beyond 75 um after four rounds, and
       the 5 um left over cover the later stages' legalization.
     - ``make check-spares``, tie part, on every build.
   * - 39
     - The island mix, the reach, the 2% budget, the spare flops' holds,
       the tie figures of release 1.2 and the tie device sizes.
     - holds
     - None needed.
     - ``make check-spares`` and the run record of release 1.3.

Metal-only change, release 1.4
------------------------------

The clipped flag's metal-only change was reviewed from its run: the
planner's map, with each anchor net's cone worked over all its inputs, the
stage's report and the fanout of every net that gained a load, the frozen
check, the mask list, the timing of the new flop and of the paths that it
joins, and the proofs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - A whole new synthesis of the changed RTL builds the multipliers
       otherwise than the released one, so the sign-off's equivalence check
       leaves 488 registers undecided, and 440 with the released operator
       choices. No prover decided the step between the released netlist with
       the change's gates and the changed RTL within 1,800 s.
     - high
     - The layout is proved equal to the released netlist with the change's
       gates, and the changed RTL to the new synthesis; the step between
       them is a pending row that starts with ``tool:``.
     - ``make equivalence``; sign-off ``equiv`` with each netlist (run
       record: release 1.4). Open.
   * - 41
     - The router applies one layer range to every net, so the change could
       not be held to fewer masks: Metal2 to Metal3 for all nets left
       171,645 violations, and for the global route alone the change still
       took Metal4 and Metal5.
     - medium
     - The change takes the whole signal stack, and ``make mask-list``
       names the eight masks that differ; Metal1 and every base layer stay.
     - ``make mask-list`` and fault ``mask_list_stream_cut``. Holding the
       other nets as special wires was not tried.
   * - 42
     - The metal-only procedure read ``layers`` as the layers that the
       change rewires. The check holds the layers that it names.
     - medium
     - The change's configuration names the four layers above Metal5, and
       the integration notes say so.
     - Sign-off ``frozen``, items ``layer/TopVia1`` to ``layer/TopMetal2``.
   * - 43
     - Taking the wires off every touched net rerouted nets that only gained
       a pin, among them the clip signal's 2 mm net.
     - low
     - A net that only gains a pin keeps its wires and gains a branch; only
       the 9 nets that lose a pin are routed again.
     - The stage's report (``eco/spare_change.rpt``).
   * - 44
     - The procedure took a spare flop's reset from the neighbours' core
       reset net, but the function flops reset through D and hold their
       reset pins on ties.
     - low
     - The flop's reset pin takes the island's tie-high, and the core
       reset enters its next-state gate.
     - Bench runs on the layout netlist (sign-off ``gatesim``), clipped
       case with both resets.
   * - 45
     - The spare cost counts a spare's delay and wire, not the slower edge
       of a released driver that must now reach the island. With the STATUS
       multiplexer in island 019 beside the other gates, the read into
       ``read_data[2]`` lost 0.687 ns at the slow corner in the hand-off
       views, about the dearest spare's 0.68 ns, and kept +0.063 ns there.
     - medium
     - A gate that drives a released pin takes the island nearest that
       pin: the multiplexer moved to island 017, and the path's sign-off
       slack rose from +0.293 to +0.522 ns.
     - ``make new-register-paths`` on both releases' views and sign-off
       ``slack`` (run record: release 1.4).
   * - 46
     - The frozen check counts a flop that joins a clock leaf in
       ``cells_added``, although no cell is added.
     - low
     - Recorded with the figure; ``base_layers`` and the stage's own
       comparison of every cell show none added, moved or resized.
     - Sign-off ``frozen`` and the stage's report.
   * - 47
     - The flag equals "the count is not zero", so a flag that sets only
       below the hold cannot be told apart from the specified one.
     - holds
     - None needed; the specification states the equality.
     - Bench case ``clipped``: a clear at the hold, then a clip.
   * - 48
     - The sign-off allows 12 bench runs, all in use.
     - low
     - The ``registers`` run plays the ``clipped`` case after its own
       (``+then=clipped``) and passes only if both pass.
     - Sign-off ``bench`` and fault ``clipped_flag_clear_cycle``.
   * - 49
     - The planner took the first net that matched a signal in random
       states, held scan mode low and counted only the signal's own ones,
       so a rare term (a clear is 1 in an estimated 40 of 16,384 states) left room
       for a wrong net, and a reset net without its scan-mode bypass could
       have been taken.
     - medium
     - Scan mode is left free, the reset signal is written with its bypass,
       and every net that the map takes is compared with its signal in all
       states of its inputs.
     - ``make spare-plan`` lines ``carries ... in all ... states``; a wrong
       net fails the comparison (run record: release 1.4).
   * - 50
     - The equivalence fault of the change's configuration expected the
       message of a build from the RTL, and the ``rtl`` pending row said
       that ``make equivalence`` proves the layout equal to the RTL, which
       for a change it does only through two netlists.
     - medium
     - The fault expects the change's message, and both pending rows say
       which netlists each proof joins.
     - Sign-off ``faults``, item ``equivalence_gate_changed``.
   * - 51
     - The flag's flop took chain 4, which now has 758 flops against chain
       0's 756, so a pattern shifts one cycle longer.
     - low
     - None; the chain link was chosen by distance.
     - ``make scan-shift`` at the chain report's lengths.

Speed grade, release 2.0
------------------------

The timing plan of the 160 MHz grade (specification, Timing budget and Clock
tree) was reviewed against the locked limits and the adaptation schedule,
with a routed layout of the plan timed again at every corner in both modes.
The review hunted a changed cycle, hold at the skewed SRAM clocks, the
meeting of an SRAM's two ports, the change into scan shift at the new
clocks and the AXI paths. Row 56 comes from the first whole sign-off of the
grade.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - The clock-tree stage took the first trunk net that was early enough,
       with no lower bound, and measured each SRAM only when it joined. On
       the first 160 MHz layout the SRAMs ran 0.61 to 0.92 ns ahead against
       the planned 0.5 ns, ``gain_odd`` was 0.104 ns later than its target
       once ``gain_even`` had joined its net, the worst read passed only by
       the overshoot, an unreachable target gave no error, and the check
       used another mean than the stage.
     - medium
     - The advance is a window of 0.5 to 0.65 ns, wider than one delay
       buffer's 0.13 ns, reached in rounds against the mean that the new
       buffers leave, with trunk nets moved and delay buffers added or
       taken off; the stage fails after 12 rounds or at the fanout limit. Stage and check take the same mean, midway between early and
       late, and the check fails on a pin outside the window widened by
       the 0.1 ns that the stage's estimates miss.
     - The stage's ``SRAM clocks`` lines and ``make sram-clocks`` (run
       record: release 2.0); the check fails with the advance set to
       0.8 ns.
   * - 53
     - The read budget took a setup of 0.32 ns, but the read registers are
       placed by timing 240 um from the pins on average behind a buffer,
       whose slow edge raises the setup to 0.43 ns (``bulk_delay`` read,
       the worst path). The specification said every read lands in a
       register at the pins.
     - low
     - The budget uses the real setup (6.2 ns for a read) and the
       specification says the registers are placed by timing.
     - Sign-off ``slack``, path report of the worst read (run record:
       release 2.0).
   * - 54
     - The budget's AXI row left out the 0.13 ns between the late
       ``axi_clk`` and early ``core_clk`` arrivals of two trees that share
       no buffer, and had no row for the table readback from ``axi_clk``
       registers into the gain banks' port B, which also loses the SRAMs'
       advance.
     - low
     - Both are in the timing budget; the paths are repaired like any
       other.
     - Sign-off ``slack``; ``make sram-clocks`` (setup into each gain
       bank).
   * - 55
     - The clock-tree section gave release 1.1's figures (1.74 ns mean
       latency, skew within 0.17 ns), while the first 160 MHz layout reads
       1.93 ns and a skew of 0.30 ns with the SRAMs early.
     - low
     - The section gives release 2.0's measured figures.
     - Sign-off ``clocks`` figures (run record: release 2.0).
   * - 56
     - Synthesis built unit by unit keeps the unit ports whole, so bits 15
       to 12 of the bus write data, which no register reads, are
       registered, and the sign-off's list of unread inputs no longer
       matched (structure check).
     - low
     - The four data bits leave the list; the 28 registers that the flat
       build removed stay (README).
     - Sign-off ``structure``.
   * - 57
     - A changed cycle, hold at the SRAMs' inputs and read registers, the
       meeting of port A's write and port B's read, the AXI paths both ways
       and scan shift were worked on the layout and found to hold: no RTL
       file changed, the worst hold into an SRAM is +0.106 ns at the fast
       corner and into a read register +1.454 ns, the two clock pins of an
       SRAM differ by under 1 ps, and shift paths reach no SRAM.
     - holds
     - None needed.
     - Sign-off ``bench``, ``slack`` in both modes, ``make sram-clocks``.

The long-span derivative, release 3.0
-------------------------------------

The plan of ``echo_canceller_long`` (specification, Derivative: the
long-span block) was read against the requirements alone, with the kit's
views for cell sizes and limits, before its layout was judged. The reading
recomputed the outline, the lane bands, the latencies, the delay-line
offsets, the register map and the power budget, and worked the broadcast,
residual and freeze paths across the longer strip. Outline, pins, offsets,
readback range, chain width and the cross-strip paths were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - The lane bands run from the north row's east end plus its halo to the
       core's east edge, about 1.72 mm2 of free area for 1.26 mm2 of lane
       cells with scan flops. Global placement then holds the lanes at 73%
       against the block's 62%, while the units west of the bands sit at
       about 41%.
     - high
     - Bands sized to hold the lanes at 62% were laid out: they start at
       x = 1.85 mm, push the ``v`` line's read registers 0.6 mm from their
       SRAM and turn the flow's routed setup slack from +0.181 to
       -0.012 ns. The bands stay east of the north row, as the plan places
       the lanes, and are released after global placement, so repair and
       legalization spread the lanes to 65 to 70% of the free area. The
       layout routes with no violation and meets timing at sign-off.
     - The router's report and sign-off ``routing``, ``slack`` (run record:
       release 3.0, lane order).
   * - 59
     - The specification's Modes section said that the clock gates stop the
       table update and the input FIR update while frozen, while the Freeze
       section says that an applied update completes inside a freeze. At
       ``L = 4`` a freeze that begins between ``tp - 2`` and ``tp + 14`` of
       an applied anchor would lose its table and ``h`` writes if the gates
       followed the freeze state.
     - medium
     - The RTL and the model agree: those gates open only for an applied
       ``d(p)``, whatever the freeze state. The Modes section now says so.
     - Bench run ``freeze`` of the derivative: five freezes that start at
       ``tp - 2`` to ``tp + 14``, each followed by a readback of ``h`` and the
       anchor's table pair. A scratch block whose gates follow the freeze
       fails it from core cycle 13,708.
   * - 60
     - The sign-off holds the derivative's power to 230 mW, while the plan
       told integration to budget about 215 mW a copy, so a block passing at
       229 mW would draw 56 mW more than four copies were given.
     - medium
     - One figure: 230 mW a copy, 920 mW for four, in the specification and
       the integration notes.
     - Sign-off ``goals`` (``power_mw`` at most 230).
   * - 61
     - The block took the whole 3% IR-drop limit, although the chip's own
       grid and bumps carry four copies' current (up to 0.77 A) and their
       drops add.
     - medium
     - The block's share is 1% and the chip's 2% (specification, IR drop).
       The sign-off cannot restate a locked limit, so it stays at 3%, and
       the measured drops are held by the sign-off's record.
     - Sign-off ``ir`` and ``record`` on both levels.
   * - 62
     - Each error updates one tap in each lane, four at 16 taps against two
       at 8, so the stability bound of the output FIR's step halves, and
       ``SW = 3``, which the specification allowed, diverges at 16 taps.
     - medium
     - The limit is measured on the model at both sizes and given per block:
       ``SW`` at least 3 at 8 taps and 4 at 16, ``SH`` at least 4 on both
       (specification, Step sizes at 16 taps).
     - Model runs of 200,000 cycles with three seeds (specification, Step
       sizes at 16 taps). No bench case holds it.
   * - 63
     - Release 3.1 aims synthesis at the layout and counts on the layout's
       repair to keep the synthesis logic, but every repair call ran with
       the router's defaults, which swap pins, rebuild cones and copy gates.
       Equivalence would then not rest on the synthesis netlist's structure.
     - high
     - The router's settings keep the synthesis logic in every stage (tools,
       router settings), and those settings now count among every stage's
       inputs, so a change there rebuilds the layout.
     - ``scripts/cell_census.py --repair``: no cone is rebuilt. The 4 and 3
       cells that it counts as rebuilt logic are repeaters sized to delay
       cells (``sg13g2_dlygate4sd1_1``). ``make equivalence`` on both
       levels.
   * - 64
     - The base block's shortest stage with logic, the bulk delay SRAM's
       address, used 3.158 ns against the half period of 3.125 ns. A faster
       synthesis could take it below.
     - high
     - The bulk delay's read address and enable are registered from the
       count and delay of the cycle that they serve (specification, Bulk
       delay), so the stage holds no logic and the subtraction sits in a
       register stage off the transmit path.
     - Per-stage report (``make stages``) on all three levels (run record:
       bulk delay read address).
   * - 65
     - The derivative's power had 6.8 mW of room against its budget, and the
       new registers of the update's pre-sums add flops and clock load.
     - medium
     - The pre-sums move only past 8 taps, where they shortened repair by
       more than their registers cost. The derivative draws 220.2 mW.
     - Sign-off ``power`` and ``goals`` on both levels.
   * - 66
     - The case for aiming synthesis at 90% of the period counted losses
       that the constraints (uncertainty and derates) and synthesis's own
       estimate (clock latency and skew) already hold.
     - medium
     - The aim is set by measurement on placed layouts rather than by that
       sum: at 90% against 100% the base block's clone stage gained 0.16 ns
       and repair fell by 1,900 cells (run record: release 3.1, attempts).
     - The attempts table of the run record.
   * - 67
     - New layouts change what the chip sees beyond the ports: scan chain
       lengths, the clock trees' insertion delay and the timing views.
     - medium
     - The integration notes give both blocks' new chain lengths, insertion
       delays and views (Release 3.1).
     - ``make scan-shift`` at each build's chain lengths, ``make
       check-views``, sign-off ``frozen`` (outline, pins and pin order).
   * - 68
     - Settings of synthesis and repair that live outside the stage inputs
       would not rebuild a stage, and the ECO stage builds a change like the
       released run.
     - medium
     - The aim and effort are in the synthesis script, whose content is a
       stage input. No experiment's switch was kept in the flow.
     - ``make eco-test`` on both levels.
   * - 69
     - A subtractor on the residual before each lane's copy register adds
       logic to a stage that also drives the output ports.
     - low
     - Only the derivative has it. Its sign-off slack holds it.
     - Sign-off ``slack`` of the derivative, per-stage report.
   * - 70
     - Bit-exactness of the RTL changes rests on inspection and the bench.
     - low
     - The bench runs with coverage and mutants on the release commit.
     - Sign-off ``bench``, ``coverage`` and ``mutants`` on both levels.
   * - 71
     - Documents still said that unit synthesis keeps 28 unread registers.
     - low
     - The tools' notes and the specification were rewritten.
     - Reading.
   * - 72
     - The shared flow knew one SRAM master, with one macro name, LEF and
       GDS. The floorplan sized both rows from the first macro it found, the
       grid connected only that master's supply pins and the SRAM clock
       check selected the SRAMs by it. With the 64-word macros their supply
       pins would stay open, a 137 um north macro would stand 62 um outside
       the core if a 75 um one came first, and the clock advance of four
       SRAMs would go unchecked.
     - high
     - The shared scripts take the level's list of masters (LEF, GDS and
       Liberty), place each row by each instance's own size, build the
       macro grid over every master and check the clock of every SRAM.
       Both released levels rebuild through the change byte for byte.
     - The release targets of release 3.1 and earlier (final DEFs as
       released). On the compact block ``make check-floorplan``, the grid
       stage's supply checks and ``make sram-clocks`` (all seven SRAMs).
   * - 73
     - Choosing the 64-word wrappers by a parameter needs a generate block,
       whose scope renames the line instances on every level, so the
       released levels would no longer rebuild their release 3.1 layouts.
     - high
     - The define ``COMPACT`` chooses the wrappers at compile time
       (specification, Derivative: the compact block, Addressing), and the
       other levels compile the same instances as before.
     - The final DEFs of release 3.1 from a clean clone hash as released.
   * - 74
     - The plan had the SRAM models return X on a same-address access, but
       the project's model inverts the word and raises an error, because a
       two-state simulator turns X into a constant that can look like
       data and pass.
     - medium
     - The 64-word models copy the 256-word model's behaviour, armed after
       the same idle cycles (specification, Derivative: the compact block,
       Same-address access).
     - The collision run: a meeting planted in each 64-word model after
       arming raises its error, and the run without it passes clean.
   * - 75
     - The macros' leakage was read as microwatts (40, 27 and 159), but the
       Liberty's leakage unit is 1 nW, so the 64-word macros save no
       leakage worth counting.
     - low
     - The saving is dynamic only, about 4 mW at the workload by rate and
       energy and 2.7 mW scaled from the sign-off's per-instance power,
       which the budget uses (specification, Derivative: the compact block,
       Power budget).
     - The sign-off's power table on both blocks.
   * - 76
     - The requirements ask for the regressor history in four two-port
       256x32 delay lines, and the compact block keeps it in 64-word lines
       without saying that it departs from them.
     - medium
     - The compact section opens with the departure and its reason: the
       largest offset is 49 at 20 taps, so 64 words hold every offset from
       8 to 20 taps. ``echo_canceller`` and ``echo_canceller_long`` keep the
       256x32 lines.
     - The offsets table (specification, Derivative: the compact block,
       Memories), the twelve bench runs on the compact level and the run
       with a 32-word ``xd`` line, which fails all twelve (run record:
       compact level's history lines).
   * - 77
     - The specification said that the pins keep their edges and order, but
       the die is 225 um shorter and 45 um lower, so no pin keeps
       ``echo_canceller``'s coordinates. A chip that placed the compact
       block by ``echo_canceller``'s abstract would miss its pins.
     - high
     - The pins keep their edges, groups and order but not their
       coordinates, and the block is not a drop-in for
       ``echo_canceller``'s abstract (specification, Derivative: the compact
       block, Macros and pins). The integration notes give its pin places.
     - ``make check-floorplan`` (edges, windows and order) and the hand-off
       LEF.
   * - 78
     - A compile of ``rtl/echo_canceller_compact.v`` without ``COMPACT``
       builds the 256-word lines, and a check compiled that way passes, as
       the reset and access checks did before they took the design
       description's defines (run record: compact level's history lines).
       Nothing said which runs must set the define, and a define holds for
       the whole compile.
     - high
     - Without the define the wrapper instantiates a module that does not
       exist, so the compile stops. The specification lists every run that
       must set it (synthesis, the simulator's bench, reset, access and
       lockstep runs, equivalence, the sign-off's runs on the RTL and any
       chip simulation of the RTL), and a chip simulation that holds the
       compact block beside another level takes the netlists
       (specification, Derivative: the compact block, Addressing).
     - A lint of the compact file list without the define stops on the
       missing module, and with it passes; the compact block's equivalence
       passes with its reference built under the define (run record:
       release 4.0).
   * - 79
     - The sign-off's power analysis reads each sparse history line at 0.74
       to 0.87 mW, about a third of rate times energy (2.38 mW). It forms
       the probability of each access condition on an SRAM's clock pin from
       the enables' annotated fractions as if they were independent, so the
       lines and the gain banks' port B are undercounted, and the budget of
       146.5 mW with them.
     - medium
     - The budget stays the sign-off's own measure, comparable with
       ``echo_canceller``'s 149.2 mW from the same analysis. Rate times
       energy gives the upper bound of both blocks, 156.4 mW and 152.3 mW
       (153.9 mW and 149.8 mW with the history lines alone), in the
       specification (Derivative: the compact block, Power budget).
     - The sign-off's power table on both blocks.
   * - 80
     - Only the read side of the 64-word macros was compared with the
       256-word macro. Their write data needs up to 0.05 ns (64x32) and
       0.21 ns (64x22) more setup at the slow corner, the fast read of the
       64x22 ends 0.055 ns earlier, where the specification said within
       0.05 ns, and the kit's fast SRAM Liberty is at -55 C against the
       block's -40 C.
     - medium
     - The specification gives setup and hold of the address, enable and
       data pins of all three macros, the corrected read figure and the
       -55 C view, which ``echo_canceller`` takes in the same way at its
       fast corner (Derivative: the compact block, Memories).
     - ``make sram-clocks`` on the compact layout (worst slack into each
       SRAM; at the slow corner the lines keep at least 1.45 ns of setup on
       their inputs and 0.25 ns on their read data)
       and the sign-off's slack check (+0.147 ns).

Tape-out verification, release 4.1
----------------------------------

The plan's section on fill and the whole DRC deck (specification,
Tape-out verification: fill and the whole DRC deck) was read against the
requirements, the notes on the grid, spares and abstracts, the sign-off's
description of its decks, and the kit's density deck and fill procedures,
before the fill stage was written. Fill in the GDS alone passing the
sign-off's test of the GDS against the database, LVS leaving floating fill
out, density windows on dies 737 to 900 um high, the SRAMs' own density and
the unchanged IR drop were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 81
     - The kit's fill procedures fill only the holes of a seal ring, and a
       block's GDS has none, so they would draw nothing and the density
       check would read a bare block: TopMetal1 at about 16% against TM1.c's
       25%, Metal5 at about 19% against Mn.j's 35%.
     - high
     - Each procedure runs on a scratch copy of the GDS with a temporary
       ring around its fill region, and only the fill of the block's own
       layers is taken into the delivered GDS (specification, Tape-out
       verification, Fill procedure).
     - ``make density-table`` on each filled block, with the figures before
       and after fill, and the sign-off's density rules on the filled base
       and compact blocks (run record: release 4.1).
   * - 82
     - The TopMetal procedure draws TopMetal1 and TopMetal2 fill in one
       run, and its only switch turns off both. Either TM1.c fails, or
       about half of the block is tiled in TopMetal2, which the TopMetal2
       check rejects and which the chip's straps would break TM2Fil.c
       against.
     - high
     - Only the TopMetal1 fill is kept from the scratch run, and the
       integration notes leave TopMetal2 fill to the chip (Floorplan, Fill).
     - ``make topmetal2`` and ``make check-fill`` on each filled GDS, and
       TM1.c in the sign-off's density rules.
   * - 83
     - The procedures honour keep-outs only as nofill layers, and a GatPoly
       nofill shape over a 702.83 um macro or a 3.87 mm row is longer than
       GFil.i's 400 um, so every run would carry seven or more markers.
     - medium
     - No nofill shape is drawn. Activ and GatPoly fill keep out of the rows
       by the procedure's own spacings, and the SRAM outlines lie outside
       the fill region, since the spacings alone let Activ fill into the
       margin inside the top SRAMs' outlines (specification, Tape-out
       verification, Keep-outs).
     - The sign-off's whole deck on the filled base and compact blocks;
       ``make check-fill``,
       which found the 37 Activ squares inside the SRAM outlines on the
       first fill of the base block, and ``make fill-case``, which sees it
       fail on fill placed inside an outline.
   * - 84
     - The sign-off runs the kit's extra rules only on full runs of a block
       over 10,000 cells, never on a release run, and the project's common
       configuration set ``extra_rules = false``, which the locked ``true``
       turns into a configuration error.
     - medium
     - The project's line goes, and the evidence for the extra rules comes
       from the full runs of ``make signoff``. The README says that release
       runs leave them out.
     - The runs of the sign-off's DRC with the extra rules on each released
       layout before fill, and the full sign-offs of the base and compact
       blocks with their fill (run record: release 4.1).
   * - 85
     - Fill up to the die's edge fails the chip's DRC. The chip may route up
       to the block's edge, where a TopMetal1 wire can come within 1.64 um of
       the outline and a Metal2 to Metal5 wire end within 0.21 um, while fill
       needs 3 um (TM1Fil.c) and 0.42 um (MnFil.c) from metal.
     - medium
     - The fill region is inset from the outline by 3 um on TopMetal1,
       0.42 um on Metal1 to Metal5 and 1.1 um on Activ and GatPoly, and the
       integration notes give the band (Floorplan, Fill).
     - ``make check-fill`` on each filled GDS, and ``make fill-case``, which
       sees it fail on a Metal3 and a TopMetal1 shape in the band.

The fill stage and its specification section were then read afresh against
the requirements, for about ten minutes, by a reader with no part in them,
once the stage had filled all three blocks and before the release runs.
Each row below is a fault that the reading reported.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 86
     - With the density rules on, no block can pass: TM2.c reads 0% on every
       block by design, and Metal1 to Metal5 miss their minimums, yet
       ``signoff/pending`` listed none of these rules and no run record
       gave the attempts that the specification cited.
     - high
     - Each rule that a block misses with its fill stands in
       ``signoff/pending`` with its figure and cause, and the run record
       (release 4.1) gives three attempts. The third, the procedure at its
       own smallest distance of 0.42 um, which the reading proposed, is now
       the flow's and passes M1.j everywhere and M4.j on two blocks.
     - The release 4.1 sign-offs of the base and compact blocks, open only on
       pending rows.
   * - 87
     - After a metal-only change the release's Activ and GatPoly fill was
       drawn again by this checkout's stage, not taken from what the release
       delivered, so a later change of the bands, the keep-outs or the
       kit's procedure would move the base masks unseen, and the mask list
       compares against that same redrawn fill.
     - medium
     - A release with a fill stage now draws its fill with its own flow
       from its own commit. A release delivered before fill existed (1.3
       and earlier) has no fill to take, so this flow fills it.
     - The metal-only demonstration on release 1.4's change, whose Activ
       and GatPoly fill came out identical (run record: release 4.1). No
       check compares a release's Activ and GatPoly fill with a stored
       checksum of what it delivered.
   * - 88
     - The edge bands did not cover every kit spacing to a neighbour's
       shapes: AFil.i asks 1.5 um from Activ fill to a p-well block edge,
       MnFil.d and TM1Fil.d 1 um and 4.9 um from metal fill to TRANS, and
       the TopMetal1 band was 3 um where the procedure itself keeps 3.05 um.
     - medium
     - The Activ and GatPoly band is 1.5 um and the TopMetal1 band
       3.05 um, and the integration notes give the distances that the
       chip's TRANS shapes keep from the block's edge (Floorplan, Fill).
     - ``make check-fill`` on each block, and ``make fill-case``, whose
       TopMetal1 shape 3.02 um from the edge must fail.
   * - 89
     - The specification's section on timing with fill gave no pass
       criterion and no figure, and no record held the long-span block's.
     - medium
     - The section states the criterion (setup and hold at least zero in
       both modes, power within each block's limit) and the compact block's
       figures, and the run record gives all three blocks'.
     - ``make fill-timing`` in the base and compact blocks' sign-offs, and
       alone on the long-span block.
   * - 90
     - The specification gave 3.5 um metal fill squares on every layer,
       where the procedure draws 4 um ones on Metal3 to Metal5 in batch
       mode.
     - low
     - The table gives the pattern that the flow now draws, 2.42 and 1 um
       squares 0.42 um apart on Metal1 to Metal5.
     - The specification (Tape-out verification, Layers).
   * - 91
     - The specification's section on tie cells kept buffers and inverters
       off constant nets, but the units that drive the SRAMs gave their
       constant write, enable and data values through ports that synthesis
       keeps, so a buffer, AND2 or NOR2B with a tied input stood in front
       of 249 SRAM pin bits on the base block. The layout's repair takes
       such a net as a constant and leaves it unbuffered, and one of them,
       the long-span block's ``v`` line read enable, missed the sign-off's
       slew limit.
     - medium
     - Every SRAM pin that never changes is tied where the SRAM is
       instantiated, and the units have no such ports (specification, Tie
       cells).
     - ``make check-macro-pins`` on the synthesis and layout netlists of
       every level, and the sign-off's ``electrical`` check with no
       pending row.
   * - 92
     - The sign-off's goal on power held the base block to its limit of
       160 mW and the long-span block to its budget of 230 mW, so layouts
       that missed release 3.1's recovery targets of 150.2 and 223.2 mW
       (151.0 and 223.4 mW) failed no check.
     - medium
     - The goal holds each block to its target (specification,
       Derivative: the long-span block, Power budget), and the layouts'
       clock trees were cut to meet it (run record: clock tree power).
     - The sign-off's ``goals`` check, which fails on the layouts that
       missed (``fail power_mw: 150.99 (at most 150.2)``) and passes on
       the new ones.
   * - 93
     - The constraints hold ``scan_mode`` at 0 in the functional mode, so
       no layout stage propagated a slew into the nets behind it, while the
       sign-off judges their slew in every mode. On the long-span block a
       1.8 mm test mode net into a clock gate read 2.708 ns against its
       limit of 2.507 ns.
     - medium
     - The ECO stage judges and repairs slew, capacitance and fanout with
       the test mode port free, and keeps 20% of each slew limit in hand
       where its extraction reads a pin within that.
     - The sign-off's ``electrical`` check on every level.
