source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/eco/eco.odb {slow fast}
read_built_timing
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/final
file mkdir $reports

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b next to
# routed Metal1.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies

# ROUTING CHECKS
# The router's check returns nothing, so its markers are counted in the
# report that it writes.
file delete $reports/drc.rpt
detailed_route -check_only -output_drc $reports/drc.rpt
set report [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set open_wiring [check_wiring]
set antennas [check_antennas -report_file $reports/antenna.rpt]

# Every signal net with more than one pin must have wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {[incr unrouted] <= 10} { puts "Unrouted net [$net getName]" }
    }
}

set summary [open $reports/route_checks.rpt w]
puts $summary "router violations $markers"
puts $summary "wiring faults $open_wiring"
puts $summary "antenna violations $antennas"
puts $summary "unrouted nets $unrouted"
close $summary
puts "Routing checks: $markers router violations, $open_wiring wiring faults, $antennas antenna violations, $unrouted unrouted nets"

# TIMING
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/worst_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
write_timing_summary $reports
report_design_area

# RESULTS
write_stage final
write_verilog $reports/final.v
