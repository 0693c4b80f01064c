# LIBRARIES AND NETLIST
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

# Ideal clocks and ideal wires: no parasitics are read, so every net has the
# load of its pins alone.
read_sdc $::env(SYNTH_SLACK_SDC)

# WORST SLACK BY UNIT
set report [open $::env(SYNTH_SLACK_REPORT) w]
puts $report [format "%-28s %9s  %s" unit "slack ns" endpoint]
set worst 1e9
set prefix $::env(UNIT_PREFIX)
foreach unit $::env(SYNTH_SLACK_UNITS) {
    set ends [get_pins -quiet "${prefix}${unit}.*/D"]
    if {[llength $ends] == 0} {
        puts "synth_slack: FAIL, no register inputs under $prefix$unit"
        exit 1
    }
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "%-28s %9s" $unit "untimed"]
        continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    puts $report [format "%-28s %9.3f  %s" $unit $slack [get_full_name [$path pin]]]
}

# WHOLE DESIGN
set all [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $all] == 0} {
    puts "synth_slack: FAIL, no timed path"
    exit 1
}
set design [tcl::mathfunc::min {*}[lmap path $all { expr {[$path slack] * 1e9} }]]
puts $report [format "%-28s %9.3f" "whole design" $design]
close $report

if {$design < 0} {
    puts [format "synth_slack: FAIL, worst slack %.3f ns on ideal wires" $design]
    exit 1
}
puts [format "synth_slack: PASS, worst slack %.3f ns on ideal wires, worst unit %.3f ns" $design $worst]
