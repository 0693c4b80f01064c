name,figure,value
echo_canceller,bench_residual_reduction_db,31.6
echo_canceller,bench_rx_latency_cycles,2
echo_canceller,bench_samples_per_cycle,1
echo_canceller,bench_tx_latency_cycles,20
echo_canceller,cell_area_um2,1.29255e+06
echo_canceller,core_area_um2,3.00091e+06
echo_canceller,die_area_um2,3.0377e+06
echo_canceller,excepted_endpoints,0
echo_canceller,exceptions,4
echo_canceller,hold_slack_ns,0.063351
echo_canceller,period_ns,6.25
echo_canceller,power_mw,149.42
echo_canceller,setup_slack_ns,0.107552
echo_canceller,synth_cells,94424
echo_canceller,timed_endpoints,22508
echo_canceller,wire_length_um,4.06404e+06
echo_canceller_compact,bench_residual_reduction_db,31.6
echo_canceller_compact,bench_rx_latency_cycles,2
echo_canceller_compact,bench_samples_per_cycle,1
echo_canceller_compact,bench_tx_latency_cycles,20
echo_canceller_compact,cell_area_um2,1.29279e+06
echo_canceller_compact,core_area_um2,2.66101e+06
echo_canceller_compact,die_area_um2,2.69566e+06
echo_canceller_compact,excepted_endpoints,0
echo_canceller_compact,exceptions,4
echo_canceller_compact,hold_slack_ns,0.04344
echo_canceller_compact,period_ns,6.25
echo_canceller_compact,power_mw,146.177
echo_canceller_compact,setup_slack_ns,0.164449
echo_canceller_compact,synth_cells,94759
echo_canceller_compact,timed_endpoints,22500
echo_canceller_compact,wire_length_um,3.97841e+06
echo_canceller_long,bench_residual_reduction_db,31.7
echo_canceller_long,bench_rx_latency_cycles,2
echo_canceller_long,bench_samples_per_cycle,1
echo_canceller_long,bench_tx_latency_cycles,20
echo_canceller_long,cell_area_um2,1.99257e+06
echo_canceller_long,core_area_um2,3.97411e+06
echo_canceller_long,die_area_um2,4.01642e+06
echo_canceller_long,excepted_endpoints,0
echo_canceller_long,exceptions,4
echo_canceller_long,hold_slack_ns,0.043107
echo_canceller_long,period_ns,6.25
echo_canceller_long,power_mw,222.769
echo_canceller_long,setup_slack_ns,0.120815
echo_canceller_long,synth_cells,145617
echo_canceller_long,timed_endpoints,33768
echo_canceller_long,wire_length_um,6.11758e+06
