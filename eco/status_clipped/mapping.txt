# Written by scripts/spare_change_plan.py from build/releases/1.3/build/echo_canceller/final/final.def and eco/status_clipped/logic.txt.
# signal clipped: 2 nets, 1 complements
# signal reset_n: 23 nets, 28 complements
# signal page: 2 nets, 2 complements
# signal write_enable: 1 nets, 0 complements
# signal clear: 1 nets, 1 complements
# signal keep: 1 nets, 2 complements
# signal select_h: 1 nets, 0 complements
# signal select_w: 1 nets, 1 complements
# signal register_read: 1 nets, 0 complements
# signal status_address: 1 nets, 0 complements
# signal id_read: 1 nets, 1 complements
# gate flag: spare_019_00 (sg13g2_sdfrbpq_1), island 131.5 um from the gate's home
# gate flag_hold: spare_019_14 (sg13g2_a22oi_1), island 112.3 um from the gate's home
# gate flag_next: spare_019_08 (sg13g2_inv_1), island 125.2 um from the gate's home
# gate status_load: spare_019_03 (sg13g2_and2_1), island 104.2 um from the gate's home
# gate status_data: spare_017_05 (sg13g2_mux2_1), island 126.7 um from the gate's home
# gate id_data: spare_019_12 (sg13g2_or2_1), island 81.5 um from the gate's home
# _023671_ carries keep in all 131072 states of its 17 inputs
# flag_hold/A2: keep from _023671_, nearest cell 62.4 um away
# net3151 carries clipped in all 8 states of its 3 inputs
# flag_hold/B1: clipped from net3151, nearest cell 66.3 um away
# _002509_ carries reset_n in all 8 states of its 3 inputs
# flag_hold/B2: reset_n from _002509_, nearest cell 55.6 um away
# _029986_ carries register_read in all 512 states of its 9 inputs
# status_load/A: register_read from _029986_, nearest cell 79.5 um away
# _012059_ carries status_address in all 8 states of its 3 inputs
# status_load/B: status_address from _012059_, nearest cell 68.2 um away
# _038694_ carries id_read in all 2048 states of its 11 inputs
# id_data/B: id_read from _038694_, nearest cell 41.4 um away
# flag/CLK: clknet_leaf_343_clk, 7 sinks before, nearest sink 65.9 um away
# flag/SCE: net18352, 6 loads before, nearest cell 5.2 um away
# flag/SCD: chain 4, from u_gain_multiplier.u_delay[0][29] ahead of u_control_registers.read_data[24]$_DFFE_PP_, 5.2 um away

net spare_net_flag_next
net spare_net_flag
net spare_net_flag_hold
net spare_net_status_load
net spare_net_status_data
net spare_net_id_data
net spare_net_flag_reset
connect spare_019_00 D spare_net_flag_next
connect spare_019_00 Q spare_net_flag
connect spare_019_14 A1 spare_net_flag
connect spare_019_14 A2 _023671_
connect spare_019_14 B1 net3151
connect spare_019_14 B2 _002509_
connect spare_019_14 Y spare_net_flag_hold
connect spare_019_08 A spare_net_flag_hold
connect spare_019_08 Y spare_net_flag_next
connect spare_019_03 A _029986_
connect spare_019_03 B _012059_
connect spare_019_03 X spare_net_status_load
connect spare_017_05 A0 _059924_
connect spare_017_05 A1 spare_net_flag
connect spare_017_05 S spare_net_status_load
connect spare_017_05 X spare_net_status_data
connect u_control_registers.read_data\[2\]$_DFFE_PP_ D spare_net_status_data
connect spare_019_12 A _053782_
connect spare_019_12 B _038694_
connect spare_019_12 X spare_net_id_data
connect u_control_registers.read_data\[8\]$_DFFE_PP_ D spare_net_id_data
connect spare_019_00 CLK clknet_leaf_343_clk
connect spare_019_tie07 L_HI spare_net_flag_reset
connect spare_019_00 RESET_B spare_net_flag_reset
connect spare_019_00 SCE net18352
connect spare_019_00 SCD u_gain_multiplier.u_delay\[0\]\[29\]
connect u_control_registers.read_data\[24\]$_DFFE_PP_ SCD spare_net_flag
