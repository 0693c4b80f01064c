foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set out $::env(NETLIST_DIR)

# PHYSICAL CELLS
# Fill, decap, tap cells and antenna diodes drive nothing and are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set outputs 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
    }
    if {!$outputs} { lappend physical $master }
}
puts "Left out: $physical"
write_verilog -remove_cells $physical $out/layout.v

# COPIES OF REGISTERS
# A copy must take its clock, reset and enable from its source's nets,
# through buffers and inverter pairs at most. Data pins that read other nets
# (the timing repair rebuilds logic) are listed for the data pin proof.
proc source_net {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        # Tie cells are grouped by place, so a copy may hold its constant from another one.
        if {$driver ne "" && [[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return [list [[$driver getMaster] getName] 0]
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} break
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[$driver findITerm A] getNet]
    }
    list $net $inverted
}

set copies {}
set rebuilt [open $out/copies.txt w]
foreach copy [$block getInsts] {
    if {![regexp {^(.*)_clone[0-9]+$} [$copy getName] -> source_name]} continue
    set source [$block findInst $source_name]
    if {$source eq "NULL"} { error "[$copy getName] has no source register" }
    foreach iterm [$copy getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "SCD"} continue
        set source_pin [$source findITerm $pin]
        if {$source_pin eq "NULL"} { error "$source_name has no pin $pin" }
        if {[source_net [$iterm getNet]] eq [source_net [$source_pin getNet]]} continue
        if {$pin ne "D"} { error "[$copy getName] pin $pin reads another net than $source_name" }
        puts $rebuilt "[$copy getName] $source_name"
    }
    lappend copies [list $copy $source]
}
close $rebuilt

# FOLDING
# Each copy goes, and its loads move to its source's output.
foreach pair $copies {
    lassign $pair copy source
    foreach output {Q Q_N} {
        set iterm [$copy findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set source_output [$source findITerm $output]
        set target [$source_output getNet]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block "[$source getName]_${output}_folded"]
            $source_output connect $target
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { error "[$copy getName] drives a port" }
        $iterm disconnect
        foreach load [$net getITerms] {
            $load disconnect
            $load connect $target
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $copy
}
puts "Register copies folded: [llength $copies]"
write_verilog -remove_cells $physical $out/folded.v
