source flow/load.tcl
source flow/ties.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/spares/spares.odb
read_timing
set block [ord::get_db_block]

# Shift paths are timed at the functional clock while the layout is built, so
# scan_en is left free here and in every later stage.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# LANES
# The output FIR's lanes lie in data-flow order east of the north macro row:
# lane 0 and the subtractor at the east end by the receive pins, the last
# lane westmost, next to the table update that its sums feed. Global
# placement holds each lane's cells to a band of the strip, and the bands
# are taken away after it, so that repair and legalization move freely.
if {$::env(LANE_BANDS)} {
    set west 0
    foreach name $::env(MACRO_NORTH_ROW) {
        foreach inst [$block getInsts] {
            if {[string match "$name.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
                set west [expr {max($west, [[$inst getBBox] xMax])}]
            }
        }
    }
    set west [expr {$west + round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set lanes [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match "$::env(UNIT_PREFIX)*" $name]} continue
        set name [string range $name [string length $::env(UNIT_PREFIX)] end]
        if {[regexp {^u_output_fir\.g_lane\[(\d+)\]\.} $name -> lane]} {
            dict lappend lanes $lane $inst
        } elseif {[string match u_canceller_output.* $name]} {
            dict lappend lanes subtractor $inst
        }
    }
    set count [expr {[dict size $lanes] - 1}]
    if {$count < 1 || ![dict exists $lanes subtractor]} { error "lane bands: found $count lanes" }

    # Bands of equal free area, walking west from the core's east edge one
    # micron at a time. The south row reaches into the western bands, so they
    # are wider.
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    set step [$block getDbUnitsPerMicron]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
    }
    set columns {}
    for {set x [$core xMax]} {$x > $west} {incr x -$step} {
        set free [expr {[$core yMax] - [$core yMin]}]
        foreach box $macro_boxes {
            if {$x > [$box xMin] - $halo && $x <= [$box xMax] + $halo} {
                set free [expr {$free - ([$box yMax] - [$box yMin]) - $halo}]
            }
        }
        lappend columns $x $free
    }
    set share [expr {[tcl::mathop::+ {*}[lmap {x free} $columns { set free }]] / double($count)}]
    set edges [list [$core xMax]]
    set sum 0.0
    foreach {x free} $columns {
        set sum [expr {$sum + $free}]
        if {$sum >= $share * [llength $edges] && [llength $edges] < $count} { lappend edges [expr {$x - $step}] }
    }
    lappend edges $west
    for {set lane 0} {$lane < $count} {incr lane} {
        set x1 [lindex $edges $lane]
        set x0 [lindex $edges [expr {$lane + 1}]]
        set region [odb::dbRegion_create $block lane_$lane]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
        set members [dict get $lanes $lane]
        if {$lane == 0} { lappend members {*}[dict get $lanes subtractor] }
        foreach inst $members { $region addInst $inst }
        puts [format "Lane %d: %d cells in x %.1f to %.1f um" $lane [llength $members] \
            [microns $x0] [microns $x1]]
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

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
