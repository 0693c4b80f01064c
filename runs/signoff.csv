name,figure,value
echo_canceller,bench_residual_reduction_db,31.6
echo_canceller,bench_rx_latency_cycles,2
echo_canceller,bench_samples_per_cycle,1
echo_canceller,bench_tx_latency_cycles,20
echo_canceller,cell_area_um2,1.319e+06
echo_canceller,core_area_um2,3.00091e+06
echo_canceller,die_area_um2,3.0377e+06
echo_canceller,excepted_endpoints,0
echo_canceller,exceptions,4
echo_canceller,hold_slack_ns,0.051388
echo_canceller,period_ns,6.25
echo_canceller,power_mw,150.221
echo_canceller,setup_slack_ns,0.305428
echo_canceller,synth_cells,93635
echo_canceller,timed_endpoints,22672
echo_canceller,wire_length_um,3.99681e+06
echo_canceller_long,bench_residual_reduction_db,31.7
echo_canceller_long,bench_rx_latency_cycles,2
echo_canceller_long,bench_samples_per_cycle,1
echo_canceller_long,bench_tx_latency_cycles,20
echo_canceller_long,cell_area_um2,2.03327e+06
echo_canceller_long,core_area_um2,3.97411e+06
echo_canceller_long,die_area_um2,4.01642e+06
echo_canceller_long,excepted_endpoints,0
echo_canceller_long,exceptions,4
echo_canceller_long,hold_slack_ns,0.095468
echo_canceller_long,period_ns,6.25
echo_canceller_long,power_mw,223.206
echo_canceller_long,setup_slack_ns,0.253921
echo_canceller_long,synth_cells,145356
echo_canceller_long,timed_endpoints,33420
echo_canceller_long,wire_length_um,6.01067e+06
