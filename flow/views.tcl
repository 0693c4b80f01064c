source flow/load.tcl
set_thread_count $::env(THREADS)

set views $::env(VIEWS_DIR)
file mkdir $views

# HAND-OFF CONSTRAINTS
# Each mode's SDC is written by the timer, so the copy reads without the
# sign-off helper. Its port budgets count from the clock ports, and each is
# the project's budget with the block's insertion delay added as a number,
# which no internal pin carries, so a metal-only change moves no budget.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
    read_stage $::env(VIEWS_DB) {slow fast}
    set design [[ord::get_db_block] getName]
    foreach corner {slow fast} { read_spef -corner $corner $views/${design}_$corner.spef }

    # With the tree not marked as built, the constraints put each budget on
    # its clock port unchanged.
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # INSERTION DELAY
    # The mean arrival at the rising-edge registers, SRAMs and clock gates
    # left out. The sign-off's reference pin gives setup its late arrival and
    # hold its early one, so the slow corner's late mean goes on -max and the
    # fast corner's early mean on -min.
    proc mean_arrival {clock corner side} {
        set name [get_name $clock]
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        set sum 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] { set gate [expr {$gate || [get_property $output is_clock]}] }
            if {$gate} continue
            with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
            if {![regexp "\\($name \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} continue
            set sum [expr {$sum + [set $side] - $rise}]
            incr count
        }
        if {!$count} { error "$name reaches no register at the $corner corner" }
        expr {$sum / $count}
    }
    set insertion {}
    foreach clock [all_clocks] {
        dict set insertion [get_name $clock] max [format %.4f [mean_arrival $clock slow late]]
        dict set insertion [get_name $clock] min [format %.4f [mean_arrival $clock fast early]]
    }

    # PORT BUDGETS
    # The timer writes the budgets as the constraints set them, and each is
    # set again with the insertion added to an input's and taken from an
    # output's. No port has a second clock, so a budget set without
    # -add_delay replaces the first.
    set budgets $::env(BUILD_DIR)/views_model/$mode.sdc
    file mkdir [file dirname $budgets]
    write_sdc -no_timestamp -digits 4 $budgets
    set file [open $budgets]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {![regexp {^(set_(input|output)_delay) (\S+) (.*)$} $line -> command direction value options]} continue
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} { error "budget without a clock: $line" }
        if {[regexp {\-reference_pin|\-clock_fall|latency_included} $options]} { error "budget not against its clock port: $line" }
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set options [string map {" -add_delay" ""} $options]
        set sides [lmap side {max min} { expr {[regexp -- "-$side\\y" $options] ? $side : [continue]} }]
        if {![llength $sides]} {
            set sides {max min}
            set options "-max $options"
        }
        foreach side $sides {
            set offset [expr {$sign * [dict get $insertion $clock $side]}]
            eval $command [format %.4f [expr {$value + $offset}]] [string map [list "-max" "-$side"] $options]
        }
    }
    foreach {side corner} {max slow min fast} {
        set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] { get_property $path slack }]
        puts [format "worst %s slack at the %s corner %.3f" $side $corner [tcl::mathfunc::min {*}$slacks]]
    }

    # The insertion stands in comment lines ahead of the timer's text. With
    # two corners loaded the timer names the slow library in each driving
    # cell, which a session of the fast corner would not find, so that name
    # is taken out.
    set hand_off $views/${design}_$mode.sdc
    write_sdc -no_timestamp -digits 4 $hand_off
    set file [open $hand_off]
    set written [regsub -all -line {^(set_driving_cell) -library \S+} [read $file] {\1}]
    close $file
    set file [open $hand_off w]
    puts $file "# Insertion delay of each clock in ns, the mean clock arrival at the"
    puts $file "# block's registers: late at the slow corner for -max, early at the fast"
    puts $file "# corner for -min. Each port budget below counts from its clock port and is"
    puts $file "# the block's budget with the insertion added for an input and taken off"
    puts $file "# for an output, so -max applies at the slow corner and -min at the fast one."
    dict for {clock sides} $insertion {
        puts $file "# insertion $clock -max [dict get $sides max] -min [dict get $sides min]"
    }
    puts -nonewline $file $written
    close $file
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
