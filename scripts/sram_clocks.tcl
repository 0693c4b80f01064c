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

report_worst_slack -max -digits 3

set srams {}
foreach name $::env(MACRO_NAMES) {
    set srams [concat $srams [get_cells -quiet -filter "ref_name == $name" *]]
}
if {[llength $srams] != $::env(SRAM_COUNT)} {
    puts "sram_clocks: FAIL, [llength $srams] SRAMs in the netlist, $::env(SRAM_COUNT) expected"
    exit 1
}

# REGISTERS' MEAN ARRIVAL
# The same mean as the clock-tree stage and the port budgets: each register's
# active edge midway between its early and late arrival.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival core_clk]
set count [llength [all_registers -clock_pins]]
# The clock-tree stage sets the window on placement estimates. Routing and
# extraction add more wire to the registers' tree than to an SRAM's short
# net, so the routed layout is held to the window widened by a margin.
set advance $::env(SRAM_CLOCK_ADVANCE)
set margin $::env(SRAM_CLOCK_ROUTED_MARGIN)
set latest [expr {$mean - $advance + $margin}]
set earliest [expr {$mean - $advance - $::env(SRAM_CLOCK_TOLERANCE) - $margin}]

proc worst {kind direction sram} {
    set paths [find_timing_paths -path_delay $kind -$direction $sram -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.3f [get_property [lindex $paths 0] slack]
}

# REPORT
# The advance is set at the slow corner. At the fast corner the latencies
# shrink, and the report gives the advance that is left.
set report [open $::env(SRAM_REPORT) w]
set heading [format "%s mode, %s corner, %d register clock pins at %.3f ns on average" $::env(SRAM_MODE) $::env(SRAM_CORNER) $count $mean]
if {$::env(SRAM_CORNER) eq "slow"} { append heading [format ", SRAM clock window %.3f to %.3f ns" $earliest $latest] }
puts $report $heading
puts $report [format "%-34s %9s %9s %9s %9s %9s %9s" "SRAM clock pin" latency advance "setup in" "setup out" "hold in" "hold out"]
set outside 0
foreach sram [lsort [lmap cell $srams { get_full_name $cell }]] {
    set slacks [list [worst max to $sram] [worst max from $sram] [worst min to $sram] [worst min from $sram]]
    foreach name {A_CLK B_CLK} {
        set pin [get_pins $sram/$name]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            puts "sram_clocks: FAIL, $sram/$name has no core_clk arrival"
            exit 1
        }
        set latency [expr {($early + $late) / 2}]
        puts $report [format "%-34s %9.3f %9.3f %9s %9s %9s %9s" $sram/$name $latency [expr {$mean - $latency}] {*}$slacks]
        if {$::env(SRAM_CORNER) eq "slow" && ($latency > $latest || $latency < $earliest)} { incr outside }
    }
}
close $report
if {$outside} {
    puts "sram_clocks: FAIL, $outside SRAM clock pins arrive outside [format "%.3f to %.3f" $earliest $latest] ns in $::env(SRAM_REPORT)"
    exit 1
}
puts "sram_clocks: [llength $srams] SRAMs, $::env(SRAM_MODE) mode, $::env(SRAM_CORNER) corner, in $::env(SRAM_REPORT)"
