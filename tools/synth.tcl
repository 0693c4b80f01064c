set netlist $::env(SYNTH_NETLIST)
set out_dir [file dirname $netlist]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the units, and the macros' view comes last.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
    read_liberty $lib
}
# With the LEF the wires are the process's own, not the library's wire load model.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) { read_lef $lef }
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# REGISTERS
# Registers keep their names and their polarity, so that equivalence and the
# sign-off checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
}
set defines {}
foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
read_rtl -top $::env(DESIGN) {*}$defines {*}$blackboxes {*}$::env(RTL_FILES)
# Each unit is built on its own, and no logic crosses its ports, so a change
# inside one unit leaves the gates of the others as they were. The estimate
# then misses the clock by about 0.3 ns from the gain table into the
# interpolator, which the layout's timing repair recovers.
set_keep_hierarchy -ports \
    reset_synchronizer memory_init axi_slave control_registers \
    adaptation_control bulk_delay input_fir magnitude \
    gain_table gain_interpolator gain_multiplier output_fir \
    canceller_output delay_line gain_update input_fir_update
# A level may keep more modules whole, so that the layout can find their cells.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}
link_design $::env(DESIGN)

# Clock gates stay as instantiated, also the ones that scan holds open.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# SYNTHESIS
# A change made on a released layout is built as the released netlist was,
# from that run's choices, so that the unchanged logic comes out the same.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} { set like [list -like $::env(SYNTH_LIKE)] }
# The layout loses about a tenth of the period to the clock tree and its
# wires, so synthesis aims at 90% of it and builds at high effort. The
# layout's repair then keeps this logic and only sizes and buffers it.
set_layout_estimate -figures {aim 0.9}
synthesize -effort high -stages $out_dir/stages -content_names {*}$like
report_choices > $out_dir/choices.txt
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
# The layout reads one flat module, whose made-up names begin with their unit.
write_netlist -flat -paths $netlist
file copy -force $::env(FUNC_SDC) $out_dir/func.sdc
file copy -force $::env(SHIFT_SDC) $out_dir/shift.sdc
