# READ PATH
# Offset 0x014 reads the count in bits 15:0, and the ID's revision field is
# in bits 15:8. Bits 31:16 read as before.
u_control_registers.read_data[0]$*
u_control_registers.read_data[1]$*
u_control_registers.read_data[2]$*
u_control_registers.read_data[3]$*
u_control_registers.read_data[4]$*
u_control_registers.read_data[5]$*
u_control_registers.read_data[6]$*
u_control_registers.read_data[7]$*
u_control_registers.read_data[8]$*
u_control_registers.read_data[9]$*
u_control_registers.read_data[10]$*
u_control_registers.read_data[11]$*
u_control_registers.read_data[12]$*
u_control_registers.read_data[13]$*
u_control_registers.read_data[14]$*
u_control_registers.read_data[15]$*
u_control_registers.read_error$*

# WRITE PATH
# A write to 0x014 is no longer an error.
u_control_registers.write_error$*
