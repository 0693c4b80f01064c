Unit synthesis
==============

Release 2.0 synthesizes each unit of the block on its own. The synthesis
script (``tools/synth.tcl``, commit ``566e441``) keeps the ports of the
sixteen unit modules, so no logic moves across them, names every gate by
what it computes, and writes one flat netlist in which each made-up name
begins with the path of its unit. A change inside one unit should then
leave the other units' gates as they were, and a change's netlist can be
compared with the released one unit by unit.

Why
---

Release 1.4 stayed open on the sign-off's equivalence check. Its layout
carries release 1.3's synthesis netlist with the clipped flag's gates, while
a whole new synthesis of the changed RTL built the multipliers otherwise.
The check left 488 of 5,425 registers' next states undecided, every one a
multiplier product of the input FIR or the output FIR (run record, Release
1.4). With the units kept apart, a change of one register should alter only
its own unit, and the proof between the released layout and the change's
netlist should have nothing left to decide.

The scratch change
------------------

We measured this with one register of the control registers: ``step_table``
resets to 2 instead of 0. The patch is kept beside this record
(``unit-synthesis/step_table_reset.patch``). It is a scratch change made
for this run only and is not part of the design.

Variants
--------

The released and the changed RTL were synthesized with four versions of the
script into scratch builds under ``build/unitsynth/``, on 4 threads, and
``scripts/unit_diff.py`` counted the gates of each changed netlist that
differ from its base netlist (another master, other nets, or a name found
in one netlist only).

* flat: the committed script without the kept units
* in place: each unit mapped in place
* ports: each unit built on its own with its ports kept, as committed
* ports with border times: the same, reading the times at the units'
  borders from an earlier run

Cells, registers, area and the synthesis estimate of the layout at 6.25 ns
are those of the base run. Run time is that of one synthesis.

==============  ================================  ======  =========  ==========  ===============  =========  ===============  ====
variant         runs                              cells   registers  area (um2)  estimate         differing  outside control  time
                                                                                                  gates      registers
==============  ================================  ======  =========  ==========  ===============  =========  ===============  ====
flat            ``flat_base``, ``flat_change``    97,133  4,962      1,803,764   met, +0.005 ns   93,531     see below        20 s
in place        ``in_place_base``,                96,787  4,990      1,800,541   met, +0.001 ns   96,315     95,922           20 s
                ``in_place_change``
ports           ``ports_base``,                   93,642  4,990      1,757,912   missed, 0.33 ns  367        67               13 s
                ``ports_change``
ports, border   ``pb_self_base``, ``pb_change``   93,642  4,990      1,757,912   missed, 0.33 ns  367        67               13 s
times
==============  ================================  ======  =========  ==========  ===============  =========  ===============  ====

The changed netlists hold 96,430 (flat), 97,538 (in place) and 93,648
(ports) cells. The border times changed nothing: both netlists of that
variant are byte for byte those of the ports build. Three runs each of the ports
build (``ports_base``, ``ports_base2``, ``ports_base3``) and of the
in-place build on the released RTL gave byte for byte the same netlist. A ports build of the change with the base run's operator
choices (``proposed_change_like``) differed in 362 gates, 295 of them in the
control registers and the same 67 outside.

The estimate misses the clock in the ports build on the way from the gain
table into the gain interpolator, since each unit is built with a guessed
share of the period at its ports. The layout's timing repair recovers it
(below).

Gates that differ, unit by unit
-------------------------------

The flat build's made-up names carry no unit. Only its registers and the
SRAMs keep their path, so 93,206 of its differing gates count under the
top level. The ports column was counted again for the release 2.0
candidate (below) and is the same.

======================  ======  ========  =====
unit                    flat    in place  ports
======================  ======  ========  =====
u_control_registers     1       393       300
u_u_history             0       70        13
u_xd_history            4       69        12
u_v_history             0       84        11
u_input_fir_update      58      13,606    5
u_canceller_output      0       422       3
u_output_fir            131     49,691    3
u_gain_table            7       517       2
u_magnitude_history     0       25        2
u_input_fir             52      15,367    0
u_gain_update           18      7,914     0
u_gain_multiplier       27      4,637     0
u_gain_interpolator     6       1,769     0
u_magnitude             9       1,367     0
other 13 units          12      257       0
top level               93,206  127       16
total                   93,531  96,315    367
======================  ======  ========  =====

In the ports build the change moves 300 gates of the control registers (36
with another master, 131 on other nets, 63 removed, 70 added). No gate of
another unit changes its master, but 67 gates outside the unit differ in
their nets. The top level between the units is not kept, and its buffers
are built again: the change drops the buffer between ``scan_mode`` and the
five clock gates of the input FIR update, and five other buffers between
units get other names and output nets. That makes 16 differing gates at the
top level and 51 gates in eight units that read renamed nets. Traced back
through the top-level buffers, each of the 51 reads the same source net as
in the base netlist (a scratch script over both netlists). So the other
units keep their gates and masters, but not every net name at their inputs.

The flat build removes 28 registers that the ports build keeps:
``write_data[12]`` to ``[15]`` of the AXI slave and the 24 bits of
``partial_i`` and ``partial_q`` of the output FIR's lane 0, tap 0. Of the
registers that both builds keep, 1,176 have another suffix in the ports
build, which names their synchronous reset (``$_DFF_P_`` becomes
``$_SDFF_PP0_`` 1,021 times, ``$_DFFE_PP_`` becomes ``$_SDFFE_PP0P_`` 142
times, and 13 take the forms that reset to one).

Layout
------

The study laid out the flat base netlist through every stage with the
committed flow (``build/unitsynth/flat_base``). The ports base netlist is
the synthesis netlist of the release 2.0 candidate ``build/t2``, laid out
with the same flow. Its final DEF is byte for byte that of the study's
``ports_base``. The
figures are the router's own readings.

=========================================  ===============  ===============
figure                                     flat             ports
                                           (``flat_base``)  (``build/t2``)
=========================================  ===============  ===============
cells without fill, decap and diodes       109,659          106,790
flip-flops                                 5,468            5,632
registers with more than 32 sinks          262              338
design area with SRAMs and spares          2.012 mm2, 67%   1.992 mm2, 66%
setup slack after cloning                  -0.265 ns        -0.251 ns
setup slack, final                         +0.240 ns        +0.167 ns
hold slack, final                          +0.056 ns        +0.024 ns
wire length                                4.09 m           4.04 m
=========================================  ===============  ===============

The ports layout has 2,869 fewer cells and 0.07 ns less setup margin. The
0.33 ns that the estimate misses is recovered by the routed layout's
repair. The study's ``make equivalence`` on ``ports_base`` passed: the RTL
equals the synthesis netlist (31 s), and that netlist equals the final
layout with 462 register copies folded (3 s).

Equivalence against the candidate
---------------------------------

The changed RTL was synthesized with the committed script and compared
with the candidate's synthesis netlist::

    make synth BUILD_DIR=build/unitsynth2/change RTL_FILES="<patched copy>" THREADS=4
    python3 scripts/unit_diff.py build/t2/synth/synth.v build/unitsynth2/change/synth/synth.v

The netlist is byte for byte the study's ``ports_change``, and the counts
are the ports column above. The RTL job of ``make equivalence``, run by
hand on this netlist, found it equal to the changed RTL (28 s) and not
equal to the released RTL, at the data of ``step_table[1]`` (62 s).

A copy of ``signoff/echo_canceller.toml`` under ``build/unitsynth2/``
named this netlist as the synthesis and the candidate's DEF and GDS. With
``build = "build/t2"`` in its ``[vars]`` the configuration cannot be read,
because the included common file already sets that entry::

    SIGNOFF ERROR: build/unitsynth2/scratch.toml: vars.build is already set, to another value, by an included file

The smallest arrangement that runs names the three files by their paths,
keeps the copy's ``[vars]`` and includes as they are, and sets the build on
the command line, as ``make signoff`` does::

    signoff run build/unitsynth2/scratch.toml -D build=build/t2 --only equiv --out build/unitsynth2/so_equiv -j 4 -v

The check fails on the changed register alone and leaves nothing
undecided. Its list of points not proved holds one line
(``differs registers u_control_registers.step_table[1]``)::

    FAIL  equiv        5 of 6 items passed, 70 s
            pass ports: the same port bits as the synthesised netlist
            pass outputs: 70 of 70 outputs proved equal to the synthesised netlist
            fail registers: 1 of 5510 registers' next states differ from the synthesised netlist: u_control_registers.step_table[1]
            pass clocks: 5506 of 5506 registers' clocks and edges proved equal to the synthesised netlist
            pass resets: 5506 of 5506 registers' resets and sets proved equal to the synthesised netlist
            pass macros: 2156 of 2156 macro inputs proved equal to the synthesised netlist

Bit 1 is the only bit of the reset value that the change flips, and the
reset is synchronous, so the difference shows in the next state and not in
the resets. The same configuration with the candidate's own synthesis
netlist (``so_equiv_base``) passed::

    PASS  equiv        6 of 6 items passed, 41 s
            pass registers: 5510 of 5510 registers' next states proved equal to the synthesised netlist

The release 2.0 layout (final DEF ``ac8ca39b...``, run record: release
2.0) has the candidate's synthesis netlist and was routed after it with the
SRAMs' clock window. The same configuration with that layout's DEF and GDS
(``-D build`` naming a working build with that DEF) gave the same answer::

    FAIL  equiv        5 of 6 items passed, 72 s
            fail registers: 1 of 5513 registers' next states differ from the synthesised netlist: u_control_registers.step_table[1]
            pass clocks: 5509 of 5509 registers' clocks and edges proved equal to the synthesised netlist

===================================  ============================  ==============
run                                  registers undecided           differ
===================================  ============================  ==============
release 1.4, whole new synthesis     488 of 5,425                  none
unit synthesis, changed RTL          0 of 5,510                    1 (step_table[1])
unit synthesis, released RTL         0 of 5,510                    0
release 2.0 layout, changed RTL      0 of 5,513                    1 (step_table[1])
===================================  ============================  ==============

Not run and open
----------------

* The changed netlist was not laid out, and no change was made on the
  candidate's layout. The proof above compares the change's netlist with
  a layout that carries the released one.
* A change that moves the timing at a unit's ports was not tried. It may
  move the top-level buffers more than this change did, which moved no
  port's timing and still changed 16 top-level gates and the input nets of
  51 gates in other units.
* The 28 registers that the ports build keeps and the flat build removed
  pass the equivalence proofs. The whole sign-off of ``build/t2``, still
  running when this was written, fails its structure check on four of
  them. ``write_data[12]`` to ``[15]`` of the AXI slave, whose outputs
  feed only their own hold, now read ``s_axi_wdata[12]`` to ``[15]``, so the configuration's allowances for
  those unread inputs match nothing, and either the allowances or the
  synthesis must change before release 2.0 can pass::

      FAIL  structure    6 of 7 items passed, 92 s
              fail listed: 4 [[allow]] names that match no finding: unread_input s_axi_wdata[12], unread_input s_axi_wdata[13], unread_input s_axi_wdata[14], unread_input s_axi_wdata[15]

* The 1,176 register names with a new suffix affect everything that names
  registers of a release 2.0 layout in full. The change files of releases
  1.2 and 1.4 use the old names and apply to their own layouts only.
* Only the control registers were changed. A change in a large unit (the
  output FIR, 50,869 gates) was not measured.
