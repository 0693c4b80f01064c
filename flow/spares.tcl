source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/grid/grid.odb
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set reach $::env(SPARE_DISTANCE)

# ISLAND
# Two rows of cells. Every input is held low by a tie cell of the island, at
# most TIE_GROUP inputs each, and the ties sit at both ends of each row. One
# more tie, a high one with its output open, lets a change hold a pin high.
set island_rows {}
foreach row_cells [list $::env(SPARE_ROW_A) $::env(SPARE_ROW_B)] {
    set width 0.0
    foreach name $row_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spare cell $name is not in the library" }
        set width [expr {$width + [microns [$master getWidth]]}]
    }
    lappend island_rows [list $row_cells $width]
}
set inputs 0
foreach row $island_rows {
    foreach name [lindex $row 0] {
        foreach mterm [[$db findMaster $name] getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
    }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_count [expr {int(ceil(double($inputs) / $::env(TIE_GROUP)))}]
set ties_per_row [expr {int(ceil(($tie_count + 1) / 2.0))}]
set tie_width [microns [$tie_master getWidth]]
set island_width 0.0
foreach row $island_rows {
    set island_width [expr {max($island_width, [lindex $row 1] + $ties_per_row * $tie_width)}]
}

# ROWS
# The standard-cell area is what the floorplan left of the rows once the
# macros and their halos were cut out.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $row]
}
set rows [lsort -real -index 1 $rows]
set site [[lindex $rows 0 4] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Pairs of rows, one above the other, that share a stretch wide enough for an island.
set pairs {}
foreach lower $rows {
    lassign $lower x0 y0 x1 y1
    foreach upper $rows {
        lassign $upper u0 v0 u1 v1
        if {abs($v0 - $y1) > 0.001} continue
        set from [expr {max($x0, $u0)}]
        set to [expr {min($x1, $u1)}]
        if {$to - $from >= $island_width} { lappend pairs [list $from $to $y0 [lindex $lower 4] [lindex $upper 4]] }
    }
}

# SITES
# The nearest free stretch of a row pair to a target point, on the site grid.
set taken {}
proc island_site {x y} {
    set best {}
    set best_cost Inf
    foreach pair $::pairs {
        lassign $pair from to row_y
        set left [expr {min(max($x - $::island_width / 2, $from), $to - $::island_width)}]
        set left [expr {$from + ceil(($left - $from) / $::site_width - 1e-6) * $::site_width}]
        if {$left + $::island_width > $to + 1e-6} continue
        set centre_x [expr {$left + $::island_width / 2}]
        set centre_y [expr {$row_y + $::row_height}]
        set cost [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$cost >= $best_cost} continue
        set clear 1
        foreach box $::taken {
            lassign $box a0 b0 a1 b1
            if {$left < $a1 && $left + $::island_width > $a0 && $row_y < $b1 && $row_y + 2 * $::row_height > $b0} { set clear 0; break }
        }
        if {!$clear} continue
        set best [list $left $row_y $centre_x $centre_y $pair]
        set best_cost $cost
    }
    return $best
}

# Points along the middle of every row, a site group apart, stand for the
# standard-cell area. They are held to the reach less half a step and half a
# row, so that every point of the row between them is covered too.
set step 9.6
set reach_sampled [expr {$reach - $step / 2 - $row_height / 2}]
set samples {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + $step}]} {
        lappend samples [list $x $y]
    }
    lappend samples [list $x1 $y]
}

proc uncovered {islands {samples {}}} {
    if {![llength $samples]} { set samples $::samples }
    set left {}
    foreach sample $samples {
        lassign $sample x y
        set near 0
        foreach island $islands {
            lassign $island - - cx cy
            if {abs($cx - $x) + abs($cy - $y) <= $::reach_sampled} { set near 1; break }
        }
        if {!$near} { lappend left $sample }
    }
    return $left
}

# PLACEMENT OF ISLANDS
# Manhattan circles of radius d tile the plane around the points (i d, j d)
# with i + j even. Each point takes the nearest free row pair unless a macro
# keeps it far from one.
set islands {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $reach_sampled))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $reach_sampled))}]
set offset_x [expr {(($core_x1 - $core_x0) - ($columns - 1) * $reach_sampled) / 2}]
set offset_y [expr {(($core_y1 - $core_y0) - ($lines - 1) * $reach_sampled) / 2}]
for {set j 0} {$j < $lines} {incr j} {
    for {set i [expr {$j % 2}]} {$i < $columns} {incr i 2} {
        set x [expr {$core_x0 + $offset_x + $i * $reach_sampled}]
        set y [expr {$core_y0 + $offset_y + $j * $reach_sampled}]
        set site [island_site $x $y]
        if {$site eq ""} continue
        lassign $site - - cx cy
        if {abs($cx - $x) + abs($cy - $y) > $reach_sampled / 4} continue
        lappend islands $site
        lassign $site left row_y
        lappend taken [list $left $row_y [expr {$left + $island_width}] [expr {$row_y + 2 * $row_height}]]
    }
}
set lattice [llength $islands]

# Rows still farther than d from an island get one at the Manhattan centre
# of the uncovered points near them.
set left_over [uncovered $islands]
set added 0
while {[llength $left_over]} {
    lassign [lindex $left_over 0] x y
    set u {}
    set v {}
    foreach sample $left_over {
        lassign $sample sx sy
        if {abs($sx - $x) + abs($sy - $y) > $reach_sampled} continue
        lappend u [expr {$sx + $sy}]
        lappend v [expr {$sx - $sy}]
    }
    set cu [expr {([tcl::mathfunc::min {*}$u] + [tcl::mathfunc::max {*}$u]) / 2}]
    set cv [expr {([tcl::mathfunc::min {*}$v] + [tcl::mathfunc::max {*}$v]) / 2}]
    set site [island_site [expr {($cu + $cv) / 2}] [expr {($cu - $cv) / 2}]]
    if {$site ne ""} {
        lassign $site - - cx cy
        if {abs($cx - $x) + abs($cy - $y) > $reach_sampled} { set site "" }
    }
    if {$site eq ""} { set site [island_site $x $y] }
    if {$site eq ""} { error "no room for a spare island near ($x, $y)" }
    lassign $site left row_y cx cy
    if {abs($cx - $x) + abs($cy - $y) > $reach_sampled} { error "the nearest room for a spare island is over $reach_sampled um from ($x, $y)" }
    lappend islands $site
    lappend taken [list $left $row_y [expr {$left + $island_width}] [expr {$row_y + 2 * $row_height}]]
    incr added
    set left_over [uncovered [list $site] $left_over]
}

# An island that covers no point that the others leave uncovered goes.
set kept {}
for {set index 0} {$index < [llength $islands]} {incr index} {
    set others [concat $kept [lrange $islands [expr {$index + 1}] end]]
    lassign [lindex $islands $index] - - cx cy
    set needed 0
    foreach sample $samples {
        lassign $sample x y
        if {abs($cx - $x) + abs($cy - $y) > $reach_sampled} continue
        set near 0
        foreach island $others {
            lassign $island - - ox oy
            if {abs($ox - $x) + abs($oy - $y) <= $reach_sampled} { set near 1; break }
        }
        if {!$near} { set needed 1; break }
    }
    if {$needed} { lappend kept [lindex $islands $index] }
}
if {[llength [uncovered $kept]]} { error "spare islands leave part of the rows uncovered" }
puts [format "Spares: %d islands from the lattice, %d added for cover, %d of them kept" $lattice $added [llength $kept]]
set islands $kept

# CELLS
# Islands are numbered west to east. Spare cells are fixed and do-not-touch,
# and so are their ties and tie nets, so that no repair takes or moves them.
set islands [lsort -real -index 2 $islands]
set spare_area 0.0
set spare_cells 0
set tie_cells 0
set number 0
foreach island $islands {
    lassign $island left row_y - - pair
    set row_objects [lrange $pair 3 4]
    set island_name [format "%s%03d" $prefix $number]
    set position 0
    set island_ties 0
    set loads {}
    set island_cells {}
    foreach row $island_rows row_object $row_objects line {0 1} {
        set orient [$row_object getOrient]
        set x $left
        set y [expr {$row_y + $line * $row_height}]
        set cells [lindex $row 0]
        set ties_here [expr {$line ? $tie_count - $ties_per_row : $ties_per_row}]
        set half [expr {$ties_here / 2}]
        set sequence [concat [lrepeat $half TIE] $cells [lrepeat [expr {$ties_here - $half}] TIE]]
        if {$line} { lappend sequence HIGH }
        foreach name $sequence {
            if {$name in {TIE HIGH}} {
                set master [expr {$name eq "TIE" ? $tie_master : $tie_high_master}]
                set inst [odb::dbInst_create $block $master [format "%s_tie%02d" $island_name $island_ties]]
                incr island_ties
                incr tie_cells
                if {$name eq "TIE"} { lappend ties($island_name) $inst }
            } else {
                set inst [odb::dbInst_create $block [$db findMaster $name] [format "%s_%02d" $island_name $position]]
                incr position
                incr spare_cells
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { lappend loads $iterm }
                }
            }
            set master [$inst getMaster]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
            $inst setPlacementStatus FIRM
            lappend island_cells $inst
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            set x [expr {$x + [microns [$master getWidth]]}]
        }
    }

    # Each input, west to east, takes the nearest tie that has room.
    set held [dict create]
    foreach tie $ties($island_name) {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        dict set held $tie 0
    }
    set loads [lsort -integer -index 1 [lmap load $loads { list $load {*}[[$load getInst] getLocation] }]]
    foreach entry $loads {
        lassign $entry load x y
        set best ""
        set best_distance Inf
        foreach tie $ties($island_name) {
            if {[dict get $held $tie] >= $::env(TIE_GROUP)} continue
            lassign [$tie getLocation] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$distance < $best_distance} {
                set best $tie
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "$island_name has [llength $loads] inputs for [llength $ties($island_name)] ties" }
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} { $load connect [$iterm getNet] }
        }
        dict incr held $best
    }
    foreach tie $ties($island_name) {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
    foreach inst $island_cells { $inst setDoNotTouch 1 }
    incr number
}

if {$number != $::env(SPARE_ISLANDS)} {
    error "the rows take $number spare islands, not SPARE_ISLANDS ($::env(SPARE_ISLANDS)); the floorplan has changed"
}

# AREA
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "$prefix*" [$inst getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
puts [format "Spares: %d islands, %d spare cells and %d ties, %.0f um2: %.2f%% of the rows and %.2f%% of the netlist's cells" \
    [llength $islands] $spare_cells $tie_cells $spare_area [expr {100 * $spare_area / $row_area}] [expr {100 * $spare_area / $cell_area}]]
if {$spare_area > $::env(SPARE_AREA_LIMIT) / 100.0 * $row_area} {
    error "spare cells take over $::env(SPARE_AREA_LIMIT)% of the standard-cell area"
}

global_connect
check_supplies
write_stage spares
