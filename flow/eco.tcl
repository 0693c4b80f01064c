source flow/load.tcl
set_thread_count $::env(THREADS)
set routed $::env(BUILD_DIR)/route
read_stage $routed/route.odb {slow fast}
read_built_timing
set block [ord::get_db_block]
set design [$block getName]
set reports $::env(BUILD_DIR)/eco
file mkdir $reports
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# CUT RESISTANCE
# The database holds the estimates' via resistance, a tenth of the technology
# LEF's. Extraction takes the LEF's values, as in the hand-off views, and the
# repairs and routes keep the estimates' own.
set lef [open $::env(TECH_LEF)]
set tech_text [regsub -all -line {#.*$} [read $lef] ""]
close $lef
set cut_resistance {}
foreach {all name body} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*\n((?:.*\n)*?)\s*END\s+\1\s*$} $tech_text] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    if {[regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} { dict set cut_resistance $layer $ohms }
}

# PARASITICS
# Nominal rules with the capacitance scaled by 12% for each corner, as in the
# hand-off views. Both corners share this session, each with its own SPEF,
# because hold is repaired at the fast corner without losing setup at the slow
# one. That is sound only while the constraints create no generated clock,
# whose latency would mix the corners.
proc read_parasitics {} {
    global cut_resistance reports
    set kept {}
    dict for {layer ohms} $cut_resistance {
        dict set kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    dict for {layer ohms} $kept { $layer setResistance $ohms }
    write_spef $reports/nominal.spef

    foreach {corner scale} {slow 1.12 fast 0.88} {
        set nominal [open $reports/nominal.spef]
        set scaled [open $reports/$corner.spef w]
        set unit_found 0
        while {!$unit_found && [gets $nominal line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set unit_found 1
            }
            puts $scaled $line
        }
        fcopy $nominal $scaled
        close $nominal
        close $scaled
        if {!$unit_found} { error "$reports/nominal.spef has no capacitance unit to scale" }
        read_spef -corner $corner $reports/$corner.spef
        file delete $reports/$corner.spef
    }
    file delete $reports/nominal.spef
}

# TEST MODE NETS
# The constraints hold the test mode port at 0, so no slew reaches the nets
# behind it, while the sign-off judges their slew in every mode. The limits
# are judged and repaired with that port free.
proc with_test_mode_free {script} {
    unset_case_analysis [get_ports $::env(TEST_MODE_PORT)]
    set result [uplevel 1 $script]
    set_case_analysis 0 [get_ports $::env(TEST_MODE_PORT)]
    return $result
}

proc timing_figures {} {
    foreach corner {slow fast} {
        dict set figures "setup slack $corner (ns)" [format %.3f [worst_slack -max -corner $corner]]
        dict set figures "hold slack $corner (ns)" [format %.3f [worst_slack -min -corner $corner]]
    }
    with_test_mode_free {
        dict set figures "slew limit misses" [sta::max_slew_violation_count]
        dict set figures "least slew room (%)" [format %.1f [expr {100 * [sta::max_slew_check_slack_limit]}]]
        dict set figures "capacitance limit misses" [sta::max_capacitance_violation_count]
        dict set figures "fanout limit misses" [sta::max_fanout_violation_count]
    }
    return $figures
}

# Pins of each signal net with the place, orient and master of their cells,
# so that a net whose pins changed or moved reads differently.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# TIMING BEFORE
read_parasitics
set before [timing_figures]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_endpoints_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_endpoints_before.rpt

set setup_miss [expr {min([dict get $before "setup slack slow (ns)"], [dict get $before "setup slack fast (ns)"]) < $setup_margin}]
set hold_miss [expr {min([dict get $before "hold slack slow (ns)"], [dict get $before "hold slack fast (ns)"]) < $hold_margin}]
# SLEW ROOM
# The sign-off's extraction can read a long net's slew well above this
# stage's: a test mode net of 1.8 mm into a clock gate on the long-span
# block read 2.708 ns there against 2.303 ns in the router's extraction,
# with a limit of 2.507 ns. A pin whose slew comes within ECO_SLEW_MARGIN
# percent of its limit counts as a miss, and the repair keeps that much
# room.
proc limit_miss {figures} {
    expr {[dict get $figures "slew limit misses"] + [dict get $figures "capacitance limit misses"] + \
        [dict get $figures "fanout limit misses"] > 0 || [dict get $figures "least slew room (%)"] < $::env(ECO_SLEW_MARGIN)}
}
set limit_miss [limit_miss $before]
puts "Misses: setup $setup_miss, hold $hold_miss, limits $limit_miss"

proc write_table {before after changes result {listed {}}} {
    global reports design setup_margin hold_margin
    set table [open $reports/eco_changes.rpt w]
    puts $table "$design post-route ECO: setup margin $setup_margin ns, hold margin $hold_margin ns"
    puts $table ""
    puts $table [format "%-32s %10s %10s" figure before after]
    dict for {name value} $before {
        puts $table [format "%-32s %10s %10s" $name $value [dict get $after $name]]
    }
    puts $table ""
    puts $table [format "%-32s %10s" change count]
    dict for {name value} $changes {
        puts $table [format "%-32s %10s" $name $value]
    }
    puts $table ""
    puts $table "result: $result"
    foreach {kind names} $listed {
        if {![llength $names]} continue
        puts $table ""
        puts $table "$kind:"
        foreach name $names { puts $table "  $name" }
    }
    close $table
}

# NOTHING TO FIX
# The routed database is passed on as it was written, so that the final stage
# sees exactly the same layout.
if {!$setup_miss && !$hold_miss && !$limit_miss} {
    file copy -force $routed/route.odb $reports/eco.odb
    file copy -force $routed/route.def $reports/eco.def
    # The copies keep the routed stage's time, which would leave them older
    # than this stage's own hash and make every later call run it again.
    file mtime $reports/eco.odb [clock seconds]
    file mtime $reports/eco.def [clock seconds]
    set changes [dict create "cells added" 0 "cells removed" 0 "cells resized" 0 "cells moved" 0 "nets rerouted" 0 \
        "router violations" 0 "antenna violations" 0]
    write_table $before $before $changes "no change"
    puts "ECO: no change"
    exit
}

# PLACEMENT BEFORE
proc placement {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells [placement]
set rerouted {}
set markers 0
set antennas 0

# A second round repairs what the first missed once its new wires are
# extracted: hold buffers into an SRAM's data pins read up to 0.03 ns less
# than the repair estimated.
for {set round 1} {$round <= 2} {incr round} {
    set round_cells [placement]
    set pins_before [net_pins]

    # REPAIR
    global_route -start_incremental
    if {$limit_miss} { with_test_mode_free { repair_design -slew_margin $::env(ECO_SLEW_MARGIN) } }
    if {$setup_miss} { repair_timing -setup -setup_margin $setup_margin }
    # Those repairs can cost hold, where an earlier round's hold buffers had
    # met it, so hold is read again after them.
    if {!$hold_miss && ($limit_miss || $setup_miss)} {
        set hold_miss [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $hold_margin}]
    }
    # Hold buffers can take back the setup slack of a tight path, so setup is
    # guarded during the hold repair and repaired once more after it.
    if {$hold_miss} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
        repair_timing -setup -setup_margin $setup_margin
    }

    # LEGALIZE
    # Cells that kept their size and place in this round are locked, so that
    # only new and resized cells move. The repairs themselves may shift a
    # neighbour to make room, which the table counts as moved.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $round_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $round_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect

    # REROUTE
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {$name ni $rerouted} { lappend rerouted $name }
    }
    global_route -end_incremental
    file delete $reports/drc.rpt
    detailed_route \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -output_drc $reports/drc.rpt \
        -verbose 1
    set report [open $reports/drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    set antennas [check_antennas -report_file $reports/antenna.rpt]

    # TIMING AFTER
    read_parasitics
    set after [timing_figures]
    set setup_miss [expr {min([dict get $after "setup slack slow (ns)"], [dict get $after "setup slack fast (ns)"]) < $setup_margin}]
    set hold_miss [expr {min([dict get $after "hold slack slow (ns)"], [dict get $after "hold slack fast (ns)"]) < $hold_margin}]
    set limit_miss [limit_miss $after]
    puts "ECO round $round: setup miss $setup_miss, hold miss $hold_miss, limit miss $limit_miss"
    if {!$setup_miss && !$hold_miss && !$limit_miss} break
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_endpoints_after.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_endpoints_after.rpt

# CHANGES
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
        lappend added "$name $master"
        continue
    }
    lassign [dict get $cells $name] old_master x y orient
    if {$master ne $old_master} {
        lappend resized "$name $old_master -> $master"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved "$name ([microns $x] [microns $y]) -> ([join [lmap value [$inst getLocation] { microns $value }]])"
    }
}
set removed [expr {[dict size $cells] + [llength $added] - [llength [$block getInsts]]}]

# RESULTS
write_stage eco
set changes [dict create "cells added" [llength $added] "cells removed" $removed "cells resized" [llength $resized] \
    "cells moved" [llength $moved] "nets rerouted" [llength $rerouted] "router violations" $markers "antenna violations" $antennas]
write_table $before $after $changes changed \
    [list "cells added" $added "cells resized" $resized "cells moved" $moved "nets rerouted" $rerouted]
puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets rerouted, $markers router violations"
