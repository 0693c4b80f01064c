source flow/load.tcl
set_thread_count $::env(THREADS)
read_stage $::env(BUILD_DIR)/scan/scan.odb

# SUPPLY NETS
# The SRAM's array supply VDDARRAY! runs from the same rail as its periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
# The Metal5 straps lie halfway between two rails, clear of the via stacks
# that join the rails to TopMetal1, and the pitch is a whole number of row pairs.
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set m5_offset [expr {1.5 * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
    -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
    -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs bring their supplies up on Metal4 stripes. Metal5 straps across
# every macro pick them up and hand them to the TopMetal1 straps above. The
# shortest stripe, VDDARRAY! of a 64-word macro, is 21 um tall, so the 20 um
# pitch crosses it on every master.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_M5_WIDTH) -pitch $::env(MACRO_STRAP_M5_PITCH) \
    -offset [expr {$::env(MACRO_STRAP_M5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_stage grid
