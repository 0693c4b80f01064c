read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PLACED_DEF)

# USED SPARES AND THEIR NETS
# Used spares in the first highlight colour, the nets that the change routed
# or branched in the second. The picture frames them with some margin.
set block [ord::get_db_block]
set used {}
set spares [open $::env(SPARES_USED)]
while {[gets $spares line] >= 0} {
    set name [string trim [regsub {#.*$} $line ""]]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "used spare $name is not in the layout" }
    select -type Inst -name $name -highlight 0
    lappend used $inst
}
close $spares
set report [open $::env(CHANGE_REPORT)]
set nets 0
set changed {}
while {[gets $report line] >= 0} {
    if {[regexp {^(routed again|branch added) (\S+)$} $line -> kind name]} {
        if {[$block findNet $name] eq "NULL"} { error "net $name is not in the layout" }
        select -type Net -name $name -highlight 1
        lappend changed $name
        incr nets
    }
}
close $report
if {![llength $used] || !$nets} { error "no used spares or no changed nets to show" }

# The frame holds the used spares and every pin of the changed nets within
# 250 um of them, since some nets run across the die.
set micron [$block getDbUnitsPerMicron]
set box [[lindex $used 0] getBBox]
set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
foreach inst $used {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
set reach [expr {250 * $micron}]
set left [expr {$x0 - $reach}]; set right [expr {$x1 + $reach}]
set bottom [expr {$y0 - $reach}]; set top [expr {$y1 + $reach}]
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} continue
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {20 * $micron}]
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
    [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
puts "Change picture: [llength $used] used spares, $nets nets, area $area um"

save_image -area $area -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    $::env(PICTURE)
