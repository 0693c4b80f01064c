source flow/load.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) { read_lef $lef }
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2} {
    lassign $::env(CORE_SIZE) core_width core_height
    set core_area [expr {$core_width * $core_height}]
}
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_area / ($sites * $site_width) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's platform tracks miss the cells' grid, so take the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACRO ROWS
proc find_macro {macros name} {
    set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] "^\\\\?${name}\[./\]"]
    if {[llength $found] != 1} {
        error "macro $name: expected exactly one instance, found [llength $found] ($found)"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Every signal pin of an SRAM sits on one long edge. Turn each macro so that
# this edge faces the band between the rows.
proc pins_on_bottom {master} {
    set pin_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend pin_y [microns [$box yMin]] }
        }
    }
    expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] < [microns [$master getHeight]] / 2}
}

# The north row hangs from the top of the core and the south row stands on its
# bottom, each macro by its own size, so rows of unlike masters stay inside.
set core_bottom $margin_y
set west_x [expr {round($::env(MACRO_WEST_OFFSET) / $site_width) * $site_width}]
set row_end(north) 0
set row_end(south) 0
set north_bottom [expr {$core_bottom + $core_height}]
set south_top $core_bottom
foreach row {north south} {
    set x $west_x
    foreach name $::env(MACRO_[string toupper $row]_ROW) {
        set inst [find_macro $macros $name]
        set master [$inst getMaster]
        set macro_width [microns [$master getWidth]]
        set macro_height [microns [$master getHeight]]
        set bottom [pins_on_bottom $master]
        if {$row eq "north"} {
            set y [expr {$core_bottom + floor(($core_height - $macro_height) / $row_height) * $row_height}]
            set orientation [expr {$bottom ? "R0" : "MX"}]
            set north_bottom [expr {min($north_bottom, $y)}]
        } else {
            set y $core_bottom
            set orientation [expr {$bottom ? "MX" : "R0"}]
            set south_top [expr {max($south_top, $y + $macro_height)}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "Macro %s: %s row at (%.2f, %.2f) %s" [$inst getName] $row $x $y $orientation]
        set row_end($row) [expr {$x + $macro_width}]
        set x [expr {round(($x + ($macro_width + $::env(MACRO_SPACING))) / $site_width) * $site_width}]
    }
}
if {[llength $macros] != [llength $::env(MACRO_NORTH_ROW)] + [llength $::env(MACRO_SOUTH_ROW)]} {
    error "the rows name [expr {[llength $::env(MACRO_NORTH_ROW)] + [llength $::env(MACRO_SOUTH_ROW)]}] macros, the netlist has [llength $macros]"
}

# HALOS AND BLOCKAGES
# Rows are cut under each macro and its halo, and a hard blockage over the
# same area keeps every later legalization out of the channels.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max(0.0, [microns [$box xMin]] - $halo)}]
    set y0 [expr {max(0.0, [microns [$box yMin]] - $halo)}]
    set x1 [expr {min($die_width, [microns [$box xMax]] + $halo)}]
    set y1 [expr {min($die_height, [microns [$box yMax]] + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# PINS
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the ports evenly along one stretch of an edge, on the layer's tracks.
proc place_edge {names edge from to} {
    set count [llength $names]
    if {$count == 0} return
    set vertical [expr {$edge in {north south}}]
    set layer [expr {$vertical ? $::env(PIN_LAYER_VERTICAL) : $::env(PIN_LAYER_HORIZONTAL)}]
    set track [expr {$vertical ? 0.48 : 0.42}]
    set step [expr {($to - $from) / $count}]
    if {$step < 2 * $track} { error "$count pins do not fit on the $edge edge between $from and $to" }
    set width $::die_width
    set height $::die_height
    set index 0
    foreach name $names {
        set along [expr {round(($from + ($index + 0.5) * $step) / $track) * $track}]
        switch $edge {
            north { set location [list $along $height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set transmit [ports_matching $::env(TRANSMIT_PINS)]
set clocks [ports_matching $::env(CLOCK_PINS)]
set receive [ports_matching $::env(RECEIVE_PINS)]
set west [ports_matching $::env(WEST_PINS)]
set placed [concat $transmit $clocks $receive $west]
set all_ports [lmap bterm [$block getBTerms] { $bterm getName }]
if {[llength $placed] != [llength $all_ports] || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "pin groups do not cover every port exactly once"
}

# Transmit pins use the window west of the north row, and clk and rst_n come
# down just east of it. Receive and output pins take the east end of the south
# edge, and the bus and scan pins the west edge between the rows.
place_edge $transmit north 10 [expr {$west_x - $halo}]
set clock_from [expr {$row_end(north) + $halo}]
place_edge $clocks north $clock_from [expr {$clock_from + 20}]
set receive_from [expr {max($row_end(south) + $halo, $die_width - $::env(RECEIVE_WINDOW))}]
place_edge $receive south $receive_from $die_width
place_edge $west west [expr {$south_top + $halo}] [expr {$north_bottom - $halo}]

write_stage floorplan
report_design_area
