source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/final/final.odb
read_built_timing
read_spef $::env(ENDPOINT_SPEF)

# SETUP ENDPOINTS BY SLACK
set all [llength [find_timing_paths -path_delay max -slack_max 1e6 -group_path_count 1000000 -endpoint_path_count 1]]
foreach limit $::env(ENDPOINT_LIMITS) {
    set below [llength [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]]
    puts [format "endpoint_slack: %d of %d setup endpoints below %.3f ns" $below $all $limit]
}
