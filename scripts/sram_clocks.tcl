# SRAM CLOCKS
# Times the hand-off netlist at one corner and mode, and reports for every
# SRAM clock pin its latency against the registers' mean arrival, with the
# worst setup and hold slack into and out of its SRAM.
foreach lib $::env(SRAM_LIBERTY) { read_liberty $lib }
read_verilog $::env(VIEWS_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(SRAM_MODE).sdc
read_spef $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(SRAM_CORNER).spef
set_propagated_clock [all_clocks]

# Arrivals are read from the timing graph, which the worst slack builds.
report_worst_slack -max -digits 3

set srams [get_cells -quiet -filter "ref_name == $::env(MACRO_NAME)" *]
if {[llength $srams] != $::env(SRAM_COUNT)} {
    puts "sram_clocks: FAIL, [llength $srams] SRAMs in the netlist, $::env(SRAM_COUNT) expected"
    exit 1
}

# REGISTERS' MEAN ARRIVAL
# Every flop clocked by core_clk counts, whether behind a clock gate or not.
set sum 0.0
set count 0
foreach pin [get_pins -quiet -hierarchical */CLK -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(CLOCK_GATE_CELL)} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {!$count} { puts "sram_clocks: FAIL, no register clock pin has an arrival"; exit 1 }
set mean [expr {$sum / $count}]
set advance $::env(SRAM_CLOCK_ADVANCE)
set target [expr {$mean - $advance}]

proc worst {kind direction sram} {
    set paths [find_timing_paths -path_delay $kind -$direction $sram -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.3f [get_property [lindex $paths 0] slack]
}

# REPORT
# The advance is set at the slow corner. At the fast corner the latencies
# shrink, and the report gives the advance that is left.
set report [open $::env(SRAM_REPORT) w]
puts $report [format "%s mode, %s corner, %d register clock pins at %.3f ns on average, target %.3f ns (advance %.3f ns)" \
    $::env(SRAM_MODE) $::env(SRAM_CORNER) $count $mean $target $advance]
puts $report [format "%-34s %9s %9s %9s %9s %9s %9s" "SRAM clock pin" latency advance "setup in" "setup out" "hold in" "hold out"]
set late 0
foreach sram [lsort [lmap cell $srams { get_full_name $cell }]] {
    set slacks [list [worst max to $sram] [worst max from $sram] [worst min to $sram] [worst min from $sram]]
    foreach name {A_CLK B_CLK} {
        set pin [get_pins $sram/$name]
        set latency [get_property $pin arrival_max_rise]
        if {$latency in {"" INF -INF}} {
            puts "sram_clocks: FAIL, $sram/$name has no clock arrival"
            exit 1
        }
        puts $report [format "%-34s %9.3f %9.3f %9s %9s %9s %9s" $sram/$name $latency [expr {$mean - $latency}] {*}$slacks]
        if {$::env(SRAM_CORNER) eq "slow" && $latency > $target + $::env(SRAM_CLOCK_TOLERANCE)} { incr late }
    }
}
close $report
if {$late} {
    puts "sram_clocks: FAIL, $late SRAM clock pins arrive later than [format %.3f $target] ns plus the tolerance in $::env(SRAM_REPORT)"
    exit 1
}
puts "sram_clocks: [llength $srams] SRAMs, $::env(SRAM_MODE) mode, $::env(SRAM_CORNER) corner, in $::env(SRAM_REPORT)"
