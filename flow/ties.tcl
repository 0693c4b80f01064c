# TIE CELLS
# Every input that the netlist holds at a constant gets a tie cell near it.
# The constant trees that synthesis and repair built (one tie cell, then
# buffers and inverters) are taken apart down to their input pins, and the
# pins are grouped anew: at most TIE_GROUP pins a tie, so that each keeps a
# free slot for a later change below TIE_FANOUT, each within TIE_DISTANCE.
# A port's own buffer stays, since every port keeps one.
# Spare islands hold their own ties and are left alone.

proc tie_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[[$iterm getInst] getBBox] getBox] x y }
    list [microns $x] [microns $y]
}

proc tie_is_port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}

# Collects {iterm value} below a constant net, and the cells and nets to remove.
proc tie_collect {net value} {
    if {[llength [$net getBTerms]]} { error "constant net [$net getName] drives a port without a buffer" }
    lappend ::tie_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind] && ![tie_is_port_buffer $inst]} {
            lappend ::tie_removed $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    tie_collect [$output getNet] [expr {$kind eq "inv" ? !$value : $value}]
                }
            }
        } else {
            lappend ::tie_loads($value) $iterm
        }
    }
}

# The nearest point of a row to (x, y), as {x y distance}.
proc tie_row_point {x y} {
    set best {}
    set best_distance Inf
    foreach row $::tie_rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1 - 2.0)}]
        set py [expr {($y0 + $y1) / 2}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py $distance]
        }
    }
    return $best
}

# Groups the pins in ::tie_loads(0) and ::tie_loads(1) under new tie cells
# and returns the farthest pin's distance.
proc tie_group {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set fanout $::env(TIE_GROUP)
    # Legalization may move a tie by a few sites, which the groups leave room for.
    set reach [expr {$::env(TIE_DISTANCE) - 15.0}]
    set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]

    # The westmost pin left seeds a group, the group takes the nearest pins
    # within reach of a row point near it, and the tie goes to the Manhattan
    # centre of the group, moved onto a row.
    set worst 0.0
    foreach value {1 0} {
        set name [expr {$value ? "tie_high" : "tie_low"}]
        set points {}
        foreach iterm $::tie_loads($value) { lappend points [list $iterm {*}[tie_pin_location $iterm]] }
        set points [lsort -real -index 1 $points]
        while {[llength $points]} {
            lassign [lindex $points 0] - seed_x seed_y
            lassign [tie_row_point $seed_x $seed_y] target_x target_y distance
            if {$distance > $reach} { error "a constant pin at ($seed_x, $seed_y) lies $distance um from the nearest row" }
            set near {}
            set index 0
            foreach point $points {
                lassign $point - x y
                if {$x - $target_x > $reach} break
                set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {$distance <= $reach} { lappend near [list $index $distance] }
                incr index
            }
            set chosen [lrange [lsort -real -index 1 $near] 0 [expr {$fanout - 1}]]
            set members [lmap entry $chosen { lindex $points [lindex $entry 0] }]

            set u [lmap point $members { expr {[lindex $point 1] + [lindex $point 2]} }]
            set v [lmap point $members { expr {[lindex $point 1] - [lindex $point 2]} }]
            set cu [expr {([tcl::mathfunc::min {*}$u] + [tcl::mathfunc::max {*}$u]) / 2}]
            set cv [expr {([tcl::mathfunc::min {*}$v] + [tcl::mathfunc::max {*}$v]) / 2}]
            lassign [tie_row_point [expr {($cu + $cv) / 2}] [expr {($cu - $cv) / 2}]] centre_x centre_y
            set spread 0.0
            foreach point $members {
                set spread [expr {max($spread, abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y))}]
            }
            if {$spread > $reach} {
                set centre_x $target_x
                set centre_y $target_y
                set spread 0.0
                foreach point $members {
                    set spread [expr {max($spread, abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y))}]
                }
            }
            set worst [expr {max($worst, $spread)}]

            set tie [odb::dbInst_create $block [dict get $masters $value] [format "%s_%05d" $name $::tie_count]]
            set net [odb::dbNet_create $block [format "%s_%05d_net" $name $::tie_count]]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            foreach point $members { [lindex $point 0] connect $net }
            set units [$block getDbUnitsPerMicron]
            $tie setLocation [expr {round(($centre_x - 0.96) * $units)}] [expr {round(($centre_y - 1.89) * $units)}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr ::tie_count

            set drop [lsort -integer -decreasing [lmap entry $chosen { lindex $entry 0 }]]
            foreach index $drop { set points [lreplace $points $index $index] }
        }
    }
    return $worst
}

# Pins that legalization left within 5 um of TIE_DISTANCE or beyond get ties
# of their own, and the new ties are legalized in turn. The 5 um are for the
# later stages' legalization, which repair in their turn only the pins beyond
# TIE_DISTANCE (a margin of 0).
proc tie_repair {{margin 5.0}} {
    # A stage after the ties were grouped takes their rows and numbering
    # from the database.
    if {![info exists ::tie_rows]} {
        set block [ord::get_db_block]
        set ::tie_rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            lappend ::tie_rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
        set ::tie_count 0
        foreach inst [$block getInsts] {
            if {[regexp {^tie_(high|low)_0*(\d+)$} [$inst getName] -> - number]} {
                set ::tie_count [expr {max($::tie_count, $number + 1)}]
            }
        }
    }
    for {set round 0} {$round < 4} {incr round} {
        set ::tie_loads(0) {}
        set ::tie_loads(1) {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [tie_pin_location $iterm] tx ty
                set net [$iterm getNet]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    lassign [tie_pin_location $load] x y
                    if {abs($x - $tx) + abs($y - $ty) <= $::env(TIE_DISTANCE) - $margin} continue
                    lappend ::tie_loads([expr {$master eq "sg13g2_tiehi"}]) $load
                }
            }
        }
        set far [expr {[llength $::tie_loads(0)] + [llength $::tie_loads(1)]}]
        if {!$far} break
        if {$round == 3} { error "$far constant pins are still beyond [expr {$::env(TIE_DISTANCE) - $margin}] um of their ties" }
        foreach value {0 1} {
            foreach load $::tie_loads($value) {
                set net [$load getNet]
                $net setDoNotTouch 0
                $load disconnect
                $net setDoNotTouch 1
            }
        }
        set before $::tie_count
        tie_group
        puts "Ties: $far pins beyond [expr {$::env(TIE_DISTANCE) - $margin}] um after legalization, [expr {$::tie_count - $before}] ties added"
        detailed_placement
    }
}

proc tie_constants {} {
    set block [ord::get_db_block]
    set prefix $::env(SPARE_PREFIX)
    set ::tie_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::tie_rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    # TREES
    set ::tie_loads(0) {}
    set ::tie_loads(1) {}
    set ::tie_removed {}
    set ::tie_nets {}
    set old_ties 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match "$prefix*" [$inst getName]]} continue
        incr old_ties
        lappend ::tie_removed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { tie_collect [$iterm getNet] [expr {$master eq "sg13g2_tiehi"}] }
        }
    }
    set old_buffers [expr {[llength $::tie_removed] - $old_ties}]
    foreach net $::tie_nets { $net setDoNotTouch 0 }
    foreach inst $::tie_removed { $inst setDoNotTouch 0 }
    foreach value {0 1} {
        foreach iterm $::tie_loads($value) { $iterm disconnect }
    }
    foreach inst $::tie_removed { odb::dbInst_destroy $inst }
    foreach net [lsort -unique $::tie_nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }

    set ::tie_count 0
    set worst [tie_group]
    puts [format "Ties: %d tie cells and %d buffers or inverters on constant nets replaced by %d tie cells for %d pins, the farthest %.1f um before legalization" \
        $old_ties $old_buffers $::tie_count [expr {[llength $::tie_loads(0)] + [llength $::tie_loads(1)]}] $worst]
}

# Reports the tie cells' fanout and distance once they are legal.
proc report_ties {file} {
    set out [open $file w]
    set worst_distance 0.0
    set worst_fanout 0
    set ties 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
        incr ties
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [tie_pin_location $iterm] tx ty
            set fanout 0
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                incr fanout
                lassign [tie_pin_location $load] x y
                set worst_distance [expr {max($worst_distance, abs($x - $tx) + abs($y - $ty))}]
            }
            set worst_fanout [expr {max($worst_fanout, $fanout)}]
        }
    }
    puts $out [format "tie cells %d\nlargest fanout %d\nfarthest pin %.1f um" $ties $worst_fanout $worst_distance]
    close $out
    puts [format "Ties: %d tie cells, largest fanout %d, farthest pin %.1f um" $ties $worst_fanout $worst_distance]
}

# Frees the function ties' nets, which a stage that copies cells must join.
proc tie_release {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[string match {tie_*_net} [$net getName]]} { $net setDoNotTouch 0 }
    }
}
