foreach name {DESIGN FILL_NETLIST FILL_LIBERTY FILL_SPEF FILL_SDC FILL_MODE FILL_CORNER FILL_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fill_timing: FAIL, $name is not set"
        exit 1
    }
}

# A section left from an earlier run must not stand for this one.
file delete $::env(FILL_REPORT)
foreach file [concat $::env(FILL_NETLIST) $::env(FILL_LIBERTY) $::env(FILL_SPEF) $::env(FILL_SDC)] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "fill_timing: FAIL, no $file"
        exit 1
    }
}

# DESIGN AND PARASITICS
foreach lib $::env(FILL_LIBERTY) { read_liberty $lib }
read_verilog $::env(FILL_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(FILL_SPEF)

# CONSTRAINTS
# As in sign-off: the port budgets count from the mean clock arrival, which
# needs the extracted tree, so the SPEF comes first. It is read again after
# the constraints, because an arrival asked for by them fixes each net's
# reduced model and the output loads would not reach it.
set ::clock_tree_built 1
set root [pwd]
foreach sdc $::env(FILL_SDC) {
    if {[catch { source [file normalize $sdc] } message]} {
        puts "fill_timing: FAIL, $sdc: $message"
        exit 1
    }
    cd $root
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FILL_SPEF)

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "fill_timing: FAIL, no annotation count"
    exit 1
}

# SLACK
set report [open $::env(FILL_REPORT) w]
puts $report "mode $::env(FILL_MODE) corner $::env(FILL_CORNER) parasitics $::env(FILL_SPEF)"
puts $report "unannotated drivers $unannotated"
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "fill_timing: FAIL, no $side paths"
        exit 1
    }
    set worst [get_property [lindex $ends 0] slack]
    puts $report [format "worst %s %.4f" $side $worst]
    foreach end [lrange $ends 0 99] {
        puts $report [format "end %s %.4f %s %s" $side [get_property $end slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
}
close $report

# PATHS
# The nets of the five worst paths of each side, with their loads, for the
# fill's capacitance on them.
report_checks -path_delay max -group_path_count 5 -fields {net cap slew} -digits 4 > [file rootname $::env(FILL_REPORT)]_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {net cap slew} -digits 4 > [file rootname $::env(FILL_REPORT)]_hold_paths.rpt
puts "fill_timing: $::env(FILL_MODE) $::env(FILL_CORNER) [file tail $::env(FILL_SPEF)] done"
