source flow/load.tcl
source flow/ties.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/clone/clone.odb {slow fast}
read_timing
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set block [ord::get_db_block]

# CLOCK TREES
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold at most eight sinks. The SRAM clock pins are sinks like the flops.
# A strong root and buffers far apart carry core_clk across the strip in
# few levels, which keeps the latency and with it what the on-chip
# variation derates take from every path. Each level is sized to its load,
# and a leaf drives a few flops over a short wire, so it gets a small buffer.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_buffer $::env(CTS_LEAF_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    {*}$::env(CTS_TOOL_OPTIONS)

# SMALL CLOCK NETS
# The tree builder can leave a gated clock of a few registers without a
# buffer of its own, and sign-off counts such a branch as a missing tree.
# Each clock net that still drives a register or SRAM clock pin straight
# from a port or a clock gate gets one buffer.
proc clock_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $::env(CLOCK_GATE_CELL) [[[$iterm getInst] getMaster] getName]]} { return gate }
    }
    return ""
}

proc is_clock_sink {iterm} {
    set mterm [$iterm getMTerm]
    if {[[[$iterm getInst] getMaster] isBlock]} { return [expr {[$mterm getSigType] eq "CLOCK"}] }
    expr {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] && [$mterm getName] eq "CLK"}
}

set small 0
foreach net [$block getNets] {
    if {[clock_driver $net] eq ""} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [is_clock_sink $iterm] ? $iterm : [continue]} }]
    if {![llength $sinks]} continue
    set name [$net getName]
    insert_buffer -net $name -buffer_cell $::env(CTS_SMALL_BUFFER) \
        -buffer_name "clock_buffer_$small" -net_name "clock_net_$small"
    puts "Clock net $name: one buffer for [llength $sinks] sinks"
    incr small
}
puts "Small clock nets buffered: $small"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, which the
# constraints find once the tree is marked as built.
read_built_timing

# SRAM CLOCKS
# A read leaves only a few hundred ps of the period after the SRAM's
# clock-to-output, while the SRAM's own inputs have over a nanosecond to
# spare. Each SRAM therefore takes its clock between SRAM_CLOCK_ADVANCE and
# that plus SRAM_CLOCK_TOLERANCE ahead of the registers' mean arrival at the
# slow corner. Both clock pins move from their leaf to a buffer beside the
# SRAM, which is fed from a trunk net above the leaf and trimmed with delay
# buffers, in rounds until every SRAM lies in that window.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return "" }
        return $inst
    }
    return ""
}

# A clock pin's rising arrival at the slow corner, midway between early and
# late, as the registers' mean is taken.
proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The clock pins that the tree reaches. The BIST clocks are tied off.
proc macro_clock_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        expr {[tree_driver [$iterm getNet]] ne "" ? $iterm : [continue]}
    }
}

estimate_parasitics -placement
set advance $::env(SRAM_CLOCK_ADVANCE)
set window $::env(SRAM_CLOCK_TOLERANCE)
set macro_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set srams {}
set destroyed {}
foreach inst $macros {
    set name [$inst getName]
    set pins [macro_clock_pins $inst]
    if {[llength $pins] != 2} { error "$name has [llength $pins] clock pins on the tree, not 2" }
    set leaf_net [[lindex $pins 0] getNet]
    set before [pin_arrival [lindex $pins 0]]

    # Trunk nets above the leaf, latest first.
    set trunk {}
    set net $leaf_net
    while {[set driver [tree_driver $net]] ne ""} {
        set input_net [[$driver findITerm A] getNet]
        if {[tree_driver $input_net] eq ""} break
        lappend trunk $input_net
        set net $input_net
    }

    # The buffer sits between the SRAM's clock pins.
    set xs {}
    set ys {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block $macro_buffer "${name}_clock_buffer"]
    $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [tcl::mathfunc::min {*}$ys]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "${name}_clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $sram_net
    }

    # A leaf that served the SRAM alone goes, with any trunk buffer left idle.
    set net $leaf_net
    while {![load_count $net]} {
        set driver [tree_driver $net]
        if {$driver eq ""} break
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        lappend destroyed $net
        odb::dbNet_destroy $net
        set net $input_net
    }
    dict set srams $name [dict create pins $pins buffer $buffer net $sram_net trunk $trunk level -1 trims 0 before $before]
}

# The trunk nets that are left, and that have room under the fanout limit.
dict for {name sram} $srams {
    set trunk [lmap net [dict get $sram trunk] { expr {$net in $destroyed ? [continue] : $net} }]
    if {![llength $trunk]} { error "no clock trunk is left above $name" }
    dict set srams $name trunk $trunk
}

proc feed_sram {name level} {
    global srams
    set input [[dict get $srams $name buffer] findITerm A]
    set trunk [dict get $srams $name trunk]
    while {$level < [llength $trunk] && [load_count [lindex $trunk $level]] >= $::env(MAX_FANOUT)} { incr level }
    if {$level >= [llength $trunk]} { error "no trunk net above $name is early enough for its window" }
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $trunk $level]
    dict set srams $name level $level
}
dict for {name sram} $srams { feed_sram $name 0 }

# A delay buffer goes in at the SRAM's net, so the newest one drives the
# clock pins. It goes, and the cell before it drives the pins again.
proc remove_trim {name} {
    global srams
    set net [dict get $srams $name net]
    set trim [tree_driver $net]
    if {$trim eq "" || [[$trim getMaster] getName] ne $::env(CLOCK_DELAY_BUFFER)} {
        error "the clock pins of $name are not driven by a delay buffer"
    }
    set input_net [[$trim findITerm A] getNet]
    set source [lindex [lmap iterm [$input_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    odb::dbInst_destroy $trim
    $source disconnect
    $source connect $net
    odb::dbNet_destroy $input_net
    dict set srams $name trims [expr {[dict get $srams $name trims] - 1}]
}

# Each round moves a late SRAM one trunk net up and gives an early one a
# delay buffer, against the mean as the new buffers leave it.
for {set round 1} {$round <= $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
    set latest [expr {$mean - $advance}]
    set earliest [expr {$latest - $window}]
    set settled 1
    set moves {}
    dict for {name sram} $srams {
        set arrival [pin_arrival [lindex [dict get $sram pins] 0]]
        set trims [dict get $sram trims]
        if {$arrival > $latest && $trims} {
            remove_trim $name
            lappend moves [format "%s %.3f less delay" $name $arrival]
        } elseif {$arrival > $latest} {
            feed_sram $name [expr {[dict get $sram level] + 1}]
            lappend moves [format "%s %.3f up" $name $arrival]
        } elseif {$arrival < $earliest} {
            insert_buffer -net [[dict get $sram net] getName] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
                -buffer_name "${name}_clock_delay_$trims" -net_name "${name}_clock_delay_net_$trims"
            dict set srams $name trims [incr trims]
            lappend moves [format "%s %.3f more delay" $name $arrival]
        }
    }
    puts [format "SRAM clocks, round %d: mean %.3f ns, window %.3f to %.3f ns, %s" $round $mean $earliest $latest \
        [expr {[llength $moves] ? [join $moves {, }] : "settled"}]]
    if {[llength $moves]} { set settled 0 }
    if {$settled} break
}
if {!$settled} { error "the SRAM clocks did not settle in their window in $::env(SRAM_CLOCK_ROUNDS) rounds" }
puts [format "SRAM clocks: registers' mean arrival %.3f ns at the slow corner, window %.3f to %.3f ns, %d rounds" \
    $mean $earliest $latest $round]
dict for {name sram} $srams {
    set arrival [pin_arrival [lindex [dict get $sram pins] 0]]
    puts [format "  %-26s before %.3f ns, now %.3f ns (advance %.3f ns), from %s with %d delay buffers" \
        $name [dict get $sram before] $arrival [expr {$mean - $arrival}] \
        [[[[dict get $sram buffer] findITerm A] getNet] getName] [dict get $sram trims]]
}

# CLOCK BALANCE
# axi_clk and core_clk meet on timed paths, but the axi_clk tree is far
# shorter than core_clk's, which spans the strip. Without a balance, hold
# repair pads the crossings by the whole difference and setup fails on them.
# Buffers go in at the axi_clk port until its mean arrival at the registers
# reaches core_clk's at the slow corner.
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
set arrival [mean_clock_arrival axi_clk slow]
puts [format "Clock balance: core_clk %.3f ns, axi_clk %.3f ns" $target $arrival]
set delays 0
while {$target - $arrival > $::env(CLOCK_BALANCE_TOLERANCE)} {
    set port_net [[[$block findBTerm $::env(AXI_CLOCK_PORT)] getNet] getName]
    insert_buffer -net $port_net -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
        -buffer_name "clock_delay_$delays" -net_name "clock_delay_net_$delays"
    incr delays
    if {$delays > $::env(CLOCK_DELAY_LIMIT)} { error "axi_clk needs more than $::env(CLOCK_DELAY_LIMIT) delay buffers" }
    estimate_parasitics -placement
    set arrival [mean_clock_arrival axi_clk slow]
}
puts [format "Clock balance: %d buffers, axi_clk now %.3f ns" $delays $arrival]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
tie_repair 0.0
check_placement

# REPORTS
set reports $::env(BUILD_DIR)/cts
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/worst_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
write_timing_summary $reports
report_ties $reports/ties.rpt
report_design_area

# CLOCK TREE BY LEVEL
# Level 0 is driven by the clock port. Clock gates count as a level, like the
# buffers, and a level's load is the capacitance of the nets that its cells
# drive, wires and pins together.
proc clock_tree_levels {port report} {
    set scene [sta::cmd_scene]
    set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set level 0
    puts $report "Clock port $port"
    puts $report [format "%5s %6s %6s %8s %9s %9s %15s  %s" level cells sinks fanout "load fF" "max fF" "arrival ns" cells]
    while {[llength $frontier]} {
        set next {}
        set masters [dict create]
        set loads {}
        set fanouts {}
        set arrivals {}
        set sinks 0
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
                    incr sinks
                    continue
                }
                dict incr masters $master
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set output_net [$output getNet]
                    lappend next $output_net
                    lappend loads [expr {[[sta::find_net [$output_net getName]] capacitance $scene max] * 1e15}]
                    lappend fanouts [llength [lmap load [$output_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
                    lappend arrivals [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] arrival_max_rise]
                }
            }
        }
        set count [llength $loads]
        if {$count} {
            puts $report [format "%5d %6d %6d %8.2f %9.1f %9.1f %7.3f-%-7.3f  %s" $level $count $sinks \
                [expr {[tcl::mathop::+ {*}$fanouts] / double($count)}] \
                [expr {[tcl::mathop::+ {*}$loads] / $count}] [tcl::mathfunc::max {*}$loads] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [lsort -stride 2 -index 0 $masters]]
        } else {
            puts $report [format "%5d %6d %6d" $level 0 $sinks]
        }
        set frontier $next
        incr level
    }
}

set report [open $reports/clock_tree.rpt w]
puts $report "Arrivals at the slow corner, loads from placement estimates."
foreach port [list $::env(CORE_CLOCK_PORT) $::env(AXI_CLOCK_PORT)] {
    clock_tree_levels $port $report
    puts $report ""
}
close $report

# POWER
# A reading for comparing clock trees, not a sign-off figure: slow corner,
# placement estimates, clocks toggling at their own period and data inputs
# at 0.1 of a core_clk period. Scan enable and the resets are held still.
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports [list $::env(SCAN_ENABLE_PORT) {*}$::env(SCAN_SYNCHRONIZER_INPUTS)]] -activity 0
set report [open $reports/power.rpt w]
puts $report "Activity: clocks at their period, data inputs 0.1 per core_clk period, $::env(SCAN_ENABLE_PORT) and $::env(SCAN_SYNCHRONIZER_INPUTS) still."
puts $report "Corner: slow, wires from placement estimates. For comparing clock trees only."
close $report
report_power -corner slow -digits 4 >> $reports/power.rpt
report_power -corner slow -digits 4

# SCAN ENABLE TREE
# scan_en reaches every scan flop, so its port must drive a buffer tree and
# no net of that tree may exceed the fanout limit.
proc enable_tree {net depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [llength $loads]
    set deepest $depth
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [enable_tree [$output getNet] [expr {$depth + 1}]] width level
            set widest [expr {max($widest, $width)}]
            set deepest [expr {max($deepest, $level)}]
        }
    }
    list $widest $deepest
}
lassign [enable_tree [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] 0] widest deepest
puts "Scan enable tree: $deepest levels, largest fanout $widest"
if {$widest > $::env(MAX_FANOUT)} { error "the scan enable tree has a net of fanout $widest" }

global_connect
check_supplies
write_stage cts
