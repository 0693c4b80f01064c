SicilyStrait-EC interface
=========================

This note specifies what is seen at the ports and registers of
``echo_canceller``, of its long-span derivative ``echo_canceller_long`` and
of its compact derivative ``echo_canceller_compact``, fully enough to verify
each block from outside. The three have the same ports, streams, timing and
transfers, and the compact block has the base block's registers. Only the tap
count, and with it the ID register and the coefficient readback, differ
(section `Tap count`_). Cycle numbers and arithmetic are those of the
specification.

Ports
-----

========================  ===  ====  ==========  ============================================
port                      dir  bits  clock       function
========================  ===  ====  ==========  ============================================
``clk``                   in   1                 core clock, 160 MHz
``rst_n``                 in   1     clk         core reset, active low
``tx_valid``              in   1     clk         transmit sample valid
``tx_i``, ``tx_q``        in   12    clk         transmit reference sample
``rx_valid``              in   1     clk         receive sample valid
``rx_i``, ``rx_q``        in   12    clk         receive sample
``out_valid``             out  1     clk         cancelled sample valid
``out_i``, ``out_q``      out  14    clk         cancelled sample
``s_axi_aclk``            in   1                 AXI4-Lite clock, 80 MHz
``s_axi_aresetn``         in   1     s_axi_aclk  AXI4-Lite reset, active low
``s_axi_awvalid``         in   1     s_axi_aclk  write address valid
``s_axi_awready``         out  1     s_axi_aclk  write address ready
``s_axi_awaddr``          in   12    s_axi_aclk  write address
``s_axi_wvalid``          in   1     s_axi_aclk  write data valid
``s_axi_wready``          out  1     s_axi_aclk  write data ready
``s_axi_wdata``           in   32    s_axi_aclk  write data
``s_axi_wstrb``           in   4     s_axi_aclk  write byte strobes
``s_axi_bvalid``          out  1     s_axi_aclk  write response valid
``s_axi_bready``          in   1     s_axi_aclk  write response ready
``s_axi_bresp``           out  2     s_axi_aclk  write response
``s_axi_arvalid``         in   1     s_axi_aclk  read address valid
``s_axi_arready``         out  1     s_axi_aclk  read address ready
``s_axi_araddr``          in   12    s_axi_aclk  read address
``s_axi_rvalid``          out  1     s_axi_aclk  read data valid
``s_axi_rready``          in   1     s_axi_aclk  read data ready
``s_axi_rdata``           out  32    s_axi_aclk  read data
``s_axi_rresp``           out  2     s_axi_aclk  read response
``scan_en``               in   1                 scan shift enable
``scan_mode``             in   1                 scan mode: clock gates on, resets from ports
``scan_in``               in   8                 scan chain inputs
``scan_out``              out  8                 scan chain outputs
========================  ===  ====  ==========  ============================================

Streams
-------

The sample streams have no back-pressure. A transmit sample is taken in every
cycle, as zero when ``tx_valid`` is low, from cycle 256 after a core reset
(the end of ``memory_init``). A receive sample is taken in every cycle, and
``out_valid`` repeats ``rx_valid`` two cycles later. ``out_i`` and ``out_q``
are defined in every cycle after reset, valid or not: they are the cancelled
value of whatever ``rx_i`` and ``rx_q`` held. While ``rst_n`` holds the core in
reset, ``out_valid`` and the output data are low and the inputs are ignored.

Registers
---------

Addresses are byte offsets, and bits 1:0 of an address are ignored. Reserved
bits read as zero and ignore writes. ``s_axi_wstrb`` selects the bytes that a
write changes.

=========  ============  ======  ===========  ===================================
offset     register      access  reset        fields
=========  ============  ======  ===========  ===================================
0x000      ID            R       0x5EC103nn   31:16 identification 0x5EC1, 15:8
                                              revision 3, 7:0 ``OUT_TAPS``
0x004      CONTROL       RW      0            0 ``freeze``
0x008      STATUS        R       0            0 ``init_done``, 1 ``frozen``,
                                              2 ``clipped``
0x00C      DELAY         RW      0            7:0 bulk delay D
0x010      STEP          RW      0x00060006   3:0 SW, 11:8 SG, 19:16 SH
                                              (reset values below full scale,
                                              specification, Step sizes)
0x014      CLIP_COUNT    R, W    0            15:0 clipped samples ``K``,
                                              a write clears
0x100      H0 to H3      R       see below    15:0 I, 31:16 Q, sign extended
0x200      W0 to W(T-1)  R       0            15:0 I, 31:16 Q, sign extended
0x800      G0 to G511    R       0x00004000   15:0 I, 31:16 Q
=========  ============  ======  ===========  ===================================

``H0`` resets to 0x00001000 and ``H1`` to ``H3`` to zero. ``frozen`` is the
freeze state of the current lane period. STATUS is 0 from a core reset until
``init_done`` is set in cycle 256, before any read can be accepted. Every
other address, ``W`` beyond ``OUT_TAPS - 1`` included, is unmapped.

``CLIP_COUNT`` counts the cancelled samples (``out_valid`` high, from the end
of memory initialization) whose subtraction result before saturation lay
outside the 14-bit range in I or in Q (specification, Clip count). It holds at
0xFFFF, and bits 31:16 read as zero. A write that strobes byte 0 or byte 1
clears it, whatever its data; a write that strobes neither changes nothing.
Both answer OKAY. A core reset clears it; an AXI reset leaves it as it is.
Revision 1 of the block, which the ID register names, has no CLIP_COUNT, and
its offset 0x014 is unmapped.

``clipped`` in STATUS is a sticky flag for the same samples. Every sample that
CLIP_COUNT counts sets it, also while the count holds at 0xFFFF, and every
clear of CLIP_COUNT clears it. A sample that clips in the clear's own cycle
leaves it set, as it leaves the count at 1, so the flag is 1 exactly when
CLIP_COUNT is not zero and software can poll STATUS alone. A core reset clears
the flag and an AXI reset leaves it. STATUS stays read-only, so a write to it
answers SLVERR and changes nothing. Revisions 1 and 2 read bit 2 as zero.

Tap count
~~~~~~~~~

``OUT_TAPS`` sets the low byte of ID and the number of ``W`` registers. All
three blocks read revision 3.

==========================  ====  ============  ======================  ================
block                       taps  ID            ``W0`` to ``W(T-1)``    unmapped
==========================  ====  ============  ======================  ================
``echo_canceller``          8     0x5EC10308    0x200 to 0x21C          0x220 to 0x2FF
``echo_canceller_long``     16    0x5EC10310    0x200 to 0x23C          0x240 to 0x2FF
``echo_canceller_compact``  8     0x5EC10308    0x200 to 0x21C          0x220 to 0x2FF
==========================  ====  ============  ======================  ================

An access to an address in the unmapped range answers SLVERR, and a read
returns zero data, as at every unmapped address.

Responses
~~~~~~~~~

* OKAY for a read of any register above and for a write to CONTROL, DELAY,
  STEP or CLIP_COUNT.
* SLVERR for a write to a read-only register, for any access to an unmapped
  address (a read then returns zero data), and for a transfer that a core reset
  interrupts.

AXI4-Lite transfers
-------------------

The slave handles one transfer at a time. It accepts a write only when it sees
``s_axi_awvalid`` and ``s_axi_wvalid`` high at the same ``s_axi_aclk`` edge,
so a held write always has its data. A master that presents the address alone
waits until it presents the data too.

* When idle, the slave samples the valid inputs at each edge. After an edge at
  which it sees a write (both valids) or a read, it raises the matching readies
  for one cycle, and the handshake completes at the next edge. After a
  response handshake the slave samples from the next edge on.
* When it sees a write and a read at the same edge, the write goes first. The
  read is taken at the slave's first acceptance after the write's response
  handshake, ahead of any write presented later.
* A write whose handshake completes at the edge that ends core cycle c changes
  the register in cycle ``c + 6``. ``s_axi_bvalid`` rises three ``s_axi_aclk``
  edges after the handshake.
* A read whose handshake completes at the edge that ends core cycle c returns
  the register as held in cycle ``c + 2``. A table entry is read on port B in
  the first cycle from ``c + 2`` on whose phase is 0 or 2, and returns the
  entry as left by all earlier writes. ``s_axi_rvalid`` rises within four
  ``s_axi_aclk`` edges of the handshake.
* No transfer is accepted while either reset is active, while the AXI side
  sees the core reset, or before ``init_done``. The slave samples
  ``init_done`` at each ``s_axi_aclk`` edge, so a transfer that waits through
  memory initialization completes its handshake at the edge that ends cycle
  258 or 259, by the alignment of ``s_axi_aclk``.

Where requests meet
-------------------

Write and read in one cycle
    The write is taken first, so the read returns the value after the write.
    A read and a write can never meet at one register in one core cycle.

Clear and clipped sample in one cycle
    A write to CLIP_COUNT whose handshake completes at the edge that ends core
    cycle c clears the count in cycle ``c + 5``, so the count held in cycle
    ``c + 6`` is 1 if the sample at ``out_*`` in cycle ``c + 5`` clipped with
    ``out_valid`` high, and 0 otherwise. No clipped sample is lost: those at
    the outputs up to cycle ``c + 4`` were counted before the clear, and those
    from cycle ``c + 5`` on count after it. At 0xFFFF a clear still acts.

    The clipped flag is decided in the same cycle ``c + 5``. It holds 1 from
    cycle ``c + 6`` if that sample clipped, and 0 otherwise, whatever it held
    before. A sample that clipped in cycle ``c + 4`` sets it in ``c + 5``, and
    the clear then clears it with the count. A clear that finds the count at
    0xFFFF follows the same rule. The flag and a count of 0xFFFF never meet
    with the flag at 0, because every sample counted since the last clear set
    it.

Read and clear
    A read and a clear never act in one core cycle, because the slave handles
    one transfer at a time. A read that the slave accepts after a clear's
    response returns the count since the clear; a read that it accepts before
    returns the count as held in its cycle ``c + 2``, and the clear that
    follows it is not affected by it. A write and a read presented at the same
    edge are taken write first, as for every register.

    A STATUS read meets a clear in the same way. Accepted after the clear's
    response, it returns the flag as set by the samples that clipped from the
    clear's cycle ``c + 5`` up to its own cycle ``c + 1``. Accepted before the
    clear, it returns the flag as held in its cycle ``c + 2``, at least five
    cycles before the clear acts.

STATUS read as the flag sets
    A sample that clips in cycle x sets the flag from cycle ``x + 1``. A STATUS
    read whose handshake completes at the edge that ends core cycle c takes
    the flag in cycle ``c + 2``, so it returns 1 for a sample that clipped in
    cycle ``c + 1`` or earlier since the last clear. A sample that clips in
    cycle ``c + 2`` shows only at the next read.

Configuration changes mid-stream
    A DELAY write switches the bulk-delay read address in the cycle it takes
    effect. A STEP write applies to lane updates from the lane cycle in which
    it is held, and to table and input FIR updates whose ``d`` is held from
    that cycle. A CONTROL write takes effect at the next period whose freeze
    state is sampled after it.

Table readback against table update
    Port B is used by the update in phases 1 and 3 and by readback in phases 0
    and 2, so they never meet. Readback during adaptation returns the entry's
    value in its read cycle.

Forward read against update write
    A forward read of an entry that port B writes in the same cycle returns
    the new value, by bypass. The SRAM read is not issued then.

Bulk delay 0 and 255
    At D = 0 the sample written in a cycle is the one read, and it is returned
    from a register. At D = 255 the read address is one ahead of the write
    address, and the oldest sample is returned.

Coefficient readback against update
    ``W`` and ``H`` reads return the register as held in cycle ``c + 2``, so a
    read during adaptation returns a value that the model gives for that cycle.

Core reset during a transfer
    The AXI side sees the core reset one cycle before the core does. It
    samples the second stage of the core reset's synchronizer at each
    ``s_axi_aclk`` edge. A transfer whose response is not valid before the
    first edge that samples it low is answered SLVERR, also one whose
    handshake completes at that edge. It stops accepting, answers any accepted
    transfer that has no response yet with SLVERR (reads with zero data), and
    leaves a response that is already valid at the port unchanged until its
    handshake. No read is left without a response. The reset clears the clip
    count and the clipped flag in its first cycle in the core, whatever clear
    or clipped sample meets it there. A clear that the reset cuts answers
    SLVERR like any write, whether or not it had acted in its cycle ``c + 5``,
    and the flag is 0 after the reset either way. A STATUS read that the reset
    cuts answers SLVERR with zero data, even when it had taken the flag in its
    cycle ``c + 2``. No sample counts during ``memory_init``, so the first
    STATUS read accepted after the reset returns the flag set only for a
    sample that clipped from cycle 257 up to the read's cycle ``c + 1``.

AXI reset during a transfer
    The interface returns to idle and drops any held transfer and response. A
    write whose handshake completes at the first ``s_axi_aclk`` edge that
    samples ``s_axi_aresetn`` low is dropped, since the master may not have
    seen it. Every earlier write acts in its cycle ``c + 6``. A clear that is
    dropped this way leaves the clip count counting and the clipped flag as it
    is, and an AXI reset alone never changes either. A clear that is not
    dropped acts in its cycle ``c + 5`` as above. Samples that clip while the
    bus side is in reset count and set the flag, and a STATUS read dropped by
    the reset has no effect on it. ``s_axi_bvalid`` and ``s_axi_rvalid`` are
    low from the first ``s_axi_aclk`` edge that samples ``s_axi_aresetn`` low,
    as AMBA AXI4 asks of a slave in reset, and the slave's other outputs go
    low within three edges of the assertion.

Integration
-----------

* ``s_axi_aclk`` must be ``clk`` divided by two from the same source, with
  its rising edges within 100 ps of those of ``clk`` at the ports.
* Each reset must be held for at least four ``s_axi_aclk`` periods.
* The transmit inputs are timed against 2.7 ns of outside delay, the receive
  inputs alike, the outputs against 3.0 ns, and the AXI4-Lite ports against
  6.7 ns each way.
