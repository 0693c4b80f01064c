source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/grid/grid.odb
read_timing
set block [ord::get_db_block]

# Shift paths are timed at the functional clock while the layout is built, so
# scan_en is left free here and they get their share of repair.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Serpentine order: the upper half of the band runs east, the lower half west,
# so that both ends of a chain lie at the west edge with the scan pins.
proc band_order {flops} {
    set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[location $inst] }]]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $by_y $half end]]
    lmap entry [concat $upper $lower] { lindex $entry 0 }
}

proc connect_pins {from to} {
    set net [$from getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$from getInst] getName]_scan"]
        $from connect $net
    }
    $to connect $net
}

set domains [dict create $::env(CORE_CLOCK_PORT) {} $::env(AXI_CLOCK_PORT) {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach bterm [$data getBTerms] {
            if {[$bterm getName] in $::env(SCAN_SYNCHRONIZER_INPUTS)} { lappend first_stages $inst }
        }
    }
}

set axi_chains $::env(SCAN_AXI_CHAINS)
set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {$chain ni $axi_chains} { lappend core_chains $chain }
}

foreach {port chains} [list $::env(CORE_CLOCK_PORT) $core_chains $::env(AXI_CLOCK_PORT) $axi_chains] {
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $port] { list $inst [lindex [location $inst] 1] }]]
    set flops [lmap entry $flops { lindex $entry 0 }]
    set count [llength $chains]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set order [band_order [lrange $flops $first $last]]

        # A synchronizer's first stage never ends a chain, so it goes first.
        set stages [lmap inst $order { expr {$inst in $first_stages ? $inst : [continue]} }]
        set order [concat $stages [lmap inst $order { expr {$inst in $first_stages ? [continue] : $inst} }]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set input_net [$scan_in getNet]
        if {$input_net eq "NULL"} {
            set input_net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $input_net
        }
        [[lindex $order 0] findITerm SCD] connect $input_net
        for {set position 1} {$position < [llength $order]} {incr position} {
            connect_pins [[lindex $order [expr {$position - 1}]] findITerm Q] [[lindex $order $position] findITerm SCD]
        }

        # The RTL ties the scan output low until now; its tie cell goes with it.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        set last_q [[lindex $order end] findITerm Q]
        if {[$last_q getNet] eq "NULL"} {
            $last_q connect [odb::dbNet_create $block "scan_out_$chain"]
        }
        $scan_out connect [$last_q getNet]
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {![llength $loads]} {
                foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tie_net
            }
        }
        puts "Scan chain $chain: [llength $order] flops on $port"
    }
}

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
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

global_connect
check_supplies
write_stage place
