# DESIGN
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
    read_liberty $lib
}
if {[info exists ::env(STAGE_DEF)]} {
    read_def $::env(STAGE_DEF)
} elseif {[info exists ::env(STAGE_NETLIST)]} {
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(DESIGN)
} else {
    error "set STAGE_DEF or STAGE_NETLIST"
}
read_sdc $::env(FUNC_SDC)

# PARASITICS
# A routed design brings its SPEF and a built clock tree. A placed one gets
# estimates from the placement, and a synthesized one is timed without wires.
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
    set_propagated_clock [all_clocks]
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
set macro_name $::env(MACRO_NAME)
set macros [get_cells -quiet -filter "ref_name == $macro_name"]
if {![llength $macros]} { error "no $macro_name in the design" }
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
    global registers macro_name
    set cell [$pin instance]
    if {$cell eq "NULL"} { return "" }
    set name [get_full_name $cell]
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $cell ref_name] eq $macro_name} {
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
# a count or an enabled register) and is left out, which cuts every
# adaptation loop, so what remains is the feed-forward transmit path.
# The bulk delay SRAM is the only memory on that path: its samples are
# written on port A and read back on port B.
set memory_paths [dict create u_bulk_delay.u_macro:A u_bulk_delay.u_macro:B]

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

# Depth of each group from the transmit port, for the order of the report
set depth [dict create]
foreach group $start_groups { dict set depth $group 0 }
set frontier $start_groups
while {[llength $frontier]} {
    set next {}
    foreach group $frontier {
        if {![dict exists $edges $group]} continue
        foreach target [dict keys [dict get $edges $group]] {
            if {[dict exists $reaches $target] && ![dict exists $depth $target]} {
                dict set depth $target [expr {[dict get $depth $group] + 1}]
                lappend next $target
            }
        }
    }
    set frontier $next
}

# STAGE DELAYS
# A stage's delay runs from the launching clock pin to the capturing data
# pin: clock to output, logic and wires, without clock latency or setup.
proc is_logic {cell} {
    global registers macro_name
    set kind [get_property $cell ref_name]
    expr {![regexp {^sg13g2_(buf|inv|dlygate)} $kind] && $kind ne $macro_name
          && ![dict exists $registers [get_full_name $cell]]}
}

proc pin_is_launch {pin} {
    global registers macro_name
    set cell [$pin instance]
    expr {[get_property $cell ref_name] eq $macro_name || [dict exists $registers [get_full_name $cell]]}
}

set rows {}
dict for {group targets} $edges {
    if {![dict exists $reaches $group]} continue
    dict for {target pins} $targets {
        if {![dict exists $reaches $target] || $target in $feeds_itself} continue
        if {$pins eq "memory"} {
            lappend rows [list [dict get $depth $group] $group $target "" 0 "" "memory" ""]
            continue
        }
        set ends [find_timing_paths -from [launch_pins $group] -to $pins -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { error "no timed path from $group to $target" }
        set path_end [lindex $ends 0]
        set delay [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]
        set period [get_property [$path_end target_clk] period]
        set cells {}
        set kinds {}
        # The path's pins run from the capturing pin back to the clock
        # source. The launching output ends the data part.
        foreach pin [[$path_end path] pins] {
            set cell [$pin instance]
            if {[get_property $pin direction] eq "output" && ![is_logic $cell]
                && [pin_is_launch $pin]} break
            set name [get_full_name $cell]
            if {$name ni $cells && [is_logic $cell]} {
                lappend cells $name
                lappend kinds [get_property $cell ref_name]
            }
        }
        # An SRAM read counts as logic, with its clock to output.
        set logic [expr {[llength $cells] > 0 || [string match *:? $group]}]
        lappend rows [list [dict get $depth $group] $group $target [sta::time_sta_ui $delay] $logic $period \
            [llength $cells] [lrange [lsort -unique $kinds] 0 2]]
    }
}

# REPORT
set report [open $::env(STAGE_REPORT) w]
set failures 0
set stages 0
proc line {text} {
    global report
    puts $text
    puts $report $text
}
line "Transmit path stages at the slow corner, wires: $wires"
line "[llength $start_groups] start groups, [llength $end_groups] end groups, [llength $feeds_itself] state groups left out"
line [format "%-5s %-8s %-6s %-7s %s -> %s" depth delay_ns cells result from to]
foreach row [lsort -integer -index 0 $rows] {
    lassign $row level from to delay logic period cells kinds
    if {$cells eq "memory"} {
        line [format "%-5d %-8s %-6s %-7s %s -> %s" $level - - memory $from $to]
        continue
    }
    incr stages
    if {!$logic} {
        set result "wire"
    } elseif {$delay < $period / 2.0} {
        set result "FAIL"
        incr failures
    } else {
        set result "ok"
    }
    line [format "%-5d %-8.3f %-6d %-7s %s -> %s  %s" $level $delay $cells $result $from $to \
        [string map {sg13g2_ ""} $kinds]]
}

# UNITS
# Every unit of the transmit path must carry at least one stage, so that a
# renamed or cut path fails rather than passing short.
set missing {}
foreach unit {u_bulk_delay u_input_fir. u_magnitude. u_gain_even. u_gain_odd. u_gain_table. u_gain_interpolator. u_gain_multiplier.
              u_output_fir. u_canceller_output.} {
    set found 0
    foreach row $rows {
        if {[string match $unit* [lindex $row 1]] || [string match $unit* [lindex $row 2]]} { set found 1; break }
    }
    if {!$found} { lappend missing $unit }
}
if {[llength $missing]} {
    line "missing units: [join $missing]"
    incr failures
}
line "$stages stages, $failures failures"
close $report
if {$failures} { exit 1 }
