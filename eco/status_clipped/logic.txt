# SIGNALS OF THE RELEASED NETLIST
# Functions of its registers, each found in the layout as a net that carries it.
signal clipped = ({u_canceller_output.clipped_i} | {u_canceller_output.clipped_q}) & {u_canceller_output.error_valid}
signal reset_n = ({scan_mode} & {rst_n}) | (~{scan_mode} & {u_core_reset.chain[2]})
signal page = ~({u_axi_slave.address[9]} | {u_axi_slave.address[8]} | {u_axi_slave.address[7]} | {u_axi_slave.address[6]} | {u_axi_slave.address[5]} | {u_axi_slave.address[4]} | {u_axi_slave.address[3]})
signal write_enable = {u_axi_slave.write_commit} & ~{u_control_registers.write_commit_seen}
signal clear = write_enable & page & {u_axi_slave.address[2]} & ~{u_axi_slave.address[1]} & {u_axi_slave.address[0]} & ({u_axi_slave.write_strobe[0]} | {u_axi_slave.write_strobe[1]})
signal keep = reset_n & ~clear
signal select_h = ~({u_axi_slave.address[9]} | {u_axi_slave.address[8]} | {u_axi_slave.address[7]}) & {u_axi_slave.address[6]} & ~({u_axi_slave.address[5]} | {u_axi_slave.address[4]} | {u_axi_slave.address[3]} | {u_axi_slave.address[2]})
signal select_w = ~{u_axi_slave.address[9]} & ~{u_axi_slave.address[8]} & {u_axi_slave.address[7]} & ~{u_axi_slave.address[6]} & ~{u_axi_slave.address[5]} & ~{u_axi_slave.address[4]} & ~{u_axi_slave.address[3]}
signal register_read = {u_control_registers.read_stage[0]} & ~(select_h | select_w | {u_axi_slave.address[9]}) & page
signal status_address = ~{u_axi_slave.address[2]} & {u_axi_slave.address[1]} & ~{u_axi_slave.address[0]}
signal id_read = register_read & ~{u_axi_slave.address[2]} & ~{u_axi_slave.address[1]} & ~{u_axi_slave.address[0]}

# The register page's addresses and a few outside it.
word u_axi_slave.address[9:0] = 0 1 2 3 4 5 6 7 8 64 65 66 67 128 129 143 144 512 767

# GATES
# <CELL/PIN takes the net now on that pin, >CELL/PIN moves the pin to the
# gate's output. A gate with neither drives a new net of its own.
gate flag sg13g2_sdfrbpq_1 D=flag_next
gate flag_hold sg13g2_a22oi_1 A1=flag A2=keep B1=clipped B2=reset_n
gate flag_next sg13g2_inv_1 A=flag_hold
gate status_load sg13g2_and2_1 A=register_read B=status_address
gate status_data sg13g2_mux2_1 A0=<u_control_registers.read_data[2]$_DFFE_PP_/D A1=flag S=status_load X=>u_control_registers.read_data[2]$_DFFE_PP_/D
gate id_data sg13g2_or2_1 A=<u_control_registers.read_data[8]$_DFFE_PP_/D B=id_read X=>u_control_registers.read_data[8]$_DFFE_PP_/D
