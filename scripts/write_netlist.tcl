foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_VERILOG)
