source flow/load.tcl
set_thread_count $::env(THREADS)

set views $::env(VIEWS_DIR)
file mkdir $views

# HAND-OFF CONSTRAINTS
# Each mode's SDC is written by the timer, so the copy reads without the
# sign-off helper. Its port budgets stand as numbers against the register
# that the helper found nearest the mean clock arrival, here with the slow
# corner's parasitics.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
    read_stage $::env(VIEWS_DB) slow
    set design [[ord::get_db_block] getName]
    read_spef $views/${design}_slow.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
    exit
}

# One corner a session: with both loaded, the fast model would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_stage $::env(VIEWS_DB) $corner
set design [[ord::get_db_block] getName]

# CUT RESISTANCE
# The database keeps the via resistance that the estimates' set_layer_rc gave
# it, a tenth of the LEF's, so each cut layer takes the technology LEF's value
# again before extraction.
set lef [open $::env(TECH_LEF)]
set tech_text [regsub -all -line {#.*$} [read $lef] ""]
close $lef
foreach {all name body} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*\n((?:.*\n)*?)\s*END\s+\1\s*$} $tech_text] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    if {[regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
        if {[$layer getResistance] != $ohms} { puts "Cut layer $name: [$layer getResistance] ohms, the LEF's $ohms" }
        $layer setResistance $ohms
    }
}

# PARASITICS
# The rules are nominal only. Capacitance is scaled by the spread of the kit's
# other rule sets (12%), as in sign-off, through the SPEF's capacitance unit.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/${design}_$corner.spef
write_spef $spef.nominal
set nominal [open $spef.nominal]
set scaled [open $spef w]
set unit_found 0
while {!$unit_found && [gets $nominal line] >= 0} {
    set unit_found [regexp {^\*C_UNIT\s} $line]
    puts $scaled [expr {$unit_found ? "*C_UNIT $capacitance_scale PF" : $line}]
}
fcopy $nominal $scaled
close $nominal
close $scaled
if {!$unit_found} { error "$spef.nominal has no capacitance unit to scale" }
file delete $spef.nominal
read_spef $spef

# MODEL CONSTRAINTS
# The timing model comes from a copy of the functional SDC without
# set_driving_cell, because the model would count the clock port's driver
# into every arc. The copy stays in the build folder and is not handed off.
proc copy_without_drivers {sdc folder} {
    file mkdir $folder
    set file [open $sdc]
    set lines {}
    foreach line [split [string trimright [read $file]] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            copy_without_drivers [file join [file dirname $sdc] $name] $folder
        }
        lappend lines $line
    }
    close $file
    set copy [open [file join $folder [file tail $sdc]] w]
    puts $copy [join $lines \n]
    close $copy
}
set model_constraints $::env(BUILD_DIR)/views_model/$corner
copy_without_drivers $::env(FUNC_SDC) $model_constraints

# FUNCTIONAL MODE
# Port budgets count from the mean clock arrival, which the constraints find
# once the tree is marked as built.
set ::clock_tree_built 1
read_sdc [file join $model_constraints [file tail $::env(FUNC_SDC)]]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
# The model is of the functional mode, so scan_en and scan_mode, held by case
# analysis, carry no arcs.
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $::env(FILL_CELLS) $views/$design.v
