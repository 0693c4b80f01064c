source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/floorplan/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
}

# SCAN FLOPS
# The flops are swapped here by hand, before the grid exists, because the
# router's own scan replacement crashes on this kit once the grid is built.
# Each scan twin takes the plain flop's name and nets, its enable joins
# scan_en, and its scan input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> kind]} continue
    set scan_master [$db findMaster sg13g2_s$kind]
    if {$scan_master eq "NULL"} { error "$master_name has no scan twin" }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$scan_flop findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "Scan: $swapped flops replaced by scan flops"

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_df}]]
if {$plain} { error "$plain flops are left without a scan twin" }

write_stage scan
