source flow/load.tcl
source flow/ties.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/cts/cts.odb {slow fast}
read_built_timing
set reports $::env(BUILD_DIR)/route
file mkdir $reports

# GLOBAL ROUTE
# Metal2 carries most pin access, so it keeps the largest reserve, and the
# upper layers give little away.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
# On global routes the design-rule repair splits nets that break no limit,
# which a later setup repair may or may not take back. A level may keep it to
# nets that miss a limit, as the ECO stage does.
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$::env(ROUTE_DESIGN_REPAIR) eq "all" || $limit_misses} { repair_design }
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
tie_repair 0.0
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/global_paths.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
global_connect

# DETAILED ROUTE
detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -output_drc $reports/drc.rpt \
    -verbose 1
check_antennas -report_file $reports/antenna.rpt

# REPORTS
report_design_area
report_ties $reports/ties.rpt
write_stage route
