source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BASE_DIR)/final/final.odb {slow fast}
read_built_timing
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/route
file mkdir $reports $::env(BUILD_DIR)/clone

# FILL
# The final stage fills the rows again around the new cells.
set fill 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "ECO: $fill fill cells removed"

# STATE BEFORE
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set members [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set pins_before [net_pins]
global_route -start_incremental

# CONES
# The cone list gives each new or changed register and each gate to copy,
# then its pins.
set registers {}
set gates {}
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        register {
            lassign $fields - name master new
            lappend registers $name
            dict set cell_master $name $master
            dict set cell_new $name $new
            dict set cell_pins $name {}
        }
        gate {
            lassign $fields - name master
            lappend gates $name
            dict set cell_master $name $master
            dict set cell_pins $name {}
        }
        pin {
            lassign $fields - name pin kind
            dict lappend cell_pins $name [list $pin $kind [lrange $fields 4 end]]
        }
        default { error "unread cone line: $line" }
    }
}
close $file
if {![llength $registers]} { error "no register in $::env(ECO_CONES)" }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

proc sinks {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# A register with copies lends the least loaded of its output nets.
proc output_net {inst pin} {
    set best [[$inst findITerm $pin] getNet]
    for {set index 0} {[set copy [[ord::get_db_block] findInst "[$inst getName]_clone$index"]] ne "NULL"} {incr index} {
        set net [[$copy findITerm $pin] getNet]
        if {$net ne "NULL" && ($best eq "NULL" || [sinks $net] < [sinks $best])} { set best $net }
    }
    return $best
}

proc resolve {kind value} {
    set block [ord::get_db_block]
    switch $kind {
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $value] }
        }
        layout { set net [$block findNet $value] }
        port {
            set port [$block findBTerm $value]
            set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        }
        pin {
            lassign $value name pin
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "$name has no pin $pin" }
            set net [expr {[$iterm isOutputSignal] ? [output_net $inst $pin] : [$iterm getNet]}]
        }
        default { error "unknown reference $kind" }
    }
    if {$net eq "NULL"} { error "reference $kind $value has no net in the layout" }
    return $net
}

# NEW REGISTERS
# Each takes the scan twin of its synthesized flop, as the scan stage does.
set new_flops {}
set changed_flops {}
foreach name $registers {
    if {![dict get $cell_new $name]} {
        lappend changed_flops [find_inst $name]
        continue
    }
    set master_name [dict get $cell_master $name]
    if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> kind]} { error "$name is a $master_name, which has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_s$kind] $name]
    [$inst findITerm SCE] connect [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
    foreach entry [dict get $cell_pins $name] {
        lassign $entry pin kind value
        if {$kind eq "net"} { [$inst findITerm $pin] connect [resolve $kind $value] }
    }
    lappend new_flops $inst
}

# GATES
set new_gates {}
foreach name $gates {
    set master [$db findMaster [dict get $cell_master $name]]
    if {$master eq "NULL"} { error "no master [dict get $cell_master $name]" }
    set inst [odb::dbInst_create $block $master $name]
    foreach entry [dict get $cell_pins $name] {
        lassign $entry pin kind value
        [$inst findITerm $pin] connect [resolve $kind $value]
    }
    lappend new_gates $inst
}

# REGISTER INPUTS
# Changed registers leave their old data and reset nets for the new ones.
set released_nets {}
foreach name $registers {
    set inst [find_inst $name]
    set new [dict get $cell_new $name]
    foreach entry [dict get $cell_pins $name] {
        lassign $entry pin kind value
        if {$kind in {clock keep} || ($new && $kind eq "net")} continue
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        set net [resolve $kind $value]
        if {$old eq $net} continue
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend released_nets [$old getName]
        }
        $iterm connect $net
    }
}

# DEAD LOGIC
# Gates left driving nothing go, back through their inputs. Antenna diodes on
# a dead net go with it.
set removed {}
while {[llength $released_nets]} {
    set net [$block findNet [lindex $released_nets 0]]
    set released_nets [lrange $released_nets 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getInst] getMaster] eq [$db findMaster $::env(ANTENNA_DIODE)]} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set outputs_used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs_used }
        }
        if {$outputs_used} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend released_nets [[$iterm getNet] getName] }
        }
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
        lappend removed "[$diode getName] [[$diode getMaster] getName]"
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
}
puts "ECO: [llength $new_flops] registers and [llength $new_gates] gates added, [llength $changed_flops] registers rewired, [llength $removed] cells removed"

# LOAD ISOLATION
# A released net that gains loads of the new logic drives them through one
# buffer beside its driver, so that the released paths on it see a single
# near pin and not the new wires.
set isolated {}
set new_names [lmap inst [concat $new_flops $new_gates] { $inst getName }]
foreach inst [concat $new_flops $new_gates] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $pins_before [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        dict lappend isolated [$net getName] $iterm
    }
}
# A net that a released buffer tree spreads out, as the resets are, is
# buffered once the new loads are placed, from the branch nearest to them.
proc tree_nets {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [string match eco_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match eco_* [$inst getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        }
    }
    return $nets
}
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set tree_loads {}
set buffers {}
dict for {name loads} $isolated {
    set net [$block findNet $name]
    if {[llength [tree_nets $net]] > 1} {
        dict set tree_loads $name [lmap iterm $loads { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_BUFFER)] "eco_buffer$index"]
    set buffered [odb::dbNet_create $block "eco_buffer${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    if {$driver ne ""} {
        lassign [$driver getLocation] x y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    $buffer setDoNotTouch 1
    lappend buffers [list [$buffer getName] $x $y]
    lappend new_gates $buffer
}
puts "ECO: [llength $buffers] released nets drive the new logic through a buffer, [dict size $tree_loads] buffer trees wait for the placement"

# CLOCKS
# A new flop takes the nearest leaf buffer of the ungated tree of its clock
# whose net is below the fanout limit.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK LEAVES
# Leaves of ungated trees that drive flops alone, at the depth of most such
# leaves, so that the new flops see the clock when their neighbours do.
# Leaves of the SRAMs run early.
proc clock_depth {net} {
    set depth 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return -1 }
        set net [[$driver findITerm A] getNet]
        incr depth
    }
    return $depth
}
set leaves {}
set depths {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} { incr flops } else { incr others }
    }
    if {!$flops || $others} continue
    set depth [clock_depth $net]
    if {$depth < 0} continue
    lappend leaves [list $inst $depth]
    dict incr depths $depth
}
set common [lindex [lsort -integer -stride 2 -index 1 -decreasing $depths] 0]
set leaves [lmap entry $leaves { expr {[lindex $entry 1] == $common ? [lindex $entry 0] : [continue]} }]
puts "ECO: [llength $leaves] clock leaves at depth $common"
# A new flop takes the nearest leaf of its clock below the fanout limit, first
# at its start place, so that the placer times its paths, and again where it
# is placed.
proc connect_clocks {} {
    global new_flops leaves clock_report
    set clock_report {}
    foreach inst $new_flops {
        set port $::env(CORE_CLOCK_PORT)
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne "NULL"} { $clock disconnect }
        set chosen ""
        foreach leaf [lsort -command [list apply {{flop a b} { expr {[distance $flop $a] - [distance $flop $b]} }} $inst] $leaves] {
            set net [[$leaf findITerm X] getNet]
            if {[sinks $net] >= $::env(MAX_FANOUT)} continue
            if {[clock_root $net] ne $port} continue
            set chosen $leaf
            break
        }
        if {$chosen eq ""} { error "no leaf of $port below the fanout limit for [$inst getName]" }
        $clock connect [[$chosen findITerm X] getNet]
        lappend clock_report "[$inst getName] [$chosen getName] [expr {[distance $inst $chosen] / 1000.0}] um"
    }
}

# PLACEMENT
# New cells start at the mean place of the old cells they connect to, over
# nets of fewer than 20 pins, and are then legalized with every old cell
# locked.
set new_cells [concat $new_flops $new_gates]
foreach inst $new_cells {
    lassign [centre [lindex $changed_flops 0]] x y
    $inst setLocation $x $y
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] >= 20} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {$pass == 0 && ![dict exists $cells [$cell getName]]} continue
                lassign [centre $cell] cx cy
                lappend xs $cx
                lappend ys $cy
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        }
    }
}
connect_clocks
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Released nets are held while the placer rebuffers, so that only the new
# logic gets its buffers.
proc hold_released_nets {} {
    global pins_before
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $pins_before [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held [$net getName]
        }
    }
    return $held
}
proc release_nets {held} {
    foreach name $held { [[ord::get_db_block] findNet $name] setDoNotTouch 0 }
}
proc place_new_cells {} {
    set held [hold_released_nets]
    global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_initial_place
    release_nets $held
}
place_new_cells

# COPIES
# A new gate that reads a cloned register takes the nearest copy with room,
# and the placement is run again with those nets.
proc copies_of {inst} {
    set name [$inst getName]
    regsub {_clone[0-9]+$} $name "" name
    set source [[ord::get_db_block] findInst $name]
    set found [list $source]
    for {set index 0} {[set copy [[ord::get_db_block] findInst "${name}_clone$index"]] ne "NULL"} {incr index} {
        lappend found $copy
    }
    return $found
}
proc new_instances {} {
    global cells
    lmap inst [[ord::get_db_block] getInsts] { expr {[dict exists $cells [$inst getName]] ? [continue] : $inst} }
}
set moved_loads 0
foreach inst [new_instances] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} continue
        set candidates [copies_of [$driver getInst]]
        if {[llength $candidates] < 2} continue
        set pin [[$driver getMTerm] getName]
        set best $net
        set best_distance [distance $inst [$driver getInst]]
        foreach copy $candidates {
            set copy_net [[$copy findITerm $pin] getNet]
            if {$copy_net eq "NULL" || $copy_net eq $net || [sinks $copy_net] >= $::env(CLONE_SINK_LIMIT)} continue
            if {[distance $inst $copy] < $best_distance} {
                set best $copy_net
                set best_distance [distance $inst $copy]
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_loads
        }
    }
}
puts "ECO: $moved_loads loads moved to nearer copies"
place_new_cells

dict for {name loads} $tree_loads {
    set iterms {}
    set xs {}
    set ys {}
    foreach entry $loads {
        lassign $entry cell pin
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} continue
        lappend iterms [$inst findITerm $pin]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $iterms]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    foreach net [tree_nets [[lindex $iterms 0] getNet]] {
        set driver [driver_place $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set score [expr {abs($dx - $x) + abs($dy - $y) + ([sinks $net] >= $::env(MAX_FANOUT) ? 1000000000 : 0)}]
        if {$best eq "" || $score < [lindex $best 1]} { set best [list $net $score $dx $dy] }
    }
    lassign $best branch - dx dy
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_BUFFER)] "eco_buffer$index"]
    set buffered [odb::dbNet_create $block "eco_buffer${index}_net"]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $buffered
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered
    }
    $buffer setDoNotTouch 1
    $buffer setPlacementStatus PLACED
    lappend buffers [list [$buffer getName] $dx $dy]
}

# A new register goes beside the gate that drives its data input, so that the
# wire to its loads, not the one from its cone, crosses the block. Each
# isolating buffer goes back beside its driver.
foreach inst $new_flops {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { $inst setLocation {*}[[$iterm getInst] getLocation] }
    }
}
foreach entry $buffers {
    lassign $entry name x y
    [find_inst $name] setLocation $x $y
}
detailed_placement
connect_clocks

# SCAN ENABLES
# A new flop's scan enable comes from the nearest branch of the scan_en tree.
set enable_nets [tree_nets [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
foreach inst $new_flops {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    set best ""
    foreach net $enable_nets {
        set driver [driver_place $net]
        if {$driver eq ""} continue
        set score [expr {[distance $inst $driver] + ([sinks $net] >= $::env(MAX_FANOUT) ? 1000000000 : 0)}]
        if {$best eq "" || $score < [lindex $best 1]} { set best [list $net $score] }
    }
    $iterm connect [lindex $best 0]
}

# TIMING REPAIR
# Only the new logic is sized and buffered, with the routing stage's margin.
foreach inst $locked { $inst setDoNotTouch 1 }
set held [hold_released_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
release_nets $held
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "UNPLACED"} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
check_placement

# SCAN CHAINS
# The chains are traced from their inputs through hold buffers and the
# inverters of clone copies, and each new flop goes in front of the nearest
# flop of a chain of its clock.
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set buffers {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
                if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} { lappend buffers [[$inst findITerm X] getNet] }
                if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} { lappend buffers [[$inst findITerm Y] getNet] }
            }
        }
        set nets [lmap net $buffers { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    return ""
}
set chain_of {}
set lengths {}
set report [open $::env(BASE_DIR)/clone/scan_chains.rpt]
set chain_lines [split [string trim [read $report]] "\n"]
close $report
foreach line $chain_lines {
    if {![regexp {^Scan chain (\d+): (\d+) flops on (\S+)$} $line -> chain length port]} { error "unread chain line: $line" }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {[set flop [next_flop $net]] ne ""} {
        dict set chain_of $flop $chain
        incr count
        set net [[$flop findITerm Q] getNet]
    }
    if {$count != $length} { error "chain $chain traced with $count flops, reported $length" }
    dict set lengths $chain [list $count $port]
}
set scan_report {}
foreach inst $new_flops {
    set port $::env(CORE_CLOCK_PORT)
    set best ""
    dict for {flop chain} $chain_of {
        if {[lindex [dict get $lengths $chain] 1] ne $port} continue
        if {[string match *synchron* [$flop getName]]} continue
        if {$best eq "" || [distance $inst $flop] < [distance $inst $best]} { set best $flop }
    }
    set scan_in [$best findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $previous
    $scan_in connect [[$inst findITerm Q] getNet]
    set chain [dict get $chain_of $best]
    dict set chain_of $inst $chain
    dict set lengths $chain [list [expr {[lindex [dict get $lengths $chain] 0] + 1}] $port]
    lappend scan_report "[$inst getName] chain $chain before [$best getName]"
}
set report [open $::env(BUILD_DIR)/clone/scan_chains.rpt w]
dict for {chain entry} $lengths {
    puts $report "Scan chain $chain: [lindex $entry 0] flops on [lindex $entry 1]"
}
close $report

# CLONE TABLE
# No new register may need copies, and the released table holds.
foreach inst $new_flops {
    set count [sinks [[$inst findITerm Q] getNet]]
    if {$count > $::env(CLONE_SINK_LIMIT)} { error "[$inst getName] drives $count sinks, over the cloning limit" }
}
file copy -force $::env(BASE_DIR)/clone/clone_report.txt $::env(BUILD_DIR)/clone/clone_report.txt

# REROUTE
# Wires go from every net whose pins changed, and from nets left with only
# moved cells, and both routers run on those nets alone.
set rerouted {}
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    if {[lrange [dict get $cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        error "old cell $name moved"
    }
}
global_route -end_incremental
file delete $reports/drc.rpt
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $reports/drc.rpt -verbose 1
set drc [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc]]
close $drc

# START CELLS
# The released cells are fixed where they are and kept as they are through
# the ECO stage, whose repairs then size and buffer only what the change added.
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}

# RESULTS
write_stage route
set summary [open $reports/eco_edit.rpt w]
puts $summary "registers added [llength $new_flops]"
puts $summary "registers rewired [llength $changed_flops]"
puts $summary "gates added [llength $new_gates]"
puts $summary "cells removed [llength $removed]"
puts $summary "fill cells removed $fill"
puts $summary "nets rerouted [llength $rerouted]"
puts $summary "router violations $markers"
puts $summary ""
puts $summary "new registers: clock leaf, distance"
foreach line $clock_report { puts $summary "  $line" }
puts $summary ""
puts $summary "new registers: scan chain"
foreach line $scan_report { puts $summary "  $line" }
puts $summary ""
puts $summary "new registers: place (um)"
foreach inst $new_flops { puts $summary "  [$inst getName] [join [lmap value [$inst getLocation] { microns $value }]]" }
puts $summary ""
puts $summary "cells removed:"
foreach line $removed { puts $summary "  $line" }
close $summary
puts "ECO: [llength $rerouted] nets rerouted, $markers router violations"
