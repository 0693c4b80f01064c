source flow/load.tcl
source flow/ties.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/spares/spares.odb
read_timing
set block [ord::get_db_block]

# Shift paths are timed at the functional clock while the layout is built, so
# scan_en is left free here and in every later stage.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
tie_constants
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
tie_repair
check_placement

# REPORTS
set reports $::env(BUILD_DIR)/place
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_ties $reports/ties.rpt

global_connect
check_supplies
write_stage place
