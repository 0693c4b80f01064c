# Scratch layouts for the RTL comparison: gives each copy of a matching source
# a hold loop of its own. The cells between the source's Q and the shared data
# net are duplicated beside the copy, fed from the copy's Q, and drive the
# copy's data pin. Not part of the flow.
#   DATABASE  routed database to start from
#   OUT_DEF   DEF to write
#   PATTERN   regular expression of the source registers
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Returns {found cells}: the cells on a path of at most depth gates from
# from_net to net.
proc cells_between {net from_net depth} {
    if {$net eq $from_net} { return {1 {}} }
    if {$depth == 0} { return {0 {}} }
    set cell [driver $net]
    if {$cell eq "NULL" || [string match sg13g2_sdf* [[$cell getMaster] getName]]} { return {0 {}} }
    set found 0
    set cells {}
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [cells_between [$iterm getNet] $from_net [expr {$depth - 1}]] hit below
        if {$hit} {
            set found 1
            lappend cells {*}$below
        }
    }
    if {$found} { lappend cells $cell }
    list $found [lsort -unique $cells]
}

set copies 0
set added 0
foreach copy [$block getInsts] {
    set name [$copy getName]
    if {![regexp {^(.*)_clone[0-9]+$} $name -> source_name]} continue
    if {![regexp $::env(PATTERN) $source_name]} continue
    set source [$block findInst $source_name]
    set source_q [[$source findITerm Q] getNet]
    set data [[$copy findITerm D] getNet]
    lassign [cells_between $data $source_q 4] found cells
    if {!$found} {
        puts "own_hold_loops: no hold loop found for $name"
        exit 1
    }
    set map [dict create $source_q [[$copy findITerm Q] getNet]]
    set todo $cells
    while {[llength $todo]} {
        set rest {}
        foreach cell $todo {
            set ready 1
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set from [driver [$iterm getNet]]
                if {$from ne "NULL" && $from ne $cell && $from in $todo} { set ready 0 }
            }
            if {!$ready} {
                lappend rest $cell
                continue
            }
            set twin [odb::dbInst_create $block [$cell getMaster] "[$cell getName]_loop$copies"]
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set pin [$twin findITerm [[$iterm getMTerm] getName]]
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                    $pin connect $net
                } elseif {[$iterm isOutputSignal]} {
                    set twin_net [odb::dbNet_create $block "[$cell getName]_loop${copies}_out"]
                    $pin connect $twin_net
                    dict set map $net $twin_net
                } elseif {[dict exists $map $net]} {
                    $pin connect [dict get $map $net]
                } else {
                    $pin connect $net
                }
            }
            $twin setLocation {*}[$copy getLocation]
            $twin setPlacementStatus PLACED
            incr added
        }
        if {[llength $rest] == [llength $todo]} {
            puts "own_hold_loops: no order for the cells of $name"
            exit 1
        }
        set todo $rest
    }
    set pin [$copy findITerm D]
    $pin disconnect
    $pin connect [dict get $map $data]
    incr copies
}
puts "own_hold_loops: $copies copies, $added cells added"
write_def $::env(OUT_DEF)
