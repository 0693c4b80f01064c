# LIBRARIES AND CONSTRAINTS
# Stages up to cloning time the slow corner alone. From the clock tree on,
# each stage loads the slow and the fast corner, so that hold is repaired
# where it is shortest.
proc read_libraries {{corners slow}} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set kind [string toupper $corner]
        foreach lib [concat $::env(${kind}_LIB_FILES) $::env(MACRO_${kind}_LIB_FILES)] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# The router's own settings, which are kept with its database, come from a
# file that the tool set names. It may set some of them for one stage only,
# which ::layout_stage names: the stage's script without its folder and
# extension (place, clone, cts, route and so on).
proc read_stage {database {corners slow}} {
    set ::layout_stage [file rootname [file tail [info script]]]
    read_libraries $corners
    read_db $database
    if {[info exists ::env(LAYOUT_SETUP)] && $::env(LAYOUT_SETUP) ne ""} { source $::env(LAYOUT_SETUP) }
}

proc read_timing {} {
    read_sdc $::env(FUNC_SDC)
    source $::env(WIRE_RC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)

    # Before the tree the clocks are ideal, so the SRAMs are given the advance
    # that the tree will build for them, or placement would repair their
    # reads against a clock that they will not see.
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set_clock_latency -$::env(SRAM_CLOCK_ADVANCE) [get_pins [macro_clock_pin_names]]
    }
}

# The SRAMs' clock pins that a clock reaches. The BIST clocks are tied off.
proc macro_clock_pin_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" || [string match *BIST* [$mterm getName]]} continue
            lappend names "[$inst getName]/[$mterm getName]"
        }
    }
    return $names
}

# From the clock tree on: clocks propagated, port budgets from the mean
# arrival at the registers, and the SRAMs' extra hold margin.
proc read_built_timing {} {
    set ::clock_tree_built 1
    read_timing
    set_propagated_clock [all_clocks]
    unset_clock_latency [get_pins [macro_clock_pin_names]]
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

    # The margin is set in the layout alone, as a hold uncertainty on the
    # SRAMs' clock pins, because their short input paths move most from
    # estimate to extraction.
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend macro_clocks "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [get_pins $macro_clocks]
}

proc write_timing_summary {folder} {
    with_output_to_variable setup { report_worst_slack -max -digits 3 }
    with_output_to_variable hold { report_worst_slack -min -digits 3 }
    with_output_to_variable total { report_tns -digits 3 }
    set summary [open $folder/timing.rpt w]
    puts $summary [string trim $setup]
    puts $summary [string trim $hold]
    puts $summary [string trim $total]
    close $summary
}

proc write_stage {name} {
    set folder $::env(BUILD_DIR)/$name
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Stops the stage on any supply pin left off its net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 5} { puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open} { error "$open supply pins are left unconnected" }
}
