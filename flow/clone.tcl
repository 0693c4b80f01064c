source flow/load.tcl
source flow/ties.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/place/place.odb
read_timing
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
set block [ord::get_db_block]
set limit $::env(CLONE_SINK_LIMIT)

# PORTS WITH A BUFFER
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 0 }
    set pins [$net getITerms]
    expr {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]}
}
set buffered_ports [lmap bterm [$block getBTerms] { expr {[port_buffered $bterm] ? $bterm : [continue]} }]

# Copies share their sources' reset ties until the ties are grouped again.
tie_release

# SINKS
# A register's sinks are the pins that its value reaches through buffers and
# inverters, each with the parity of the inverters on its way. Port buffers
# count as sinks, so that ports stay where they are.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_tree_cell {inst} {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return 0 }
    set net [output_net $inst]
    expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}
}

# Returns {sinks cells}: sinks as {iterm parity}, cells of the tree below the net.
proc tree_below {net parity} {
    set sinks {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            lappend cells $inst
            set inverted [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lassign [tree_below [output_net $inst] [expr {$parity ^ $inverted}]] more_sinks more_cells
            lappend sinks {*}$more_sinks
            lappend cells {*}$more_cells
        } else {
            lappend sinks [list $iterm $parity]
        }
    }
    list $sinks $cells
}

proc register_slack {inst} {
    set worst ""
    foreach output {Q Q_N} {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set value [get_property [get_pins "[$inst getName]/$output"] slack_max]
        if {$value ne "" && $value < 1e9 && ($worst eq "" || $value < $worst)} { set worst $value }
    }
    return $worst
}

# Reset and clock trees are left to their own repair: only registers whose
# sinks are all data pins are cloned.
proc register_tree {inst} {
    set sinks {}
    set cells {}
    foreach {output parity} {Q 0 Q_N 1} {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [tree_below [$iterm getNet] $parity] more_sinks more_cells
        lappend sinks {*}$more_sinks
        lappend cells {*}$more_cells
    }
    list $sinks $cells
}

set candidates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [register_tree $inst] sinks cells
    if {[llength $sinks] <= $limit} continue
    set pins [lmap sink $sinks { [[lindex $sink 0] getMTerm] getName }]
    if {"RESET_B" in $pins || "CLK" in $pins} continue
    lappend candidates [list $inst $sinks $cells [register_slack $inst]]
}
puts "Cloning: [llength $candidates] registers have more than $limit sinks"

# CHAIN SINKS
# A sink whose gate leads within a few gates to the data input of another
# cloned register stays on the source register. The sign-off comparison with
# the RTL found no partner for registers of a shift chain or phase ring whose
# links ran through copies.
set cloned_registers [dict create]
foreach candidate $candidates { dict set cloned_registers [[lindex $candidate 0] getName] 1 }

proc feeds_cloned_register {inst depth source} {
    set net [output_net $inst]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[string match sg13g2_sdf* [[$sink getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D" && [$sink getName] ne $source && [dict exists $::cloned_registers [$sink getName]]} { return 1 }
        } elseif {$depth > 0 && [feeds_cloned_register $sink [expr {$depth - 1}] $source]} {
            return 1
        }
    }
    return 0
}

proc is_chain_sink {sink source} {
    set iterm [lindex $sink 0]
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        return [expr {[[$iterm getMTerm] getName] eq "D" && [$inst getName] ne $source && [dict exists $::cloned_registers [$inst getName]]}]
    }
    feeds_cloned_register $inst 2 $source
}

# CLONES
# The buffer and inverter tree goes, the sinks are split into groups of nearby
# pins along the strip, and each group beyond the one nearest the register gets
# a copy placed at its centre. Inverted sinks hang on Q_N, or on one new
# inverter where the flop has none. Copies share the functional inputs and
# scan_en. The chains are stitched only after this, so that every copy takes
# its own place on a chain.
proc centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[[lindex $sink 0] getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

proc driven_net {inst output name} {
    set iterm [$inst findITerm $output]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] $name] }
    $iterm getNet
}

proc attach {register sinks name} {
    set even [lmap sink $sinks { expr {[lindex $sink 1] ? [continue] : [lindex $sink 0]} }]
    set odd [lmap sink $sinks { expr {[lindex $sink 1] ? [lindex $sink 0] : [continue]} }]
    foreach {pins output} [list $even Q $odd Q_N] {
        if {![llength $pins]} continue
        if {[$register findITerm $output] ne "NULL"} {
            set net [driven_net $register $output "${name}_$output"]
        } else {
            set block [ord::get_db_block]
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] "${name}_inverter"]
            [$inverter findITerm A] connect [driven_net $register Q "${name}_Q"]
            set net [odb::dbNet_create $block "${name}_inverted"]
            [$inverter findITerm Y] connect $net
            $inverter setLocation {*}[centre [lmap pin $pins { list $pin 1 }]]
            $inverter setPlacementStatus PLACED
        }
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
    }
}

set clones {}
# The tree is read again here: copies made earlier may have joined it.
foreach candidate $candidates {
    set inst [lindex $candidate 0]
    lassign [register_tree $inst] sinks cells
    set name [$inst getName]
    foreach sink $sinks { [lindex $sink 0] disconnect }
    foreach cell $cells {
        set cell_net [output_net $cell]
        odb::dbInst_destroy $cell
        if {$cell_net ne "NULL" && [llength [$cell_net getITerms]] == 0} { odb::dbNet_destroy $cell_net }
    }

    set chain_sinks [lmap sink $sinks { expr {[is_chain_sink $sink $name] ? $sink : [continue]} }]
    set sinks [lmap sink $sinks { expr {[is_chain_sink $sink $name] ? [continue] : $sink} }]
    if {[llength $chain_sinks]} {
        puts "Cloning: [llength $chain_sinks] sinks of $name lead to cloned registers and stay on it"
    }

    if {![llength $sinks]} {
        attach $inst $chain_sinks $name
        lappend clones [list $inst [llength $chain_sinks] [lindex $candidate 3] {}]
        continue
    }
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set by_x [lsort -integer -index 2 [lmap sink $sinks { list {*}$sink [lindex [[[lindex $sink 0] getInst] getLocation] 0] }]]
    set size [expr {double([llength $by_x]) / $groups}]
    set parts {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {round($group * $size)}]
        set last [expr {round(($group + 1) * $size) - 1}]
        lappend parts [lmap entry [lrange $by_x $first $last] { lrange $entry 0 1 }]
    }

    lassign [$inst getLocation] home_x home_y
    set nearest 0
    set best Inf
    for {set group 0} {$group < $groups} {incr group} {
        lassign [centre [lindex $parts $group]] x y
        set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $group
        }
    }

    set copies {}
    for {set group 0} {$group < $groups} {incr group} {
        set part [lindex $parts $group]
        if {$group == $nearest} {
            attach $inst [concat $part $chain_sinks] $name
            continue
        }
        set copy_name "${name}_clone[llength $copies]"
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SCD"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        $copy setLocation {*}[centre $part]
        $copy setPlacementStatus PLACED
        attach $copy $part $copy_name
        lappend copies $copy
    }
    lappend clones [list $inst [expr {[llength $sinks] + [llength $chain_sinks]}] [lindex $candidate 3] $copies]
}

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

# Follows a data net back through the port buffers to an input port.
proc data_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set domains [dict create $::env(CORE_CLOCK_PORT) {} $::env(AXI_CLOCK_PORT) {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
    if {[data_port [[$inst findITerm D] getNet]] in $::env(SCAN_SYNCHRONIZER_INPUTS)} { lappend first_stages $inst }
}
puts "Scan: [llength $first_stages] synchronizer first stages start their chains"
if {[llength $first_stages] != [llength $::env(SCAN_SYNCHRONIZER_INPUTS)]} {
    error "found [llength $first_stages] synchronizer first stages for [llength $::env(SCAN_SYNCHRONIZER_INPUTS)] inputs"
}

set axi_chains $::env(SCAN_AXI_CHAINS)
set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {$chain ni $axi_chains} { lappend core_chains $chain }
}

# The chain list is the scan shift test's input, one line a chain.
file mkdir $::env(BUILD_DIR)/clone
set chain_report [open $::env(BUILD_DIR)/clone/scan_chains.rpt w]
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
        puts $chain_report "Scan chain $chain: [llength $order] flops on $port"
    }
}
close $chain_report

# SCAN PORT BUFFERS
# The scan ports were joined after the port buffers were placed, so each one
# that meets a flop directly gets a buffer of its own.
proc add_port_buffer {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set pins [$net getITerms]
    if {[port_buffered $bterm]} return
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "${name}_buffer"]
    set inner [odb::dbNet_create $block "${name}_inner"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach pin $pins {
            $pin disconnect
            $pin connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    $buffer setLocation {*}[[[lindex $pins 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED

    # Setup repair removes a buffer that only adds delay, and sign-off wants
    # every port buffered, so the buffer is kept out of its reach.
    $buffer setDoNotTouch 1
    puts "Port [$bterm getName]: buffer added"
}

foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} { add_port_buffer $bterm }
}

# Copies took their sources' reset ties, so the ties are grouped again.
tie_constants
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
tie_repair

# Setup repair may take out the buffer behind a port when it rebuffers the
# net, and a port that had one after placement gets it back.
set bare 0
foreach bterm $buffered_ports {
    if {[port_buffered $bterm]} continue
    add_port_buffer $bterm
    incr bare
}
if {$bare} { detailed_placement }
check_placement

# REPORTS
set reports $::env(BUILD_DIR)/clone
file mkdir $reports
estimate_parasitics -placement
set table [open $reports/clone_report.txt w]
puts $table [format "%-64s %6s %6s %12s %12s" register sinks copies slack_before slack_after]
foreach clone $clones {
    lassign $clone inst sinks before copies
    set after [register_slack $inst]
    foreach copy $copies {
        set slack [register_slack $copy]
        if {$slack ne "" && ($after eq "" || $slack < $after)} { set after $slack }
    }
    puts $table [format "%-64s %6d %6d %12.3f %12.3f" [$inst getName] $sinks [llength $copies] $before $after]
}
close $table

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
with_output_to_variable slack { report_worst_slack -max -digits 3 }
set summary [open $reports/timing.rpt w]
puts $summary [string trim $slack]
close $summary
report_design_area
report_ties $reports/ties.rpt

global_connect
check_supplies
write_stage clone
