# Scratch layouts for the RTL comparison: moves the loads of clone copies onto
# their source registers, so that those copies drop out. Not part of the flow.
#   DATABASE  routed database to start from
#   OUT_DEF   DEF to write
#   PATTERN   regular expression: move the copies of sources whose names match
#   KEEP      or a file of copy names, one a line: move every other copy
#   UNLOCK    1: first clears do-not-touch on every cell, as a layout made by
#             a functional change marks all its released cells
# Loads on cells marked do-not-touch (the scan port buffers) stay where they are.
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(UNLOCK)] && $::env(UNLOCK)} {
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
}

set keep [dict create]
if {[info exists ::env(KEEP)]} {
    set file [open $::env(KEEP)]
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} { dict set keep $line 1 }
    }
    close $file
} elseif {![info exists ::env(PATTERN)]} {
    puts "copy_loads: set PATTERN or KEEP"
    exit 2
}

set copies 0
set loads 0
set kept 0
foreach copy [$block getInsts] {
    set name [$copy getName]
    if {![regexp {^(.*)_clone[0-9]+$} $name -> source_name]} continue
    set source [$block findInst $source_name]
    if {$source eq "NULL"} continue
    if {[info exists ::env(KEEP)]} {
        if {[dict exists $keep $name]} { incr kept; continue }
    } elseif {![regexp $::env(PATTERN) $source_name]} {
        continue
    }
    set source_q [[$source findITerm Q] getNet]
    set copy_q [[$copy findITerm Q] getNet]
    incr copies
    foreach iterm [$copy_q getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
        $iterm disconnect
        $iterm connect $source_q
        incr loads
    }
}
puts "copy_loads: $copies copies, $loads loads moved to their sources, $kept copies kept"
write_def $::env(OUT_DEF)
