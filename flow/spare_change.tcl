source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(SPARE_CHANGE_BASE) {slow fast}
read_built_timing
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/eco
file mkdir $reports

# CELLS BEFORE
# Nothing may be added, removed, moved or resized, so every cell's master,
# place and orientation is kept for the comparison after routing.
proc cell_table {} {
    set table {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set cells_before [cell_table]

# CONNECTIONS
# The map names new nets and moves pins. A net that only gains a pin keeps
# its wires, and the router adds a branch. A net that loses a pin loses its
# wires, so that no stub is left at the pin, and is routed again.
global_route -start_incremental
set touched {}
set lost {}
set moved 0
set map [open $::env(SPARE_CHANGE_MAP)]
while {[gets $map line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [split $line]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { error "net $name is already in the layout" }
            odb::dbNet_create $block $name
        }
        connect {
            lassign [lrange $words 1 end] cell pin name
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} { error "cell $cell is not in the layout" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "cell $cell has no pin $pin" }
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "net $name is not in the layout" }
            # Spares, ties and their nets are do-not-touch, and stay so.
            set old [$iterm getNet]
            set held {}
            foreach object [list $inst $net $old] {
                if {$object ne "NULL" && [$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                dict set lost [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            foreach object $held { $object setDoNotTouch 1 }
            dict set touched $name 1
            incr moved
        }
        default { error "cannot read '$line' in $::env(SPARE_CHANGE_MAP)" }
    }
}
close $map
puts "Spare change: $moved pins connected, [dict size $touched] nets touched"

foreach name [dict keys $lost] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental

# DETAILED ROUTE
detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -output_drc $reports/drc.rpt \
    -verbose 1
check_antennas -report_file $reports/antenna.rpt

# CELLS AFTER
set cells_after [cell_table]
set changes [dict create added 0 removed 0 moved 0 resized 0]
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} { dict incr changes removed; continue }
    set after [dict get $cells_after $name]
    if {[lindex $after 0] ne [lindex $cell 0]} { dict incr changes resized }
    if {[lrange $after 1 end] ne [lrange $cell 1 end]} { dict incr changes moved }
}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} { dict incr changes added }
}

set summary [open $reports/spare_change.rpt w]
puts $summary "pins connected $moved"
puts $summary "nets touched [dict size $touched]"
puts $summary "nets routed again [dict size $lost]"
dict for {kind count} $changes { puts $summary "cells $kind $count" }
foreach name [lsort [dict keys $touched]] {
    puts $summary "[expr {[dict exists $lost $name] ? {routed again} : {branch added}}] $name"
}
close $summary
puts "Spare change: cells added [dict get $changes added], removed [dict get $changes removed], moved [dict get $changes moved], resized [dict get $changes resized]"
if {[dict get $changes added] + [dict get $changes removed] + [dict get $changes moved] + [dict get $changes resized] > 0} {
    error "the change added, removed, moved or resized cells"
}

# RESULTS
write_stage eco
