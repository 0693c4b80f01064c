# NEW REGISTER PATHS
# Times the hand-off netlist at one corner with that corner's SPEF and reports
# the worst setup and hold path into and out of each register of a change.
foreach lib $::env(PATHS_LIBERTY) { read_liberty $lib }
read_verilog $::env(VIEWS_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(PATHS_MODE).sdc
read_spef $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(PATHS_CORNER).spef

set registers {}
foreach pattern $::env(PATHS_REGISTERS) {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { puts "new_register_paths: FAIL, $pattern matches no cell"; exit 1 }
    lappend registers {*}$found
}
# The clock's arrival at each register is read from its worst launch path.
proc clock_latency {register} {
    set clock_pins [get_pins -quiet -of_objects $register -filter "is_clock"]
    if {![llength $clock_pins]} { return "none" }
    # The body runs in the helper's own scope, so the pins are passed by value.
    with_output_to_variable text [list report_checks -from $clock_pins -path_delay max -format full_clock_expanded]
    # The launch edge may be a later one of the clock, so it is taken off.
    if {![regexp -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $text -> edge]} { return "none" }
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[\^v] \S+/CLK } $line -> delay time]} { return [format %.3f [expr {$time - $edge}]] }
    }
    return "none"
}

set report [open $::env(PATHS_REPORT) w]
puts $report "$::env(PATHS_MODE) mode, $::env(PATHS_CORNER) corner"
puts $report [format "%-52s %9s %9s %9s %9s %9s" register "latency" "setup in" "setup out" "hold in" "hold out"]
foreach register $registers {
    set name [get_full_name $register]
    set figures [list [clock_latency $register]]
    foreach {kind direction} {max to max from min to min from} {
        set paths [find_timing_paths -path_delay $kind -$direction $register -group_path_count 1]
        lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $report [format "%-52s %9s %9s %9s %9s %9s" $name {*}$figures]
}
close $report
puts "new_register_paths: [llength $registers] registers in $::env(PATHS_REPORT)"
