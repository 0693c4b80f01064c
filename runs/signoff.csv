name,figure,value
echo_canceller,bench_residual_reduction_db,31.6
echo_canceller,bench_rx_latency_cycles,2
echo_canceller,bench_samples_per_cycle,1
echo_canceller,bench_tx_latency_cycles,20
echo_canceller,cell_area_um2,1.29567e+06
echo_canceller,core_area_um2,3.00091e+06
echo_canceller,die_area_um2,3.0377e+06
echo_canceller,excepted_endpoints,0
echo_canceller,exceptions,4
echo_canceller,hold_slack_ns,0.088844
echo_canceller,period_ns,6.25
echo_canceller,power_mw,149.209
echo_canceller,setup_slack_ns,0.152145
echo_canceller,synth_cells,94929
echo_canceller,timed_endpoints,22496
echo_canceller,wire_length_um,4.04247e+06
echo_canceller_compact,bench_residual_reduction_db,31.6
echo_canceller_compact,bench_rx_latency_cycles,2
echo_canceller_compact,bench_samples_per_cycle,1
echo_canceller_compact,bench_tx_latency_cycles,20
echo_canceller_compact,cell_area_um2,1.28421e+06
echo_canceller_compact,core_area_um2,2.66101e+06
echo_canceller_compact,die_area_um2,2.69566e+06
echo_canceller_compact,excepted_endpoints,0
echo_canceller_compact,exceptions,4
echo_canceller_compact,hold_slack_ns,0.035228
echo_canceller_compact,period_ns,6.25
echo_canceller_compact,power_mw,147.03
echo_canceller_compact,setup_slack_ns,0.147389
echo_canceller_compact,synth_cells,93816
echo_canceller_compact,timed_endpoints,22436
echo_canceller_compact,wire_length_um,4.03213e+06
echo_canceller_long,bench_residual_reduction_db,31.7
echo_canceller_long,bench_rx_latency_cycles,2
echo_canceller_long,bench_samples_per_cycle,1
echo_canceller_long,bench_tx_latency_cycles,20
echo_canceller_long,cell_area_um2,1.99064e+06
echo_canceller_long,core_area_um2,3.97411e+06
echo_canceller_long,die_area_um2,4.01642e+06
echo_canceller_long,excepted_endpoints,0
echo_canceller_long,exceptions,4
echo_canceller_long,hold_slack_ns,0.08931
echo_canceller_long,period_ns,6.25
echo_canceller_long,power_mw,220.167
echo_canceller_long,setup_slack_ns,0.175952
echo_canceller_long,synth_cells,146005
echo_canceller_long,timed_endpoints,33716
echo_canceller_long,wire_length_um,6.11495e+06
