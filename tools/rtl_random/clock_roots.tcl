# Scratch layouts for the RTL comparison: hangs every clock pin straight on the
# root of its tree (a port or a clock gate's output), with the tree's buffers
# left without loads. Not part of the flow.
#   DATABASE  routed database to start from
#   OUT_DEF   DEF to write
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set moved 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![string match *CLK* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set root $net
        while {1} {
            set cell [driver $root]
            if {$cell eq "NULL" || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
            set root [[$cell findITerm A] getNet]
        }
        if {$root ne $net} {
            $iterm disconnect
            $iterm connect $root
            incr moved
        }
    }
}
puts "clock_roots: $moved clock pins moved to their roots"
write_def $::env(OUT_DEF)
