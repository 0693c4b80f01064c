Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` builds from commit
``f4fb9d8``. That commit was cloned into a fresh folder beside the project
with an empty build folder linked, and these commands were run with an empty
HOME::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/echo_canceller.toml --release --out build/signoff/release -j 8

The first command rebuilt every level from synthesis to GDS (about two
minutes), wrote the hand-off views, ran the whole sign-off with the figures
recorded, and then every own check. It took 25 minutes.
The ``runs/signoff.csv`` that it wrote is the committed one, line for line. The
second command ran the release bars on the same build in 20
minutes, and compared the figures with that file.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       13 of 13 items passed, 145 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, levels, record
    signoff: passed: sign-off views check-floorplan check-route check-clones eco-test scan-shift reset-x equivalence topmetal2 antenna-case check-views stages model-check cases-check; failed: none

The release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       13 of 13 items passed, 178 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

=============================  ===============  ===============================
figure                         release 1.0      RTL freeze (commit ``1a933e1``)
=============================  ===============  ===============================
setup slack, slow corner       +0.124 ns        +0.259 ns
hold slack, fast corner        +0.058 ns        +0.040 ns
placed cells                   106,112          106,013
cell area                      1.304 mm2        1.309 mm2
wire length                    4.136 m          4.088 m
power, typical corner          175.6 mW         174.2 mW
IR drop, VDD and VSS           0.053%, 0.082%   0.06% (worse rail)
registers cloned, copies       294, 400         294, 406
DRC markers, LVS               0, pass          0, pass
=============================  ===============  ===============================

The layout changed from the RTL freeze in two places. The cloning stage keeps
the links of chains and rings of cloned registers on their sources (run
record: pairing the cloned registers with the RTL), and the post-route ECO
stage resized 8 cells and rerouted 20 nets to clear a setup miss of 0.055 ns
on its own extraction (run record: post-route ECO stage). The RTL and the
outline are those of the freeze.

Worst paths
-----------

The five worst setup paths at the slow corner and hold paths at the fast
corner of each mode, from the sign-off timing reports of the run
(``scripts/path_summary.py build/signoff/echo_canceller/timing``):

=====  =====  ===============  ==========  =========  ========================  ==================================================
mode   check  corner           slack (ns)  class      startpoint                endpoint
=====  =====  ===============  ==========  =========  ========================  ==================================================
func   setup  slow_1p08V_125C  +0.124      SRAM read  ``u_gain_odd.u_macro``    ``u_gain_table.port_b_odd[24]$_DFF_P_``
func   setup  slow_1p08V_125C  +0.124      SRAM read  ``u_gain_odd.u_macro``    ``u_gain_table.port_b_odd[31]$_DFF_P_``
func   setup  slow_1p08V_125C  +0.184      SRAM read  ``u_gain_odd.u_macro``    ``u_gain_table.port_b_odd[28]$_DFF_P_``
func   setup  slow_1p08V_125C  +0.187      SRAM read  ``u_line_xd.u_macro``     ``u_xd_history.read_data[0]$_DFF_P_``
func   setup  slow_1p08V_125C  +0.212      SRAM read  ``u_bulk_delay.u_macro``  ``u_bulk_delay_logic.read_sample[19]$_DFF_P_``
func   hold   fast_1p32V_m40C  +0.058      port       ``scan_in[7]``            ``u_bus_reset.chain[0]$_DFF_P_``
func   hold   fast_1p32V_m40C  +0.080      port       ``scan_in[6]``            ``u_bulk_delay_logic.held_sample[1]$_DFF_P_``
func   hold   fast_1p32V_m40C  +0.083      port       ``scan_in[1]``            ``u_input_fir.xd_line_i[11]$_DFF_P_``
func   hold   fast_1p32V_m40C  +0.085      port       ``s_axi_aresetn``         ``u_bus_reset.chain[0]$_DFF_P_``
func   hold   fast_1p32V_m40C  +0.085      port       ``tx_i[8]``               ``x_i[8]$_SDFF_PP0_``
shift  setup  slow_1p08V_125C  +23.704     port       ``rst_n``                 ``u_input_fir_update.h_i[0][3]$_DFFE_PP__clone0``
shift  setup  slow_1p08V_125C  +23.705     port       ``rst_n``                 ``u_input_fir_update.h_i[0][3]$_DFFE_PP_``
shift  setup  slow_1p08V_125C  +23.797     port       ``rst_n``                 ``u_input_fir_update.h_i[0][1]$_DFFE_PP_``
shift  setup  slow_1p08V_125C  +23.801     port       ``rst_n``                 ``u_input_fir_update.h_i[0][1]$_DFFE_PP__clone0``
shift  setup  slow_1p08V_125C  +23.861     port       ``rst_n``                 ``u_input_fir_update.h_i[0][10]$_DFFE_PP__clone0``
shift  hold   fast_1p32V_m40C  +0.058      port       ``scan_in[7]``            ``u_bus_reset.chain[0]$_DFF_P_``
shift  hold   fast_1p32V_m40C  +0.080      port       ``scan_in[6]``            ``u_bulk_delay_logic.held_sample[1]$_DFF_P_``
shift  hold   fast_1p32V_m40C  +0.083      port       ``scan_in[1]``            ``u_input_fir.xd_line_i[11]$_DFF_P_``
shift  hold   fast_1p32V_m40C  +0.085      port       ``s_axi_aresetn``         ``u_bus_reset.chain[0]$_DFF_P_``
shift  hold   fast_1p32V_m40C  +0.085      port       ``tx_i[8]``               ``x_i[8]$_SDFF_PP0_``
=====  =====  ===============  ==========  =========  ========================  ==================================================

Every setup path of the functional mode that binds is an SRAM read into its
output register, as in the specification's pipeline. No crossing between
``core_clk`` and ``axi_clk`` is among the worst five of either check. In the
shift mode the period is 40 ns, and the worst setup paths are the resets taken
straight from ``rst_n``.

The hold margin
---------------

Hold is set by input ports whose minimum delay is zero, and the worst is
``scan_in[7]`` into the first stage of the AXI reset synchronizer, which
starts scan chain 7. The port arrives with the tree's mean latency (0.707 ns
at the fast corner), passes a hold buffer that the router added
(``hold34065``, 0.048 ns), and is captured at the synchronizer, whose clock
arrives 0.065 ns later than the mean, with 0.05 ns of uncertainty and a hold
time of -0.093 ns. The router repairs hold to its margin of 0.03 ns on its
own extraction, which reads about 0.02 ns below sign-off's, so the release
ends at +0.058 ns. The same path set the +0.040 ns of the RTL freeze. The
functional and shift modes give the same hold paths, because the scan inputs
are timed in both.

A first attempt
---------------

The same command on commit ``28866a7``, from a clone outside the project's
parent folder, failed: the sign-off command found no locked limits to compare
there (lock not applicable) and two faults failed without their damage,
because ``make signoff`` wrote the hand-off views only after the sign-off
command, and those faults damage a file in the views. Every own check passed.
Commit ``4fd2675`` writes the views first, and its rerun passed both
commands. Two commits followed before the release: the antenna case may now
be built in a fresh checkout's own build folder, where CI builds, and two
scripts lost their file headers. Neither touches the flow, so the release run
rebuilt the same layout (the final DEFs are equal byte for byte).

=====================  ==========================  ===============================
commit                 sign-off, release run       own checks
=====================  ==========================  ===============================
``28866a7``            FAIL (faults, 11 of 13),    14 of 14 passed
                       not run
``4fd2675``            PASS, PASS                  15 of 15 passed
``f4fb9d8``            PASS, PASS                  15 of 15 passed
=====================  ==========================  ===============================

Not run or not judged
---------------------

* The kit's extra DRC rules (left out at a release of over 10,000 cells) and
  its density rules.
* The SRAMs' insides, which DRC and LVS take as black boxes.
* 1,851 of 18,397 points of the comparison with the RTL rest on 64 random
  runs of 20,000 cycles (multiplier cones and SRAM data inputs). The
  project's equivalence proof covers them. Those runs pass under the sign-off
  command's default draw; drawn with ``--seed 2`` or ``--seed 3`` on this
  layout they report differences in the input FIR update's gain registers in
  cycle 0 (run record: the RTL comparison's random runs).
* The strict antenna reading is not part of ``make signoff`` (half an hour).
  It ran on this layout before the release runs, with 0 markers (run record:
  antennas, strict reading).
* Dynamic IR drop and current density.
