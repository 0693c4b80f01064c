# Scratch layouts for the RTL comparison: reconnects pins as split_sinks.py
# lists them. Not part of the flow.
#   DATABASE  routed database to start from
#   OUT_DEF   DEF to write
#   PINS      the list: instance pin net, a line; NEWINV:net asks for an inverter on net
read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(PINS)]
set lines [split [string trim [read $file]] "\n"]
close $file

set inverters [dict create]
set done 0
foreach line $lines {
    lassign $line inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        puts "reconnect: no instance $inst_name"
        exit 1
    }
    if {[string match NEWINV:* $net_name]} {
        set from_name [string range $net_name 7 end]
        if {![dict exists $inverters $from_name]} {
            set from [$block findNet $from_name]
            if {$from eq "NULL"} {
                puts "reconnect: no net $from_name"
                exit 1
            }
            set index [dict size $inverters]
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] "split_inverter$index"]
            [$inverter findITerm A] connect $from
            set inverted [odb::dbNet_create $block "split_inverter${index}_out"]
            [$inverter findITerm Y] connect $inverted
            $inverter setLocation {*}[$inst getLocation]
            $inverter setPlacementStatus PLACED
            dict set inverters $from_name $inverted
        }
        set net [dict get $inverters $from_name]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            puts "reconnect: no net $net_name"
            exit 1
        }
    }
    set pin [$inst findITerm $pin_name]
    $pin disconnect
    $pin connect $net
    incr done
}
puts "reconnect: $done pins reconnected"
write_def $::env(OUT_DEF)
