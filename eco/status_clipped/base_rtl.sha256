a56438980e31e224841ded3f7d7ddc07a659a7509a2e700698491e90c94706aa  adaptation_control.v
4668627ba27ff3e863b646f2c4582b2946c782941b9c04da4cdc5b9794996951  axi_slave.v
49a7e139d862dec93f20283753c8d438ec8e3a69fc2ec1995a05a2aae8825f4e  bulk_delay.v
2a5c8c2ce5dcb2080186ae2e70effb1aa851b5786778925b300ec5baf4bb6023  canceller_output.v
bf41ab97e9d81cf29289652d1e1acfc38ee1cbc9776c8d3096841daacfc71f47  clock_gate.v
bc8f01b23716dc42bbfab6450b332f275941ebc9a0b3bcae7791b9f5077312a0  control_registers.v
27948a768752d34b7b0786456c9fa1e43ad000d6d03d9c167e35e71d86758459  delay_line.v
fc68efa0cb40793a16ad2c2f2cf6b8644016fef8b5746fbfdf50c93542a95a3d  echo_canceller.v
7369209454e4aeb0d92bb13be86de41e8e047ce506865d81741517cab2b17b10  gain_interpolator.v
5e33a5301a9ac37fcd8fee3fa5534fc83b9f60824f81c5f72b54d27deb8d2cb9  gain_multiplier.v
4ded8811088e18bd583c44a337a202b7007db182352178535e15d16f95862c83  gain_table.v
b7c857a28a064d7d30612c429961a58416f72918a5a08125d0de7cbcd77eb2b7  gain_update.v
2649be634b2313f3accfb61591bd7b69a39257eed0c1dd587011da692a8fcdfe  input_fir.v
fe2564811ebb239da8f837adbd4e776e7672addea8ab2b35ffd98b7943869760  input_fir_update.v
582b5744c45d87d706bb7c1cfe7d481228e60fc571b780b29c0394d56fe4be5e  magnitude.v
8a9ef01d4cc14aeb22d6536405f2d869969ed995a9adf4ce194773e25281fae3  memory_init.v
d328031297114bc23866677e14528110c6904a385d0c3154cfcedb0ce5b13791  output_fir.v
0d6f88877b8595ff935381734f29d140db55807864cd6dd019e99c6ddf5efb0c  output_fir_lane.v
3027b5831943adea9454e9f9bed350c92e2c7f19d7084b076ab3ce0c4578c01b  reset_synchronizer.v
85e98e8bc5853eebd866bdb2d6c337947911e049bcb55212ce6a071b8b0a856c  sram_2p_256x32.v
