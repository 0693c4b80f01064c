source flow/load.tcl
set_thread_count $::env(FILL_THREADS)
read_stage $::env(BUILD_DIR)/final/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set folder $::env(FILL_DIR)
file mkdir $folder

set boxes_file $::env(FILL_BOXES)
if {![file exists $boxes_file] || [file size $boxes_file] == 0} { error "fill parasitics: no fill boxes in $boxes_file" }

# CUT RESISTANCE
# As for the hand-off views: the database keeps the estimates' via
# resistance, a tenth of the LEF's.
set lef [open $::env(TECH_LEF)]
set tech_text [regsub -all -line {#.*$} [read $lef] ""]
close $lef
foreach {all name body} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*\n((?:.*\n)*?)\s*END\s+\1\s*$} $tech_text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    if {[regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} { $layer setResistance $ohms }
}

# Each extraction is written at the three corners. The rules are nominal, and
# capacitance takes the kit's spread (12%) through the SPEF's unit, as in
# sign-off.
proc write_corners {name} {
    set nominal $::env(FILL_DIR)/$name.nominal.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
        set spef $::env(FILL_DIR)/${name}_$corner.spef
        set in [open $nominal]
        set out [open $spef w]
        set found 0
        while {!$found && [gets $in line] >= 0} {
            set found [regexp {^\*C_UNIT\s} $line]
            puts $out [expr {$found ? "*C_UNIT $scale PF" : $line}]
        }
        fcopy $in $out
        close $in
        close $out
        if {!$found} { error "fill parasitics: $nominal has no capacitance unit" }
    }
    file delete $nominal
}

# Total capacitance of every net in a SPEF, by its mapped name.
proc net_totals {spef} {
    set names {}
    foreach line [split [exec grep -E {^\*[0-9]+ } $spef] \n] {
        if {[regexp {^(\S+)\s+(\S+)} $line -> key name]} { dict set names $key $name }
    }
    set totals {}
    foreach line [split [exec grep {^\*D_NET } $spef] \n] {
        if {![regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} continue
        if {[dict exists $names $key]} { set key [dict get $names $key] }
        dict set totals $key $total
    }
    return $totals
}

# WITHOUT FILL
write_corners nofill

# FILL AS GROUNDED METAL
# Each fill box goes in as a special wire of the ground net, which the
# extractor takes as a grounded neighbour. Real fill floats and couples in
# series through its other neighbours, so this bounds what it adds.
set ground {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND" && [$net isSpecial]} { lappend ground $net }
}
if {[llength $ground] != 1} { error "fill parasitics: [llength $ground] special ground nets, one expected" }
set swire [odb::dbSWire_create [lindex $ground 0] ROUTED]

set layers {}
set listed {}
set inserted {}
set file [open $boxes_file]
while {[gets $file line] >= 0} {
    if {[regexp {^# count (\S+) (\d+)$} $line -> name count]} {
        dict set listed $name $count
        continue
    }
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x0 y0 x1 y1]} { error "fill parasitics: cannot read \"$line\" in $boxes_file" }
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "fill parasitics: $name is no routing layer" }
        dict set layers $name $layer
    }
    odb::dbSBox_create $swire [dict get $layers $name] $x0 $y0 $x1 $y1 FILLWIRE
    dict incr inserted $name
}
close $file

set report [open $folder/fill_seen.rpt w]
set missing 0
dict for {name count} $listed {
    set placed [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : 0}]
    set database 0
    foreach box [$swire getWires] {
        if {[[$box getTechLayer] getName] eq $name} { incr database }
    }
    puts $report "fill boxes $name listed $count inserted $database"
    if {$count == 0 || $placed != $count || $database != $count} { incr missing }
}
close $report
if {![dict size $listed] || $missing} { error "fill parasitics: fill boxes in the database differ from $boxes_file, see $folder/fill_seen.rpt" }

# WITH FILL
write_corners fill

# FILL SEEN
# The same extraction with and without the boxes, so every net that gained
# capacitance gained it from the fill.
set before [net_totals $folder/nofill_typ.spef]
set after [net_totals $folder/fill_typ.spef]
set gained 0
set lost 0
set total_before 0.0
set total_after 0.0
set changes {}
dict for {net value} $before {
    if {![dict exists $after $net]} { error "fill parasitics: $net is missing from the SPEF with fill" }
    set filled [dict get $after $net]
    set total_before [expr {$total_before + $value}]
    set total_after [expr {$total_after + $filled}]
    if {$filled > $value} { incr gained } elseif {$filled < $value} { incr lost }
    lappend changes [list [expr {$filled - $value}] $net $value $filled]
}
set report [open $folder/fill_seen.rpt a]
puts $report [format "nets %d gained %d lost %d" [dict size $before] $gained $lost]
puts $report [format "total capacitance without fill %.3f pF with fill %.3f pF" $total_before $total_after]
foreach change [lrange [lsort -real -decreasing -index 0 $changes] 0 9] {
    lassign $change delta net value filled
    puts $report [format "net %s without %.2f fF with %.2f fF" $net [expr {$value * 1e3}] [expr {$filled * 1e3}]]
}
close $report
if {!$gained || $total_after <= $total_before} { error "fill parasitics: no net gained capacitance, the extractor did not see the fill" }
puts [format "fill parasitics: %d of %d nets gained capacitance, %.3f pF in all" $gained [dict size $before] [expr {$total_after - $total_before}]]
