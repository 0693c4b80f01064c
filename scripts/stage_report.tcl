# INPUTS
foreach name {TECH_LEF CELL_LEF MACRO_LEF SLOW_LIB_FILES MACRO_SLOW_LIB_FILES FUNC_SDC MACRO_NAMES STAGE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {STAGE_DEF STAGE_NETLIST STAGE_SPEF WIRE_RC_FILE} {
    if {[info exists ::env($name)] && ![file readable $::env($name)]} { error "cannot read $name $::env($name)" }
}

# DESIGN
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
    read_liberty $lib
}
if {[info exists ::env(STAGE_DEF)]} {
    read_def $::env(STAGE_DEF)
} elseif {[info exists ::env(STAGE_NETLIST)]} {
    if {![info exists ::env(DESIGN)]} { error "set DESIGN to link STAGE_NETLIST" }
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(DESIGN)
} else {
    error "set STAGE_DEF or STAGE_NETLIST"
}
read_sdc $::env(FUNC_SDC)

# PARASITICS
# A routed design brings its SPEF. A placed one gets estimates from the
# placement, and a synthesized one is timed without wires. Clocks stay ideal
# in every case, because a stage's use of the period is its clock-to-output,
# logic and wire delay, and the tree's insertion delay is no part of that.
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
    set wires "SPEF $::env(STAGE_SPEF)"
} elseif {[info exists ::env(STAGE_DEF)]} {
    source $::env(WIRE_RC_FILE)
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set wires "none"
}

# REGISTER GROUPS
# A group is a register vector (its bits and clones) or one port of an SRAM.
set macro_names $::env(MACRO_NAMES)
set macros {}
foreach name $macro_names {
    set found [get_cells -quiet -filter "ref_name == $name"]
    if {![llength $found]} { error "no $name in the design" }
    set macros [concat $macros $found]
}
set registers {}
foreach cell [all_registers -cells] {
    if {![string match sg13g2_slgcp* [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] 1 }
}

proc register_group {name} {
    regsub {\$_.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# Returns the group that a pin feeds, or "" for pins that start no stage.
proc pin_group {pin} {
    global registers macro_names
    set cell [$pin instance]
    if {$cell eq "NULL"} { return "" }
    set name [get_full_name $cell]
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $cell ref_name] in $macro_names} {
        if {![regexp {^([AB])_} $pin_name -> port] || [string match *_CLK $pin_name]} { return "" }
        return "$name:$port"
    }
    if {[dict exists $registers $name] && $pin_name eq "D"} { return [register_group $name] }
    return ""
}

set members [dict create]
foreach name [dict keys $registers] {
    dict lappend members [register_group $name] $name
}

proc launch_pins {group} {
    global members
    if {[regexp {^(.*):([AB])$} $group -> cell port]} { return [get_pins $cell/${port}_CLK] }
    get_pins [lmap cell [dict get $members $group] { string cat $cell /CLK }]
}

proc output_pins {group} {
    global members
    if {[regexp {^(.*):([AB])$} $group -> cell port]} { return [get_pins $cell/${port}_DOUT*] }
    set pins {}
    foreach cell [dict get $members $group] {
        foreach name {Q Q_N} {
            set pin [get_pins -quiet $cell/$name]
            if {[llength $pin]} { lappend pins {*}$pin }
        }
    }
    return $pins
}

# TRANSMIT PATH
# The walk runs forward from the transmit port registers and stops at the
# output registers. A group that feeds itself holds state (a coefficient,
# a count or an enabled register) and is not walked through, which cuts
# every adaptation loop. The bulk delay SRAM is the only memory walked
# through. The history SRAMs return their words a fixed distance behind the
# write, not one cycle, so the walk ends at their write ports.
# A derivative that wraps the block names every unit under its instance.
set prefix [expr {[info exists ::env(UNIT_PREFIX)] ? $::env(UNIT_PREFIX) : ""}]
set prefix_pattern [string map {. \\.} $prefix]
set bulk_macro ${prefix}u_bulk_delay.u_macro
set memory_paths [dict create $bulk_macro:A $bulk_macro:B]

set start_groups {}
foreach pin [get_fanout -from [get_ports tx_*] -endpoints_only -flat] {
    set group [pin_group $pin]
    if {$group ne "" && $group ni $start_groups} { lappend start_groups $group }
}
set end_groups {}
foreach pin [get_fanin -to [get_ports {out_valid out_i[*] out_q[*]}] -startpoints_only -flat] {
    set cell [$pin instance]
    if {$cell ne "NULL" && [dict exists $registers [get_full_name $cell]]} {
        set group [register_group [get_full_name $cell]]
        if {$group ni $end_groups} { lappend end_groups $group }
    }
}
if {![llength $start_groups]} { error "no register takes tx_*" }
if {![llength $end_groups]} { error "no register drives out_*" }

set edges [dict create]
set feeds_itself {}
set visited [dict create]
set queue $start_groups
foreach group $queue { dict set visited $group 1 }
while {[llength $queue]} {
    set queue [lassign $queue group]
    if {$group in $end_groups} continue
    set targets [dict create]
    set outputs [output_pins $group]
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            set target [pin_group $pin]
            if {$target ne ""} { dict lappend targets $target $pin }
        }
    }
    if {[dict exists $memory_paths $group]} {
        dict set targets [dict get $memory_paths $group] memory
    }
    if {[dict exists $targets $group]} {
        lappend feeds_itself $group
        continue
    }
    dict set edges $group $targets
    foreach target [dict keys $targets] {
        if {![dict exists $visited $target]} {
            dict set visited $target 1
            lappend queue $target
        }
    }
}

dict for {from to} $memory_paths {
    if {![dict exists $edges $from]} { error "the walk never reaches $from" }
}

# Keep the groups from which an output register can be reached.
set reaches [dict create]
foreach group $end_groups { dict set reaches $group 1 }
set changed 1
while {$changed} {
    set changed 0
    dict for {group targets} $edges {
        if {[dict exists $reaches $group] || $group in $feeds_itself} continue
        foreach target [dict keys $targets] {
            if {[dict exists $reaches $target] && $target ni $feeds_itself} {
                dict set reaches $group 1
                set changed 1
                break
            }
        }
    }
}

# PIPELINE POSITIONS
# A group's position is the fewest cycles from the transmit port register
# to it. Port A of the bulk delay SRAM takes the write and the read address
# in the same cycle as the write, and port B returns the word one cycle
# later, so the link from A to B adds no cycle.
set position [dict create]
foreach group $start_groups { dict set position $group 0 }
set changed 1
while {$changed} {
    set changed 0
    dict for {group targets} $edges {
        if {![dict exists $position $group]} continue
        dict for {target pins} $targets {
            set next [expr {[dict get $position $group] + ($pins eq "memory" ? 0 : 1)}]
            if {![dict exists $position $target] || $next < [dict get $position $target]} {
                dict set position $target $next
                set changed 1
            }
        }
    }
}

# STAGE PATHS
# A path belongs to the stage that ends at its capturing group, so the
# tap products of the input FIR and the partial sums of the output FIR's
# transposed chain count in the stage of the adder they feed.
proc is_logic {cell} {
    global registers macro_names
    set kind [get_property $cell ref_name]
    expr {![regexp {^sg13g2_(buf|inv|dlygate)} $kind] && $kind ni $macro_names
          && ![dict exists $registers [get_full_name $cell]]}
}

proc pin_is_launch {pin} {
    global registers macro_names
    set cell [$pin instance]
    expr {[get_property $cell ref_name] in $macro_names || [dict exists $registers [get_full_name $cell]]}
}

# Returns the longest path's delay from the launching clock pin to the
# capturing data pin (clock to output, logic and wires, no clock latency or
# setup), its logic cells and its launching instance. The worst rising and
# the worst falling path of each capturing pin are taken, and the longest of
# them judges the stage: where setup differs by pin and edge, as at an SRAM's
# address and enables, the path with the least slack need not be the one
# that uses the most time.
proc worst_path {from to} {
    set longest {}
    foreach edge {-rise_to -fall_to} {
        set arguments [list $edge $to -path_delay max -group_path_count [llength $to] -endpoint_path_count 1]
        if {[llength $from]} { lappend arguments -from $from }
        # The path ends of one search are gone once the next begins, so each
        # is read before the other edge is searched.
        set result [longest_path [find_timing_paths {*}$arguments] $to]
        if {[llength $result] && (![llength $longest] || [lindex $result 0] > [lindex $longest 0])} { set longest $result }
    }
    return $longest
}

proc longest_path {ends to} {
    if {![llength $ends]} { return {} }
    set path_end ""
    set delay ""
    foreach end $ends {
        set end_delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
        if {$delay eq "" || $end_delay > $delay} {
            set delay $end_delay
            set path_end $end
        }
    }
    set period [get_property [$path_end target_clk] period]
    if {![string is double -strict $delay] || ![string is double -strict $period] || $period <= 0} {
        error "unreadable path delay '$delay' or period '$period'"
    }
    set cells {}
    set launch ""
    # The pins run from the capturing pin back to the clock source, and the
    # launching output ends the data part.
    foreach pin [[$path_end path] pins] {
        set cell [$pin instance]
        if {[get_property $pin direction] eq "output" && ![is_logic $cell] && [pin_is_launch $pin]} {
            set launch [get_full_name $cell]
            break
        }
        set name [get_full_name $cell]
        if {$name ni $cells && [is_logic $cell]} { lappend cells $name }
    }
    if {$launch eq ""} { error "no launching register on the path to [get_full_name [lindex $to 0]]" }
    list $delay $period [llength $cells] $launch
}

set rows {}
set period ""
dict for {group targets} $edges {
    if {![dict exists $reaches $group]} continue
    dict for {target pins} $targets {
        if {$pins eq "memory" || $target in $feeds_itself} continue
        set result [worst_path [launch_pins $group] $pins]
        if {![llength $result]} { error "no timed path from $group to $target" }
        lassign $result delay period cells
        # An SRAM read counts as logic, with its clock to output.
        set logic [expr {$cells > 0 || [string match *:? $group]}]
        set kind [expr {[dict exists $reaches $target] ? "path" : "adaptation"}]
        lappend rows [list [expr {[dict get $position $target] - 1}] $kind $delay $cells $logic $group $target]
    }
}

# The bulk delay SRAM's addresses and enables come from registers off the
# transmit path, but they are set up in the write cycle, so they are judged
# with that stage.
foreach port {A B} {
    set address_pins [get_pins -quiet [list $bulk_macro/${port}_ADDR* $bulk_macro/${port}_MEN \
        $bulk_macro/${port}_REN $bulk_macro/${port}_WEN]]
    if {![llength $address_pins]} { error "no address pins on $bulk_macro port $port" }
    set result [worst_path {} $address_pins]
    if {![llength $result]} continue
    lassign $result delay period cells launch
    if {![dict exists $registers $launch] && [get_property [get_cells $launch] ref_name] ni $macro_names} {
        error "port $port address path starts at $launch, which is not a register"
    }
    lappend rows [list [expr {[dict get $position $bulk_macro:A] - 1}] address $delay $cells \
        [expr {$cells > 0}] [register_group $launch] $bulk_macro:$port]
}
if {$period eq ""} { error "no stage was timed" }

# REPORT
set report [open $::env(STAGE_REPORT) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

set last_stage -1
foreach group $end_groups {
    if {[dict exists $position $group] && [dict get $position $group] - 1 > $last_stage} {
        set last_stage [expr {[dict get $position $group] - 1}]
    }
}
if {$last_stage < 0} { error "the walk never reaches an output register" }
set half [expr {$period / 2.0}]
set failures 0
set problems {}

line "Transmit path stages at the slow corner, wires: $wires"
line [format "Period %.3f ns, a stage with logic needs %.3f ns. Cycle m-19 holds the transmit port register." $period $half]
line ""
line [format "%-5s %-6s %-8s %-8s %-5s %-8s %s -> %s" stage cycle worst_ns margin cells verdict from to]
for {set stage 0} {$stage <= $last_stage} {incr stage} {
    set judged [lsort -real -decreasing -index 2 [lsearch -all -inline -regexp $rows "^$stage (path|address) "]]
    set cycle [expr {$stage == 19 ? "m" : "m-[expr {19 - $stage}]"}]
    if {![llength $judged]} {
        line [format "%-5d %-6s %-8s %-8s %-5s %-8s %s" $stage $cycle - - - MISSING "no register-to-register path"]
        lappend problems "stage $stage has no path"
        continue
    }
    lassign [lindex $judged 0] - - delay cells - from to
    set logic 0
    foreach row $judged { if {[lindex $row 4]} { set logic 1 } }
    set margin [expr {$delay - $half}]
    if {!$logic} {
        set verdict "no logic"
    } elseif {$margin < 0} {
        set verdict FAIL
        incr failures
    } else {
        set verdict ok
    }
    line [format "%-5d %-6s %-8.3f %+-8.3f %-5d %-8s %s -> %s" $stage $cycle $delay $margin $cells $verdict $from $to]
}

line ""
line "Every path by stage. Kind path is on the transmit path, address is the bulk delay SRAM's address,"
line "and adaptation leaves the transmit path to serve only the adaptation and is never judged."
line [format "%-5s %-11s %-8s %-5s %s -> %s" stage kind delay_ns cells from to]
foreach row [lsort -integer -index 0 [lsort -real -decreasing -index 2 $rows]] {
    lassign $row stage kind delay cells logic from to
    line [format "%-5d %-11s %-8.3f %-5d %s -> %s" $stage $kind $delay $cells $from $to]
}

# UNIT BOUNDARIES
# The groups that end each unit must sit at the cycle that the
# specification gives them, which also fixes the 20 cycles from the
# transmit port to the subtractor. A bypassed or added register moves them.
set boundaries {
    {^x_[iq]$}                                                                0
    {^u_bulk_delay\.u_macro:[AB]$}                                            1
    {^u_bulk_delay_logic\.(read_sample|held_sample_late)$}                    2
    {^u_input_fir\.u_[iq]$}                                                   4
    {^u_magnitude\.mag$}                                                      10
    {^u_gain_(even|odd)\.u_macro:A$}                                          11
    {^u_gain_interpolator\.gain_[iq]$}                                        14
    {^u_gain_multiplier\.v_[iq]$}                                             16
    {^u_output_fir\.g_lane\[[0-9]+\]\.u_lane\.broadcast_[iq]$}                17
    {^u_output_fir\.g_lane\[0\]\.u_lane\.g_tap\[0\]\.g_present\.partial_[iq]$} 19
    {^u_canceller_output\.out_[iq]$}                                          20
}
foreach {pattern expected} $boundaries {
    set pattern "^$prefix_pattern[string range $pattern 1 end]"
    set found 0
    dict for {group -} $reaches {
        if {![regexp $pattern $group]} continue
        incr found
        if {![dict exists $position $group]} {
            lappend problems "$group has no position"
        } elseif {[dict get $position $group] != $expected} {
            lappend problems "$group at cycle [dict get $position $group] after the port register, expected $expected"
        }
    }
    if {!$found} { lappend problems "no group matches $pattern" }
}

# Every unit of the transmit path must carry a judged path, so that a
# renamed or cut path fails rather than passing short.
foreach unit {u_bulk_delay u_input_fir. u_magnitude. u_gain_even. u_gain_odd. u_gain_table. u_gain_interpolator.
              u_gain_multiplier. u_output_fir. u_canceller_output.} {
    set found 0
    foreach row $rows {
        if {[lindex $row 1] ne "adaptation" && ([string match $prefix$unit* [lindex $row 5]] || [string match $prefix$unit* [lindex $row 6]])} {
            set found 1
            break
        }
    }
    if {!$found} { lappend problems "unit $unit carries no path" }
}

line ""
foreach problem $problems { line "ERROR $problem" }
line "[expr {$last_stage + 1}] stages, $failures failing, [llength $problems] errors"
close $report
if {$failures || [llength $problems]} { exit 1 }
