# LIBRARIES AND CONSTRAINTS
proc read_libraries {} {
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
        read_liberty $lib
    }
}

proc read_stage {database} {
    read_libraries
    read_db $database
}

proc read_timing {} {
    read_sdc $::env(FUNC_SDC)
    source $::env(WIRE_RC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {name} {
    set folder $::env(BUILD_DIR)/$name
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Stops the stage on any supply pin left off its net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 5} { puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open} { error "$open supply pins are left unconnected" }
}
